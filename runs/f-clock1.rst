F grade: clock tree rules (f-clock1)
====================================

F's own clock check holds pix_clk insertion to 3.4 ns at ss, 0.1 ns inside the block's 3.5 ns, so
that a later metal change has room to spend (design review N1, V5). With the base's tree rules the
trial placement of F's function (run record f-trial1) reached 3.614 ns routed, with 0.557 ns of
skew. We worked on that placement, each try a run of the tree stage from the same spares database
(``flow/cts.tcl`` with a scratch copy of F's settings), read at the tree stage's estimate and, where
it looked worth it, routed and checked at ss by ``flow/clock_check.tcl``.

Where the time goes
-------------------

On the trial's routed layout the latest register came 2.07 ns after the clock pin at the tap's
output and 1.5 ns later at the register, through four leaf levels and a clock gate of 0.39 to
0.43 ns. The trunk's three segments and the two split levels ran at 0.2 to 0.49 ns a stage, each
inverter driving its long wire with a slow input edge. Before padding, the taps' latest registers
lay between 2.40 and 3.58 ns, and the padding in whole ``clkbuf_16`` steps (0.25 to 0.29 ns) took
four taps past the latest.

Tries
-----

=================================================  ===========  ===========  ===========================
Change from the base's rules                       Estimate     Routed, ss   Note
=================================================  ===========  ===========  ===========================
none (trial)                                       3.643        3.614        skew 0.557
last pad sized to the gap, ``clkinv_16`` root      3.520                     max tap unpadded unchanged
two trunk segments and the root cell               3.511                     same six stages
one trunk segment, cell at the pin                 3.361        3.436        0.563 ns slew at the split
the same, trunk rule width x1 / x3 / x4            3.36         3.37 - 3.46  slew 0.54 - 0.57 ns
first trunk cell ``inv_16``                        3.060        3.147        0.661 ns slew at its output
first trunk cell ``bufinv_16``                     3.338        3.447        0.758 ns slew
a buffer at each tap, two trunk segments           3.746
one split level, four taps                         3.736
leaf clusters of 20 / buffer distance 1,500 um     3.59 / 3.66
one trunk segment, cell 400 to 1,000 um out        3.49 - 3.77               3.49, 3.61, 3.77 at 400,
                                                                             700, 1,000 um
one trunk segment, cell 150 um out                 3.409        3.306        all limits met
the same with F's spare groups                     3.749        3.666        tap 4's tree 0.35 ns later
the same, late leaf trees built again              3.350        3.311        151 ps pin slew at tt
the same, gate copies of seven registers           3.408        3.308        all limits met
=================================================  ===========  ===========  ===========================

Every try that added a stage, or took one away by putting a buffer where an inverter stood, was
later, since at the slow corner a stage costs more than the wire it splits. One trunk segment saves
a stage's worth (about 0.17 ns routed), but with its cell at the pin the far end of the 2.5 mm trunk
reached 0.56 ns of slew, over the constraints' 0.5 ns. With the cell 150 um out the port's driver
takes the first stretch, and the routed slew fell to 0.42 ns. Further out the port's driver, which
the constraints give as a ``clkbuf_8``, made every tap later.

The leaf trees are the builder's own, and they were not stable. F's spare groups (S's rule: a group
within 270 um of every register) moved a few cells, and tap 4's tree came out 0.35 ns later with the
same 796 sinks and eight levels where it had four. The flow now measures each tap's latest register
after the leaf trees are built and builds a tree again alone at 12, 16 and 20 sinks a cluster when it
lies more than 0.15 ns behind the middle tap's, keeping the best. On the last run this took tap 4
from 3.19 to 3.07 ns and tap 5 from 3.57 to 3.07 ns (before the constraints' derates). A gate copy
of eight registers then reached 151 ps of pin slew at tt, so F's gate copies take seven.

F's rules
---------

=====================================  ==============================================================
Setting (``flow/settings_f.tcl``)      Value
=====================================  ==============================================================
``trunk_repeater_spacing``             3,400 um, one trunk segment
``trunk_start``                        450 um from the pin to the trunk cell (150 um before the
                                       release run, see below)
``clock_leaf_root_cell``               ``clkinv_16`` at the root of each leaf tree
``clock_leaf_slew``                    0.13 ns aim for the leaf trees
``clock_leaf_retry_sizes``             12 and 16 sinks a cluster for a late tap's tree
``clock_leaf_pin_slew``                a leaf cell whose pins read over 0.21 ns at ss takes a
                                       larger cell
``clock_gate_fanout``                  7 registers a gate copy
``clock_pad_tolerance``                whole ``clkbuf_16`` steps while a tap is 0.24 ns short
``clock_pad_fine_cells``               then the tap's own inverter sized, ``clkinv_16`` to ``clkinv_1``
``clock_insertion_limit``              3.4 ns in F's clock check
=====================================  ==============================================================

The last padding step now resizes the tap's inverter instead of adding a cell, because a delay cell
in front of the tap adds at least 0.24 ns at ss, whatever its size: a weaker one drives the tap's
``clkinv_16`` more slowly. On the trial placement the eight taps' latest registers came within
0.06 ns of each other after padding.

With these rules, F's function on the trial placement reached 3.308 ns of insertion at ss, 0.365 ns
of skew, and 140 ps of pin slew at tt, with no miss at any corner or mode. The tree is judged again on
F's own first placement (run record f-closure1). The base's tree stage, with none of these settings,
was rebuilt byte for byte.

The retry sizes lost 20, and the leaf trees got a 0.13 ns aim, on F's own placement (run record
f-closure1). The release run's sign-off of F (signoff-release6) then read 0.514 ns of slew at the
trunk's far end at ss and 159.5 ps at 16 pins of one guard leaf at tt, where our own check had read
0.464 ns and 140 ps. The trunk cell moved to 450 um from the pin, which cut our reading at the trunk
to 0.429 ns, and leaf cells whose pins read over 0.21 ns at ss on estimates took the next larger
cell, eleven ``clkinv_4`` on F. A tighter slew aim for all leaves (0.12 ns) and gate copies of six
had instead made every tap 0.15 to 0.25 ns later, past 3.4 ns. F's final layout reads 3.328 ns of
insertion, 0.384 ns of skew and 137 ps at tt in our check, and sign-off passed its clocks and
electrical checks (f-record3).
