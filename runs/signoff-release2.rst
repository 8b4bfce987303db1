Release run of release 1.1 (signoff-release2)
=============================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit 79fb9af, with ``build/``
empty. It rebuilt the base and the B stepping from RTL to GDS (the same final DEFs, byte for byte,
as signoff-p4), ran both whole sign-offs with ``--release`` side by side, our own checks and the
hand-off views, and exited 0 after 69 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS morlaix: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS morlaix_b: 31 passed; not applicable: rebuilt, levels, faults

At a release only the design's bench counts for mutants: 27 of 30 and 19 of 20, with survivors 18,
19, 27 and 108 (design review T3, T8, T5 and T6). The fault ``sram_gate_without_delay`` failed the
bench as it should.

Our own checks in the same run:

====================================================  ==============================================
Check                                                 Result
====================================================  ==============================================
Clock insertion, skew, slew (make clocks)             pix_clk 3.452 ns and 0.406 ns at ss, pin slew
                                                      0.127 ns at tt; every corner and mode clean
Scan shift, base netlist (make scan-sim)              16 passed, 0 failed
Four-state reset, RTL and netlist (make xcheck)       78 passed, 0 failed each
Floorplan targets (make targets)                      6 passed
B proof (make formal-b)                               PASS by k-induction
Four-state reset, patched RTL (make xcheck-b)         5 passed, 0 failed
ECO equivalence, both steps (make eco-equivalence)    EQUIVALENT, certificates checked; the second
                                                      step took 2,823 s of its 3,600 s
ECO rules (make eco-checks)                           183 added, 0 moved; 9 registers on base
                                                      leaves; 16 chains shift; 4 four-state passed
Hand-off views (make views)                           every view of both revisions read back
Power by part (make power-split)                      102.2 mW on the workload; full raster 111.0 mW
====================================================  ==============================================

CI (``.ci/run``) ran beside it on another fresh checkout of the same commit with an empty HOME and
passed in 11 minutes (run ci-2).
