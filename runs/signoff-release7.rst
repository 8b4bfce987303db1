Release 1.5 from a clean checkout, six levels (signoff-release7)
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 3c2f405, which holds F's fixed
tree rules (e0bc7c7) and F's recorded figures (f-record3), with an empty build folder, the clone in
the project's folder so that sign-off compared the lock. It built all six levels to GDS and ran the
base's, B's, C's and S's sign-offs side by side, S-A1's when the first ended and F's when a second
did. Five levels and F passed; C's routing check was killed for lack of memory:

::

  SIGNOFF PASS morlaix: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL morlaix_c (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_s: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS morlaix_sa1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS morlaix_f: 31 passed; not applicable: frozen, rebuilt, levels

C's ``routing`` ended in an error, not a rule miss:

::

  ERROR routing      5 of 6 items passed, 602 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 254 STEP 6614 ;; see .../full_c/routing/tile46.log

The kernel's log at that minute: ``Out of memory: Killed process 31993 (openroad.bin) total-vm:9950228kB,
anon-rss:9595988kB``. The routing check loads the whole layout for each of its tiles, about 10 GB,
and the four sign-offs, started together, ran their routing checks in the same minutes (base
11:56 to 12:06, B 11:56 to 12:06, S 11:57 to 12:09, C 11:56 until killed at 12:01), beside our own
checks: more than the machine's 47 GB. Release runs signoff-release5 and signoff-release6, with the
same four side by side, had passed, so the margin was thin rather than gone.

The layouts were those of the release: final DEFs, SHA-256 prefixes base 2172363466db48a1, B
57fa6ee3708e7fe0, C 1bae3ba104320b33, S 0d3532645d118d1b, S-A1 f69d151812e08deb (release 1.4's)
and F f7a535717dec414c (f-record3's). ``make release-compare``: base, b, c, s and sa1 "DEF same,
GDS same on 52 layers". F in this run: setup +0.402 ns at ss, hold +0.058 ns, 118.86 mW, 32,631
cells synthesized, twelve faults caught with four jobs, record 18 of 18.

Every other step of the run passed: the own checks of all six levels, the views of all six,
``release-compare`` and its self-test, the ten equivalence steps (EQUIVALENT), ``make f-proofs``
with every seeded fault failing its proof, and the power splits (full-raster estimates 111.3, 111.4,
111.5, 110.8, 110.8 and 130.5 mW). The run took 2 hours 1 minute and exited 2 (make's code for the
failed recipe).

Fix
---

``make signoff`` now runs its sign-offs through ``flow/signoff_queue.sh``: three side by side with
four cores each, each started at least five minutes after the one before, the next when one ends,
the longest first (F, C, B, the base, S, S-A1), so that at most three routing checks can load
layouts at once and their starts are spread. The script checks every entry before starting any,
and exits 1 when a run fails; with a stand-in for ``signoff`` that fails on one configuration it
exited 1, and with a missing configuration it started nothing and exited 1. The whole run is
repeated from a clean checkout of the commit that holds the fix (signoff-release8).
