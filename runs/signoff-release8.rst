Release 1.5 from a clean checkout, six levels signed off (signoff-release8)
=============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 0772e05, in the project's
folder so that sign-off compared the lock, with an empty build folder. Commit 0772e05 differs from
3c2f405 (signoff-release7) only in how ``make signoff`` schedules its sign-offs
(``flow/signoff_queue.sh``: three side by side with four cores each, at least five minutes between
starts, the longest first). The run took 6,350 s (1 hour 46 minutes) and exited 0:

::

  SIGNOFF PASS morlaix: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS morlaix_c: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_s: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_sa1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_f: 31 passed; not applicable: frozen, rebuilt, levels

The lock check passed on each, and the record check passed 18 of 18 on each against
``runs/signoff.csv``, which this run did not change. Faults caught: base 1 of 1, C 1 of 1, S 3 of 3,
S-A1 3 of 3, F 12 of 12 (B has none).

Sign-offs in the queue (start and end, UTC): F 13:44 to 14:33, C 13:49 to 14:30, B 13:54 to 14:31,
the base 14:30 to 15:02, S 14:35 to 15:05, S-A1 14:40 to 15:12; the proofs and power splits followed
until 15:17. Free memory, sampled every 30 s: lowest 7.4 GB of 47 (40.9 GB used) at 14:51, when the
base's, S's and S-A1's routing checks overlapped beside our own checks; no process was killed.

Layouts
-------

Final DEFs, SHA-256 prefixes: base 2172363466db48a1, B 57fa6ee3708e7fe0, C 1bae3ba104320b33, S
0d3532645d118d1b, S-A1 f69d151812e08deb (release 1.4's) and F f7a535717dec414c (f-record3's).
``make release-compare`` against release 1.4's digests: base, b, c, s and sa1 "DEF same, GDS same on
52 layers"; its self-test failed as expected on S's layout given as the base's, on a moved met1
shape and on a layer left out.

Figures of the six sign-offs
----------------------------

===========  =========  ======  ======  ============  =======  ======
Level        setup, ss  hold    power   cells synth.  die mm2  period
===========  =========  ======  ======  ============  =======  ======
morlaix      +0.422 ns  +0.095  102.54  31,103        5.650    12.019
morlaix_b    +0.342 ns  +0.095  102.59  31,235        5.650    12.019
morlaix_c    +0.342 ns  +0.095  102.65  31,338        5.650    12.019
morlaix_s    +0.574 ns  +0.090  102.11  31,214        4.763    12.019
morlaix_sa1  +0.574 ns  +0.090  102.11  31,282        4.763    12.019
morlaix_f    +0.402 ns  +0.058  118.86  32,631        5.650    10.818
===========  =========  ======  ======  ============  =======  ======

Power in mW on the workload at tt; latency 11 clocks and 2 pixels a clock on every level.

Own checks, views and proofs in the same run
--------------------------------------------

Every step passed: the clock checks of all six levels at every corner and mode, the four-state reset
checks of RTL and netlists, the scan shift, targets and their self-tests, the ECO rules of B, C and
S-A1, the masks, S-A1's names and leaves, spare reach (S, S-A1 and F held to 300 um; F's farthest
register 243.7 um), the views of all six, the ten equivalence steps (EQUIVALENT), ``make f-proofs``
with every seeded fault failing its proof, and the power splits (full-raster estimates 111.3,
111.4, 111.5, 110.8, 110.8 and 130.5 mW for the base, B, C, S, S-A1 and F).

F's own clock check (``make f-clocks``) on the layout:

::

  corner        mode     clock      sinks  insertion   earliest     skew  tree slew   pin slew
  ss_100C_1v60  func     pix_clk     4413      3.328      2.944    0.384      0.429      0.236
  ss_100C_1v60  func     ring_clk     591      2.572      2.113    0.459      0.477      0.226
  tt_025C_1v80  func     pix_clk     4413      1.932      1.673    0.259      0.267      0.137
  ff_n40C_1v95  func     pix_clk     4413      1.329      1.134    0.195      0.193      0.096

(the shift and capture rows are the same). Insertion at ss 3.328 ns against F's 3.4 ns, skew 0.384
ns against 0.6 ns.

Not run here: releases 1.0 to 1.4 from their own commits (compared through the digests), and CI on
this commit; ``make ci``, which does not run ``make signoff``, passed on the next commit, 774a26a (ci-7).
