Release 1.9 from a clean checkout, six levels signed off (signoff-release9)
=============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 964767e, in the project's
folder so that sign-off compared the lock, with an empty build folder, from 15:51 to 18:25 UTC on
29 December (9,274 s, 2 hours 35 minutes). Every sign-off passed:

::

  SIGNOFF PASS morlaix: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS morlaix_c: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_s: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_sa1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_f: 31 passed; not applicable: frozen, rebuilt, levels

The lock check passed on each, and the record check passed 18 of 18 on each against
``runs/signoff.csv`` as signoff-r19 wrote it. The run exited 2, for one step alone: ``f-checks``,
whose clock check holds F to F's own 3.4 ns of insertion and reads 3.444 ns at ss (the block's limit
is 3.5 ns; README, open items). Every other step passed.

Sign-offs in the queue (start, UTC): F 16:08, C 16:13, B 16:18, the base 17:04, S 17:09, S-A1
17:14; each of the first three ended before the next three started, and the equivalence proofs,
F's proofs and the power splits followed until 18:25. Free memory, sampled every 30 s: lowest 9.9 GB
of 47 at 17:34, when the base's, S's and S-A1's sign-offs ran beside our own checks; no process was
killed.

Layouts
-------

The six layouts that the clean checkout built are those of signoff-r19 byte for byte: final DEFs
with SHA-256 beginning 85d9e1fc5983c92e (base), 425cb87f33521e3c (B), 4eb6b29d928d1fd8 (C),
50a2c6d8d7cf2674 (S), d06f0ded7d5d7bf3 (S-A1) and f401aaf663fd4d98 (F), and ``make
release-compare`` in the run read "DEF same, GDS same on 52 layers" on all six against
``tests/release/release19.digests``. Its self-test failed as expected on S's layout given as the
base's, a moved met1 shape, a GDS cut short, no layout, a digest line cut short and a layer left
out.

Figures of the six sign-offs
----------------------------

===========  =========  =======  ======  ============  =======  ======  ===============
Level        setup, ss  hold     power   cells synth.  die mm2  period  mutants, bench
===========  =========  =======  ======  ============  =======  ======  ===============
morlaix      +0.531 ns  +0.086   103.91  31,685        5.650    12.019  90% / 100%
morlaix_b    +0.252 ns  +0.086   103.98  31,624        5.650    12.019  90% / 100%
morlaix_c    +0.057 ns  +0.086   104.02  31,689        5.650    12.019  90% / 100%
morlaix_s    +0.585 ns  +0.110   105.21  31,550        4.763    12.019  90% / 100%
morlaix_sa1  +0.585 ns  +0.110   105.21  31,509        4.763    12.019  90% / 100%
morlaix_f    +0.276 ns  +0.085   120.73  32,971        5.650    10.818  90% / 100%
===========  =========  =======  ======  ============  =======  ======  ===============

Power in mW on the workload at tt; latency 11 clocks and 2 pixels a clock on every level. Mutants
are all and control mutants caught by the design's bench alone, which is what counts at a release
(bars 85% and 70%). The three survivors on the base, B, C, S and S-A1 are the pixel side's FIFO
reset bypass in test mode inverted, the table read's ``tbl_rvalid`` stuck at 1 in its wait and bit 3
of the zone interpolation's product (design review T3, T8 and T5); on F the first two and a carry
bit of ``booth_product`` (README, open items). ``table_read_tb`` catches the second outside a
release.

Own checks, views and proofs in the same run
--------------------------------------------

Passed: the clock checks of the base (3.356 / 0.371 ns at ss), B (3.357 / 0.371), C (3.356 /
0.370), S (3.397 / 0.261) and S-A1 (3.398 / 0.261); the four-state reset checks and ``formal-b``;
``fifo-reset``; the ECO rules of B (230 cells) and C and S-A1 (none), the masks of C and S-A1; S-A1's
names, leaves and self-tests; ``s-checks``; the views of all six; the spare, mask, targets,
floorplan and reach self-tests; ``kept-modules`` (524 cells in all five netlists) and its self-test;
``release-compare`` and its self-test; the scan shift and targets of the base; the ten equivalence
steps (EQUIVALENT); ``make f-proofs`` with every seeded fault failing its proof; and the power
splits (full-raster estimates 112.8, 112.9, 112.9, 114.0, 114.0 and 132.4 mW for the base, B, C, S,
S-A1 and F). Failed: ``f-checks``, on F's clock check alone (3.444 / 0.387 ns at ss).

Not run here: CI on this commit in the same run; ``make ci`` passed on a fresh clone of 964767e with
an empty HOME in 24 minutes 37 seconds (ci-9).
