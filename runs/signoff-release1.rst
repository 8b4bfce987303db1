Release run (signoff-release1)
==============================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit 68428ae, with ``build/`` empty.
It rebuilt the base and the B stepping from RTL to GDS (the same final DEFs, byte for byte, as
flow13 and eco9), ran both whole sign-offs with ``--release`` side by side, our own checks and the
hand-off views, and exited 0 after 37 minutes::

    SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS morlaix_b: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s          (both: figures within 2% of runs/signoff.csv)

Our own checks in the same run:

====================================================  ==============================================
Check                                                 Result
====================================================  ==============================================
Clock insertion, skew, slew (make clocks)             pix_clk 3.123 ns and 0.254 ns at ss, pin slew
                                                      0.135 ns at tt; every corner and mode clean
Scan shift, base netlist (make scan-sim)              16 passed, 0 failed
Four-state reset, RTL and netlist (make xcheck)       4 passed, 0 failed each
Floorplan targets (make targets)                      6 passed (46.3% starting utilization)
B proof (make formal-b)                               PASS by k-induction
Four-state reset, patched RTL (make xcheck-b)         5 passed, 0 failed
ECO equivalence, both steps (make eco-equivalence)    EQUIVALENT, certificates checked
ECO rules (make eco-checks)                           188 added, 0 moved (91 removed); 9 registers on
                                                      base leaves; 16 chains shift; 4 four-state passed
Hand-off views (make views)                           every view of both revisions read back
====================================================  ==============================================

The timing figures equal those of signoff-full6 and signoff-b3, which the record check compared.
