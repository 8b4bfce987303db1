Closure after the short-line fix (flow6 to flow13, signoff-full4, signoff-full5)
================================================================================

The bench run ``short_rows`` called for a started bit per zone (commit 965414b), which added 144
registers and about 600 cells. Eight flow runs from synthesis to GDS and two whole sign-off runs
followed. Each flow run took under two minutes, and each sign-off run about 45.

Clock gates
-----------

flow6, the first layout of the new RTL, broke the clock-pin slew limit at tt on one copy of the
snapshot's clock gate::

    MISS tt_025C_1v80 func: slew 0.169 ns at clock pin u_ring.u_snapshot.status_frame_total\[17\]$_DFF_P_/CLK, over 0.150

That copy drove four registers between y = 696 um and y = 968 um, because the tree stage grouped the
gate's registers into strips and cut each strip into fours without regard to distance. A group now
also ends where the next register lies more than a reach from its first. At 60 um, four registers a
copy (flow7) left so many slow copies that the stage split their drivers, and the splits overloaded
their parent (0.547 ns of slew against 0.5 ns). Six registers a copy (flow8) met the slew limits,
with 3.455 ns of insertion. 120 um with four registers a copy (flow9) met every limit.

Outline
-------

signoff-full4 on flow9 passed 28 checks and failed one goal::

    fail die_area_um2/max: 5.6653e+06 (at most 5.651e+06)

The floorplan still sized the die for 46% starting utilization from the netlist, so the new
registers grew it. The outline is fixed at RTL freeze, so the floorplan now takes it from the
settings, and the starting utilization moves to 46.1% (flow10).

Delay pads
----------

On flow10 the pad that the tree stage put after tap 3 drove the whole tap net and broke the slew
limit (0.508 ns at ss). Pads now go on the tap's input, where each drives one inverter (flow11).

======================================  =======  =======  =======  =======  =======  =======
Own clock check, pix_clk at ss          flow6    flow7    flow8    flow9    flow11   flow13
======================================  =======  =======  =======  =======  =======  =======
Insertion (ns)                          3.261    3.210    3.455    3.423    3.109    3.123
Skew (ns)                               0.499    0.510    0.397    0.283    0.249    0.254
Worst tree slew (ns)                    0.441    0.547    0.372    0.445    0.364    0.367
Clock-pin slew at tt (ns)               0.169    0.127    0.105    0.119    0.144    0.135
Every limit met                         no       no       yes      yes      yes      yes
======================================  =======  =======  =======  =======  =======  =======

An SRAM input without diffusion
-------------------------------

signoff-full5 on flow11 (and the B stepping's signoff-b2 on the same base) failed one antenna net::

    fail nets: 1 nets break an antenna rule: net2408 on met4 at u_scaler.u_code_mem.u_macro/din0[13]
    (ratio 425.33, at most 400.00)

The net drives four data pins of the code memory and had a diode at each. Sign-off credits the via3
under din0[13] with the net's diffusion (a required ratio of 37.30) but allows the met4 above it only
the ratio of a net without diffusion, while the same net's met4 at din0[21] and din0[29] is credited
(3121.64). With a diode per pin we could not make that count. Each SRAM input now gets its own buffer
beside the pin in place of the diode, so that the net on the pin is a short stub, and sign-off's
antenna check passes (run a3 on flow12). The 507 buffers cost the flow's setup reading 0.3 ns
(+0.419 to +0.107 ns) on flow12, on paths away from the SRAMs.

flow12's own report had one slew miss (0.54 ns against 0.50 ns), which the route stage's margin of
15% did not cover. The margin is now 25% (flow13).

Timing of the closing base layout
---------------------------------

===========================  ========  =========  ========  ========  =========
Figure                       flow9     flow11     flow12    flow13    unit
===========================  ========  =========  ========  ========  =========
Setup at ss, flow's reading  +0.443    +0.419     +0.107    +0.174    ns
Hold at ff, flow's reading   +0.099    +0.067     +0.066    +0.064    ns
Slew and load misses         0         0          1         0
Antenna nets, flow's check   0         0          0         0
===========================  ========  =========  ========  ========  =========

signoff-full4 (flow9) read +0.604 ns of setup and +0.098 ns of hold, with the five worst setup
paths at ss in ``func``::

    0.604  u_scaler.u_gain_fetch.data_from_b[1]  ->  u_scaler.u_gain_fetch.difference_high[12]   (scaler gain fetch)
    0.700  u_video_in.s1_zone_x[2]               ->  u_scaler.s2_wx_a[7]                         (input stage 1 to scaler stage 2)
    0.711  u_guard/step_prior[1]                 ->  u_guard/gain[4]                             (guard stage 7)
    0.712  u_guard/step_prior[1]                 ->  u_guard/gain[10]                            (guard stage 7)
    0.725  u_guard/step_prior[1]                 ->  u_guard/gain[2]                             (guard stage 7)

and the worst hold path at ff the same in all three modes, ``ring_in_data[5]`` to
``u_ring.u_packet.data_0[5]`` at +0.098 ns (ring port to the packet register). The closing run's own
paths are in its record (signoff-release1).

Not run here: DRC and LVS of signoff-full5 (stopped once antenna had failed, since flow12 changed
the layout).
