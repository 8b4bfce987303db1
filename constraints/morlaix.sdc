# Morlaix-PLC timing constraints for the func, shift and capture modes

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "morlaix.sdc: unknown mode '$mode'"
}

# clocks
# The pixel period is the level's: 12.019 ns (83.2 MHz) unless PIX_PERIOD gives another, as the F
# grade's settings and sign-off configuration give 10.818 ns (92.44 MHz).
if {$mode eq "func"} {
    set pix_period 12.019
    if {[info exists ::PIX_PERIOD]} {
        set pix_period $::PIX_PERIOD
    } elseif {[info exists ::env(PIX_PERIOD)]} {
        set pix_period $::env(PIX_PERIOD)
    }
    set ring_period 50.0
} else {
    set pix_period 40.0
    set ring_period 40.0
}
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [get_clocks {pix_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk ring_clk}]

# mode pins
# The flow reads these constraints with ::free_test_ports set to 1 and leaves test_mode and scan_en
# free, so that repair buffers both nets like any other and times the shift paths beside the
# functional ones. Sign-off reads each mode with the case analysis below.
if {![info exists ::free_test_ports] || !$::free_test_ports} {
    if {$mode eq "func"} {
        # Functional mode: reset synchronizers in use and scan muxes on their data inputs.
        set_case_analysis 0 [get_ports test_mode]
        # Functional mode: no shifting and clock gates under their own enables.
        set_case_analysis 0 [get_ports scan_en]
    } elseif {$mode eq "shift"} {
        # Scan shift: reset synchronizers bypassed so that the reset pins reach the flops.
        set_case_analysis 1 [get_ports test_mode]
        # Scan shift: every flop takes its scan input and every clock gate is open.
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Scan capture: reset synchronizers bypassed so that the reset pins reach the flops.
        set_case_analysis 1 [get_ports test_mode]
        # Scan capture: flops take their functional data for the one capture clock.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# drivers and loads
set pixel_inputs [get_ports {vin_de vin_hs vin_vs vin_data[*]}]
set pixel_outputs [get_ports {vout_de vout_hs vout_vs vout_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set reset_inputs [get_ports {pix_rst_n ring_rst_n}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {pix_clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $pixel_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $ring_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $reset_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $test_inputs
set_load 0.020 $pixel_outputs
set_load 0.010 $ring_outputs
set_load 0.010 $test_outputs

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set ring_outside [at_mean_arrival ring_clk]

# pixel input, west edge
set_input_delay {*}$pix_outside -max 4.8 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs

# pixel output, east edge
set_output_delay {*}$pix_outside -max 6.0 $pixel_outputs
set_output_delay {*}$pix_outside -min 0.0 $pixel_outputs

# register ring, south edge
set_input_delay {*}$ring_outside -max 22.5 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.5 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains
# Chains 14 and 15 hold the ring_clk flops and chains 0 to 13 the pix_clk flops. The tester gets a
# quarter of the chain's clock period on each side in every mode (10 ns at 25 MHz).
set ring_chains {14 15}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain in $ring_chains} {
        set outside $ring_outside
        set budget [expr {0.25 * $ring_period}]
    } else {
        set outside $pix_outside
        set budget [expr {0.25 * $pix_period}]
    }
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# resets
# Both resets assert asynchronously and are released through synchronizers, or by the tester in the
# scan modes, so they carry no clocked budget. The bound holds each reset pin within a pixel clock of
# every flop that it reaches (12.019 ns), which is also within two of the F grade's.
set_max_delay 12.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# pix_clk and ring_clk crossings
# Every crossing is a two-flop synchronizer or data held stable while one settles, so only the wire
# and logic delay between the domains is bounded, to one pixel clock (12.019 ns), which is also
# within the two clocks of the F grade that a synchronizer takes.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]

# slew limit
# The SRAM views give their address and mask pins a 0.04 ns limit that no cell meets at any corner.
# Those pins are held to this limit instead, which is set for the whole design because a limit on
# single pins is not read.
set_max_transition 0.5 [current_design]
