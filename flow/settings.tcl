# Morlaix-PLC flow settings, by stage

# kit
set kit $::env(PDK_ROOT)/sky130A/libs.ref
# The platform's LEFs, which sign-off reads too. The kit's cell LEF gives the diode's pin a gate area,
# so the router counted each diode as a gate and passed nets that sign-off fails on antenna ratio.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_file $platform/setRC.tcl
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
# and2_0 has its NPC 0.16 um inside its edge over part of its height, so beside a decap, buf_1 or
# o21ai_0 it breaks npc.2.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}

# SRAM macros and their run-time views
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_kit $kit/sky130_sram_macros
set views build/flow/views
set sram_libs [lmap master $sram_masters { file join $views ${master}_TT_1p8V_25C.lib }]
set sram_lefs [lmap master $sram_masters { file join $views $master.lef }]

# runs
set top morlaix
set thread_count 8
set mode func
set build build/flow

# synthesis
# Enable flops are left out because their scan twin costs twice the delay of a plain scan flop.
set synth_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}
set guard_module inframe_guard
# Stage 8's products stay modules of their own, so that each level's synthesis maps them alike and a
# stepping's netlist holds the structure that its layout keeps from the base.
set kept_modules {scaler_total_gain}
# The per-pixel dither values stay nets of their own, each with its own gates, so that a metal-only
# change of the dither reaches the points where they enter the subpixels' final adders.
set kept_nets {u_scaler.dv_a* u_scaler.dv_b*}
set rtl_files [concat rtl/morlaix_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/morlaix_pkg.sv]]]

# floorplan
set utilization 0.46
set aspect_ratio 2.0
# outline at RTL freeze, from the 46% sizing of the netlist then
set die_outline {3361.56 1680.78}
set core_margin 2.0
set edge_channel 50.0
set macro_gap 60.0
set macro_row_pitch 6.9
set macro_top_offset 0.8
set north_row {u_table_w u_table_r u_zone_mem u_gain_mem}
set south_row {u_table_g u_table_b u_band_mem u_curve_mem u_code_mem}
set macro_halo 2.0
set guard_instance u_guard
set guard_density 0.50
set signal_layers met1-met4
set horizontal_pin_layer met3
set vertical_pin_layer met2
set pin_pitch_tracks 2
set corner_pins {pix_clk ring_clk pix_rst_n}
set asynchronous_inputs {pix_rst_n ring_rst_n}
set south_pins {ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_rst_n test_mode scan_en scan_in* scan_out*}

# scan
set scan_chains 16
set scan_max_length 500
set ring_scan_chains {14 15}
set sync_first_stage {[./]stage1(\$|\\?\[)}

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 100.0
set met4_offset 20.0
set met5_width 3.2
set met5_pitch 60.0
set met5_offset 15.0
set supply_pin_length 10.0

# placement
set place_density 0.60
# The guard's submodules under dont_touch, for the B stepping's ECO
set guard_borders_kept 1
set place_seed 1
set sram_read_rows 8
set sram_read_buffer sky130_fd_sc_hd__buf_6
set sram_read_reach 100.0

# spare cells
set spare_groups 36
set spare_grid 280.0
set spare_unit_groups 2
set spare_units {
    video {u_video_in u_current} accumulators u_load_acc frame u_frame_ctl scaler u_scaler ring u_ring
    guard u_guard
}
set spare_group_cells {
    inv sky130_fd_sc_hd__inv_2 2 nand2 sky130_fd_sc_hd__nand2_2 2 nor2 sky130_fd_sc_hd__nor2_2 2
    o21ai sky130_fd_sc_hd__o21ai_2 2 and2 sky130_fd_sc_hd__and2_2 1 or2 sky130_fd_sc_hd__or2_2 1
    xor2 sky130_fd_sc_hd__xor2_2 1 xnor2 sky130_fd_sc_hd__xnor2_2 1 mux2 sky130_fd_sc_hd__mux2_2 1
    a21oi sky130_fd_sc_hd__a21oi_2 1 buf sky130_fd_sc_hd__buf_2 1 dlygate sky130_fd_sc_hd__dlygate4sd3_1 1
    flop sky130_fd_sc_hd__sdfxtp_1 1
}
set spare_reach 300.0
set spare_skip_masters {__(tapvpwrvgnd|fill|decap|diode)_}

# clock tree
# The trunk and the balanced tree are built of inverters. With clkbuf_16 a stage took 0.45 to 0.75 ns
# at the slow corner, and the taps were reached only after 3.3 ns.
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_repeater_spacing 1300.0
set trunk_start 0.0
set clock_tree_splits {x xy}
set clock_layers met3-met4
set clock_leaf_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_leaf_skew 0.15
set clock_leaf_slew 0.15
# Leaves of 49 to 55 registers reached 0.18 ns of pin slew at tt once routed, against the 0.15 ns limit,
# and with 32 the tree builder eased its slew aim 2.6 times.
set clock_leaf_fanout 16
set clock_leaf_root_cell ""
# Leaves whose register pins read more than 0.21 ns at ss on estimates take a larger cell, as F's do.
set clock_leaf_pin_slew 0.21
# The guard's settings leaves take the largest leaf cell for the B stepping's registers.
set clock_guard_leaves_largest 1
# One tap's leaf tree came out 0.3 ns behind the middle tap's on the placement of the mended RTL, as
# F's had, so late taps are built again here too.
set clock_leaf_retry_sizes {12 16}
set clock_leaf_rebuilds 4
set clock_leaf_rebuild_tolerance 0.05
set clock_leaf_retry_excess 0.15
set clock_buffer_distance 800
set clock_gate_pattern {dlclkp_\d+$}
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set sram_gate_cell sky130_fd_sc_hd__sdlclkp_2
set sram_driver_cell sky130_fd_sc_hd__clkinv_4
set sram_pad_cell sky130_fd_sc_hd__clkbuf_4
set sram_pad_rounds 6
set sram_pad_gap 0.15
set sram_pad_delay 0.20
# On the routed layout, an SRAM clock pin later than the latest register less this margin loses the
# delay cell nearest its gate (flow/route_clock_eco.tcl); empty leaves the layout as routed.
set sram_pad_route_margin ""
# A gate copy of eight registers reached 157 ps of pin slew at tt on the placement of the mended RTL.
set clock_gate_fanout 7
set clock_gate_reach 120.0
set clock_gate_slew 0.16
set clock_gate_rounds 5
set clock_node_slew 0.40
set clock_pad_cell sky130_fd_sc_hd__clkbuf_16
# Whole clkbuf_16 steps only while a tap is a step short, then the tap's own inverter sized to the
# rest of the gap. On the placement of the mended RTL whole steps took three taps 0.03 to 0.09 ns past
# the latest tap.
set clock_pad_tolerance 0.24
set clock_pad_rounds 8
set clock_pad_fine_cells {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__clkinv_1
}
set clock_pad_fine_floor 0.03
set clock_pad_fine_over 0.01

# timing repair after the tree and after global routing
set hold_margin 0.10
set setup_margin 0.0

# routing
set pnr_hooks tools/pnr_hooks.tcl
set metal_change_nets {u_scaler.dv_a* u_scaler.dv_b* spare_g*_lo}
set metal_change_registers {u_scaler.stage_dither?10?$* u_scaler.dither_column?10?*}
set metal_change_layers met1-met3
set metal_change_drive 4
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set diode_cell sky130_fd_sc_hd__diode_2
set sram_input_buffer sky130_fd_sc_hd__buf_2
set antenna_margin 30
set antenna_rounds 3
set route_slack_floor -0.30
set route_slew_margin 25
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set route_extraction_rules {slow max fast min}

# clock check
set clock_check_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set clock_check_modes {func shift capture}
set typical_corner tt_025C_1v80
set clock_insertion_limit 3.5
set clock_skew_limit 0.6
set clock_typical_slew_limit 0.150

# picture
set picture_width 1600

# another level's own settings, such as S's, over these
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
