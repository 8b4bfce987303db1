Release 1.1 power recovery (flow g1 to w10, signoff-p2)
=======================================================

The release run drew 128.4 mW on the workload: 48.0 mW of the specification's SRAM supply figure,
37.4 mW of SRAM views and 43.0 mW of logic. The views charge each port's energy on both edges of
every clock that reaches it, and every port was clocked on every cycle, though the controller's
memories are selected in 1 to 2% of the clocks. The RTL now gives each SRAM port its own gate
(commit 157e0db), enabled by the port enable ORed with that enable one clock earlier, and gates 35
register banks (1,228 flops) that load in few clocks (commit 78bfa4a). Synthesis went from 32,080
cells with 21 gates to 31,177 with 56.

Each flow run below took under two minutes from synthesis to routing. Clock figures are from
``make clocks`` on the routed layout at ss, pin slew at tt, unless marked as tree-stage estimates.

SRAM gates in the clock tree
----------------------------

==========  ==============================================================  ==========  =======  =========
Run         Tree                                                            Insertion   Skew     Pin slew
==========  ==============================================================  ==========  =======  =========
g1          gates at the pins, sinks of the leaf trees, nearest tap          3.698 est   0.570    5,385 tt misses
g2          gates on their capture registers' tap net, out of the leaves     3.391       0.944    0.435 ss
g3          g2 with delay cells, the first halfway from the tap              3.793       0.954    0.267
g4          g3, delay cells only while 0.5 ns or more early                  3.426       0.613    0.463 ss
g5          a driver beside each gate, a repeater where the tap is far       3.786       0.937    0.132
g6          gates back in the leaf trees, capture rule kept                  5.66 est    -        route stopped
g7          an inverter beside each gate, fed from the tap's input           3.364       0.378    0.126
==========  ==============================================================  ==========  =======  =========

With the gates at the ends of the leaf trees (g1) each macro was clocked a gate delay, about
0.35 ns at ss, after its tap's registers. On the tap's own net (g2 to g5) the gates were a leaf
tree's depth early, and their delay cells were read up to 0.4 ns short before routing, because the
long wires to the macros' far edges run around the macros. The tap's input carries the clock
inverted and about a leaf tree's depth before the registers, so an inverter beside the gate (g7)
restores the polarity and brings the macro close to its registers, and the tap's strong driver
carries the long wire.

Bank gates
----------

With the bank gates copied for every four flops (m1), about 350 copies hung on the leaf trees.
The tree stage's slew repair split 16, 19 and 32 drivers in its three rounds, tap 4's root broke
its slew limit and the clock reached 3.940 ns of insertion and 0.735 ns of skew. Copies of up to
eight flops within 120 um (w8) gave 3.458 ns and 0.384 ns, and copies of twelve within 150 um (m2)
3.504 ns. Sign-off's power check on w8 gave 102.3 mW (run power_w8).

SRAM input slew
---------------

A buffer beside each SRAM input keeps the pin's net short for sign-off's antenna check. On w8 the
worst address pin saw 0.414 ns of slew at ss, on ``u_load_acc.u_band_mem`` port 0: pins on a
macro's short edge had their buffer below or above the macro, up to 200 um away. With each buffer
beside the nearest edge (w9) the worst address or mask pin saw 0.110 ns and the other inputs
0.148 ns.

Sign-off signoff-p2
-------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit e989166 (38 minutes) gave SIGNOFF PASS for the
base, 30 checks, with 102.3 mW, setup +0.429 ns at ss and hold +0.056 ns at ff. The fault
``sram_gate_without_delay`` failed the bench as it should. The B stepping failed three checks::

    ERROR mutants      Yosys cannot read the RTL: ERROR: Design elaboration failed
    ERROR rtl          read_slang: yosys exited with 1: ERROR: Design elaboration failed
    FAIL  clocks       fail slew/func/tt_025C_1v80: 160.21 ps (at most 150), u_guard/u_settings/ring_reset_last$_DFF_P_/CLK; 24 of 4701 pins over

The B design file did not list the new ``sram_port_gate`` file. The ECO's five new ``ring_clk``
registers joined a leaf of ``clkinv_8`` that also clocks the guard's staged settings, and the ECO
may not touch the tree. The base now gives the leaves of the guard's settings ``clkinv_16``
(commit aabf4e3); on w10 the B stepping's clock check passed alone.

The ECO also stopped once on the gated base, before signoff-p2: synthesis of the patched RTL drove
the step submodule's margin bit 0 through two inverters at the guard's top, which the ECO took for
two wires. It now reads such a pair as a buffer (commit cd63fd8).

The second step of the ECO's equivalence took 960 s of its 1200 s budget with the gate copies, so
the budget is now 2400 s.

signoff-p3, on the layout with those leaves, was stopped after the B stepping failed sign-off's slew
limit on the scan enable of the guard's settings, 0.547 ns against 0.5 ns at ss on 23 pins: all
nine new registers had joined that one net, and one of them sat 200 um from its other loads. Each new
register now takes the scan enable of its nearest base register (commit 8dee7d6), and on flow w12
the B stepping's electrical and clock checks passed alone. The whole sign-off of both revisions on
the final layout is signoff-p4.
