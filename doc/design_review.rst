=============
Design review
=============

The plan was reviewed against the statement of work before any design work, and a second set of cases was read against the plan later. Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their ``+test`` argument. The README lists what is still open.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With a 40-bit running load, a black region under a ramp of a quarter of full load wraps ``D`` positive within one line and steps a black picture down; truncating the products to fit breaks exactness instead.
     - serious
     - Products at full precision, ``D`` 52 bits signed, nothing rounded in the loop (specification, in-frame guard).
     - Guard proof at full widths; bench ``guard`` (full-white frame, frame black for its first half).
   * - R2
     - Frame gain 3,000, step 64, floor 2,000: the gain clamps to 2,000 with a step of -40 while the retimed loop assumes -64, and ``D`` drifts.
     - serious
     - Floor is a number of steps below the frame gain; a down step holds when a full step would pass the floor or zero; frame start loads the delayed gain and clears both records.
     - Guard proof over every floor, step and frame gain; bench ``guard`` at the floor and at the frame gain.
   * - R3
     - The last pair of a line reads the code curve about eight clocks after it leaves the pins, while a ring write admitted on ``vin_de`` low takes port 0.
     - serious
     - Table writes only in the table window of vertical blanking.
     - Bench ``window``: writes offered at every clock around line and frame ends, every pixel checked.
   * - R4
     - A code-curve rewrite during the frame mixes old and new points over a hundred rows; one entry per handshake makes a four-table reload take over three frames.
     - serious
     - Window only in vertical blanking, "retry" outside it, bursts through an asynchronous FIFO.
     - Bench ``window``: write during video (retry, picture unchanged), in blanking (applied next frame), full-table burst.
   * - R5
     - A ring reset one clock before frame start clears staging while the synchronized commit request is still high, so the copy loads cleared values; a pixel reset tears snapshot data.
     - serious
     - No reset on data behind a crossing; each reset withdraws its own handshake first; the ring node answers "not ready" from its copy of the pixel reset.
     - Bench ``reset_ring``, ``reset_pixel`` and ``resets``: each reset alone and together, at minimum length, in each phase, from a random start state.
   * - R6
     - A 64 x 72 raster with one blanking line gives the controller 80 clocks; at frame start the banks swap mid-run and the guard starts with uncomputed gains.
     - serious
     - Controller length stated (1,024 clocks), raster rules for blanking, overrun stops the run, keeps the gains and sets a status bit.
     - Bench ``controller``: blanking just long enough and just too short.
   * - R7
     - Repeaters at every 600 um tap of a serial trunk give 3.2 to 3.9 ns of insertion and 1.8 ns between the first and last taps.
     - serious
     - Trunk to the middle of the spine, then a balanced tree of equal branches, repeaters about every 1.5 mm.
     - Own clock check: 3.26 ns insertion and 0.385 ns skew at the slow corner (cts-g14-f); sign-off clocks check passes (signoff-full2).
   * - R8
     - Code-curve data arriving mid stage 10 leave about 4 ns for interpolation and eight products.
     - serious
     - Total gain latched at the end of stage 8, data registered at the end of stage 9 with code times fraction, one tree in stage 10, final add in stage 11.
     - Placed timing at the slow corner on stages 8 to 11; bench latency figure.
   * - R9
     - Port 0's address, clock and enables are on the west short edge; ``u_table_w`` and ``u_table_g`` had no channel for pixel A's address.
     - minor
     - Real pin sides in the plan, a 50 um west channel, gaps sized for both neighbours' pins.
     - Floorplan rules script in CI; global route without overflow (cts-g14-f).
   * - R10
     - ``dout`` allows 27.56 fF; a 150 um run to a capture flop in the channel is 26 to 34 fF.
     - minor
     - Every ``dout`` drives a flop within 100 um or a buffer at the pin.
     - Floorplan rules script fails any cell over 100 um from a ``dout`` pin (59 um at most, cts-g14-f); sign-off electrical check passes (signoff-full2).
   * - R11
     - A full raster with a zone width of four pairs addresses zone columns up to 239; band sums wrap.
     - minor
     - Raster bounded to 960 x 1,080, the grid must cover the raster, breaking commits refused.
     - Bench ``raster``: each illegal setting committed, status and picture checked.
   * - R12
     - In flat synthesis the reserved margin bits fold into the read-back mux outside the guard region, so the B stepping changes frozen cells.
     - minor
     - The guard is its own kept hierarchy with no constant propagation across its boundary.
     - B-stepping sign-off's ``frozen`` check passes on placement, clock tree and macros outside the guard; its whole run is still open.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - After horizontal blanking the first pair's product uses a delayed gain one step stale, and the records assume otherwise, so ``D`` carries an error for the rest of the frame.
     - serious
     - In every clock without a pair in stage 7 the delayed gain loads from ``g`` and "hold" shifts into both records.
     - Guard proof with arbitrary gaps, and its fault task (delayed gain not loaded in gaps) seen to fail.
   * - 2
     - Tables cannot be loaded before video starts, so the first frames use random SRAM contents.
     - serious
     - ``RUN`` is low after a pixel reset: output black, window open, controller idle; the host loads the tables and gain set A, then commits ``RUN``.
     - Bench ``powerup``.
   * - 3
     - A reset of one domain alone leaves the other FIFO pointer, which then replays stale entries.
     - serious
     - Either reset clears both pointers, released through a synchronizer in each domain.
     - Bench ``reset_ring`` and ``reset_pixel`` in the table-write phase.
   * - 4
     - An overrun after 100 band gains leaves a mix of old and new gains.
     - serious
     - Two gain sets; the controller writes the set not in use and switches only on completion.
     - Bench ``controller`` (overrun after part of the run).
   * - 5
     - A table write reported "done" although the window closed before its last byte reached the SRAM.
     - serious
     - The packet status is formed from the pixel domain's result after the FIFO drains; the node's 8-clock delay covers the round trip.
     - Bench ``window`` (last byte just before the window closes).
   * - 6
     - Pitch 64 x 120 on a full raster leaves zone column 15 unwritten; 120 x 120 overflows a zone sum.
     - serious
     - Commit refused when a grid row or column lies outside the raster or a zone exceeds 8,192 pairs.
     - Bench ``raster``.

B stepping review
=================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The margin counts in units of 2^24, so the widest band is 15 x 2^24 (2.5 x 10^8), while one pair moves ``D`` by up to 2^32 down and 2^33 up. On a one-pair grille (``L`` alternating 262,144 and 0, frame gain 16,320, step 16, floor 16 steps, slope 2,123,366,400) every black pair moves ``D`` by about eight widest bands, and the gain steps down and up on alternate pairs as with ``m = 0``.
     - serious
     - The unit follows the per-pair swing of ``D`` at the budgets in use and is 2^30, so ``m = 2`` spans one pair at a slope near 2^31 and ``m = 15`` about 7.5. The test stays a 4-bit add and zero tests behind the 54-bit add (specification, B stepping: hysteresis).
     - Bench ``hysteresis`` on that grille: 1,061 reversals in 1,152 pairs at ``m = 0``, 32 at ``m = 2`` and 1 at ``m = 15``; the same run with the unit at 2^24 seen to fail. B guard proof over every margin.
   * - H2
     - The staged margin has no reset, so software written for the base, which never writes ``GUARD_MARGIN``, commits a random margin on B silicon.
     - serious
     - The staged margin clears at the first ``ring_clk`` edge after the ring reset is released, not when it is asserted, so a frame start that still copies a withdrawn commit finds the margin as written. This takes one more register and one new port of the guard's settings, on the ring domain's synchronized reset (interface specification, resets and handshakes).
     - Bench ``hysteresis``, from a random start with ``GUARD_MARGIN`` never written, then a commit without it after a ring reset that follows a margin write; ``hysteresis`` also keeps margin 2 in use through a ring reset and staged through a pixel reset, and puts ring resets from 22 ns before to 8 ns after the frame start that applies a commit (three withdrawn, three whole). Four-state run ``xcheck-b``: the committed margin is 0 in every clock. A margin without reset failed the bench run ``legacy`` and ``xcheck-b``, and one cleared when the reset is asserted failed ``hysteresis``.
   * - H3
     - The ECO ran only on a scratch base. The committed flow's repairs rebuilt gates across the borders of the guard's settings and step submodules, so ``make eco`` stopped with no net for ``u_settings/cfg_rdata[0]``.
     - serious
     - The base flow holds the submodules' gates under dont_touch from the start of placement, so every border bit is a net of the routed base, and the base was closed and signed off with it. A new port of the guard joins the base net of the same signal, found through a register on it. The B stepping's ``[frozen]`` start is the signed-off base DEF.
     - ``make eco`` on the committed base (ECO record eco-b1), the ``frozen`` check of the B sign-off, and the base never placed again after its sign-off in ``make signoff``.
   * - H4
     - Nothing checked the B stepping's scan links or four-state behaviour: the scan shift ran only on the base netlist with the base's chain lengths, the four-state simulation only on the base RTL, and equivalence holds ``scan_en`` at 0.
     - serious
     - The new registers join the chains of their clock leaves, and the ECO prints the new chain lengths.
     - ``make scan-sim-b`` traces every chain of the ECO netlist against those lengths and shifts through it; ``make xcheck-b`` runs the four-state simulation on the patched RTL and ``make xcheck-b-netlist`` on the ECO netlist. All three run in ``make signoff``, and each was seen to fail on a bad input (a cut scan link, a length one too long, an unreset margin).
   * - H5
     - The ``[frozen]`` reason of the B sign-off spoke of four new registers, while the patch adds eight, four in each clock domain, and no record gave the guard loop's own worst setup path.
     - minor
     - The reason now counts nine registers, five on ``ring_clk`` (staged margin and ``ring_reset_last``) and four on ``pix_clk`` (active margin). The ECO record gives the stage 7 path in the base and in the B stepping.
     - ``eco-clock-leaves`` lists the nine; ECO record eco-b1 (stage 7 setup at ss).
   * - H6
     - The B testbench ran the base model, which reads ``GUARD_MARGIN`` as zero and has no margin in its step rule, and no run wrote a non-zero margin, so nothing checked the hysteresis.
     - serious
     - Model and testbench changes for the B stepping are patches applied to copies, which the B stepping's design file names. The reset runs use margin 9, the guard cases margin 15 and the commit races margin 6.
     - B bench, twelve runs (bench_b). The runs ``workload``, ``window``, ``controller`` and ``raster`` at margin 0 give the same checksum of every output pair on the base RTL as on the B RTL with the same testbench and seed (on the base RTL ``raster`` fails only on reading back ``GUARD_MARGIN``, which the base ignores). In the base runs at margins 6 and 9 the margin never decides a step, so their outputs equal those at margin 0, and ``hysteresis`` checks the margin through the resets.
   * - H7
     - The B proof's plain loop used the old unit and no reset of the margin, and no fault showed that the proof can fail on a wrong margin.
     - minor
     - Plain loop with the 2^30 unit and the margin's ring reset; the margin is free at every commit. A fault task whose up step ignores the margin.
     - ``make formal-b`` by k-induction; ``make formal-b-fault-check`` sees the fault at step 6.

Release 1.1 power review
========================

The power recovery of release 1.1 (specification, clock gating) was reviewed before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A gate enabled by the port enable alone stops ``u_zone_mem`` port 0 right after it writes zone 143 at frame end, so its stored request stays a write of word 143. The frame controller's read of that word on port 1 about 160 clocks later gets an undefined value, and the frame total, the frame gain and every pixel of the next frame go unknown. ``u_band_mem`` (band 134) and ``u_gain_mem`` fail the same way, and after a reset no port has sampled a deselect before its first access.
     - serious
     - The gate's enable is the port enable ORed with that enable registered one clock earlier, and the register resets to one, so every port samples a deselect after each access and after each reset (specification, clock gating).
     - The bench on the gated RTL (it reads zone 143 and band 134 every frame) and sign-off's gate-level simulation of both netlists (signoff-p4). The fault ``sram_gate_without_delay``, which drops the delayed term of ``u_zone_mem`` port 0, fails six bench runs (sign-off's ``faults`` check). ``make xcheck``: all 56 gate outputs and 18 SRAM clock pins known in every clock after power-up, a pixel reset and a ring reset, on the RTL and the synthesized netlist; ``make xcheck-selftest`` sees it fail on a port whose delayed enable has no reset.
   * - M1
     - 110 mW is reachable on the bench's workload, but the SRAM part rests on typical-only views that charge a deselected edge like an access, and the workload selects the pixel-path memories in about 70% of clocks against 89.7% on the full raster.
     - minor
     - The README and the integration notes give the power as an estimate on the workload, split into the specification's SRAM supply figure, the SRAM views and logic by group, and give the full-raster estimate with its working.
     - Sign-off's power check (signoff-p4) and the full-raster estimate in the integration notes, power.
   * - M2
     - The clock tree put an SRAM clock pin on the tap of its capture registers only when the pin hung directly on ``pix_clk``. Behind a gate the rule was skipped, the gate took the nearest tap and sat at the end of a leaf tree, and the macros were clocked up to 0.5 ns after the latest register (flow g1: 3.70 ns of insertion in the tree stage's estimate).
     - minor
     - The rule applies to the gate in front of the pin. The gates stay out of the leaf trees and take the clock from their tap's input through an inverter beside them, with delay cells to balance (specification, clock tree).
     - The tree stage's log names each port's tap; ``make clocks`` on the final layout (signoff-p4).
   * - M3
     - Gating every bank of eight flops with a rare load would take in the guard's own banks (``staged_floor`` and the active copies loaded by ``settings_load``), which must stay as released for the B stepping, and several frame-controller registers (``operand``, ``scale``, ``product``, ``read_sum``) have no load enable.
     - minor
     - The guard is excluded by name, and registers without a load enable stay ungated.
     - The B stepping's patches apply unchanged, its ``frozen`` check passes and the ECO adds 183 cells and moves none (signoff-p4, eco-checks).

Release 1.1 review
==================

The released repository of release 1.1 was read and rebuilt from a clean checkout, and its findings are fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - The B stepping adds nine registers to existing leaves of the guard, but the clock check ran on the base layout only, and the README gave "same tree" for B.
     - serious
     - ``make signoff`` runs the clock check (insertion, skew and slew at every corner and mode) on the B and C layouts as well (``clocks-b``, ``clocks-c``), and the README gives each revision its own figures.
     - ``clocks-b`` and ``clocks-c`` in signoff-s2 and signoff-release3.
   * - K2
     - The B stepping's second equivalence step, its routed netlist against the patched synthesis, took 1,906 s to 2,850 s of its 3,600 s budget with registers left free. Its report shows why: the synthesis stages were passed as hints to a proof whose reference is that synthesis, where they can guide nothing, and they spent their share of the budget before the search went on without them ("budget-exhausted: 2669 compare points are not decided"). The time grew with every raise of the budget.
     - serious
     - A proof against a netlist takes a job of its own, with registers paired by name, clock gates read as enables and no hints. Proofs against the RTL keep the job as it was. The proofs run one after another once the sign-offs are done.
     - Step 2 took 1.4 s on release 1.1's inputs, EQUIVALENT; four faults put into its netlist each failed with the right compare point (equivalence job file). Proof times of signoff-s2 and signoff-release3 in their run records.
   * - K3
     - Insertion was 3.452 ns against 3.5 ns, and the latest pin was an SRAM clock pin. The delay cells beside each SRAM gate were added while the pin stood more than 0.30 ns ahead of its tap's latest register on placement estimates, so a pin could end anywhere from 0.30 ns down to about 0.05 ns ahead, and the routed SRAM branch reads about 0.1 ns later than its estimate. Taps were also padded with whole delay cells of 0.25 to 0.29 ns whenever they were 0.08 ns short, which could set a new latest tap.
     - serious
     - A delay cell goes beside an SRAM gate only while one more cell still leaves the pin 0.15 ns ahead, and a tap is padded only while it is more than half a cell short.
     - ``make clocks`` on each revision: the latest pins are gated registers, and the margins are in the README (signoff-s2).
   * - K4
     - The clock tree script printed the SRAM gates' arrivals in two loops that did the same.
     - minor
     - One loop.
     - The tree stage's log.

Release 1.2 plan review
=======================

The plan for spare cells and the C stepping (specification, spare cells) was reviewed before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The scaler is synthesized flat, so the changed cone of the resynthesized C RTL reaches through each subpixel's final add to all 80 output registers: several hundred cells, against about 100 XOR-type spares on the die. Yet only dither bits 2 and 0 change, which is about five gates.
     - serious
     - The patch is that difference on the B layout: the four dither value nets that differ are re-driven from seven cells of one spare group. Synthesis keeps the per-pixel dither values ``dv_a`` and ``dv_b`` as nets with their own gates, so the two pixels no longer share them.
     - The C stepping's script counts the groups with the cells it needs within 300 um before routing (seven found, one used). Sign-off's ``equiv`` and our own two-step proof pass on C.
   * - S2
     - Spare flops outside every chain fail our own scan-chain check and the placed floorplan's scan rule, and unclocked ones fail the CI gate at placement. The B stepping gives each new register the scan enable of its nearest base flop, spares included, which would hand it a tie.
     - serious
     - Our own checks and the B stepping's nearest-register choice leave out cells named ``spare_*`` whose every input is on a tie net, each with its reason written. A cell named like a spare with a live input is checked as any other.
     - ``make spare-checks-selftest``: each check fails on a spare flop with its scan enable or clock wired live, and the nearest-register choice picks a spare without the rule. The B stepping's scan shift passes on the base with spares (eco-checks, signoff-s2).
   * - S3
     - The router's ECO mode moves neighbouring wires and clock trunks whatever their wire type, and the clock nets run on met3 and met4, with 48 ps of insertion margin and 38 ps of hold slack. Nothing would see a moved trunk: the frozen clock-tree check compares cells, places and sinks, not wires.
     - serious
     - The C stepping routes its patch nets alone on met1 to met3 while every other net's wiring stands in as special wiring of the same shapes. The groups carry a ``buf_2`` and a ``dlygate4sd3_1``, and the clock check runs on the B and C layouts.
     - Sign-off's ``frozen`` on C: 0 cells added, moved, removed or resized, 11 nets rerouted, met4, via4 and met5 unchanged. ``make mask-xor-c``: only mcon, met1, via, met2, via2 and met3 differ from B. ``clocks-c``.
   * - S4
     - The second proof of B already spread to 2,823 s of 3,600 s. A third sign-off beside it, a C proof of the same size and 36 unmatched spare flops in every netlist make a time-out likely.
     - serious
     - The proofs run one after another after the sign-offs, and C's second proof is of its netlist, which keeps the B netlist's names outside the patch, against the C synthesis, with registers paired (K2).
     - Proof times in signoff-s2 and signoff-release3, each well within half its budget.
   * - S5
     - A first plan of 50 groups of 16 cells was 800 cells (2.6%), not the 650 (2%) it stated.
     - minor
     - 36 groups of 18 cells, 648 cells.
     - The spare stage's log and the spare map.

Release 1.2 review
==================

The released repository of release 1.2 was read and rebuilt from a clean checkout, and its findings are answered in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Spare coverage. The base's groups follow the logic area, so squares with registers but little logic get none: 375 of its 4,692 registers lie beyond 300 um of a group's centre, 215 beyond 500 um and the farthest 901 um (the current tables' read registers by the west macros and in the edge channels, the input registers, and the code and gain memories' read registers). The README said only "150 um or more". A drive-1 register can't reach a spare 500 to 900 um away.
     - serious
     - The base is released and keeps its spares, and the README gives its measured figures. S places a group for every register left beyond 270 um, and must have every register within 300 um. ``make spare-reach`` measures every level.
     - ``make spare-reach`` on all four final layouts and ``make spare-reach-selftest`` (the base held to 300 um fails), in the release run.
   * - L2
     - The base was prepared for the C change: kept dither nets, dither registers at the strongest drive under ``dont_touch``, and a route hook holding their nets on met1 to met3. A metal-only change after tapeout can't count on that, so the C stepping shows less of the spares' reach than it seems.
     - minor
     - The README and the integration notes say so. S has none of these preparations.
     - README (C stepping) and integration notes (spare cells).
   * - L3
     - The README's C stepping section described the first patch (five cells of two groups, ten nets), not the released one.
     - minor
     - The README gives the released patch: seven cells of group g36, eleven nets.
     - README (C stepping).
   * - L4
     - The integration notes said that one more flop on a clock leaf stays within the 150 ps clock-pin slew limit at tt, with no run behind it.
     - minor
     - The notes give the measured worst clock-pin slew at tt and say that the clock check must be run again after a spare flop joins a leaf.
     - Integration notes (spare cells).
   * - L5
     - The clock tree rules were found on one placement, and insertion moved by up to 0.5 ns between nearby runs. S shows whether they hold on a second floorplan.
     - minor
     - S uses the base's tree script and rules unchanged. The S run record says how they came out.
     - ``make s-clocks`` at every corner and mode (runs record compact-f1).

Release 1.3 plan review
=======================

The plan of S, first drawn with a 350 um spine at 60% starting utilization (4.34 mm2), was read against the requirements, the locked limits, the scripts and the run records before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - A 350 um spine can't carry the horizontal traffic. It is met1 and met3 alone, and about as many wires cross any busy line of the spine whatever its height: about 45% of the base's tracks there, so about 95% at 350 um.
     - serious
     - A spine of about 480 um (480.5 um), a die of 3,361.56 x 1,417.0 um (4.763 mm2), a limit of 4.85 mm2, and the height fixed only after a trial placement and global route showed no overflow.
     - Runs record compact-t1 (trial, cut, density, congestion map), then S's sign-off.
   * - D2
     - The GDS files can't be byte-identical to release 1.2's, because the GDS writer stamps the time.
     - serious
     - The base's, B's and C's DEFs must be release 1.2's byte for byte, and their GDS files must XOR clean on every layer against a rebuild of release 1.2.
     - ``make release-compare`` and its self-test in the release run.
   * - D3
     - S's outline was read as a relaxation of the statement of work's 2:1 at 46%, which the own checks hold every layout to.
     - serious as raised
     - The statement's outline stays the base's, B's and C's. S is a separate part whose outline its specification gives, and the own outline and utilization checks take each level's figures.
     - ``make targets`` on the base and ``make s-targets`` on S, ``make targets-selftest`` (each level's figures fail on the other's layout), and the floorplan rules of the spare stage on each level.

Release 1.3 review
==================

The released repository of release 1.3 was read and rebuilt from a clean checkout, and its findings are answered in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - N1
     - S's clock insertion is 3.487 ns at ss, 13 ps inside the 3.5 ns limit, and its latest pin lies in the ring node's region. A flop that joins a leaf of S slows that leaf and can put the block over the limit.
     - serious for any later change of S
     - S-A1 joins each flop to the nearest leaf of its gate whose latest arrival at ss leaves 0.1 ns and whose predicted clock-pin slew at tt stays 10 ps inside the limit, read from S's own clock report and leaf report. A finer last padding step is left to a later all-layer revision of S.
     - S-A1's clock check at every corner and mode, and the joined leaves before and after (runs record eco-sa1).
   * - N2
     - The route stage's slew fix printed a message when its reroute left an antenna violation and carried on, and reported no timing after its resizes.
     - minor
     - The fix stops the stage on an antenna violation left after its reroute, and reports setup and hold after a resize. The base's, B's, C's and S's layouts are unchanged byte for byte.
     - A run of S's route stage, and the release comparison of all four released layouts.
   * - N3
     - S leaves a corner of about 600 x 450 um east of ``u_gain_mem`` with no logic cell, by construction of the two macro rows.
     - minor, for a later outline
     - No action in release 1.4.
     - None.

Release 1.4 plan review
=======================

The plan of S-A1, a metal-only change of S's routed layout, was read against the released scripts and S's layout before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - Routing a patch net again from scratch, as the C stepping does, can't join a clock leaf of S: its clock nets run on met3 and met4, so the leaf would lose its met4 wiring and every sink on it would move. The same holds for the other nets that gain or lose a pin.
     - serious
     - Every touched net keeps its wiring. A lost pin loses only its branch, trimmed back to the first junction (``flow/def_branch.py``); a gained pin is reached by a new branch on met1 to met3 that the router adds to the loaded wiring, and the step fails if a touched net loses any of its shapes or gains any above met3. The plan lists the layers of each touched net first.
     - The wiring step's shape check, S-A1's masks from the layer XOR against S, the ``frozen`` check holding met4, via4, met5 and the clock tree, and the joined leaves' arrivals before and after.
   * - E2
     - A chain of drive-2 spares reaches only some 150 to 350 um of wire within the 0.5 ns slew limit at ss, and the patch points lie several groups apart.
     - serious as raised, answered by measurement
     - Before any routing the plan counts each leg's load against its driver's reach from the slow Liberty tables, and puts a spare buffer on any leg beyond it (three buffers in S-A1).
     - The patch plan in the runs record, and sign-off's ``electrical`` check.
   * - E3
     - With its reset taken only from a gated leaf, the active ``VS_LOW`` would load the staging bit, which has no reset, so its value after power-up would be unknown. The four-state checks sampled only outputs that are delays of the input syncs.
     - serious
     - The active bit's data input is cleared through a spare ``and2`` by the pixel domain's synchronized reset, on the active settings' gated clock, whose enable includes the reset. The RTL describes that register, the specification says it clears at the first ``pix_clk`` edge of a pixel reset, and the four-state check probes the active bit and the frame-start register.
     - ``make xcheck-sa1`` on S-A1's RTL and layout netlist, and ``make xcheck-sa1-selftest`` (the RTL without the reset gate fails on the active bit).
   * - E4
     - The project's scan and clock-leaf checks found new registers by name against the start layout, where the spare flops already exist, and sign-off's crossing check must name the staging flop under its spare name.
     - minor
     - The checks take the flops from the ECO's map, and S-A1's configuration names ``spare_g32_flop`` among the staging registers.
     - ``make sa1-checks`` and sign-off's ``crossings`` on S-A1.

Release 1.4 review
==================

The released repository of release 1.4 was read beside a clean build of commit fd1940c and its sign-off reports (run signoff-release5). The findings are answered after the release, and S-A1's layout is unchanged by them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - U1
     - S-A1's run record gives the block's worst setup slack but not the slack of the ``vin_vs`` path into the frame-start register, which now passes two gates where S had one.
     - minor
     - The record gives that path's slack, arrival and cells at ss on S and S-A1. Sign-off's timing reports list only the worst paths, so the arrival and cells come from a timing session of our own on the two layouts with the release run's parasitics and constraints (``make sa1-vs-path``), whose slack is sign-off's own to the picosecond.
     - The runs record eco-sa1 (signoff-release5, sa1-path1), and the session seen to fail on S-A1's layout with S's parasitics.
   * - U2
     - The PNG copy of S-A1's patch picture shows the wiring but neither the names of the spare cells nor where the patch lies on the die.
     - minor
     - ``flow/patch_picture.py`` draws the PNG itself through KLayout's layout view, with the cell names, placed clear of each other, and an inset of the die with its macros and the close-up's box. The SVG carries the same inset.
     - ``runs/patch_sa1.png`` and ``runs/patch_sa1.svg``, written again from S-A1's released layout.
   * - U3
     - The spare flop names in S-A1's sign-off configuration, the ``[frozen]`` exceptions and the staging bit's crossing, are written by hand. A plan that chose other spares would leave them wrong.
     - minor
     - ``make eco-sa1`` compares those names with the ECO's map after the layout is written and fails on any difference (``tests/eco/sa1_names.py``).
     - ``make sa1-names-selftest``: a copy of the configuration with one flop renamed in either place, the map with its flops swapped, no map and a cut map line all fail, and the real files pass.
   * - U4
     - The four-state check never holds the active ``VS_LOW`` at 1 before a pixel reset, and no bench case puts a sync pulse one clock wide at the frame start that applies a ``VS_LOW`` change.
     - minor
     - The four-state check of S-A1 has a fourth case: ``VS_LOW`` written 1 through the ring and committed, then a pixel reset in mid-frame, after which the bit must read 0. The bench gains ``vs_low_one_clock``, which changes ``VS_LOW`` both ways with a one-clock pulse at the applying frame start. The case showed that the specification's text on changing ``VS_LOW`` while video runs did not hold for a one-clock pulse, whose end comes before the new polarity is in force; the specification now gives that case as the RTL and the model behave.
     - ``make xcheck-sa1`` and ``make xcheck-sa1-selftest``, and the bench run ``commit,vs_low_one_clock`` (runs record eco-sa1).

Findings from testing
=====================

Cases that the bench and the mutants found after the reviews, with their covers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - A short first row of a zone row leaves the zones past its end to start their sum in a later row, which added onto the word from two frames before, and a zone with no pair kept that word for the frame controller.
     - serious
     - Short lines are legal (specification, short lines). The load accumulators keep a started bit per zone, cleared at frame start, and the frame controller reads an unstarted zone as zero.
     - Bench ``short_rows``, which failed on the earlier RTL.
   * - T2
     - Mutant: the FIFO pointers are not reset.
     - minor
     - None needed in the design; the bench lacked the case.
     - Bench ``reset_ring``: a ring reset 5 ns after the edge that pushes a byte of a burst in the window, then every word read back. Caught.
   * - T3
     - Mutant: the pixel side's FIFO reset bypass in test mode is inverted.
     - minor
     - None. The pixel-side pointer leaves reset within two pixel clocks of the pin, and a packet's first entry cannot arrive before the fifth ring edge after its header.
     - Bench ``resets``: the first packet served after each reset, at edges -1 and 0, and -3 and -2 in test mode. Survives; the new checks fail with the bypass removed or inverted.
   * - T4
     - Mutant: the refusal count steps by two.
     - minor
     - None. No register holds the count, so it can't be read through the ring, and the FIFO held at most one entry in every run.
     - A directed attempt with 22 held gain reads, each with a write one clock behind, kept the depth at one. Survives.
   * - T5
     - Mutant: bit 3 of the zone interpolation product.
     - minor
     - None. The other addend is the gain times 256, so no carry from bit 3 reaches a kept bit.
     - A SAT check of the interpolation at ``GAIN_BITS`` 14 proves the mutant equal, and gives a counterexample for bit 8. Survives.
   * - T6
     - Mutant: the code memory is read in clocks without a pair.
     - minor
     - The specification now states the read rule (code curve). The extra reads are overwritten before use and the output is gated.
     - No bench check: the bench may not reach inside the block, and the netlists lack the wrapper's enable. Survives, listed in the README.
   * - T7
     - On the gated base, synthesis of the patched RTL drives the step submodule's margin bit 0 from the settings submodule through two inverters at the guard's top level. The ECO took the two ends for different wires, and ``make eco`` stopped with that bit undriven.
     - serious
     - The ECO reads a pair of inverters between the submodules as a buffer, as it already read buffers.
     - ``make eco`` on the gated base: 183 cells added, none moved (eco-checks, signoff-p4).
   * - T8
     - Mutant: the table read takes its word while it waits, before the memory's read data are valid, and acknowledges early. It shows only when a ring read of the band memory waits longer than the acknowledge takes to cross into ``ring_clk``, and the bench never made one wait that long.
     - minor
     - None needed in the design; the bench lacked the case. The bench of release 1.1 is the released one, so the case is an extra bench.
     - Extra bench ``table_read_tb``: frames cut short so that the scaler's two gain-set fetches hold port 1 of the band memory for 34 clocks, ring reads swept across them, every word and status checked against the model. Fails on the mutant with 9 and 11 wrong words and passes on both revisions. Caught in sign-off's mutants check; at a release only the design's bench counts, and it survives there.
   * - T9
     - The B stepping's five new ``ring_clk`` registers joined a leaf of ``clkinv_8`` that clocks the guard's staged settings, and its clock pins reached 160 ps of slew at tt (signoff-p2). The ECO may not touch the tree.
     - serious
     - The base gives the leaves of the guard's settings the largest leaf cell.
     - The B stepping's ``clocks`` check (signoff-p4).
   * - T10
     - All nine new registers of the B stepping joined the scan enable net of one base register, one of them 200 um from its other loads, and that net reached 0.547 ns of slew at ss against 0.5 ns (signoff-p3).
     - minor
     - Each new register takes the scan enable of its nearest base register.
     - The B stepping's ``electrical`` check (signoff-p4).
   * - T11
     - On the placement of release 1.2 the tree builder made leaves of 49 to 55 registers, and their clock pins reached 0.18 ns of slew at tt once routed, against 0.15 ns. With the old clock tree script the same placement also gave 3.60 ns of insertion and 0.76 ns of skew.
     - serious
     - Leaves take at most 16 sinks, and the tap and SRAM padding changes of K3.
     - ``make clocks`` on the base, signoff-s2.
   * - T12
     - The gate-slew repair after the tree copied a clkinv_16 whose own input was slow, which loaded the level above, whose outputs were then slow too, until one clkinv_8 drove 41 leaves at 3 ns of slew.
     - serious
     - A driver with a slow input is not copied: the cell above it is made larger. The repair also looks at every leaf-tree cell with an input slower than 0.40 ns, which caught a clkinv_16 driving eight leaves across its region at 0.66 ns.
     - The tree stage's log, and ``make clocks`` (signoff-s2).
   * - T13
     - The router drops the layer range of a net under ``dont_touch``, and even without it took met4 for short hops on three of the 48 held nets, where met2 was full. A change of the dither would then have changed met4.
     - serious
     - The held nets are freed from ``dont_touch`` in the route stage, and those still on met4 are routed again alone on met1 to met3, with every other wire held. The C stepping's script fails if a net it reroutes has wiring above met3 in B.
     - The route stage's log, and the C stepping's ``frozen`` check holding met4.
   * - T14
     - The first C patch took cells of two spare groups, and the column registers (``sdfxtp_1``) drove 364 um of wire to both: 1.372 ns of slew at ss against 0.5 ns, and -1.255 ns of setup slack on the column's high bit (signoff-s1).
     - serious
     - The patch takes seven cells of the one group nearest the adder inputs, and the base gives the dither enable and column registers the strongest drive of their kind, under ``dont_touch``, since repair had sized them back.
     - Sign-off's ``electrical`` and ``slack`` on C (runs record eco-c1).

Release 1.5 plan review
=======================

The plan of the F grade, as first drawn, was read against the requirements, the locked limits, the constraints, the flow settings and clock tree script, the guard, scaler, subpixel and video input RTL, the guard's proof, the power and target scripts and the run records, and the released base and S layouts were timed at 10.818 ns with the route stage's extraction at ss.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - Rewriting the products as partial-product trees and proving each changed module against S-A1's with registers paired leaves miters of two multiplier structures, which the project has seen end without a verdict, and the guard's loop proof matches ``s6_product`` to the ``*`` operator term for term.
     - serious
     - Each new arithmetic module is proved once against its operator in word-level steps (each row against its term, each compressor level against the sum of its input rows, the final adder against ``+``) on z3, or by exhaustive simulation where its operands total 24 bits or fewer. The changed modules are then proved against S-A1's at their ports with the proved modules standing in, by miters with induction where registers moved. The guard is unchanged in F, so its loop proof runs as it stands on F's copy of the guard, with the bridge check line for line. Every proof has a time budget, and each family is seen to fail on a seeded fault.
     - ``make f-proofs`` (in ``make signoff``), ``make f-proofs-fast`` (in CI).
   * - V2
     - The largest failing class was read as the subpixels' final adders, but its 241 endpoints are stage 10's carry-save registers, reached through a 40-gate fan-out of one word register and seven full-adder levels.
     - serious
     - Stage 10 is its own class: a copy of the code-curve word per pair of subpixels, and 15 radix-4 Booth rows in six levels (26 and seven before), with the code's digits formed in the stage 2 to 8 delay line.
     - Runs records f-trial1 and f-closure1 (placed: 40 endpoints at -0.653 ns to one at -0.015 ns; routed worst +0.140 to +0.368 ns), and F's sign-off.
   * - V3
     - ``vin_de`` forms the line-end marker in the same clock and the markers reach the frame controller's ``start``, which clears 128 registers through a buffer tree; on S's layout that path missed 10.818 ns by 0.13 ns.
     - serious
     - The frame controller clears ``total``, ``remaining`` and ``drop`` from a registered copy of ``start``, so the pixel input path ends at one flop. The frame controller's miter with induction shows that the later clear changes no port.
     - ``make f-proof-frame``, F's port budgets in sign-off, and the class table of f-closure1 (no pixel input endpoint within 0.6 ns).
   * - V4
     - The power goal scaled all of release 1.1's 110 mW by the clock while the SRAM supply figures stayed at 6 and 4 mW per macro, which leaves 122 mW 5 mW loose.
     - serious
     - F's limits give the SRAMs 6.67 and 4.44 mW per macro, the same energy per clock, in the power figure and the IR analysis alike, with the goal at 122 mW.
     - F's sign-off power and IR figures (README, F column).
   * - V5
     - The plan held insertion to 3.4 ns with the base's tree rules, which had given 3.316 to 3.487 ns and moved by 0.4 ns between near-identical placements, padded in whole ``clkbuf_16`` steps, and the own clock check enforced 3.5 ns only.
     - serious
     - F's own clock check holds 3.4 ns from F's settings. F's tree takes one trunk segment, leaf-tree roots of ``clkinv_16``, leaf trees built again where one comes out late, and a last padding step that resizes the tap's own inverter to the gap. The tree was judged on F's trial placement and again on F's first placement.
     - ``make f-clocks``; runs records f-clock1 and f-closure1.
   * - V6
     - The tree builder's leaf tree for one tap came out 0.35 ns later, with the same sinks, between two placements that differed only in a few spare cells, so a single build can break the insertion limit by chance.
     - minor
     - The tree stage measures each tap's latest register after the leaf trees are built and builds a late tap's tree again alone at 12 and 16 sinks a cluster. A rebuild at the best size need not equal its try, and the log gives both.
     - Runs record f-clock1, and F's clock check.
   * - V7
     - The tree stage's pass that enlarges slow drivers took the clock port for a cell, and stopped, once ``ring_clk``'s root cell was a ``clkinv_16`` fed by the port.
     - minor
     - The pass skips a root cell that the port feeds; there is no cell to make larger.
     - F's tree stage (f-closure1), and the base's tree stage rebuilt byte for byte.
   * - V8
     - The release run's sign-off of F (signoff-release6) found the trunk's far end at 0.514 ns of slew at ss against 0.5 ns, and 16 clock pins of one guard leaf at 159.5 ps at tt against 150 ps, where our own clock check had read 0.464 ns and 140 ps on the same layout. Sign-off's extraction reads more on the 2.4 mm trunk wire and on that leaf than ours.
     - serious
     - F's trunk cell stands 450 um from the pin, and the tree stage gives a leaf cell whose register pins read over 0.21 ns at ss on estimates the next larger cell. F was built again from a clean checkout and signed off alone (signoff-release6f). Our own clock check is not taken as proof of sign-off's slew limits: the margins seen (0.05 ns at the trunk, 20 ps at a leaf) are written in the runs record.
     - Runs record signoff-release6, F's sign-off in signoff-release6f, and the six-level release run signoff-release8 (F SIGNOFF PASS, clocks and electrical passing).
   * - V9
     - The release run signoff-release7 lost C's routing check to the kernel's out-of-memory kill: the four sign-offs that ``make signoff`` started together loaded their layouts for routing, about 10 GB each, in the same minutes.
     - serious
     - ``make signoff`` runs three sign-offs side by side, at least five minutes apart, the longest first, the next as one ends (``flow/signoff_queue.sh``). The layouts and checks are unchanged. The lowest free memory in the next run was 7.4 GB.
     - Runs records signoff-release7 and signoff-release8 (all six SIGNOFF PASS, exit 0).

Release 1.6 review
==================

Three faults of the RTL that every level shares were found by reading the RTL against the specification and by simulation, and the documents were read against the RTL for places where a reader has to guess. The rebuilt layouts then showed where the flow's scripts had relied on the old netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - A frame start one to four clocks behind a frame's last pair (after a frame cut short, or after a frame end) cleared the guard's loop, floor, ceiling, minimum gain and settings while that frame's pairs were still in stages 2 to 6, so they were scaled with the frame gain and their loads went into the new frame's running load. The active RUN and DITHER changed under pairs in stages 2 to 10, the band sum cleared and the sum banks swapped under pairs before stage 7, and the snapshot took the minimum gain before those pairs had passed the guard.
     - serious
     - The guard switches to the new frame when the frame start reaches stage 6, with S taken at stage 1, and its settings are copied at stage 1 and applied at stage 6. RUN and DITHER travel with each pair. The band sum clears and the banks swap at stage 7. The snapshot takes the minimum gain at stage 6 and is sent then (specification, in-frame guard, load accumulators and frame statistics).
     - Bench ``guard`` (``early_frame_start_guard``) and ``commit`` (``early_frame_start_settings``), which failed on the RTL before the mend with 343 and 125 errors, on the base, B, C and S-A1. The guard proof on the mended guard (``make formal``, ``make formal-b``).
   * - W2
     - A packet of four bytes for node 1 with a table address started a table read, since the read starts while its first data byte is in stage 0, and a table read one or two idle clocks behind it got "retry".
     - moderate
     - The read starts only when another byte follows the first data byte on the ring input, so a real read keeps the time it had to fetch its word.
     - Bench ``raster`` (``short_packet_before_table_read``), which failed four times before the mend; ``table_read_tb`` unchanged.
   * - W3
     - A ring reset alone clears the pixel side's FIFO read pointer and write-pointer synchronizer bit by bit. With 0.3 ns of skew between them, a pixel clock edge 0.05 to 0.3 ns after the reset issued a table write of a stale entry, or a read.
     - serious
     - Mended in release 1.8 (X2). Release 1.6 gated the pop and the table read with the pixel side's FIFO reset, which raced the pointers it guarded.
     - ``make fifo-reset`` (X2), in CI and ``make signoff``. The bench's ``reset_ring`` run has the sequence at the ports (``ring_reset_after_table_writes``), but it has no wire delay and passes on either RTL. Sign-off's crossing check follows a reset pin only to the first flops it reaches and does not judge the reset's assertion, so it passes before and after the mend; its two entries now name the flops that their reasons cover.
   * - W4
     - The specification said a snapshot is never dropped with both clocks running, gave 137,000 clocks of vertical blanking where the raster has 32,240, and left open which ``BUDGET`` the guard takes at a committing frame start, what ``MIN_GAIN`` and ``STATUS`` bit 0 count, unused register bits, ``COMMIT`` and ``FRAME_TOTAL`` after a reset, a table read behind writes in the FIFO, how long a table read holds off the next, and which clock samples ``vin_vs`` after a reset.
     - minor
     - Each is stated where a reader looks (specification and interface specification). The figures (0.37 us for a snapshot to cross, six ring clocks a table read's handshake holds off the next and up to four more behind the scaler's fetches) were taken from simulations of the RTL.
     - Read against the RTL; the simulations were probes and are not kept as tests.
   * - W5
     - A frame start in the same clock as a pair in the raster (``vin_vs`` rising with ``vin_de`` high) leaves that pair in the ending frame, but its band load reaches stage 7 in the clock the band sum clears, and its gain is left out of the minimum gain.
     - minor
     - None. The raster rules put a frame start after the line's last pair, so such a source is outside them.
     - Found in a probe simulation; listed in the README.
   * - W6
     - The tree stage stopped on the base's new placement, where one tap was left with SRAM gates alone and no register to pad it against. On the new placements of the base, S and F the leaf trees of one or two taps came out 0.3 to 0.5 ns behind the rest, the base's whole ``clkbuf_16`` pads then took three taps past the latest, a gate copy of eight registers reached 157 ps of pin slew at tt, and F's guard tap came 0.13 ns late under the guard settings' largest leaves, which only the base's B stepping needs. A rebuilt leaf tree at its best size came out 0.24 ns later than its try on F.
     - serious
     - A tap with SRAM gates alone is padded against the clock's latest register. The base and S take F's tree rules (late leaf trees built again, the last pad sizing the tap's inverter, gate copies of seven, larger leaves for slow pins). A rebuilt tree that comes out later than its try is built again, and the last try is kept where it was the best. The guard settings' leaves take the largest cell on the base alone.
     - Our own clock check on each final layout (``make clocks``, ``s-clocks``, ``f-clocks``, ``clocks-b``, ``clocks-c``, ``clocks-sa1``), and sign-off's clock slew limits.
   * - W7
     - S-A1's metal change, planned again on S's new layout, found none of the gate shapes it had matched in S's old netlist (an inverter on the registered sync, one select net shared by the CONTROL bits, the read-back's ``o2bb2ai``), and its spare cells could not carry the active bit's output over the 600 um between the ring node and the frame-start register with buffers alone.
     - serious
     - S keeps the register read select as a net of its own (``kept_nets``), a preparation for S-A1 as the base's kept dither nets are for C. The plan takes a spare inverter where synthesis left no inverted copy, takes the select whose inverter output the CONTROL gates read too, puts the read-back gates beside the stage 2 data register, and relays a long leg through the shortest chain of free buffers, delay cells and inverter pairs whose every leg is within reach, choosing the frame start's group among those that the active bit reaches.
     - ``make eco-sa1`` went through on S's second layout of release 1.6 (19 spare cells, 40 nets). On S's final layout, after the RUN and DITHER pipes became packed vectors (W10), it stops at the read-back: the stage 2 data register's next-state gate is an ``o22ai_1`` that reaches 0.014 pF, and no spare cell lies within its reach. S-A1 was left out of release 1.6 (runs record layout-r16); release 1.7 gives S a spare group at that register (W13).
   * - W8
     - On F's new layout the guard's one-clock loop ended 23 ps short through the step decision's gates, which F kept under ``dont_touch`` for a B stepping that F never gets, so repair could not size them.
     - serious
     - F lets its guard's submodules go (``guard_borders_kept``), and the base and S keep them.
     - F's route stage (setup +0.410 ns, and +0.218 ns on F's final layout, at ss on extracted wires) and F's sign-off.
   * - W9
     - The C change on the base's new layout chose spare group g08, whose inverter's output pin the router found shut in by the wiring around it.
     - minor
     - ``make eco-c`` plans the change again without a group whose pin has no access, three tries at most; it took g28 on the second try.
     - ``make eco-c``, C's own checks and sign-off.
   * - W10
     - Sign-off's ``rtl`` check reads an unpacked array of single bits with a reset (``logic stage_run [2:10]``) as one vector numbered from 0, and synthesis names the bits by their declared index, so F's check paired stage n with stage n-2: 98 registers differed and four had no partner.
     - serious
     - The RUN and DITHER pipes are packed vectors ``[10:2]``, which both read alike. Every level was laid out again.
     - Sign-off's ``rtl`` check on each level (runs record signoff-r16).
   * - W11
     - B's ECO lost the scan chain of three new flops behind an inverting buffer (``bufinv_8``) that its chain walk did not count as a buffer, and logged chain 8 three flops short, which our scan shift check then refused (302 traced, 299 logged).
     - moderate
     - The walk takes ``bufinv`` and ``bufbuf``, and a new flop on no chain stops the ECO.
     - ``make eco-checks`` on the final B layout.
   * - W12
     - Sign-off of release 1.6's F read 0.514 ns of slew at the far end of F's one trunk segment at ss (limit 0.5 ns), where our own clock check read 0.467 ns. The trunk cell stood 450 um from the pin and drove 294 um of the climb on met4 as well as the 1.65 mm run along the spine on met3. With the cell moved, repair after the tree took more cells and sign-off read 122.18 mW against F's 122 mW goal.
     - serious
     - F's trunk cell stands 700 um from the pin, at the top of the climb, so that the pin's wire takes the climb and the cell drives only the run. F's repair aims 0.05 ns past the period's edge in place of 0.1 ns.
     - F's own clock check (0.397 ns at the trunk's far end at ss, insertion 3.429 ns) and F's sign-off (runs record signoff-r17).
   * - W13
     - S-A1's metal-only change stopped on release 1.6's S: the read-back's next-state gate, an ``o22ai_1`` reaching 0.014 pF, had no spare group within reach, since S's spare placement knew nothing of the change to come.
     - serious
     - S's spare stage puts a group on the stage 2 data register's bit 2 (``spare_anchor_registers``). With that group in place one gate copy of seven registers reached 152 ps of pin slew at tt, so S's gate copies take six registers. S was laid out again and S-A1 made on it.
     - ``make eco-sa1`` on S's new layout (one round, no route check violation) and S's sign-off, SIGNOFF PASS (runs record signoff-r17). S-A1's sign-off fails (W15).
   * - W14
     - S-A1's plan read the clock leaves of S's earlier layout, since the leaf reports that it reads depended on their script alone, and stopped on a leaf that S's new layout no longer has.
     - minor
     - The leaf reports depend on S's final layout and S's clock check.
     - ``make eco-sa1`` after S's new layout.
   * - W15
     - S-A1's sign-off on S's new layout read 0.574 ns of slew at ss (limit 0.5) on the staging bit's leg, which the plan had counted at 91% of its driver's reach. With every leg held to 85%, the inverted register read select went through three spare buffers from its inverter 200 um off, and sign-off read 0.616 ns on the longest leg, about 235 um, which the plan had counted at 97% of the derated reach. The plan's wire model counts mean capacitance and no resistance.
     - serious
     - The plan holds what each leg adds to 85% of its driver's reach. Release 1.8 gives S's spare groups a ``buf_8`` for long legs and a group at the frame-start register (X3).
     - S-A1's two sign-offs in runs record signoff-r17, both failing ``electrical``, and S-A1's sign-off in runs record signoff-r18.

Release 1.8 review
==================

Two faults of the RTL that every level shares, one case of each of two release 1.6 findings (W1 and W3), were found by simulation. Laying S out again on the mended RTL then moved S-A1's cells apart.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - X1
     - A frame start that applied ``RUN`` low opened the table window while the last pairs of the frame before, which keep ``RUN`` high, were still in stages 2 to 9. A table write arriving then took the code memory's port 0 in the clock in which such a pair read its code-curve word at stage 7, and the pair's pixel A left with the word of the read before.
     - serious
     - The window stays shut while any of stages 2 to 9 holds ``RUN`` high (the scaler's ``pipeline_run``), so it opens 8 clocks after the frame start reaches stage 1 (specification, tables and the table window).
     - Bench ``window`` (``table_write_behind_run_low``): frame starts 1 to 6 clocks behind the last pair of a frame cut short and of a full frame with a short last row, a write packet 5 to 33 clocks ahead, five ring clock phases. 21 errors on the RTL before the mend, none after on the base, B, C, S-A1 and F benches. Where a frame is cut after a full row, the four pairs of the last zone column read the same code-curve word, so a lost read there does not show at the output.
   * - X2
     - The gate that release 1.6 put on the FIFO pop and the table read was the same asynchronously asserted reset that clears the pointers, so it held only where the reset reached it no later than the pointer flops: with the gate's reset 0.3 ns late, a ring reset 0.05 to 0.25 ns before a pixel clock edge issued a stale table write. On the ring side, a pixel reset alone cleared the write pointer and the read pointer's synchronizer with skew, and the FIFO could read drained and settled for a clock, so a packet whose bytes were dropped could be reported "done" where the ring's copy of the pixel reset came late.
     - serious
     - The gate is gone. The pixel side's FIFO reset also clears the table command flop and the table read's wait flag, so a command taken at an edge inside the reset's skew is cleared before the next edge, and the ring side's second drained flag clears low (specification, resets). Neither relies on an order of arrival.
     - ``make fifo-reset``: the FIFO, table port, table read and handshake with each flop group's reset 0.3 ns early and late, 288 trials under a ring reset alone and a pixel reset alone. 39 fail on the RTL before the mend, none after. The flag and the write pointer share one reset pin, and only one group is skewed at a time.
   * - X3
     - On S laid out again from the mended RTL, S-A1's plan found the nearest frame group that the active bit reached 215 um from the frame-start register, and the registered sync's branch to it climbed to met4. The active bit stood about 600 um from the frame-start register, beyond three spare ``buf_2`` relays, and a group that gave many cells left its tie net in five parts, whose rejoining redrew a junction.
     - serious
     - S puts a spare group on the frame-start register as well as on the read-back's, and its groups hold a ``buf_8`` in place of the ``buf_2``. The plan counts what a leg adds at 1/0.85 and the capacitance that a touched net has in S's extraction as it is. A tie net may redraw a junction where it is rejoined, on met1 to met3.
     - ``make eco-sa1`` on S's new layout in one round. The first such layout's netlist was NOT-EQUIVALENT to S-A1's RTL, since on the new S the net that both CONTROL bits' next-state gates read was itself the address decode; the plan now reads the decode from the gate's Liberty function, and ``sa1-equivalence`` and ``xcheck-sa1`` pass. S-A1's sign-off reads no slew miss (runs record signoff-r18).
   * - X4
     - On B laid out again on the mended base, the C change's ``mux2_2`` in group g15 drives ``dv_b[2]`` to a ``clkbuf_16`` that the base's repair put 387 um away beside that bit's adders, and sign-off reads 0.736 ns of slew at ss against 0.5 ns. The change chooses its group by the centre of all seven adder inputs (93 um) and does not check the load of each net it drives.
     - serious
     - Release 1.9: the change holds each patch net's load against its driver's reach from the Liberty tables (S-A1's model, at 85%), relays a target beyond reach through the shortest chain of free spare buffers of other groups, and takes the nearest group whose every leg passes. On release 1.8's B it leaves g15 out on that leg and relays ``dv_b[2]`` through g16's and g27's buffers.
     - ``make eco-c`` logs and writes every leg against its reach (``build/eco_c/reports/plan.txt``). On release 1.9's B: group g08 with ``dv_b[2]`` relayed through g06's and g26's buffers and ``dv_b[0]`` through g27's, the worst leg at 0.98 of its derated reach. C's sign-off in runs record signoff-r19: SIGNOFF PASS (31 checks), no slew miss, setup +0.057 ns at ss.
   * - X5
     - Sign-off's ``equiv`` left 12 (B, C) and 21 (S-A1) registers' next states in the cone of the stage 8 products undecided, with three sign-offs and our own checks running side by side.
     - moderate
     - Release 1.9: stage 8's total gain is a module of its own (``scaler_total_gain``), which synthesis keeps, so that the base, B and C map both products alike, and S and S-A1 too. The cause was not the load of the machine: run alone, the check left the same cones undecided.
     - ``make kept-modules``: the module is the same 524 cells in the base's, B's, C's, S's and S-A1's synthesized netlists; its self-test fails on a copy with one cell a size larger and on one without the module. ``signoff run --only equiv`` on release 1.9's B and S-A1 passed in 51 and 48 s. Whole sign-offs in runs record signoff-r19: SIGNOFF PASS for B (30 checks), C (31) and S-A1 (31), ``equiv`` passing on each.

Release 1.9 review
==================

Two findings came from laying every level out again with the kept stage 8 products.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Y1
     - On the base's first layout of the kept products, the tree stage's fine padding took ``clkinv_8`` for a tap that drove its 43 registers directly, some 350 um away, since that size came nearest the target latency. Our clock check read 0.230 ns of slew at those clock pins at tt (limit 0.15 ns) and 0.374 ns at ss.
     - serious
     - Fine padding keeps no size of a tap's own cell that takes a register clock pin on the tap's net past the pin slew aim (0.21 ns at ss on placement estimates). That tap keeps ``clkinv_16``.
     - ``make clocks`` on the base laid out again: no miss, pin slew 0.140 ns at tt and 0.239 ns at ss; sign-off reads 147.5 ps at tt on the base, B and C (runs record signoff-r19). F laid out again with the rule gave its final DEF byte for byte. S's tree stage run without the rule wrote S's DEF byte for byte, so the rule changed the base alone (runs record signoff-r19); S's clock check passes.
   * - Y2
     - On S laid out with the kept products, both CONTROL bits' next-state gates read one net and no inverted copy of it: the run bit's gate is an ``a32o`` whose B2 is the hold, the inverse of the address decode. S-A1's plan found no decode and stopped.
     - moderate
     - Where the gates share one net alone, the plan tells from the run bit's gate whether that net holds the register (its Liberty function, with copies of the register's output at either value and every other input low), and a spare inverter of the ring group makes the decode from a hold.
     - ``make eco-sa1``: in one round, 15 spare cells, 32 nets; ``signoff run --only equiv`` on S-A1 passed. S-A1's sign-off in runs record signoff-r19: SIGNOFF PASS (31 checks). S-A1's own checks (``make sa1-own-checks``) pass on the same layout.

Release 1.10 review
===================

One finding came from reading F's clock check on the layout of release 1.9.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Z1
     - F's own clock check read 3.444 ns of insertion at ss against F's own 3.4 ns, at the zone memory's port 0 clock pin, 0.054 ns after F's latest register. The tree stage pads an SRAM port's gated clock on placement estimates to within 0.15 ns of its tap's latest register, and routed, an SRAM branch comes out 0.16 to 0.19 ns later against the registers than its estimate.
     - moderate
     - The route stage takes out, on a level that sets ``sram_pad_route_margin`` (F: 0.05 ns), the delay cell nearest the gate of each SRAM clock pin within that margin of the latest register, and routes again only the nets that then drive the gates, with every other wire kept. A wider gap at the tree stage made other layouts, whose latest register or skew moved by as much as it gave.
     - ``make f-checks`` on F's new layout: 3.390 ns of insertion and 0.333 ns of skew at ss, no miss at any corner. The route log lists the five cells taken out. F's sign-off signoff-r20 passed on that layout, and the release run signoff-release10 passed on all six levels with the base's and S's layouts release 1.9's byte for byte (runs records f-clock2 and signoff-release10).
