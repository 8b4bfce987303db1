run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-g12,2026-12-25,9540b94-dirty,synth,-1.74,,,,,282595,28299,first synthesis of the full RTL at GAIN_BITS 12; slack is the synthesis estimate; area is standard cells without macros
place-g12-a,2026-12-25,9540b94-dirty,place,-0.134,-0.340,0.011,0,,382377,39230,first global placement; die 3343.52 x 1671.76 um; overflow from a trial global route
place-g12-b,2026-12-25,9540b94-dirty,place,0.088,0.000,0.010,0,,383047,39246,repair buffers inside the guard joined to its group; die 3345.26 x 1672.63 um on the site grid
cts-g12-a,2026-12-25,c48e75c-dirty,route,0.598,0.000,0.106,0,0,,,trunk and balanced tree of clkbuf_16 as planned; pix_clk insertion 4.829 ns and skew 0.658 ns at ss_100C_1v60 by the clock check; slack from global-route estimates
cts-g12-b,2026-12-25,c48e75c-dirty,route,0.301,0.000,0.089,0,0,404661,39983,trunk and balanced tree of clkinv_16; pix_clk insertion 3.669 ns and skew 0.647 ns at ss_100C_1v60; slack on extracted wires; 0 antenna violations
cts-g14-a,2026-12-25,63d8cb1-dirty,route,0.250,0.000,0.074,0,0,427739,43409,first run at GAIN_BITS 14 with buffer trees on scan_en and test_mode; pix_clk insertion 4.023 ns and skew 0.804 ns at ss_100C_1v60; slack on extracted wires
cts-g14-b,2026-12-25,63d8cb1-dirty,route,0.401,0.000,0.083,0,0,429900,43440,scan_en and test_mode trees held against the repairs; pix_clk insertion 3.995 ns and skew 0.785 ns at ss_100C_1v60; slack on extracted wires
signoff-full1,2026-12-25,8cf53fe,signoff,0.574,0.000,0.090,0,6,429900,43440,"whole sign-off of cts-g14-b: 25 checks pass; antenna (4 nets), drc (6 npc.2), clocks (port skew 0.506 ns, tt clock slew 270 ps) and electrical (scan-enable slew 1.285 ns) fail"
cts-g14-c,2026-12-25,efa7148-dirty,route,0.401,0.000,0.083,0,0,429900,43440,cts-g14-b measured again with flop and SRAM clock pins as the only skew ends; pix_clk insertion 3.995 ns and skew 0.645 ns at ss_100C_1v60; tree-stage check reads 4.027 and 0.666
cts-g14-d,2026-12-25,efa7148-dirty,route,0.644,0.000,0.104,0,0,,,scan_en and test_mode free in the flow and buffered by repair; hand-built trees removed; sign-off electrical 28 of 28 items pass (worst slew 0.311 ns at ss)
cts-g14-e,2026-12-25,81d62b7-dirty,route,0.517,0.000,0.094,0,0,,,spine-side SRAM capture flops fenced beside their dout pins and a buf_6 at each channel-side dout pin; farthest cell on a dout pin 59 um; old tree (tree stage 3.872 ns and 0.789 ns)
cts-g14-f,2026-12-25,81d62b7-dirty,route,0.097,0.000,0.104,0,0,439086,43743,a driver for every branch of the balanced tree; SRAM pins and sinks on the nearest tap; delay cells by placement estimates; pix_clk insertion 3.260 ns and skew 0.385 ns at ss_100C_1v60 routed; slack on extracted wires
signoff-backend2,2026-12-25,81d62b7-dirty,signoff,0.277,0.000,0.101,0,,439086,43743,slack electrical and clocks of cts-g14-f: 66 28 and 24 items pass; clock skew 0.360 ns; port skew 0.179 ns; tt clock slew 134 ps; other checks not run
signoff-full2,2026-12-25,0ff8564,signoff,0.794,0.000,0.087,0,5,442110,44393,"whole sign-off of cts-g14-f with tie padding in the tree stage: 26 checks pass; crossings (stale name in the configuration, fixed), antenna (9 nets) and drc (5 npc.2) fail"
flow3,2026-12-25,bc99ce9-dirty,route,0.192,0.000,0.089,0,,,,"platform LEFs, antenna rounds after detailed routing, and2_0 kept out, guard submodules held; sign-off c1 on it: setup +0.361, 1 antenna net, no npc.2"
flow4,2026-12-25,bc99ce9-dirty,route,0.066,0.000,0.054,0,,,,"507 diodes at SRAM inputs and the kit's cut resistances in extraction; sign-off a2: antenna passes; own clock check: pix_clk skew 1.223 ns at ss (gain memory read clock alone on a tap)"
flow5,2026-12-25,bb9a0e0,route,0.431,0.000,0.093,0,,437665,44838,"taps with only SRAM sinks padded like the others; own clock check: pix_clk insertion 3.162 ns and skew 0.422 ns at ss"
flow6,2026-12-25,965414b,route,0.309,0.000,0.035,0,,453870,46026,"RTL with a started bit per zone (bench run short_rows); own clock check: clock-pin slew 0.169 ns at tt on a gate copy with registers 270 um apart"
flow7,2026-12-25,965414b-dirty,route,0.528,0.000,0.092,0,,,,"gate copies within 60 um: tree driver splits broke the 0.5 ns slew limit at ss on tap 4"
flow8,2026-12-25,965414b-dirty,route,0.171,0.000,0.086,0,,,,"six registers a gate copy within 60 um: clock check clean, pix_clk insertion 3.455 ns at ss"
flow9,2026-12-25,9a7d8b4,route,0.443,0.000,0.099,0,,,,"four registers a gate copy within 120 um: clock check clean, pix_clk insertion 3.423 ns and skew 0.283 ns at ss; the base of signoff-full4"
eco1,2026-12-25,7445809-dirty,eco,0.196,0.000,0.085,0,0,,,"B stepping on flow9: 178 cells added, 85 removed, none moved; repair margins 35% slew, 0.30 ns setup"
eco2,2026-12-25,7445809-dirty,eco,-0.135,,0.085,0,0,,,"repair margins 15% and 0.15 ns: 151 added, 17 slew misses after routing; rejected"
eco4,2026-12-25,7445809,eco,0.266,0.000,0.085,0,0,,,"repair margins 25% and 0.30 ns: 164 added, 85 removed, none moved; eco-checks pass (249 cells changed)"
signoff-full4,2026-12-25,9a7d8b4,signoff,0.604,0.000,0.098,0,0,446840,,"whole sign-off of flow9: 28 checks pass; goals fail on die area 5.6653e6 um2 (at most 5.651e6)"
flow10,2026-12-25,9a7d8b4-dirty,route,0.293,0.000,0.058,0,,,,"outline fixed at RTL freeze (46.1% starting utilization); a delay pad after tap 3 broke the 0.5 ns slew limit (0.508 ns)"
flow11,2026-12-25,876ea78,route,0.419,0.000,0.067,0,,,,"pads ahead of their tap: clock check clean, pix_clk insertion 3.109 ns and skew 0.249 ns at ss"
signoff-full5,2026-12-25,3c42747,signoff,,,,0,,,,"whole sign-off of flow11, stopped after antenna failed one SRAM input (425 against 400 at code memory din0[13]); the checks before it passed"
signoff-b2,2026-12-25,3c42747,signoff,,,,0,,,,"whole sign-off of the B stepping on flow11 (eco6), stopped with signoff-full5; antenna failed as in the base, parasitics, power, ir, frozen, equiv and rtl passed"
flow12,2026-12-25,3c42747-dirty,route,0.107,0.000,0.066,0,,,,"a buffer at each SRAM input in place of its diode: sign-off antenna passes (a3); one slew miss of 0.54 ns in the flow's report"
flow13,2026-12-25,04a1640,route,0.174,0.000,0.064,0,,,,"route-stage slew margin 25%: no slew miss; clock check clean, pix_clk insertion 3.123 ns, skew 0.254 ns; the closing base layout"
eco9,2026-12-25,04a1640,eco,0.144,0.000,0.072,0,0,,,"B stepping on flow13: 188 cells added, 91 removed, none moved; eco-checks pass"
signoff-full6,2026-12-25,04a1640,signoff,0.352,0.000,0.074,0,0,448131,45582,"whole sign-off of flow13 with --record: SIGNOFF PASS, 29 checks"
signoff-b3,2026-12-25,04a1640,signoff,0.352,0.000,0.074,0,0,448929,45679,"whole sign-off of the B stepping (eco9) with --record: SIGNOFF PASS, 30 checks; frozen: 188 added, 91 removed, none moved"
equivalence-e1,2026-12-25,5b3892c,equivalence,,,,,,,,"own equivalence of the placed netlist (flow13) against the RTL: INCONCLUSIVE, also with resets named (e2) and in settled mode (e3)"
equivalence-e4,2026-12-25,68428ae,equivalence,,,,,,,,"the same with golden_x dont_care: EQUIVALENT, certificate checked"
ci-1,2026-12-25,68428ae,ci,,,,,,,,".ci/run in a fresh checkout with an empty HOME: passed in 16 min 9 s, beside the release run"
signoff-release1,2026-12-25,68428ae,signoff,0.352,0.000,0.074,0,0,448131,45582,"make signoff SIGNOFF_FLAGS=--release in a clean checkout: SIGNOFF PASS for morlaix (30 checks) and morlaix_b (31), own checks and views pass, 37 min"
flow-g1,2026-12-26,157e0db-dirty,route,-0.045,,,0,,,,SRAM port gates at their pins as sinks of the leaf trees; tree-stage clock estimate 3.698 ns and 0.570 ns at ss
flow-g2,2026-12-26,157e0db-dirty,route,0.038,,,0,,,,"SRAM gates on their capture registers' tap net, out of the leaf trees: make clocks 3.391 ns and 0.944 ns at ss"
flow-g3,2026-12-26,157e0db-dirty,route,0.401,,,0,,,,"g2 with delay cells, the first halfway from the tap: make clocks 3.793 ns and 0.954 ns"
flow-g4,2026-12-26,157e0db-dirty,route,0.599,,,0,,,,g3 with delay cells only while 0.5 ns early: make clocks 3.426 ns and 0.613 ns
flow-g5,2026-12-26,157e0db-dirty,route,0.303,,,0,,,,a driver beside each SRAM gate and a repeater where far: make clocks 3.786 ns and 0.937 ns
flow-g6,2026-12-26,157e0db-dirty,route,-0.901,,,0,,,,SRAM gates back in the leaf trees with the capture rule: leaf trees up to 5.66 ns; stopped after global route
flow-g7,2026-12-26,157e0db-dirty,route,0.297,,,0,,,,"an inverter beside each SRAM gate fed from its tap's input: make clocks 3.364 ns and 0.378 ns, pin slew 0.126 ns at tt"
flow-m1,2026-12-26,70ee864,route,0.427,,,0,,,,"bank gates copied every four flops: make clocks 3.940 ns and 0.735 ns, slew misses at tap 4"
flow-m2,2026-12-26,70ee864-dirty,route,0.056,,,0,,,,gate copies of twelve within 150 um: make clocks 3.504 ns and 0.600 ns
flow-w8,2026-12-26,4f5f0f9,route,0.228,,,0,,,,gate copies of eight within 120 um: make clocks 3.458 ns and 0.384 ns; SRAM address pin slew 0.414 ns at ss
power_w8,2026-12-26,4f5f0f9,signoff,,,,,,,,signoff --only power on flow-w8: 102.3 mW on the workload
flow-w9,2026-12-26,4f5f0f9-dirty,route,0.195,,,0,,,,SRAM input buffers beside the nearest macro edge: address pin slew 0.110 ns at ss; make clocks 3.453 ns and 0.410 ns
signoff-p2,2026-12-26,e989166,signoff,0.429,0.000,0.056,0,0,448922,44896,"make signoff with --record: SIGNOFF PASS for the base (30 checks), 102.3 mW; B failed mutants and rtl (design file), clocks (160 ps at tt)"
flow-w10,2026-12-26,467c1ac,route,0.239,,,0,,,,leaves of the guard's settings on clkinv_16: B clocks check passes; ECO 183 cells added
signoff-p3,2026-12-26,467c1ac,signoff,,,,,,,,"stopped: B electrical failed on the scan enable of the guard's settings, 0.547 ns at ss"
flow-w12,2026-12-26,8dee7d6,eco,,,,,,,,each new register on its nearest base register's scan enable: B electrical and clocks pass; 183 cells added
signoff-p4,2026-12-26,02b91a5,signoff,0.369,0.000,0.038,0,0,444839,44952,"make signoff with --record: SIGNOFF PASS for morlaix (30 checks) and morlaix_b (30), own checks and views pass, 49 min; 102.2 mW on the workload"
ci-2,2026-12-26,79fb9af,ci,,,,,,,,".ci/run in a fresh checkout with an empty HOME: passed in 11 min 5 s, beside the release run"
signoff-release2,2026-12-26,79fb9af,signoff,0.369,0.000,0.038,0,0,444839,44952,"make signoff SIGNOFF_FLAGS=--release in a clean checkout: SIGNOFF PASS for morlaix (31 checks) and morlaix_b (31), own checks and views pass, 69 min; same DEFs as signoff-p4"
flow-t1,2026-12-26,c3408b1-dirty,route,-0.183,-2.312,0.099,0,,,,"spares and kept dither nets with release 1.1's clock tree script: pix_clk insertion 6.003 ns and skew 3.141 ns at ss by the clock check"
flow-t10,2026-12-26,c3408b1,route,0.346,0.000,0.099,0,,,,"leaves of 16, rounded tap and SRAM padding, leaf-tree slew repair: insertion 3.307 ns and skew 0.473 ns at ss, pin slew 0.150 ns at tt (runs record spares-t10)"
eco-c1,2026-12-26,3fed886,eco,,,,,0,,,"C stepping on two spare groups: frozen passes with 0 cells changed and 10 nets rerouted; masks mcon to met3 differ from B"
signoff-s1,2026-12-26,c04e83e,signoff,,,,,,,,"three sign-offs on all cores beside CI ran out of memory; C failed electrical (1.372 ns slew) and slack (-1.255 ns) before that"
eco-c2,2026-12-26,9c2e237,eco,,,,,0,,,"C stepping on seven cells of one group, dither registers at drive 4: frozen, electrical and slack pass, 11 nets rerouted"
signoff-s2,2026-12-26,9c2e237,signoff,0.422,0.000,0.095,0,0,454099,45959,"make signoff with --record: SIGNOFF PASS for morlaix (30 checks), morlaix_b (30) and morlaix_c (31), own checks and views pass, 39 min; 102.5 mW on the workload"
ci-3,2026-12-26,ed506c9,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 9 min 26 s, beside the start of the release run"
signoff-release3,2026-12-26,0579508,signoff,0.422,0.000,0.095,0,0,454099,45959,"make signoff SIGNOFF_FLAGS=--release in a clean clone: SIGNOFF PASS for morlaix (31 checks), morlaix_b (31) and morlaix_c (32), own checks and views pass, 39 min; same DEFs as signoff-s2"
compact-t1,2026-12-26,7b098d3-dirty,route,0.416,,0.101,0,,,31223,"S trial global route on the tree stage (make s-trial): no overflow, 79 edges over the adjusted capacity with free tracks; worst cut 1064 met1 and met3 guide wires, 75.3% of 1413 tracks; spine density 25.6% average, 55.9% densest; height fixed at 1417.0 um"
s-full1,2026-12-26,7b098d3-dirty,signoff,0.574,,0.090,0,0,450377,31214,"first sign-off of S, 30 minutes on six cores: electrical failed on 2 pins at 0.522 ns slew at ss (a remapped xnor2_1), record needed --record; every other check passed"
compact-f1,2026-12-26,4e6e0cc,route,0.355,,0.061,0,0,,31223,"S to GDS with the route stage's fix of extracted slew misses (one driver resized, 3 nets rerouted); pix_clk 3.487 ns insertion and 0.313 ns skew at ss; every register within 257.5 um of a spare group"
signoff-q1,2026-12-26,657a896,signoff,0.574,0.000,0.090,0,0,450377,31214,"make signoff with --record: SIGNOFF PASS for morlaix (30 checks), morlaix_b (30), morlaix_c (31) and morlaix_s (30), own checks and views pass, base/B/C against release 1.2 same; S's one-step proof stopped after 4 min, two steps then EQUIVALENT in 14 s; 66 min"
ci-4,2026-12-26,0900c67,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 11 min 16 s, S through its spare stage with its floorplan rules included"
signoff-release4,2026-12-26,3d3dd60,signoff,0.574,0.000,0.090,0,0,450377,31214,"make signoff SIGNOFF_FLAGS=--release in a clean clone: SIGNOFF PASS for morlaix (31 checks), morlaix_b (31), morlaix_c (32) and morlaix_s (31), record 18/18 each, own checks, proofs and views pass, base/B/C DEF and GDS same as release 1.2, S DEF same as signoff-q1; 82 min"
sa1-try1,2026-12-26,a530e6b-dirty,signoff,0.574,,0.090,,,,,"first S-A1 layout (pins as anchors, patch nets routed alone): signoff --only logic, timing and routing checks; clocks failed on 9 pins at 153.75 ps at tt (the active bit on S's slowest leaf), routing failed on 12 cut shorts, 3 cut spacings, 3 spacings and a short at the anchors"
sa1-try2,2026-12-26,a530e6b-dirty,signoff,,,,,,,,"S-A1 with splice terminals on held wiring routed while it was out of the session: signoff --only routing failed on 3 opens of tie nets and 5 spacing or cut markers"
sa1-try3,2026-12-26,a530e6b-dirty,signoff,0.574,,0.090,,0,,,"S-A1 with branches added by the router to the loaded wiring (DEF f69d151812e08deb): signoff --only logic, timing, routing, DRC and LVS checks, all 11 passed"
eco-sa1,2026-12-26,1e561a2,eco,,,,,0,,,"make eco-sa1 rule on S's final DEF: 13 spare cells, 3 planning rounds (the router moved net17938 and stage_zone_scale[12], planned again without them), rule check 0 violations, DEF f69d151812e08deb twice; own checks, equivalence in two steps and mask XOR pass"
sa1-record1,2026-12-26,b1cd9a8-dirty,signoff,0.574,0.000,0.090,0,0,450377,31282,"signoff run signoff/morlaix_sa1.toml --record -j 6: SIGNOFF PASS morlaix_sa1 (31 checks), 16 figures written to runs/signoff.csv; cells added, moved, removed, resized 0, nets rerouted 31; 40 min"
ci-5,2026-12-26,1e561a2,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 13 min 47 s, S-A1's bench and faults included"
signoff-release5,2026-12-27,fd1940c,signoff,0.574,0.000,0.090,0,0,450377,31282,"make signoff SIGNOFF_FLAGS=--release in a clean clone: SIGNOFF PASS for morlaix (31 checks), morlaix_b (31), morlaix_c (32), morlaix_s (31) and morlaix_sa1 (32), record passing on each, own checks, eight proofs and views pass, base/B/C/S DEF and GDS same as release 1.3's digests, S-A1 DEF f69d151812e08deb as sa1-record1; 107 min"
sa1-path1,2026-12-27,724d57f-dirty,timing,3.566,,,,,,,"make sa1-vs-path on the release build of fd1940c: vin_vs to u_video_in.s1_frame_start at ss in func, slack +4.477 ns on S and +3.566 ns on S-A1 with signoff-release5's parasitics and constraints, equal to sign-off's endpoint slacks; arrival 9.563 and 10.423 ns"
sa1-review1,2026-12-27,724d57f-dirty,checks,,,,,,,,"release 1.4 review items on S-A1: make bench-sa1 PASS 12 of 12 runs with vs_low_one_clock, faults-sa1 3 of 3, xcheck-sa1 RTL 81/0 and layout 284/0 with VS_LOW 1 before a pixel reset, xcheck-sa1-selftest and sa1-names-selftest failing each bad case, release-compare all five levels same as release 1.4's digests"
sa1-record2,2026-12-27,e89553e,signoff,0.574,0.000,0.090,0,0,450377,31282,"signoff run signoff/morlaix_sa1.toml -j 4 --record after the release 1.4 review's bench case: SIGNOFF PASS morlaix_sa1 (31 checks), the 16 figures written equal to sa1-record1's, so runs/signoff.csv is unchanged"
f-trial1,2026-12-27,724d57f-dirty,place,-0.653,-17.332,,,,,32784,"F's function (S-A1's sources) on the base's scripts at 10.818 ns: placed with ideal clocks 69 failing endpoints (stage 10 40 at -0.653, guard 16, code memory address 4, products 7); routed +0.081 setup, +0.103 hold, no overflow; pix_clk insertion 3.614 ns at ss, skew 0.557"
f-clock1,2026-12-27,2d83b9a-dirty,cts,,,,,,,,"F's tree rules on the trial placement: one trunk segment with its cell 150 um out, clkinv_16 leaf roots, late leaf trees built again, gate copies of seven, last pad by the tap's own cell; routed insertion 3.308 ns at ss, skew 0.365, pin slew 140 ps at tt, no miss"
f-closure1,2026-12-27,d044cfb,route,0.177,0.000,0.045,0,,494518,33307,"F's sources and settings: placed 47 failing endpoints at -0.585 ns (22 in stage 10; 22 at -0.228 ns on the first sources), routed +0.177 setup by the route stage's extraction with 164 endpoints inside 0.6 ns (trial 317), no overflow; pix_clk insertion 3.245 ns at ss, skew 0.393, pin slew 140 ps at tt"
f-record1,2026-12-27,ba0e68c-dirty,signoff,0.390,0.000,0.085,0,0,494518,33298,"signoff run signoff/morlaix_f.toml -j 8 --record on F's first sources: SIGNOFF PASS morlaix_f (30 checks, S-A1's three faults), power 120.06 mW on the workload, IR 0.48%, mutants 93% / 95% (90% by the bench alone), coverage 100% / 99.75%, 16 figures written to runs/signoff.csv; 47 min"
f-proofs1,2026-12-27,ba0e68c,proofs,,,,,,,,"make f-proofs: every F arithmetic proof and the guard's loop proof on F's copy passed, each seeded fault failed its proof; 7 min"
f-own1,2026-12-27,7aaf3d2,checks,,,,,,,,"F's own checks on its final layout: make f-checks (clock check at every corner and mode: insertion 3.245 ns and skew 0.393 ns at ss, pin slew 140 ps at tt; four-state reset RTL and netlist 81/0 each; scan shift 16 chains; targets 46.4% start; targets self-test; spare reach farthest 243.6 um), f-equivalence EQUIVALENT in both steps, F's views read back, f-power-split 131.8 mW full-raster estimate at 80 Hz"
ci-6,2026-12-27,d044cfb,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 17 min 15 s, F through its spare cells and F's arithmetic proofs with their seeded faults included"
signoff-release6,2026-12-27,3eaea5e,signoff,0.387,0.000,0.066,0,0,492890,32631,"make signoff SIGNOFF_FLAGS=--release in a clean clone: SIGNOFF PASS for morlaix (30 checks), morlaix_b (30), morlaix_c (31), morlaix_s (30), morlaix_sa1 (31), lock not applicable outside the project folder; SIGNOFF FAIL morlaix_f (clocks 159.5 ps at tt, electrical 0.514 ns trunk slew at ss, record); five released DEFs and GDS as release 1.4's; own checks, views, ten equivalence steps and F's proofs passed; 136 min, exit 1"
lock-6,2026-12-27,3eaea5e,lock,,,,,,,,"signoff run CONFIG --only lock in the working checkout for all six configurations: lock PASS on each"
f-own2,2026-12-27,e0bc7c7,checks,,,,,,,,"F's own checks on the fixed layout: make f-checks (insertion 3.328 ns, skew 0.384 ns at ss, pin slew 137 ps at tt, four-state reset, scan shift, targets and self-test, spare reach farthest 243.7 um), f-equivalence EQUIVALENT in both steps, F's views read back"
f-record3,2026-12-27,e0bc7c7,signoff,0.402,0.000,0.058,0,0,483646,32631,"signoff run signoff/morlaix_f.toml -j 8 --record on the fixed layout (DEF f7a535717dec414c): SIGNOFF PASS morlaix_f (30 checks), 118.86 mW, clock-pin slew 137 ps, port skew 0.231 ns, IR 0.49%, mutants 93% / 95% (90% / 95% by the bench alone), 16 figures written to runs/signoff.csv"
signoff-release6f,2026-12-27,e0bc7c7,signoff,0.402,0.000,0.058,0,0,483646,32631,"clean clone of e0bc7c7: make f-gds f-clocks and the S-A1 sources, then signoff run signoff/morlaix_f.toml --release: 29 passed, record failed against the first sources' figures (f-record1) in the clone; same DEF as f-record3"
signoff-release6g,2026-12-27,257665b,signoff,0.402,0.000,0.058,0,0,483646,32631,"clean clone of e0bc7c7 brought to 257665b (records only), signoff run signoff/morlaix_f.toml -j 12 --release on the same build: SIGNOFF FAIL morlaix_f (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels; 47 min"
signoff-release6g-faults,2026-12-27,257665b,faults,,,,,,,,"same clone, signoff run signoff/morlaix_f.toml -j 4 --only faults: PASS faults 12 of 12 (partial run, not a sign-off); 6 min"
signoff-release7,2026-12-27,3c2f405,signoff,0.402,0.000,0.058,0,0,483646,32631,"make signoff SIGNOFF_FLAGS=--release in a clean clone of 3c2f405: SIGNOFF PASS morlaix, morlaix_b, morlaix_s, morlaix_sa1, morlaix_f (31/31/31/32/31 checks); morlaix_c failed routing, its router killed for lack of memory with four routing checks at once; figures are F's"
signoff-release8,2026-12-27,0772e05,signoff,0.402,0.000,0.058,0,0,483646,32631,"make signoff SIGNOFF_FLAGS=--release in a clean clone of 0772e05, build empty, 106 min, exit 0: SIGNOFF PASS morlaix (31), morlaix_b (31), morlaix_c (32), morlaix_s (31), morlaix_sa1 (32), morlaix_f (31); five DEFs release 1.4's, F f7a535717dec414c; every own check, view and proof passed; F insertion 3.328 ns at ss; figures are F's"
ci-7,2026-12-27,774a26a,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 11 min 57 s (make ci unchanged by the sign-off scheduling of 0772e05)"
layout-t1,2026-12-28,3b8b48d-dirty,route,0.336,,0.083,0,,,31371,"guard, scaler, sums and snapshot mends alone on the base's flow: placed -0.366 ns; tree stage stopped on a tap with SRAM gates alone (3.676 ns estimated); with the tap held to the clock's latest register, late leaf trees built again and the last pad by the tap's inverter: 3.377 ns insertion, 0.288 ns skew at ss, 157 ps pin slew at tt on a gate copy of eight (runs record layout-r16)"
layout-r1,2026-12-28,3903a35,route,-0.023,-0.032,0.109,0,,,,"all six on the mended RTL: base 3.350/0.354 ns and S 3.380/0.563 ns insertion/skew at ss; F 3.508 ns (a rebuilt leaf tree 0.24 ns after its try), then 23 ps short on the guard loop behind dont_touch borders; C's first group shut in; S-A1's plan matched none of S's old gate shapes (runs record layout-r16)"
layout-r2,2026-12-28,100b6c4,route,0.380,0.000,0.103,0,0,,,"second layouts, sign-off stopped (F rtl check paired the unpacked RUN/DITHER bits wrongly, C equiv undecided on the stage 8 products, B scan log three flops short): base +0.412/+0.104 ns, 3.390/0.414 ns; B 234 cells added, 121 removed; C g28 on the second try, 11 nets; S +0.380/+0.108, 3.269/0.528 ns; S-A1 19 spare cells, 40 nets, second round; F +0.410/+0.109 ns at 10.818, 3.233/0.317 ns, placed -1.431 ns (stage 4 load), +0.433 at global route (runs record layout-r16)"
layout-r3,2026-12-28,6ba5ad4,route,0.116,0.000,0.092,0,0,,,"final layouts with packed RUN/DITHER pipes: base +0.182/+0.094 ns, 3.342/0.337 ns; B 226 cells added, 123 removed; C g19; S +0.116/+0.092 ns, 3.369/0.428 ns, placed -0.778; F +0.218/+0.092 ns at 10.818, 3.475/0.433 ns (over F's 3.4); S-A1 not made: the read-back's o22ai_1 reaches 0.014 pF, the nearest spare cell 80 um away (runs record layout-r16)"
signoff-r16,2026-12-28,6ba5ad4,signoff,0.357,0.000,0.088,0,0,,31402,"flow/signoff_queue.sh --record on the release 1.6 build: SIGNOFF PASS morlaix (30), morlaix_b (30), morlaix_c (31), morlaix_s (30); morlaix_f FAIL on electrical (trunk end 0.514 ns at ss on 2 pins against 0.5) and over its own 3.4 ns insertion (3.475); S-A1 not made; own checks, proofs and power splits pass; lowest free memory 2.9 GB (runs record signoff-r16)"
layout-r4,2026-12-28,ad79585,route,0.130,0.000,,0,0,,,"F with its trunk cell at 700 um and repair 0.05 ns past the edge: 3.430/0.419 ns at ss, far-end slew 0.396 ns by our check; S with a spare group at the read-back's register and gate copies of six: +0.287 ns, 3.310/0.371 ns; S-A1 16 spare cells, 36 nets in one round (runs record signoff-r17)"
signoff-r17,2026-12-28,ad79585,signoff,0.322,0.000,0.094,0,0,,33007,"signoff run --record of S (3623ea9), F (ad79585) and S-A1 (80d4d31): SIGNOFF PASS morlaix_s (30) and morlaix_f (30; 121.8 mW, goal 122); morlaix_sa1 FAIL electrical, 0.616 ns on a relay leg of the inverted read select; base rebuilt byte for byte, B and C not rebuilt (runs record signoff-r17)"
layout-r18,2026-12-28,9237f78,route,0.068,0.000,0.110,0,0,,,"layouts on the RTL of release 1.8: base +0.068/+0.110 ns, 3.333/0.279 ns; B 229 cells added, 122 removed, 349 nets; C g15, 11 nets; S with a buf_8 in each group and a group on the frame-start register -0.091/+0.109 ns on the flow's extraction, 3.377/0.521 ns; S-A1 15 spare cells, 29 nets in one round; F +0.145/+0.092 ns, 3.444/0.387 ns (runs record signoff-r18)"
signoff-r18,2026-12-28,9237f78,signoff,0.202,0.000,0.085,0,0,,31272,"signoff run -j 4 --record of all six: SIGNOFF PASS morlaix (30), morlaix_s (30), morlaix_f (30; 120.7 mW); morlaix_b and morlaix_sa1 FAIL equiv (stage 8 products undecided), morlaix_c FAIL equiv and electrical (0.736 ns on dv_b[2]); misses in signoff/pending (runs record signoff-r18)"
layout-r19,2026-12-29,7263470,route,0.373,0.000,0.083,0,0,,,"layouts with stage 8's products kept as a module: base +0.373/+0.083 ns on the flow's extraction, 3.356/0.371 ns, fine padding held to the pin slew aim; B 230 cells added, 128 removed, 353 nets; C g08 with relays through g06, g26 and g27, 17 nets; S +0.400/+0.096 ns, 3.397/0.261 ns; S-A1 15 spare cells, 32 nets in one round; F unchanged (runs record signoff-r19)"
signoff-r19,2026-12-29,7263470,signoff,0.057,0.000,0.085,0,0,,31685,"signoff run -j 4 --record of all six: SIGNOFF PASS morlaix (30), morlaix_b (30, second run; the first read a stale GDS), morlaix_c (31), morlaix_s (30), morlaix_sa1 (31), morlaix_f (30); signoff/pending empty (runs record signoff-r19)"
ci-8,2026-12-29,e712090,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 25 min 25 s"
ci-9,2026-12-29,964767e,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: passed in 24 min 37 s"
signoff-release9,2026-12-29,964767e,signoff,0.057,0.000,0.085,0,0,,31685,"make signoff SIGNOFF_FLAGS=--release in a clean clone of release 1.9 with an empty build folder: SIGNOFF PASS for all six levels (31, 31, 32, 31, 32, 31 checks) in 9,274 s, the six layouts signoff-r19's byte for byte; every own check passed but f-checks on F's own 3.4 ns (runs record signoff-release9)"
f-clock2,2026-12-29,d463a24,route,0.145,0.000,0.092,0,0,,,"F's SRAM clock pins after routing: release 1.9's routed F with the delay cell nearest the gate taken out on five SRAM clock pins within 0.05 ns of the latest register and their gates' nets routed again; F's own clock check 3.390/0.333 ns at ss (3.444/0.387 before); tree-stage gaps of 0.30 and 0.25 ns gave other layouts at 3.376/0.426 and 3.430/0.345 ns (runs record f-clock2)"
signoff-r20,2026-12-29,d463a24,signoff,0.276,0.000,0.085,0,0,,32971,"signoff run signoff/morlaix_f.toml -j 4 --record on the build of d463a24: SIGNOFF PASS morlaix_f (30 checks) in 4,501 s, +0.276 ns at 10.818 ns, hold +0.085 ns, 120.7 mW, pin slew 123.0 ps at tt; f-checks, f-equivalence, F's views and F's power split passed, full raster 132.3 mW (runs record f-clock2)"
signoff-release10,2026-12-30,d463a24,signoff,0.057,0.000,0.085,0,0,,31685,"make signoff SIGNOFF_FLAGS=--release in a clean clone of release 1.10 with an empty build folder: SIGNOFF PASS for all six levels (31, 31, 32, 31, 32, 31 checks) in 10,609 s, exit 0 with every own check passing, f-checks included (F 3.390/0.333 ns at ss); the six layouts equal tests/release/release110.digests (runs record signoff-release10)"
