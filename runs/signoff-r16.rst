Sign-off of release 1.6 (signoff-r16)
=====================================

The five levels of release 1.6 were signed off on the build of commit 6ba5ad4 (runs record
layout-r16) by ``flow/signoff_queue.sh 3 300 4 build/signoff --record``, three side by side and
five minutes apart as ``make signoff`` runs them, with our own checks, the equivalence proofs and
the power splits run beside and after them. S-A1 has no layout in release 1.6 and was not run.

===========  ========================================  ===========  ===========  ==========
Level        Verdict                                   Setup, ss    Hold         Power
===========  ========================================  ===========  ===========  ==========
morlaix      SIGNOFF PASS, 30 checks                   +0.497 ns    +0.096 ns    104.9 mW
morlaix_b    SIGNOFF PASS, 30 checks                   +0.496 ns    +0.096 ns    105.0 mW
morlaix_c    SIGNOFF PASS, 31 checks                   +0.496 ns    +0.096 ns    105.0 mW
morlaix_s    SIGNOFF PASS, 30 checks                   +0.357 ns    +0.088 ns    104.9 mW
morlaix_f    SIGNOFF FAIL, electrical                  +0.391 ns    +0.100 ns    121.9 mW
===========  ========================================  ===========  ===========  ==========

F's one failing check::

    FAIL  electrical   25 of 28 items passed, 1288 s
        fail slew/func/ss_100C_1v60: 2 pins over; worst clock_branch0_1/A 0.5139 ns (at most 0.5),
        clock_branch0_0/A 0.5134 ns (at most 0.5)

The far end of F's one trunk segment is over the slew limit by 14 ps, where our own clock check
reads 0.467 ns; release 1.5's first run of F failed the same way (design review V8), and F's
settings were not changed again for this release. F's own clock check also reads 3.475 ns of
insertion at ss against F's 3.4 ns. Every other check of F passed.

Clock-pin slew at tt is 134 ps on the base, 133 ps on B and C, 146 ps on S and 123 ps on F (150
ps allowed). Coverage is 100% of lines and 99.75% of branches on every level, mutants 93% of all
and 100% of the control ones. Own checks, all passing: the clock checks of the base, B, C and S,
the four-state reset checks, ``fifo-reset``, ``eco-checks``, ``eco-c-checks``, ``s-checks``, the
views, the spare checks and their self-tests, ``spare-reach``, the targets and floorplan
self-tests, ``release-compare`` against ``tests/release/release16.digests``, ``scan-sim``,
``targets``, ``eco-equivalence``, ``eco-c-equivalence``, ``s-equivalence``, ``f-equivalence`` and
``f-proofs`` (the last after the fix of F's stage 10 scaler proof, commit 3f77faa, which had
started the new RUN and DITHER pipes free). ``f-checks`` failed only on F's 3.4 ns. Full-raster
power estimates: base 113.7 mW, B 113.8, S 113.8, F 133.5 mW.

The lowest free memory, sampled every 30 s, was 2.9 GB of 47 at 07:04, with three sign-offs and
our own checks running; nothing was killed.

Not run: a release run from a clean checkout (``--release``), so the figures of the design's bench
alone are not measured on release 1.6; S-A1's sign-off and own checks; CI on this commit.
