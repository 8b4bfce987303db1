Whole sign-off of release 1.1 (signoff-p4)
==========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 02b91a5 rebuilt the base from the tree stage, the
B stepping on it, ran both whole sign-offs side by side, our own checks and the hand-off views, and
exited 0 after 49 minutes::

    SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS morlaix_b: 30 passed; not applicable: rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Its figures are the ones now in ``runs/signoff.csv``.

=====================================  =====================  =====================
Figure                                 Base                   B stepping
=====================================  =====================  =====================
Setup, worst over modes, ss            +0.369 ns              +0.320 ns
Hold, worst over modes, ff             +0.038 ns              +0.038 ns
Power on the workload at tt            102.24 mW              102.29 mW
Clock-pin slew at tt                   127.3 ps               132.8 ps
Port skew                              0.197 ns               0.197 ns
Static IR drop                         0.40%                  0.40%
Cells synthesized / placed             31,177 / 44,952        31,360 / 45,041
Lines / branches covered               100% / 99.75%          100% / 99.75%
Mutants, all / control                 28 of 30 / 19 of 20    28 of 30 / 19 of 20
ECO cells                                                     183 added, 94 removed,
                                                              none moved
=====================================  =====================  =====================

The mutants check counted 27 of 30 by the design's bench alone, which is what binds at a release.
The survivors are the FIFO reset's test-mode bypass inverted (18), bit 3 of the zone interpolation
product (27) and code-curve reads in clocks without a pair (108, control); the extra bench catches
19. The fault ``sram_gate_without_delay`` failed the bench as it should (``faults``, 1 of 1). The
``rtl`` check rests 414 of 14,672 compare points, the code memory's address bits, on random cycles.

Own checks in the same run:

====================================================  ==============================================
Check                                                 Result
====================================================  ==============================================
Clock insertion, skew, slew (make clocks)             pix_clk 3.452 ns and 0.406 ns at ss, pin slew
                                                      0.127 ns at tt; every corner and mode clean
SRAM input slew (make clocks)                         address and mask 0.114 ns at ss, 0.068 ns at
                                                      tt; other inputs 0.148 ns at ss
Scan shift, base netlist (make scan-sim)              16 passed, 0 failed
Four-state reset, RTL and netlist (make xcheck)       78 passed, 0 failed each: 56 gate outputs and
                                                      18 SRAM clock pins known after each reset
Floorplan targets (make targets)                      6 passed (46.2% starting utilization)
B proof (make formal-b)                               PASS by k-induction
Four-state reset, patched RTL (make xcheck-b)         5 passed, 0 failed
ECO equivalence, both steps (make eco-equivalence)    EQUIVALENT, certificates checked; the second
                                                      step took 1,906 s beside both sign-offs
ECO rules (make eco-checks)                           183 added, 0 moved (94 removed); 9 registers
                                                      on base leaves; 16 chains shift; 4 four-state
                                                      passed
Hand-off views (make views)                           every view of both revisions read back
Power by part (make power-split)                      102.2 mW: 48.0 SRAM supply figure, 15.2 SRAM
                                                      views, 10.8 clock, 12.5 registers, 15.7
                                                      combinational; full raster 111.0 mW
====================================================  ==============================================

``make xcheck-selftest``, run after it on the same commit, saw the four-state check fail on the
delayed-enable register left unreset, on that gate's output and its macro's pin alone::

    76 passed, 2 failed
    xcheck-selftest: the check fails on u_scaler.u_code_mem.u_gate1.u_gate.u_cell.GCLK and u_scaler.u_code_mem.u_macro.clk1 alone, as expected

Not run here: ``make eco-checks-selftest``, and the release run with ``--release``.
