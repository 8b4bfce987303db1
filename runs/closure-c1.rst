Antennas, npc.2, guard borders and a lone SRAM tap (flow3 to flow5, c1, a2)
============================================================================

Three flow runs from synthesis to GDS (flow3, flow4, flow5, commit bb9a0e0 and the two before it in
the work tree) and two partial sign-off runs on them: c1 (``--only antenna,drc,slack,electrical,clocks``
on flow3) and a2 (``--only antenna`` on flow4). Each flow run took under two minutes, and DRC alone
took 26 minutes in c1.

Antennas
--------

signoff-full2 failed nine met4 nets that the router's own check passed. On the same DEF the router's
check found none with the kit's LEFs and eight with the platform's technology and cell LEFs, which
are the ones sign-off reads. The kit's cell LEF
gives the diode's pin ``ANTENNAGATEAREA 0.4347``, so the router counted every diode it had placed as
a gate and divided the net's ratio by the total. On net14101 that made 4662.64 look like 1248.71::

    router, kit LEF:      Layer: met4  Partial area ratio: 1248.71  Required ratio: 3486.68 (Side area)
    sign-off, platform:   Layer: met4  Partial area ratio: 4662.64  Required ratio: 3486.68 (Side area) (VIOLATED)

The flow now reads the platform's LEFs in every stage and in the GDS merge, and repairs antennas
again after detailed routing (up to three rounds). With that, the router's repair at global route
found 112 nets and fixed them, and c1 failed only one net, at an SRAM input::

    fail nets: 1 nets break an antenna rule: net2318 on met4 at u_current.u_table_r.u_macro/din0[9]
    (ratio 869.73, at most 400.00)

The limit of 400 is the one for a net without diffusion. Sign-off counts the met4 at that pin as
cut off from its driver, although the DEF joins it to met3 and down to the driver, and the router's
check gives the same pin a ratio of 33.70 against 4025.60. We did not find why the two differ on
this pin. Each SRAM input now gets a diode just outside the macro halo below its pin, ahead of
global routing (507 diodes), which gives every such met4 piece the diode's diffusion. a2 passed all
nets.

npc.2
-----

The five markers of signoff-full2 were not at tie cells. Locating them in the GDS put every one at
an ``and2_0``, beside a decap (three), a ``buf_1`` or an ``o21ai_0``. Of all the cells the design
uses, only ``and2_0`` and ``conb_1`` have NPC within 0.27 um of a cell edge without touching it, and
``conb_1`` is already padded. ``and2_0`` is now on the dont-use list for synthesis and repair (85
cells in signoff-full2), and c1 has no npc.2 marker.

Guard submodule borders
-----------------------

The guard's settings and step submodules keep their synthesized gates under dont_touch from the
start of placement, so that every port of theirs is a net of the routed base. The cost, read by the
flow on extracted wires at ss:

=====================================  ===============  ===============
Figure                                 signoff-full2    flow5
=====================================  ===============  ===============
Cells of the two submodules            202              222
Cells in the guard                     6,195            6,303
Guard loop, worst setup into D (ns)    +2.832           +2.972
Guard, worst setup at any register     +0.762           +0.585
Cells, without fill, tap and decap     44,393           44,838
Standard-cell area (um2)               442,110          437,665
=====================================  ===============  ===============

The loop itself lost nothing. The guard's worst register (``u_guard/s6_product``, outside both
submodules) moved by 0.18 ns with the rest of the placement, so we count that as layout noise
rather than a cost of the held gates.

A tap with only an SRAM
-----------------------

After flow4, our clock check read a pix_clk skew of 1.223 ns at ss. One sink, the gain memory's read
clock, arrived at 1.923 ns against 2.744 ns for the next. In this placement its tap clocked that SRAM
alone, and the tree stage sizes its delay cells by the latest register below each tap, ignoring
SRAM pins, so the tap got none. A tap with no register below it is now judged by its SRAM clock pins.

=====================================  ==========  ==========
pix_clk at ss, own clock check         flow4       flow5
=====================================  ==========  ==========
Insertion (ns)                         3.146       3.162
Earliest sink (ns)                     1.923       2.740
Skew (ns)                              1.223       0.422
=====================================  ==========  ==========

Timing as the flow reads it and as sign-off reads it
----------------------------------------------------

On flow3's layout the flow read +0.192 ns of setup slack and sign-off +0.361 ns. The flow's timer
and OpenSTA agree on the flow's own parasitics (+0.192 and +0.195 ns, with one corner or two loaded),
so the difference is in extraction. Sign-off extracts the layout again with the same rules files,
and its net capacitances are 18% lower than the flow's (median over 38,318 nets). Both use the slow
corner with maximum RC, the func mode, 5% derates on cells and nets and 10% on the SRAMs. The flow is
therefore the more pessimistic by about 0.17 ns on the worst path, which is what the ECO's margins
need. Between cts-g14-f and signoff-full2 both readings moved by about 0.5 ns (flow +0.097 to
+0.539 ns, sign-off +0.277 to +0.794 ns), so that swing came from the new placement, not from either
reading.

Not checked here: DRC on flow4 and flow5 (the whole run signoff-full3 covers flow5).
