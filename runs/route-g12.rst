Routing at GAIN_BITS 12 (route-g12)
===================================

This run routes the clock trees of cts-g12-b on met1 to met4, with the trunk on a rule of double
width and spacing on met3 and met4. Global routing gets capacity adjustments of 0.45, 0.35, 0.10 and
0.10 on met1 to met4, and is followed by repair on its wires, a second legalization and antenna
repair with ``diode_2`` at a 30% margin. The run stops after global routing on any overflow, or where
setup or hold misses by more than 0.3 ns. Decap and fill go in after detailed routing. The final
timing is on wires extracted with the kit's calibre rules, max at the slow corner and min at the fast
one.

Results
-------

==============================  ==========================
Figure                          route-g12 (cts-g12-b)
==============================  ==========================
Global route overflow           0
Detailed route violations       0
Antenna violations              0 (45 diodes)
Setup WNS / TNS, ss (ns)        +0.301 / 0.000
Hold WNS, ff (ns)               +0.089
Slew, load, fanout violations   0
Cells (no fill, decap, taps)    39,983, of which 807 clock
Cell area (um2)                 404,661
Utilization                     49%
==============================  ==========================

Slack at each step, in the func mode:

==========================  =====================  =========  =========  ========
Step                        Wires                  Setup WNS  Setup TNS  Hold WNS
==========================  =====================  =========  =========  ========
Tree and repair             placement estimate     +0.324     0.000      +0.100
Global route and repair     global-route estimate  +0.446     0.000      +0.108
Detailed route              extracted              +0.301     0.000      +0.089
==========================  =====================  =========  =========  ========

The hold margin of the repairs is 0.10 ns, and 0.089 ns was left after extraction. The first runs
printed their last slack after extraction without handing the parasitics to the timer, so they
showed the global-route figures a second time. The script now writes and reads a SPEF for each
corner before the last report.

The runs at ``GAIN_BITS`` = 14 also route clean, with no overflow, no violation and no antenna
fault. cts-g14-b has setup +0.401 ns and hold +0.083 ns on extracted wires, 43,440 cells and
429,900 um2 of cell area at 49% utilization.

Not run here: signoff's full run, DRC and LVS on the GDS, the shift and capture modes in the
router's own reports, and the power grid after fill.
