Release 1.10 from a clean checkout, six levels signed off (signoff-release10)
===============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit d463a24, in the project's
folder so that sign-off compared the lock, with an empty build folder, from 21:15 to 00:12 UTC on
29 and 30 December (10,609 s, 2 hours 57 minutes). It exited 0: every sign-off passed, and so did
every own check, proof, view and power split, ``f-checks`` included.

::

  SIGNOFF PASS morlaix: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS morlaix_c: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_s: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_sa1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_f: 31 passed; not applicable: frozen, rebuilt, levels

The lock check passed on each, and the record check passed on each against ``runs/signoff.csv`` as
committed at d463a24 (F's rows as signoff-r19 wrote them, within 2% of the new layout's).

Sign-offs in the queue (start, UTC): F 21:35, C 21:40, B 21:45, the base 22:46, S 22:51, S-A1
22:56. F's sign-off of the main build (signoff-r20) ran beside the first three until 22:07, with the
digests of release 1.10. Free memory, sampled every 30 s: lowest 5.1 GB of 47 at 21:58, when four
sign-offs and the digests ran; no process was killed.

Layouts
-------

The six layouts that the clean checkout built are release 1.10's digests line for line: ``make
release-compare`` read "DEF same, GDS same on 52 layers" on all six against
``tests/release/release110.digests``, whose base, B, C, S and S-A1 lines are release 1.9's. F's final
DEF begins b72d5ac339a784f2. The comparison's self-test failed as expected on each bad input.

Figures
-------

===========  =========  ======  ============  ===============
Level        setup, ss  power   cells synth.  mutants, bench
===========  =========  ======  ============  ===============
morlaix      +0.531 ns  103.91  31,685        90% / 100%
morlaix_b    +0.252 ns  103.98  31,624        90% / 100%
morlaix_c    +0.057 ns  104.02  31,689        90% / 100%
morlaix_s    +0.585 ns  105.21  31,550        90% / 100%
morlaix_sa1  +0.585 ns  105.21  31,509        90% / 100%
morlaix_f    +0.276 ns  120.71  32,971        90% / 100%
===========  =========  ======  ============  ===============

Power in mW on the workload at tt. Mutants are all and control mutants caught by the design's bench
alone, as counted at a release (bars 85% and 70%). F's own clock check in the run: 3.390 ns of
insertion and 0.333 ns of skew at ss, against F's own 3.4 ns. F's full-raster estimate at 80 Hz is
132.3 mW.
