Release run of release 1.3 (signoff-release4)
==============================================

A clean clone of commit 3d3dd60, with an empty ``build/`` folder, ran ``make signoff
SIGNOFF_FLAGS=--release``. It built the base, B, C and S from RTL, rebuilt release 1.2 from commit
0579508 in ``build/release12``, signed off the four levels side by side and ran every own check,
the hand-off views, the comparison with release 1.2 and the proofs. It took 81 minutes 39 seconds
and exited 0.

=============  ==============  ========  =============  =================
Level          Result          Checks    Record check   Longest check
=============  ==============  ========  =============  =================
``morlaix``    SIGNOFF PASS    31        18 of 18       42 minutes
``morlaix_b``  SIGNOFF PASS    31        18 of 18       42 minutes
``morlaix_c``  SIGNOFF PASS    32        18 of 18       55 minutes
``morlaix_s``  SIGNOFF PASS    31        18 of 18       38 minutes
=============  ==============  ========  =============  =================

The record check holds every figure to ``runs/signoff.csv`` from signoff-q1, so the figures of the
README's targets table hold for this run too.

==========================  ====================  =========================================
Final DEF                   SHA-256 begins        Against release 1.2 and signoff-q1
==========================  ====================  =========================================
base                        2172363466db48a1      byte for byte release 1.2's
B stepping                  57fa6ee3708e7fe0      byte for byte release 1.2's
C stepping                  1bae3ba104320b33      byte for byte release 1.2's
S                           0d3532645d118d1b      the same as signoff-q1's
==========================  ====================  =========================================

``make release-compare`` gave, for each of the base, B and C, ``DEF same, GDS same on 52 layers``
against the layouts that ``make release-build`` built from commit 0579508 in the same run. Its
self-test (the base given as B, and no C) failed as expected, on B's DEF and 26 layers and on C's
missing files.

Every own check passed: the clock check on all four layouts (S 3.487 ns insertion and 0.313 ns
skew at ss), four-state reset, scan shift on all four final netlists, targets on the base and S,
spare reach (S's farthest register 257.5 um from a group), the spare, mask, targets and floorplan
self-tests, and the views of all four levels with their read-back. The six proofs (two for each of
B, C and S) were EQUIVALENT, one after another, with their six verdicts within 36 seconds. The full-raster power
estimates are 111.3, 111.4, 111.5 and 110.8 mW.
