B stepping ECO on the committed base (eco1 to eco9)
===================================================

The B stepping's script (``make eco``, ``flow/eco.tcl``) on the routed base of flow9 (commit 9a7d8b4),
with the patch of commit 7445809: hysteresis in units of 2^30, the staged margin cleared after a ring
reset. Each run took under a minute. The base is the one that signoff-full4 judges, and the flow is
not rerun in between.

What the ECO does
-----------------

The base flow holds the gates of the guard's settings and step submodules under dont_touch, so every
port of theirs is a net of the routed base. The script reads the base and the patched synthesis,
keeps the 26 registers of the settings submodule that both have, with their place, clock leaf and scan
links, reuses 11 gates of the settings and 6 of the step decision whose function and inputs are the
same, and replaces the rest. The nine new registers (``staged_margin[3:0]`` and ``ring_reset_last``
on ``ring_clk``, ``margin_setting[3:0]`` on ``pix_clk``) hang on the clock leaf of a kept register
of the same clock and join its scan chain. Base cells stay locked while the new cells are legalized
in the guard region and repaired, and only the nets with a new pin are routed again.

The patch gives the guard a ring reset port. eco1 stopped on it::

    Error: eco.tcl, 329 eco: no net in the base database for the guard's new port ring_rst_n

The patched synthesis feeds that port through a buffer of its own, and net names differ between the
two netlists anyway. The script now follows the port's net back through synthesis buffers, finds a
register on the same signal (the ring node's registers' reset), and takes that register's net in the
base (net5051 here).

Repair margins
--------------

=================================  ========  ========  ========
Figure                             eco1      eco2      eco4
=================================  ========  ========  ========
Slew margin, repair (%)            35        15        25
Setup margin, repair (ns)          0.30      0.15      0.30
Cells added                        178       151       164
Cells removed                      85        85        85
Cells moved                        0         0         0
Setup at ss, flow's reading (ns)   +0.196    -0.135    +0.266
Hold at ff, flow's reading (ns)    +0.085    +0.085    +0.085
Slew and load misses               0         17        0
=================================  ========  ========  ========

Of eco1's 178 cells, 62 were repair buffers and remapped gates, most of them on base nets that gained
a pin on a new gate. eco2's smaller margins left slew misses on the new settings logic after routing
(0.53 ns against 0.50 ns) and a setup miss, so the script keeps 25% and 0.30 ns. eco4 is eco3 again
after the patch's final form, with the same result.

The guard before and after
--------------------------

The flow's own timing on extracted wires, which reads about 0.17 ns more pessimistic than sign-off
(closure record c1). The guard's decision path (stage 7, ``step_prior`` to ``gain``) runs through
the new compare in the B stepping.

=================================================  ====================  ===================
Path                                               base (flow9)          B (eco4)
=================================================  ====================  ===================
Stage 7 setup at ss, step_prior[1] to gain         +0.443 ns (gain 10)   +0.266 ns (gain 3)
Worst hold at ff into the guard's settings, step   +0.223 ns             +0.224 ns
=================================================  ====================  ===================

ECO rules
---------

``make eco-checks`` on eco4::

    eco-count: logic    added 164, removed 85, moved 0, resized 0
    eco-count: 249 logic cells changed, limit 250: PASS
    eco-clock-leaves: 9 new registers
    eco-clock-leaves: 0 faults: PASS
    16 passed, 0 failed            (scan shift through every chain at the ECO's lengths)
    4 passed, 0 failed             (four-state reset of the ECO netlist)

The count takes removed cells against the limit too, so the ECO sits one cell under it. Fill cells
(265 added, 193 removed around the new cells) are physical only and not counted.


On the closing base (eco5 to eco9)
----------------------------------

The base changed four more times (closure record c2), and the ECO ran again on each.

signoff-b1, the B stepping's first whole run (on flow9 and eco4), failed parasitics, power and ir
with one cause: the new registers were named with bare brackets, while the base keeps synthesis's
escaped names, so sign-off's parasitics could not find their pins::

    fail ss_100C_1v60: 27 of 49693 loaded nets have no or partial parasitics (unrouted or open?)
    error run: the parasitics do not fit the layout (net u_guard/u_settings/margin_setting\[1\]$_DFFE_PN0P_ not found)

Its other checks before DRC passed, frozen, crossings, equiv and rtl among them. The script now
names new registers as the base does. On flow11 (eco5) the scan link from ``staged_margin[0]`` to
the next register of its chain came out at 0.57 ns of slew, because the links were made after the
repairs; they are now made before them (eco6). On flow12 the repairs left the stage 7 path at
-0.203 ns (eco7); at high effort it was -0.063 ns with slew misses of 0.52 ns (eco8), and with a slew
margin of 35% on flow13 everything was met (eco9).

==================================  ========  ========  ========  ========  ========
Figure                              eco5      eco6      eco7      eco8      eco9
==================================  ========  ========  ========  ========  ========
Base                                flow11    flow11    flow12    flow12    flow13
Cells added                         171       170       178       155       188
Cells removed                       88        88        88        88        91
Cells moved                         0         0         0         0         0
Setup at ss, flow's reading (ns)    +0.183    +0.181    -0.203    -0.063    +0.144
Hold at ff, flow's reading (ns)     +0.079    +0.079    +0.077    +0.077    +0.072
Slew and load misses                5         0         3         8         0
==================================  ========  ========  ========  ========  ========

``make eco-checks`` on eco9::

    eco-count: logic    added 188, removed 91, moved 0, resized 0
    eco-count: 188 logic cells changed, limit 250: PASS
    eco-clock-leaves: 0 faults: PASS
    scan-chains: 0 faults: PASS
    16 passed, 0 failed            (scan shift through every chain at the ECO's lengths)
    4 passed, 0 failed             (four-state reset of the ECO netlist)

The count follows the statement of work: cells added or moved, at most 250. Removed cells are
counted and reported beside them (91), and the eco4 figure above (249) also counted them.
On the closing layouts the guard's stage 7 path reads +0.310 ns at ss in the base (flow13, into
``gain[5]``) and +0.144 ns in the B stepping (eco9, into ``gain[4]``, through the new compare), as the
flow reads them. The B stepping's closing sign-off is in its record (signoff-release1).
