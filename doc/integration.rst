=================
Integration notes
=================

Morlaix-PLC is delivered as one hard block with nine SRAMs inside. These notes say how the chip places it, clocks it, resets it, feeds it and times its ports, and what the hand-off views hold. The ports and registers are in the interface specification.

Placement and pins
==================

The block is a 2:1 rectangle of 3361.56 by 1680.78 um, long east-west, with the pixel path running west to east through its middle. Signal pins sit on three edges, at the positions of the base's abstract:

======================================================= ============= ======= ===================================================
Pins                                                    Edge          Layer   Position
======================================================= ============= ======= ===================================================
``vin_*``                                               west          met3    y = 785.7 to 897.3 um, next to the WRGB converter
``vout_*``                                              east          met3    y = 785.7 to 897.3 um, toward the panel-link encoder
``ring_*``, ``test_mode``, ``scan_en``, ``scan_*``      south         met2    x = 2226.2 to 2274.0 um
``pix_clk``, ``ring_clk``, ``pix_rst_n``                south         met2    x = 24.1 to 26.0 um, at the southwest corner
supplies ``VPWR``, ``VGND``                             west, east    met5    both ends of each met5 strap (see Power)
======================================================= ============= ======= ===================================================

The ``ring_*`` pins lie below the gap between ``u_band_mem`` and ``u_curve_mem``. Signals use met1 to met4 inside the block, and the abstract blocks li1 to met4 over all of it. The chip can route over the block only on met5, east-west between the supply straps, which leave 26.8 um between each other.

Clocks and resets
=================

``pix_clk`` (83.2 MHz) and ``ring_clk`` (20 MHz) come from the clock generator at the southwest corner and are asynchronous to each other. In the scan modes both run at 25 MHz from their own pins.

Each clock has its own tree inside the block. Its insertion, from the clock pin to the block's register and SRAM clock pins, is the clock tree arcs of the timing models (at a sharp edge at the pin, without derates):

========== =============== =============== ===============
Clock      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
========== =============== =============== ===============
pix_clk    2.656-2.862 ns  1.516-1.642 ns  1.032-1.137 ns
ring_clk   2.232-2.317 ns  1.214-1.283 ns  0.813-0.874 ns
========== =============== =============== ===============

These figures come from the base views of the closing layout (run signoff-release1). The models' arcs count from the clock pin, so their setup, hold and clock to output times carry the insertion, and the chip's timer sees it from them. The chip's tree builder does not. The chip's tree must reach the block's clock pins earlier than the chip's registers that talk to the block, by about the insertion, because the port budgets count from the mean arrival at the block's registers. A tree balanced to the clock pins instead puts the inputs' hold times (up to 2.5 ns at the slow corner, see Hand-off views) on the chip's paths.

Each reset is active low, may be asserted asynchronously and must be held for at least 200 ns. The block synchronizes the release in each domain itself, so the chip needs no reset synchronizer of its own. Either reset may be applied alone; the specification says what each does.

Port budgets
============

All budgets count from the mean clock arrival at the block's registers, in mode ``func`` at the slow corner.

=============== ======================================== ==============================================
Ports           Budget outside the block                  Drive and load
=============== ======================================== ==============================================
``vin_*``       input delay 4.8 ns of 12.019 ns          driven by ``sky130_fd_sc_hd__buf_4``
``vout_*``      output delay 6.0 ns                      20 fF
``ring_in_*``   input delay 22.5 ns of 50 ns             ``sky130_fd_sc_hd__buf_4``
``ring_out_*``  output delay 22.5 ns                     10 fF
``scan_in*``    input delay, a quarter of the chain's    ``sky130_fd_sc_hd__buf_4``
                clock period (10 ns in the scan modes)
``scan_out*``   output delay, the same                   10 fF
resets          reach every flop within 12 ns            ``sky130_fd_sc_hd__buf_4``
clocks                                                   driven by ``sky130_fd_sc_hd__clkbuf_8``
=============== ======================================== ==============================================

Chains 14 and 15 run on ``ring_clk`` and the others on ``pix_clk``. ``test_mode`` and ``scan_en`` are static in every mode and carry no budget.

The pixel latency is eleven clocks for every pair, so the syncs stay aligned with the data at the panel link.

Video timing
============

The block needs at least 40 clocks of horizontal blanking after each line, 1,100 clocks from the last active pair of a frame to the next frame start (the rising edge of ``vin_vs``, or in S-A1 with ``VS_LOW`` set the falling edge), and 100 clocks from that edge to the first active line. The full-size raster at 72 Hz meets all three with a wide margin.

Bring-up
========

After a pixel reset the output is black and the table window is open. The host loads the four current tables, the code curve, the controller curves and gain set A over the ring, writes the settings, sets ``RUN`` in ``CONTROL`` and writes ``COMMIT``. Scaling starts at the next frame start. Our ring node answers to node address 1 and adds eight ring clocks to the ring's latency.

Power
=====

The block has one supply pair, ``VPWR`` and ``VGND``, which the chip connects to its ``vccd1`` and ``vssd1``. The SRAMs' own ``vccd1`` and ``vssd1`` are joined to them inside. The grid ends in 28 met5 straps for each net, 3.2 um wide and running east-west over the whole block. ``VPWR`` straps start at y = 16.12 um and ``VGND`` straps at y = 46.12 um, each every 60 um. Each strap has a pin 10 um long at the west edge and another at the east edge, and the rest of the strap is an obstruction in the abstract. The chip must join all 112 pins on met5, from both sides, because the block's drop was analysed with the grid fed there and nowhere else.

The block's power is an estimate on the bench's workload at tt (the run ``workload``), because the SRAMs have typical views only and charge a clocked but deselected port like an access. In signoff-p4 it drew 102.2 mW (about 57 mA at 1.8 V), against the specification's limit of 110 mW, in three parts:

=====================================================  ========  ===============================================
Part                                                   Power     Basis
=====================================================  ========  ===============================================
SRAM supply figure                                     48.0 mW   the specification's 6 mW per 512 x 32 and 4 mW
                                                                 per 256 x 32, added to each macro
SRAM views                                             15.2 mW   each port's energy per clock edge, on the
                                                                 clocks that reach it through its gate
Logic: clock network                                   10.8 mW   tree cells and clock gates
Logic: registers                                       12.5 mW
Logic: combinational                                   15.7 mW
=====================================================  ========  ===============================================

The workload carries a pair in about 71% of its clocks, and the full 1920 x 1080 raster at 72 Hz in 89.7%. For the full raster we clock the current tables and the code memory for every pair and once after each line, and scale the combinational power and the registers' switching by the fraction of clocks that carry a pair, while the clock network and the controller's memories stay as measured. That gives 111.0 mW, 4.4 mW more in the pixel memories and 4.4 mW more in logic (``make power-split`` on signoff-p4). The release 1.0 figure of 128.4 mW held the same 48.0 mW supply figure, 37.4 mW of SRAM views, with every port clocked on every cycle, and 43.0 mW of logic.

The worst static drop was 0.40% (7.3 mV) of the supply, on the worse rail, against the block's own budget of 3%. In the chip, the drop of the chip's grid up to the block's pins adds to this, so the chip's share must be taken from the chip budget.

Spare cells and metal-only changes
==================================

The base carries 36 groups of 18 spare cells (specification, spare cells), placed by logic area with at least two groups in each unit's region. ``runs/spare_map.tsv`` gives each group's place. Every input of a group sits on the group's own tie net, driven low by its ``conb_1``, and every output is open. A metal-only change cuts the inputs that it uses from the tie net and wires them, and it must keep met4, via4 and met5 as they are.

A spare flop (``sdfxtp_1``) can join the design by metal alone:

- Its ``CLK`` is cut from the tie and joined to the output net of the nearest leaf cell of the right clock (a ``clkbuf_leaf_*`` inverter, or a clock gate's output for a gated bank). Leaves drive at most 16 sinks and a gate copy at most eight. The worst clock pin of the base reads 144 ps of slew at tt against the 150 ps limit (``make clocks``, signoff-s2), and we have not measured a leaf with one more flop, so the clock check must be run again on the changed layout before such a change is taken.
- Its ``SCE`` joins the scan enable net of the nearest base register, and its ``D`` the new logic.
- To join a scan chain, the net from a base register's ``Q`` to the next register's ``SCD`` is cut: that ``SCD`` moves to the spare's ``Q``, and the spare's ``SCD`` takes the cut net. The chain grows by one, so the chain lengths given to the tester grow by one too. A chain of the spare's own clock domain must be chosen, and the spare must not end a chain behind a synchronizer's first stage.

The C stepping needed no flop.

The base was prepared for the C stepping before it was taped out, and a later change will not find that help. Synthesis keeps the per-pixel dither nets, the dither enable and column registers have the strongest drive of their kind under ``dont_touch``, and the route stage holds the nets that the change rewires on met1 to met3. Without the kept nets the change would have had no net to tap for each dither value, and at drive 1 the column registers (``sdfxtp_1``) drove 364 um of wire to two groups at 1.372 ns of slew at ss, against 0.5 ns (design review, T14). A metal-only change of other logic must take its nets as synthesis left them, and a drive-1 register that has to reach a group a few hundred um away needs a spare buffer on the way. In the base 375 of the 4,692 registers lie beyond 300 um of a group's centre, and the farthest 901 um (``make spare-reach``). S has none of these preparations, and every register of S lies within 300 um of a group.

C stepping
----------

The C stepping is a metal-only change of the B stepping (specification, pixel scaler). It re-drives the four dither value nets that differ (``dv_a[2]``, ``dv_b[2]``, ``dv_a[0]`` and ``dv_b[0]``) from seven cells of one spare group (an ``and2_2``, a ``mux2_2``, an ``xor2_2``, two ``nand2_2`` and two ``inv_2``) and leaves the old drivers' outputs open. Each net that it drives is held to 85% of its driver's reach at ss, and a net whose loads lie beyond is relayed through spare buffers of other groups. Its cells, places, clock tree, pins and outline are those of the B stepping. On release 1.9's layout the group is g08, 74 um from the centre of the adder inputs; ``dv_b[2]``, whose repair buffer stands far from the group, passes through the ``buf_2`` of g06 and then of g26, and ``dv_b[0]`` through that of g27. Seventeen nets are routed anew: the four dither values, three relay nets, the column parity and two inner nets of the patch, the dither enable's copy, the two column registers' outputs and the four groups' tie nets. The dither enable and column registers have the strongest drive of their kind in the base. A layer-by-layer XOR of the two GDS files (``make mask-xor-c``) gives the masks that changed:

================================  ==============================================
Masks                             Between B and C
================================  ==============================================
``mcon``, ``met1``, ``via``       changed
``met2``, ``via2``, ``met3``      changed
``via3``, ``met4``, ``via4``,     unchanged
``met5``
base layers up to ``li1``          unchanged
================================  ==============================================

The spares used and left after the C stepping, by unit region:

===================== ====== ============================================================ ==========
Region                Groups Used by the C stepping                                       Cells left
===================== ====== ============================================================ ==========
Video input, current  4                                                                   72
Load accumulators     3                                                                   54
Frame controller      4      ``buf_2`` of group g06 (a relay)                             71
Pixel scaler          15     ``and2_2``, ``mux2_2``, ``xor2_2``, two ``nand2_2`` and two     261
                             ``inv_2`` of group g08; ``buf_2`` of g26 and of g27 (relays)
Ring                  4                                                                   72
Guard                 6                                                                   108
===================== ====== ============================================================ ==========

Every other group is whole, so each region keeps at least two of every kind. That leaves 638 of the 648 cells, and all 36 flops.

Morlaix-PLC S
=============

S is the compact derivative of the block, with the C stepping's ports, registers and function (interface specification). It is a separate hard block of 3361.56 by 1417.0 um, long east-west, and is placed, clocked, reset and fed like the base. Its pins keep the base's edges, layers and order. Only the pixel pins move with the spine's middle:

======================================================= ============= ======= ===================================================
Pins of S                                               Edge          Layer   Position
======================================================= ============= ======= ===================================================
``vin_*``                                               west          met3    y = 654.5 to 766.0 um
``vout_*``                                              east          met3    y = 654.5 to 766.0 um
``ring_*``, ``test_mode``, ``scan_en``, ``scan_*``      south         met2    x = 2226.2 to 2274.0 um, as in the base
``pix_clk``, ``ring_clk``, ``pix_rst_n``                south         met2    x = 24.1 to 26.0 um, as in the base
supplies ``VPWR``, ``VGND``                             west, east    met5    both ends of each met5 strap
======================================================= ============= ======= ===================================================

Its views are written and read back as the base's, into ``build/views/s``. S's own figures (clock latencies, power, drop) are in the README, from the run that signed it off.

S-A1 stepping
-------------

S-A1 is S with ``VS_LOW`` (``CONTROL`` bit 2), which makes the falling edge of ``vin_vs`` start a frame for a source whose sync is active low (interface specification). It replaces S in the chip as the same hard block: its outline, pins, pin order, supply straps, clock tree and every cell are S's, and only wiring on met1 to met3 and its vias differ. A chip that drives an active-high sync leaves ``VS_LOW`` at 0 and sees S's behaviour. A host changes ``VS_LOW`` with ``RUN`` low, since the commit that applies it cuts one frame short.

================================  ==============================================
Masks                             Between S and S-A1
================================  ==============================================
``mcon``, ``met1``, ``via``       changed
``met2``, ``via2``, ``met3``      changed
``via3``, ``met4``, ``via4``,     unchanged
``met5``
base layers up to ``li1``          unchanged
================================  ==============================================

S-A1 uses 15 of S's 720 spare cells, in three groups:

======= ================== ====================================================================================
Group   Region             Cells used
======= ================== ====================================================================================
g13     ring node          ``sdfxtp_1`` (staging bit), ``mux2_2``, ``inv_2`` (CONTROL's decode from its hold),
                           ``nand2_2``, ``nor2_2``, ``or2_2`` (read-back), ``buf_8``, ``dlygate4sd3_1``
g36     active settings    ``sdfxtp_1`` (active bit), ``and2_2`` (its reset gate), ``buf_8``
g14     frame start        ``and2_2``, ``nor2_2``, ``mux2_2``, ``inv_2``
======= ================== ====================================================================================

The two flops joined existing leaves of their own gates: the staging bit the stage gate's leaf ``u_cell_copy22`` (``ring_clk``), the active bit the active settings gate's leaf ``u_cell_copy20`` (``pix_clk``). Each sits in an existing scan chain of its domain, so chain 8 (``pix_clk``) and chain 14 (``ring_clk``) are one flop longer than in S, and the tester's chain lengths for S-A1 must be 301 and 296. S's ``nor2b`` that formed the rising frame-start term now drives nothing. ``make views`` writes S-A1's views into ``build/views/sa1``.

F grade
-------

F is the faster grade of the block, with S-A1's ports, registers and function and ``pix_clk`` at 10.818 ns (interface specification). It drops into the base's place in the chip: its outline (3361.56 by 1680.78 um), pin edges, layers, positions and order, supply straps and macro rows are the base's, and it is clocked, reset and fed like the base. The port budgets are the base's and count from the mean clock arrival at F's own registers, so the chip's tree must reach F's clock pins earlier by F's figures, not the base's.

=====================  ================  ================  ================
Mean clock arrival     ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
=====================  ================  ================  ================
``pix_clk``            3.161 ns          1.865 ns          1.299 ns
``ring_clk``           2.162 ns          1.227 ns          0.832 ns
=====================  ================  ================  ================

These are the mean arrivals from the clock pin to the registers at F's ports, in mode func, as sign-off measured them on F's final layout (run signoff-r20); the base's at ss are 3.119 ns for ``pix_clk`` and 2.481 ns for ``ring_clk`` (run signoff-r19). F's insertion at ss is 3.390 ns and its skew 0.333 ns (``make f-clocks``), against 3.356 and 0.371 ns on the base, so a chip that balanced the base's arrivals must shift each of F's clock pins by the difference: ``pix_clk`` earlier and ``ring_clk`` later. F's views are written into ``build/views/f`` by ``make views``, from F's own flow (``build/flow_f``, or ``VIEWS_F_FLOW``), with the timing models and constraints at F's period.

F holds the base's spare-cell composition in 40 groups (720 cells), with every register within 300 um of a group's centre (``make f-spare-reach``). Its 16 scan chains are stitched by location as in the base, and the tester takes their lengths from F's own stitching log.

Hand-off views
==============

``make views`` writes the views of all six levels from their final layouts, the base into ``build/views/base``, the B stepping into ``build/views/b``, the C stepping into ``build/views/c``, S into ``build/views/s``, S-A1 into ``build/views/sa1`` and F into ``build/views/f``. The base is taken from the flow's routed database and GDS (``build/flow``), the B stepping from the ECO's (``build/eco``), the C stepping from the metal change's (``build/eco_c``), S from its own flow's (``build/flow_s``), S-A1 from its metal change's (``build/eco_sa1``) and F from its own flow's (``build/flow_f``). ``VIEWS_BASE_FLOW``, ``VIEWS_ECO_BUILD``, ``VIEWS_ECO_C_BUILD``, ``VIEWS_S_FLOW``, ``VIEWS_SA1_BUILD`` and ``VIEWS_F_FLOW`` name other layout folders, to make views of an earlier layout. The SRAM views are those of the base's flow run.

======================== =============================================================== ==========================
File                     Content                                                         Read by
======================== =============================================================== ==========================
``morlaix.gds``          the revision's GDS, with the pins also on the metal datatype    the chip's GDS merge
``morlaix.v``            final netlist without fill, tap and decap cells or supplies     timing, simulation
``morlaix.pg.v``         final netlist with every cell and its supply pins               LVS
``morlaix.lef``          abstract: outline, pins, obstructions, antenna figures          the chip's floorplan and routing
``morlaix.CORNER.lib``   timing model in mode ``func``                                   the chip's timing
``morlaix.CORNER.spef``  parasitics of every routed net                                  flat timing of the block
``morlaix.MODE.sdc``     constraints of ``func``, ``shift`` or ``capture``               flat timing of the block
======================== =============================================================== ==========================

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``. The GDS is copied, and every other view is written by the router from the revision's database, one session per step, and each session loads exactly one corner. With several corners loaded, a fast model takes the slow corner's clock to output times and hides hold misses at the chip.

The abstract blocks li1 to met4 over the whole block. On met5 it blocks only the supply straps between their pins, which the router's own abstract would block over the whole block, pins included. Every signal pin carries its antenna metal areas and the gate or diffusion area behind it, so the chip's antenna repair sees the nets inside.

Parasitics are extracted with the kit's rules files that sign-off uses, ``max`` at ss, ``nom`` at tt and ``min`` at ff.

Each model is written with its corner's parasitics and the ``func`` constraints, less the ``set_driving_cell`` on the two clocks, so that the chip's own clock driver is counted once. ``test_mode`` and ``scan_en`` are held low in ``func``, so they have no arcs, and the scan modes at the chip are timed flat with the netlist, parasitics and constraints. Note that the models' setup and hold times carry the block's 5% derates, while their clock tree and clock to output arcs carry none. The chip must apply its own cell derates to the block as to any cell. With the block's derates (0.95 early, 1.05 late), clock to output at the pixel outputs agreed with flat timing of the block to 3 ps at the slow corner on the signoff-full2 layout (4.049 ns times 0.95 against 3.850 ns flat, and 5.805 ns times 1.05 against 6.096 ns). The models leave out the 12 ns bounds between the two clocks, which concern paths inside the block only.

The constraints of each mode are read at the slow corner on its parasitics and written with plain numbers, so they need only standard SDC. Each port delay keeps its reference register, the one at the mean clock arrival, as chosen at the slow corner. Sign-off chooses it again at every corner, so flat timing at tt and ff from these files can differ from sign-off's by the spread of the tree.

The port timing of the base models, from the block's clock pin at a sharp edge, with 20 fF on the pixel outputs and 10 fF on the others:

============ ========== ============ =========== ==========================
Clock        Corner     Setup (ns)   Hold (ns)   Clock to output (ns)
============ ========== ============ =========== ==========================
pix_clk      ss         2.679        2.641       4.271 to 5.759
pix_clk      tt         1.196        1.532       2.366 to 3.166
pix_clk      ff         0.609        1.076       1.606 to 2.124
ring_clk     ss         -0.969       1.884       3.923 to 4.771
ring_clk     tt         -0.611       1.094       2.161 to 2.589
ring_clk     ff         -0.454       0.763       1.445 to 1.715
============ ========== ============ =========== ==========================

Setup and hold are the worst over each clock's inputs, scan inputs aside. These figures come from the closing layout (run signoff-p4), and ``make views`` prints them again for each revision.

Estimates
---------

The SRAMs have a typical view only (``TT_1p8V_25C``), so at ss and ff their arcs are the typical figures with the 10% derate of the block's constraints. No port path passes through an SRAM, so the port arcs above are not affected. The models' minimum period and all flat timing of paths through the SRAMs are estimates at every corner.

The SRAM views are characterised for input slews up to 0.04 ns, and limit their address and mask pins to that. No cell meets it, so the flow removes that limit from its run-time copy of the views, and the constraints hold those pins to the block's 0.5 ns. Every SRAM setup and hold figure at a slower pin is therefore extrapolated from the views' tables. Each SRAM input has a buffer of its own just outside the macro beside its pin, which keeps those slews low: on the closing layout the worst slew at an address or mask pin is 0.114 ns at ss and 0.068 ns at tt, and 0.148 ns at ss at the other inputs (``make clocks``, signoff-p4).

Read-back
---------

``make views`` fails unless every view reads back in the open tool that would consume it. OpenROAD reads the abstract and each model, checks that their pins agree bit by bit and in direction, that supply pins lie on met5 at the west and east edges, that li1 to met4 are blocked and met5 only on its straps, and that every signal pin has antenna figures. It then times the block as an instance in a wrapper and prints the figures above. sta reads each corner's cell library, the SRAM views, the netlist and the corner's parasitics, then each mode's constraints, and runs ``report_checks``. Every net with a load must have parasitics. Any warning or error in these logs fails the target, because that is how both tools report a name that matches nothing. The logs and the intermediate files are in ``work/`` under each revision.
