S-A1: VS_LOW as a metal-only change of S (eco-sa1, sa1-try1 to sa1-try3, sa1-record1, sa1-path1)
===================================================================================================

S-A1 adds ``VS_LOW`` (``CONTROL`` bit 2) to S with S's spare cells alone, on S's routed layout
(``build/flow_s/8_final/morlaix.def``, release 1.3). ``make eco-sa1`` runs the plan, trims the branches
of the pins that nets lose, routes the new nets and the touched nets' new branches with every other
wire held, splices the wiring back into S's DEF, checks it against the routing rules and writes the
database, netlist and GDS. The layout it writes begins with SHA-256 ``f69d151812e08deb``, the same byte
for byte when the make rule was run a second time into another folder.

Patch plan
----------

The plan (``build/eco_sa1/reports/plan.txt``, written before any routing) takes 13 cells of four
groups. The ring node's part sits in g32 beside the ``CONTROL`` staging registers, the active bit in
g31 beside the active settings, and the frame-start term in g34, 95 um from the frame-start register.

==================  ======  ========  ================================  ================
Cell                Group   Master    Function                          Place (um)
==================  ======  ========  ================================  ================
spare_g32_flop      g32     sdfxtp_1  VS_LOW staging bit                1879.6, 522.2
spare_g32_mux2      g32     mux2_2    staging hold mux                  1866.7, 514.1
spare_g32_nand2_1   g32     nand2_2   read-back, select and bit         1830.8, 516.8
spare_g32_nor2_1    g32     nor2_2    read-back, at 0x01                1838.2, 519.5
spare_g32_or2       g32     or2_2     read-back into bit 2              1853.3, 514.1
spare_g32_buf       g32     buf_2     relay of the staging bit to g31   1870.4, 519.5
spare_g31_flop      g31     sdfxtp_1  VS_LOW active bit                 1867.1, 701.8
spare_g31_and2      g31     and2_2    active bit's reset gate           1830.3, 701.8
spare_g31_buf       g31     buf_2     relay 1 of the active bit         1865.8, 709.9
spare_g11_buf       g11     buf_2     relay 2 of the active bit         1674.4, 712.6
spare_g34_and2      g34     and2_2    rising edge of vin_vs             1562.2, 704.5
spare_g34_nor2_1    g34     nor2_2    falling edge of vin_vs            1552.0, 704.5
spare_g34_mux2      g34     mux2_2    frame start by polarity           1555.7, 693.6
==================  ======  ========  ================================  ================

The frame-start register's D becomes ``mux2(S = VS_LOW, A0 = vin_vs & ~s1_vs, A1 = ~(vin_vs | ~s1_vs))``,
so ``vin_vs`` passes through two gates where it passed through one. S's ``nor2b_1`` that formed the
rising term would have had to drive 100 um to g34, beyond its reach, so the rising term is a spare
``and2`` and the ``nor2b`` is left driving nothing. The staging bit loads on the existing stage clock
with a hold mux selected by the inverted 0x01 decode (``net6428``), and bit 2 of the stage 2 read data
register takes ``read select & 0x01 & bit`` through an ``or2`` in front of its D.

Each leg was counted against its driver's reach at ss (0.5 ns of output slew at 0.3 ns of input slew,
from the Liberty tables; a wire at 1.25 times its length at the mean met1 to met3 capacitance). Three
legs were beyond reach with a direct wire, and got spare buffers:

::

  signal                            driver                  load pF  reach pF  sinks (um)
  u_ring.u_settings.stage_vs_low    spare_g32_flop/Q         0.0254    0.0331  mux2/A0 28, nand2_1/B 62, stage_zone_scale[2]/SCD 37, spare_g32_buf/A 21
  eco_sa1_stage_vs_low_relay1       spare_g32_buf/X          0.0501    0.0644  spare_g31_and2/A 223
  u_ring.u_active.set_vs_low        spare_g31_flop/Q         0.0147    0.0331  set_h_active[6]/SCD 33, spare_g31_buf/A 18
  eco_sa1_set_vs_low_relay1         spare_g31_buf/X          0.0444    0.0644  spare_g11_buf/A 195
  eco_sa1_set_vs_low_relay2         spare_g11_buf/X          0.0329    0.0644  spare_g34_mux2/S 136
  net477 (vin_vs)                   rebuffer477/Y            0.1032    0.2135  spare_g34_and2/A 97, spare_g34_nor2_1/A 88
  eco_sa1_frame_start_next          spare_g34_mux2/X         0.0259    0.0601  s1_frame_start/D 112
  _09151_ (bit 2's next state)      _36347_/Y (o2bb2ai_1)    0.0110    0.0128  spare_g32_or2/A 45

The first plan took the select of the staging mux straight from the ``inv_1`` that makes it, and the
write data bit from a copy that runs on met4; the first was beyond reach, and the router could not
add a branch to the second without routing it anew. The plan now takes the inverted copy of the
select and the nearest copy of the write data with no met4 wiring (``_03031_``).

The 18 touched nets, with the layers their wiring uses in S (``li1`` is the bottom of the vias onto
the pins), from the plan. Only ``net477`` (``vin_vs``) has met4 wiring, and the four tie nets lose 29
pins between them:

::

  _03031_                                      li1,met1,met2,met3        lost  0 gained 1
  _09151_                                      li1,met1,met2             lost  1 gained 1
  _27775_                                      li1,met1,met2             lost  1 gained 0
  net10295                                     li1,met1,met2             lost  0 gained 1
  net10485                                     li1,met1,met2             lost  0 gained 1
  net16598                                     li1,met1,met2,met3        lost  0 gained 2
  net19839                                     li1,met1,met2,met3        lost  0 gained 1
  net477                                       li1,met1,met2,met3,met4   lost  0 gained 2
  net6428                                      li1,met1,met2             lost  0 gained 2
  net8947                                      li1,met1,met2,met3        lost  0 gained 1
  spare_g11_lo                                 li1,met1,met2,met3        lost  1 gained 0
  spare_g31_lo                                 li1,met1,met2             lost  7 gained 0
  spare_g32_lo                                 li1,met1,met2             lost 14 gained 0
  spare_g34_lo                                 li1,met1,met2             lost  7 gained 0
  u_ring.u_active.set_h_active[7]              li1,met1,met2             lost  1 gained 1
  u_ring.u_active.u_settings_gate.u_cell_copy8_clock    li1,met1,met2    lost  0 gained 1
  u_ring.u_settings.stage_zone_scale[0]        li1,met1,met2,met3        lost  1 gained 1
  u_ring.u_settings.u_stage_gate.u_cell_copy12_clock    li1,met1,met2    lost  0 gained 1

Wiring
------

Every touched net keeps its wiring. A lost pin loses its branch back to the first junction or kept pin
(``flow/def_branch.py trim``); where the net's remaining met1 still covered a lost pin (the tie nets run
in chains over their spares' inputs), those pieces go too, and the parts left are joined again by the
router. The router loads each touched net's wiring as it is and routes only what connects the gained
pins or the parts, with every other net held as special wiring. The step checks that each touched
net keeps every one of its shapes (a wire cut where a branch joins it counts as kept when its pieces
cover it) and that every new shape lies on met1 to met3. ``net477`` is routed in a second pass up to
met4, since the router routes anew a net with wire above its top layer, with met4 closed everywhere
but around its own met4 wiring.

The router moved the wiring of two touched nets in the first rounds: the pixel reset copy
``net17938`` and the scan link ``stage_zone_scale[12]``. The make rule runs the plan again without a
net whose wiring moved, where another copy serves, up to four rounds; the third round kept every shape
(reset copy ``net19839``, scan link ahead of ``stage_zone_scale[2]``). The spliced layout then had no
violation in the router's rule check.

Three earlier wiring schemes failed and were dropped. Anchoring a branch at a pin the net keeps put a
second via on the pin beside the held one (cut short, cut spacing); taking the held wiring out of the
session while a net was routed let other nets short to it; and a terminal placed on the held wiring
left the router unaware of its own net's shapes (sign-off's routing check, sa1-try2: 3 opens of tie
nets and 5 spacing or cut markers).

Masks
-----

``make mask-xor-sa1`` (layer-by-layer XOR of S-A1's GDS against S's, 52 layers):

::

  mask_xor: mcon (67/44) differs, 68 shapes, 1.19 um2, may change
  mask_xor: met1 (68/20) differs, 684 shapes, 58.75 um2, may change
  mask_xor: via (68/44) differs, 108 shapes, 2.43 um2, may change
  mask_xor: met2 (69/20) differs, 711 shapes, 173.15 um2, may change
  mask_xor: via2 (69/44) differs, 65 shapes, 2.60 um2, may change
  mask_xor: met3 (70/20) differs, 239 shapes, 153.97 um2, may change
  mask_xor: 52 layers compared, 6 differ: mcon, met1, via, met2, via2, met3
  mask_xor: pass

Base layers up to ``li1``, via3, met4, via4 and met5 are S's. ``runs/patch_sa1.svg`` shows the wiring
added and removed on met1 to met3 around the spare cells used, with their names and an inset of the
die that marks the close-up's box. Both files are written by ``flow/patch_picture.py``: the SVG by the
script itself, and ``runs/patch_sa1.png`` by KLayout 0.30.8's layout view (``klayout -zz``), which the
script hands the same drawing as a layout of its own (section "Release 1.4 review").

Clock leaves
------------

Each flop joins the nearest leaf of its own gate whose latest arrival at ss leaves 0.1 ns below the
3.5 ns limit and whose clock-pin slew at tt, predicted from S's leaf report and the gate's Liberty
table, stays 10 ps inside 150 ps. The first layout (sa1-try1) joined the active bit to the settings
gate's leaf nearest g31, ``u_cell_copy17``, which was already S's slowest leaf at tt (142.7 ps), and
sign-off's ``clocks`` check failed on 9 pins at 153.75 ps. ``make leaves-sa1`` on the final layout:

::

  leaf                                                  sinks    load tt pF        slew tt ns        latest ss ns
  u_ring.u_settings.u_stage_gate.u_cell_copy12_clock    8 -> 9   0.0305 -> 0.0349  0.1071 -> 0.1194  2.4493 -> 2.4670
  u_ring.u_active.u_settings_gate.u_cell_copy8_clock    4 -> 5   0.0157 -> 0.0415  0.0674 -> 0.1364  3.2707 -> 3.3762

The active bit's leaf gained a 113 um branch, so its latest arrival rose by 105 ps; it stays 124 ps
inside the limit, and the block's insertion is still S's latest pin. ``make clocks-sa1``: pix_clk
insertion 3.487 ns and skew 0.313 ns at ss, ring_clk 2.475 / 0.124 ns, clock-pin slew at tt 144 ps
(pix_clk), every corner and mode within limits.

Own checks
----------

======================  ==============================================================================
Check                   Result on the final layout
======================  ==============================================================================
sa1-checks              cells added, removed, moved, resized 0 (logic and physical); both mapped flops
                        on existing leaves (``u_cell_copy8``, 4 base registers; ``u_cell_copy12``, 8);
                        chain 8 and chain 14 one longer (295 and 296), shift simulation 16 of 16 chains
xcheck-sa1              RTL and layout netlist pass, the active VS_LOW and the frame-start register
                        probed with every clock gate output
xcheck-sa1-selftest     the RTL without the reset gate fails on the active bit, as expected
sa1-equivalence         synthesis against the RTL, and the layout netlist (spare flops renamed by the
                        map) against the synthesis: EQUIVALENT both; with the map's two flops swapped,
                        NOT-EQUIVALENT
spare-reach             S-A1 within 300 um, as S
sa1-targets             S's outline and utilization
======================  ==============================================================================

The map of the two flops to their RTL registers is ``runs/eco_map_sa1.tsv`` (written by
``flow/eco_sa1_plan.tcl``).

Sign-off
--------

sa1-try3 (``signoff run signoff/morlaix_sa1.toml --only`` the logic, timing and layout checks, DRC and
LVS) passed all 11 checks it ran: setup +0.574 ns at ss, hold +0.090 ns, routing clean, DRC 0 (1,702 s),
LVS match, antenna 0, ``frozen`` with the two flops under ``except``.

sa1-record1 (``signoff run signoff/morlaix_sa1.toml -j 6 --record``, 40 minutes) gave SIGNOFF PASS with
31 checks and wrote S-A1's 16 figures to ``runs/signoff.csv``:

===============================  =====================  =======================
Figure                           S (signoff-q1)         S-A1 (sa1-record1)
===============================  =====================  =======================
Setup at ss, hold at ff          +0.574 / +0.090 ns     +0.574 / +0.090 ns
Power on the workload            102.11 mW              102.11 mW
Clock latency, skew (sign-off)   3.230 / 0.290 ns       3.230 / 0.290 ns
Clock-pin slew at tt             142.7 ps               143.9 ps
Port skew, IR drop               0.120 ns, 0.48%        0.120 ns, 0.48%
Cells synthesized                31,214                 31,282
Cells added, moved, removed      none (own layout)      0, 0, 0, resized 0
Nets rerouted                                           31 (13 new, 18 touched)
Coverage, mutants                100% / 99.75%, 93%     100% / 99.75%, 93%
===============================  =====================  =======================

Not run here: a gate-level run of the bench's new tests on the routed netlist beyond sign-off's own
``gatesim``. The one-clock sync pulse at a change of ``VS_LOW`` was added after the release (section
"Release 1.4 review").

Release 1.4 review
------------------

The review of release 1.4 raised four items on S-A1 (design review, release 1.4 review, U1 to U4).
None of the answers touches what feeds the layout: ``build/eco_sa1/morlaix.def`` still begins with
``f69d151812e08deb``, and ``make release-compare`` finds all five levels the same as release 1.4.

The ``vin_vs`` path (sa1-path1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above give the block's worst setup slack only. Sign-off's timing reports of the release
run signoff-release5 list the five worst paths of each group, and the path from ``vin_vs`` into the
frame-start register is not among them. Its list of endpoints gives the slack of the worst path into
each pin, and for the register's D that path starts at ``vin_vs``, but it gives no arrival or cells.
We therefore timed the path in an OpenROAD session of our own on the two released DEFs of that build,
with signoff-release5's extracted parasitics at ss and the constraints its timer read back
(``make sa1-vs-path SA1_PATH_BUILD=FOLDER`` with the release build's folder, ``flow/path_report.tcl``).
Its slacks are sign-off's to the picosecond.

==========================================  ===================  ===================
Functional mode, ss 100 C                   S                    S-A1
==========================================  ===================  ===================
Setup slack, sign-off (signoff-release5)    +4.477 ns            +3.566 ns
Setup slack, own session (sa1-path1)        +4.477 ns            +3.566 ns
Arrival at D (sa1-path1)                    9.563 ns             10.423 ns
Required time (sa1-path1)                   14.040 ns            13.989 ns
Port to D, after the 8.191 ns input delay   1.372 ns             2.232 ns
Logic gates after the five repeaters        ``_51740_`` nor2b_1  ``spare_g34_and2``
                                                                 and2_2,
                                                                 ``spare_g34_mux2``
                                                                 mux2_2
==========================================  ===================  ===================

The five repeaters are the same on both (``rebuffer473`` buf_8, ``rebuffer474`` to ``rebuffer476``
clkinv_4, ``rebuffer477`` inv_8). From the port to D S-A1 takes 0.86 ns more: 0.84 ns in its two gates
against S's one, 0.70 ns of that in the ``mux2``, and the rest in ``rebuffer477``, which drives two
more pins. The required time is 0.05 ns earlier because the flop's setup time grows with the mux's
slower output slew (0.688 against 0.638 ns at 0.18 against 0.06 ns). The path keeps 3.0 ns more than
the block's worst slack, and in the two test modes it has 31.5 ns on S-A1 and 32.5 ns on S. From the
S-A1 report of sa1-path1:

::

     4    0.1009    0.1257    0.1643    9.2933 v rebuffer477/Y (sky130_fd_sc_hd__inv_8)
     1    0.0050    0.0806    0.4101    9.7189 v spare_g34_and2/X (sky130_fd_sc_hd__and2_2)
     1    0.0233    0.1824    0.7001   10.4193 v spare_g34_mux2/X (sky130_fd_sc_hd__mux2_2)
                                       10.4230   data arrival time
                                        3.5660   slack (MET)

The session stops if a net with a load has no parasitics, since such a net would be timed as if it
had no wire. Outputs that drive no net or a net without a load (869 on S-A1, among them S's
``nor2b`` now left driving nothing) have none and are left out. Given S-A1's DEF with S's parasitics
it failed as it should: ``42 nets ... without parasitics and 13 partly without``, the first of them
``eco_sa1_set_vs_low_relay2``.

Patch picture
~~~~~~~~~~~~~

The PNG committed with the release showed the wiring without the SVG's names and cell markers, and
neither file showed where the patch lies. ``flow/patch_picture.py`` now draws an inset of the die
(3,362 x 1,417 um, with the nine SRAMs and the close-up's box in red) in the corner of the close-up
that the patch's wiring touches least, and places each cell's name clear of the others, with a leader where a
name had to move. It writes the PNG itself. The view of the ``klayout`` Python module draws no text,
so the script writes the drawing as a small GDS and has the ``klayout`` program draw it. Both files
were written again from ``build/eco_sa1`` with the same counts as before (89, 81 and 29 shapes added
and 48, 18 and 0 removed on met1, met2 and met3), and a second run gave the same bytes. With
``--klayout /bin/false`` the script stops and says the PNG was not drawn.

Spare flop names
~~~~~~~~~~~~~~~~

``make eco-sa1`` now ends with ``make sa1-names``, which compares the flops in
``signoff/morlaix_sa1.toml``, the ``[frozen]`` exceptions and each crossing whose patterns cover a
mapped register, with the ECO's map (``tests/eco/sa1_names.py``). We ran it on
``build/eco_sa1/eco_map.tsv`` without rebuilding the layout:

::

  sa1-names: frozen except: spare_g31_flop, spare_g32_flop; map: spare_g31_flop, spare_g32_flop, same
  sa1-names: crossing 4 (qualified): names spare_g32_flop; map: spare_g32_flop, same

``make sa1-names-selftest`` passed. Each bad copy failed, for example:

::

  sa1-names: frozen except: spare_g30_flop, spare_g32_flop; map: spare_g31_flop, spare_g32_flop, DIFFERS
  sa1-names: crossing 4 (qualified): names spare_g33_flop; map: spare_g32_flop, DIFFERS
  sa1-names: crossing 4 (qualified): names spare_g32_flop; map: spare_g31_flop, DIFFERS

The last line is the map with its two flops swapped, which the exceptions alone would not catch. No
map and a map line cut short end with status 2.

``VS_LOW`` at 1 before a pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S-A1's four-state check (``make xcheck-sa1``) has a fourth case after the three of the other levels:
the host writes ``CONTROL`` as 0x05 and commits, and once the probe of the active bit reads 1 the
pixel reset is asserted in mid-frame. The bit must read 1 when the reset starts and 0 when it ends,
and outputs and probes are then checked as after the other resets. The other levels compile the
four-state testbench without the case, and their output is as before (checked on the base's RTL and
on the B stepping's copy).

::

  vout_de known in every clock, high in 320, 368, 512 and 304 after each reset
  VS_LOW 1 when the pixel reset was asserted and 0 when it was released
  284 passed, 0 failed

These lines are the layout netlist's, and the RTL gave 81 passed, 0 failed. In ``make
xcheck-sa1-selftest`` the RTL without the reset gate fails on the active bit as before, and the new
case fails on it too: ``VS_LOW 1 when the pixel reset was asserted and 1 when it was released,
expected 1 and 0``.

One-clock sync pulse at a ``VS_LOW`` change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's ``vs_low_one_clock`` runs with a sync pulse one clock wide and changes ``VS_LOW`` both
ways with ``RUN`` high, committed while the source still has the old polarity, so that the pulse's
leading edge is the frame start that applies the change. The pulse ends in the next clock, while the
input stage still reads the old polarity, so the model and the RTL start no second frame there; each
frame then starts a clock after its pulse until the source switches. The test checks every output
pair and snapshot against the model and that no second frame start came. It runs after ``commit`` in
the tenth bench run, so S-A1 keeps 12 runs. The specification's text on changing ``VS_LOW`` while
video runs put the next frame start at the end of the applying pulse, which holds for pulses of two
clocks or more. It now gives the one-clock case as the RTL and the model behave.

``make bench-sa1``: lock, design and bench PASS, 12 of 12 runs, the tenth with 63 frames and
72,576 pairs where ``commit`` alone had 41 and 47,232 in signoff-release5. ``make faults-sa1``: 3 of 3 faults caught, as
before. To see the case fail, we built the bench with Verilator outside sign-off on a copy of the
model that takes the new polarity in the clock right after the applying frame start: the case alone
gave ``BENCH FAIL``, 8,775 errors and 24 frames where the model in use gives 22.

Release comparison
~~~~~~~~~~~~~~~~~~

``tests/release/release14.digests`` holds the digests of all five levels, written by ``make
release-digests`` from the clean build of fd1940c that signoff-release5 signed off (16 minutes with
the five levels side by side). Its base, B, C and S lines are those of release 1.3's file, which stays
committed, and ``make release-compare`` now reads release 1.4's. On today's ``build/`` (17 minutes):

::

  base: DEF same, GDS same on 52 layers
  b: DEF same, GDS same on 52 layers
  c: DEF same, GDS same on 52 layers
  s: DEF same, GDS same on 52 layers
  sa1: DEF same, GDS same on 52 layers

``make release-compare-selftest`` on the new file failed each bad case as expected, among them S's
digests against the base's layout (52 of 52 layers differ) and the base with one met1 shape moved
(``68/20 met1`` alone differs).

The checks in this section after sa1-path1 form run sa1-review1. Not run: ``make eco-sa1`` itself,
so the names check has not yet run inside that rule, ``make xcheck-sa1-synth``, and a gate-level run
of ``vs_low_one_clock``.
