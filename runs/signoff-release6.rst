Release 1.5 from a clean checkout (signoff-release6, signoff-release6f)
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 3eaea5e with an empty build
folder and took 8,167 s (136 minutes). It built all six levels to GDS, ran the sign-offs of the base,
B, C and S side by side, S-A1's when the first of them ended and F's when the second did, every own
check and hand-off view, the release comparison, then the ten equivalence steps and F's proofs one
after another, and the power split of each run. It exited 1, because F's sign-off failed:

::

  SIGNOFF PASS morlaix: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS morlaix_b: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS morlaix_c: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS morlaix_s: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS morlaix_sa1: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF FAIL morlaix_f (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels

The clone stood outside the project's folder, so sign-off found no lock to compare with (``lock``
not applicable). ``signoff run CONFIG --only lock`` passed for all six configurations in the working
checkout at the same committed files (run lock-6).

Every other step of the run passed: the own checks of all six levels (clock checks, four-state reset,
scan shift, targets and their self-tests, ECO rules, masks, S-A1's names and leaves, spare reach with
S, S-A1 and F held to 300 um), the views of all six, ``release-compare`` and its self-test, the ten
equivalence steps (EQUIVALENT), ``make f-proofs`` with every seeded fault failing its proof, and the
power splits (full-raster estimates 111.3, 111.4, 111.5, 110.8, 110.8 and 131.1 mW).

Final DEFs, SHA-256 prefixes: base 2172363466db48a1, B 57fa6ee3708e7fe0, C 1bae3ba104320b33, S
0d3532645d118d1b, S-A1 f69d151812e08deb, all release 1.4's. ``make release-compare`` against release
1.4's digests: base, b, c, s and sa1 "DEF same, GDS same on 52 layers".

F's misses
----------

F's layout (DEF 6409175ab259b168) met every timing, power, rule and function check (setup +0.387 ns
at ss, hold +0.066 ns, 119.3 mW, twelve faults caught, mutants 90% / 95% by the bench alone), and
missed two slew limits and its record:

::

  fail slew/func/ss_100C_1v60: 2 pins over; worst clock_branch0_1/A 0.5142 ns (at most 0.5), clock_branch0_0/A 0.5139 ns (at most 0.5)
  fail slew/func/tt_025C_1v80: 159.51 ps (at most 150), u_guard/running_load[12]$_DFFE_PN0P_/CLK; 16 of 4986 pins over
  fail synth_cells: 32631, recorded as 33298 (within 666)

Our own clock check had passed this layout, reading 0.464 ns at the trunk's end and 140 ps at worst
at tt. The trunk's far end is one long wire from a single ``clkinv_16``, where sign-off's extraction
reads 0.05 ns more slew than ours; the 16 pins hang on one leaf of ``clkinv_4`` in the guard, which our
estimates put at 0.26 ns at ss. The record held F's first sources' figures (f-record1); the final
sources, which add one wire for a proof, synthesize 2% smaller.

We fixed the tree in commit e0bc7c7, which changes only F's settings and a step of the tree stage
that no other level turns on: the trunk cell moves to 450 um from the pin, and a leaf cell whose
register pins read more than 0.21 ns at ss on estimates takes the next larger cell (eleven on F). The
other five levels leave both off, and their DEFs above come from the same scripts. F's own check on the new layout reads 3.328 ns of insertion, 0.384 ns of skew, 0.429 ns
of tree slew at ss and 137 ps at tt (f-own2).

F after the fix (signoff-release6f)
------------------------------------

F was then built in a clean clone of e0bc7c7 with an empty build folder (``make f-gds f-clocks``, and
the S-A1 sources that its bench reads), its figures recorded by ``signoff run signoff/morlaix_f.toml
--record`` in the working checkout on the same layout (DEF f7a535717dec414c in both, f-record3), and
signed off by ``signoff run signoff/morlaix_f.toml --release`` in the clone:

::

  SIGNOFF FAIL morlaix_f (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

The clone held the record of F's first sources, since the run on the fixed layout had not yet been
recorded when the clone was made, so the record check failed on those figures and every other check
passed at the release bars: setup +0.402 ns at ss, hold +0.058 ns, 118.9 mW, clock-pin slew 137 ps at
tt, trunk slew inside 0.5 ns, DRC 0, LVS match, the twelve faults caught, mutants 90% / 95% by the
bench alone. The recorded run on the same layout in the working checkout (f-record3) gave SIGNOFF PASS
with 30 checks and wrote F's figures into ``runs/signoff.csv``. The release sign-off of F is then
repeated in a clean clone of the commit that holds those figures (signoff-release6g).

Not rerun after the fix: the whole ``make signoff`` of six levels, which takes 136 minutes. The fix
reaches no input of the other five levels, whose sign-offs, checks and digests above stand.

F's worst paths in f-record3
----------------------------

Setup in func mode at ss runs from the stage 4 gain to the current estimator's stage 5 pair load,
where the gain leaves the scaler's region and the pair sum keeps S-A1's arithmetic:

::

  Startpoint: u_scaler.s4_gain_b[7]$_DFF_P_   Endpoint: u_current.s5_load[18]$_DFF_PP0_
         1    3.3898    0.0769    0.1084   12.4716 v remap26721/Y (sky130_fd_sc_hd__nand2_1)
                        0.0769    0.0001   12.4717 v u_current.s5_load[18]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                           12.4717   data arrival time
                                            0.4015   slack (MET)

Hold at ff is a scan input into a flop of the code-curve word's copy, whose clock arrives late at its
leaf; the input's budget counts from the mean clock arrival:

::

  Startpoint: scan_in[11]   Endpoint: u_scaler.s9_word_b_copy[25]$_DFF_P_
         1   31.6097    0.1192    0.1285    1.3911 ^ rebuffer18255/X (sky130_fd_sc_hd__buf_2)
                        0.1197    0.0060    1.3971 ^ u_scaler.s9_word_b_copy[25]$_DFF_P_/SCD (sky130_fd_sc_hd__sdf
                                            1.3971   data arrival time
                                            0.0579   slack (MET)

F's release sign-off on the recorded figures (signoff-release6g)
------------------------------------------------------------------

The clone of e0bc7c7 was brought to commit 257665b, which adds records and documents alone (F's
figures of f-record3 in ``runs/signoff.csv``), and ``signoff run signoff/morlaix_f.toml -j 12
--release`` ran again on the same build (47 minutes):

::

  SIGNOFF FAIL morlaix_f (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels

The record check now passed (18 of 18), and so did every other check but ``faults``. Seven of the
twelve fault builds stopped in the simulator's compile of the precompiled header
(``Vbench__pch.h.fast.gch``, make error 1, nothing else in the log) with twelve jobs side by side; the
five that built were caught. The same twelve faults were caught in f-record3 (eight jobs) and in
signoff-release6 (four jobs) on this and the previous layout. ``signoff run signoff/morlaix_f.toml -j 4
--only faults`` in the same clone then gave "PASS faults 12 of 12 items passed" (a partial run, since a release run
takes every check; not a sign-off).
