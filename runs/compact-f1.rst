S closure: flow, clock tree, spares and the slew fix (compact-f1, s-full1)
==========================================================================

S went from RTL to GDS with the base's scripts and S's settings on the outline that the trial fixed
(runs record compact-t1). The C stepping's RTL synthesized to 31,223 cells. Nothing in the base's
flow needed changing for S except two guards for S's empty lists of kept nets and held nets, and a
clock gate driver check that met a data inverter of a clock cell size (see below). The base's, B's
and C's final DEFs were rebuilt after each of these changes and stayed byte for byte release 1.2's.

===========================  =====================  =====================
Stage (flow estimates)       Setup at ss            Hold at ff
===========================  =====================  =====================
Placement, ideal clocks      +0.064 ns              +0.011 ns
Clock tree, after repair     +0.416 ns              +0.101 ns
Global route                 +0.451 ns              +0.100 ns
Extracted, final             +0.355 ns              +0.061 ns
===========================  =====================  =====================

The route stage's global route ended with no overflow. The router still reports 119 edges over the
adjusted capacity, all with free tracks, where the trial had 79. Detailed routing ended with no
violation and no antenna left.

Slew on extracted wires
-----------------------

The first sign-off of S (s-full1, ``signoff run signoff/morlaix_s.toml``, 30 minutes on six cores)
passed every check but two. ``record`` needed a first ``--record`` run. ``electrical`` found 2 pins
over the 0.5 ns slew limit at ss in every mode:

::

  fail slew/func/ss_100C_1v60: 2 pins over; worst u_guard/remap24641/Y 0.5218 ns (at most 0.5),
       u_guard/remap24642/B 0.5218 ns (at most 0.5)

``remap24641`` is an ``xnor2_1`` that setup repair at global route built after the slew repair,
driving the B input of an ``xor2_2`` 17 um away. Nothing looked at its slew again. The route stage
now reads the extracted slew and load misses (``flow/route_eco.tcl``) and gives each driver on a
missing pin the next drive of its cell. Only that cell may move, and only the nets on its pins are
routed again. On S it resized that one cell to ``xnor2_2`` and rerouted three nets, with no router
violation and no miss left. Setup and hold stayed at +0.355 and +0.061 ns. The base has no miss, so
its routed database and DEF stay as they were.

Clock tree (L5)
---------------

The base's tree rules held on S unchanged, within the limits but with less margin on insertion. The
trunk is one repeater segment shorter (two segments and a root inverter, five stages to the taps)
and the taps follow the lower spine.

===========================  =========  =========  ==========
Own clock check, pix_clk     ss         tt         ff
===========================  =========  =========  ==========
Insertion                    3.487 ns   1.993 ns   1.379 ns
Skew                         0.313 ns   0.229 ns   0.195 ns
Clock-pin slew               0.244 ns   0.143 ns   0.101 ns
===========================  =========  =========  ==========

Against the base (3.316 ns and 0.479 ns at ss), skew is better and insertion 0.17 ns later, 13 ps
inside the 3.5 ns limit. The latest tap's leaf tree is as deep as the base's (874 sinks, six
inverter levels, 3.440 ns on placement estimates), but the delay cells ahead of the shallower taps
overshoot it: a ``clkbuf_16`` adds 0.27 to 0.50 ns, and ``clock_tap_3``, 0.16 ns short, came out
0.11 ns late. One try with ``clkbuf_8`` delay cells and a tolerance of 0.10 ns gave 3.560 ns on
estimates and 3.550 ns routed (scratch run pad8), so S keeps the base's rule. A finer delay cell for
the last step would take about 0.1 ns off, and is left open. The clock-pin slew at tt is 143 ps,
7 ps inside its limit. No register or SRAM clock pin is off the tree, and the 40 spare flops are
left out by the spare rule.

Spares
------

Two groups went to each of the six unit regions. Then 17 groups went to registers left beyond
270 um, and the last 11 by logic area: 40 groups, 720 cells (2.3% of S's cells), the widest spread
over 62 um. The spare map is ``runs/spare_map_s.tsv``.

=========================================  ============  =================
Registers to the nearest group's centre    Base          S
=========================================  ============  =================
Registers                                  4,692         4,701
Beyond 300 um                              375           0
Beyond 500 um                              215           0
Farthest                                   900.8 um      257.5 um
=========================================  ============  =================

The farthest register of S is the enable flop of a port gate of ``u_table_w``, beside the west
edge channel. ``make spare-reach`` measured both on the final layouts.

Not run
-------

The trial's variants and pad8 used scratch settings files and are not rebuilt by make.
