S outline: trial placement and global route (compact-t1)
========================================================

We placed S on the base's width with a spine of about 480 um before fixing its height. The C
stepping's RTL was synthesized on its own (31,223 cells) and taken through floorplan, scan, power
grid, placement, spares and the clock tree with the base's scripts and S's settings
(``flow/settings_s.tcl``), then globally routed by ``flow/congestion.tcl`` with the route stage's
layers and capacity adjustments (``make s-trial``, and ``make trial`` for the base). The die is
3,361.56 x 1,417.0 um, 4.763 mm2, and the floorplan reports a starting utilization of 54.6%.

The spine is 480.5 um high, from y = 470.0 to 950.5 um. Its horizontal routing is met1 and met3
alone. After the route stage's adjustments (0.45 on met1, 0.10 on met3) those layers leave 1,413
tracks across it, against 2,185 in the base's 742.7 um spine.

=====================================  =================  =================
Trial global route, same scripts       Base               S
=====================================  =================  =================
Spine height                           742.7 um           480.5 um
met1 and met3 tracks across it         2,185              1,413
Worst cut, global route                1,258 at x 1,610   1,064 at x 1,750
Worst cut against the tracks           57.6%              75.3%
Spine cells                            0.422 mm2          0.413 mm2
Spine density, average                 16.9%              25.6%
Spine density, densest 140 um          52.8% at x 1,610   55.9% at x 1,470
Edges over the adjusted capacity       1 (1 track)        79 (109 tracks)
Edges over their tracks                0                  0
=====================================  =================  =================

A cut counts the met1 and met3 guide segments that cross a vertical line inside the spine, so a
long wire that the router splits counts more than once. The routed layouts give lower counts
(``make spine-cut``): 908 wires at x = 1,610 um in the base (41.6% of the tracks) and 828 at
x = 1,750 um in S (58.6%).

The cells did spread along x. In the base they fill x = 1,330 to 2,450 um. In S the band from
x = 1,190 to 2,870 um stands at 30 to 56%, and the west third of the spine stays almost empty
(3 to 9%). No 140 um column is denser than the base's densest by more than about three points.

There is no overflow: every gcell edge has free tracks. The router does report 79 edges of 6.9 um
gcells that use part of the reserve that the adjustments keep. 54 of them are vertical, in the
60 um gap between ``u_table_b`` and ``u_band_mem`` just below the spine (x = 1,477 to 1,537 um,
y = 430 to 470 um), and most of the rest are horizontal at the east side of the guard's region
(x = 1,711 to 1,725 um). The congestion map below shows the same two places.

.. image:: compact-trial1-congestion.png
   :width: 640

Variants
--------

We tried a few settings on the same outline to see whether those reserve edges point at a
placement problem. Each was a full run from the floorplan to the trial route.

===========================================  =============  ===============
Change against S's settings                  Reserve edges  Worst cut
===========================================  =============  ===============
none (guard region at 60%, placement 60%)    79             75.3%
guard region at 50%, as the base's           164            74.1%
guard at 50%, placement density 50%          239            83.8%
guard at 55%, placement density 50%          157            90.2%
placement density 55%                        138            82.8%
placement density 70%                        49             77.4%
met2 adjustment 0.25                         30             75.3%
met2 0.25 and placement density 70%          50             77.6%
met1 0.40 and met2 0.25                      24             71.4%
===========================================  =============  ===============

A looser placement spreads the busy band wider but makes the cut worse, because more wires then
cross any line. A lower met2 adjustment only moves the reserve. None of the variants gave a reason
to change the placement, so S keeps the base's placement density and adjustments, with its guard
region at 60% (the base's 50% kept room for the B stepping, which S already contains).

Result
------

The height was fixed at 1,417.0 um, as the specification derives it. The route stage's global
route on the same placement ended with no overflow, and detailed routing left no violation. The
variants were run with a scratch copy of the settings and are not rebuilt by make.
