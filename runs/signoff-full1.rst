First whole sign-off run (signoff-full1)
========================================

The first whole run of ``signoff`` on the routed block at ``GAIN_BITS`` 14 (route cts-g14-b, commit
8cf53fe with the layout of that run copied aside), in every mode at the slow, typical and fast corners.
It took 36 minutes on 8 cores. 25 checks passed; antenna, drc, clocks and electrical failed, and
record had no row yet.

What passed
-----------

=====================  ===========================================================
Figure                 Value
=====================  ===========================================================
Setup slack            +0.574 ns (func, ss_100C_1v60)
Hold slack             +0.090 ns (func, ff_n40C_1v95)
Clock latency, skew    3.697 ns mean arrival, 0.614 ns skew (pix_clk, ss)
Power                  125.9 mW on the workload (85.4 mW of it the SRAMs)
Static IR drop         0.56% (10.1 mV)
Cells                  31,176 synthesized, 43,440 placed, 49.2% utilization
Coverage, mutants      100% lines, 99.5% branches; 86.7% and 85.0% caught
LVS, routing           clean; 0 router violations
=====================  ===========================================================

Misses
------

Scan-enable slew. Every mode at every corner fails slew at flop SCE pins::

    fail slew/func/ss_100C_1v60: 739 pins over; worst u_scaler.g_subpixel[2].u_subpixel.carry[17]$_DFF_P_/SCE
    1.285 ns (at most 0.5)

The flow built a tree on ``scan_en`` by hand under dont_touch, because the flow's SDC held
``scan_en`` by case analysis and the repairs do not buffer such a net. The fix is to leave
``scan_en`` and ``test_mode`` free while the flow repairs, so that they are buffered like any net.

Clocks. Twelve of 397 port registers sit more than 0.5 ns from the mean arrival, and four registers
behind one copy of the ``u_zr_gate`` clock gate see 270 ps of clock slew at the typical corner::

    fail port_skew/func/ss_100C_1v60/pix_clk: 0.50619 ns (at most 0.5), u_scaler.vout_de$_DFF_PP0_/CLK
    at 3.191, mean 3.697; 12 of 397 port registers over
    fail slew/func/tt_025C_1v80: 269.75 ps (at most 150), u_scaler.u_gain_fetch.zr[83]$_DFF_P_/CLK

Antennas. Four nets on met4 are a few percent over their ratio, although the router's own check found
none::

    fail nets: net11768 on met4 at u_load_acc.u_band_mem.u_macro/din0[14] (ratio 3330.00, at most 3308.48)

DRC. Six npc.2 markers, where tie cells abut other cells (the known conb_1 case)::

    fail rule/npc.2: 6 of 'npc.2 : min. npc spacing' at (1725.08, 912.69) in morlaix and 5 more

The clock tree, scan enable, antenna margin and tie-cell padding went into the next back-end run.
