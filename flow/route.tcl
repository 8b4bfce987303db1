# Global and detailed routing of morlaix

source flow/settings.tcl
source flow/wiring.tcl
set stage_input $build/6_cts/$top.odb
set ::clock_tree_built 1
set free_test_ports 1
source flow/load.tcl
set reports $build/7_route
file mkdir $reports

# layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# SRAM input buffers
# Sign-off's antenna check can count the met4 at an SRAM input as cut off from its driver and its
# diodes, and then allows only the ratio of a net without diffusion (signoff-full5: 425 against 400 at
# a din pin that had a diode). Each SRAM input gets a buffer of its own just outside the halo beside
# its pin, ahead of routing, so that the net on the pin is a short stub. Repair must leave them. A pin
# on a short edge of the macro gets its buffer beside that edge: placed below or above the macro, its
# buffer drove up to 200 um of stub, with a slew of 0.41 ns at ss at the pin (flow w8).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $sram_input_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set sram_buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lassign [$iterm getAvgXY] found x y
        set buffer_width [$buffer_master getWidth]
        set edges [list \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - $row_height}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]] \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - $buffer_width}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo + $buffer_width}] $y]]
        lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] x y
        set index [expr {[llength $sram_buffers] + 1}]
        set buffer [odb::dbInst_create $block $buffer_master sram_input_buffer_$index]
        set stub [odb::dbNet_create $block sram_input_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        $iterm disconnect
        $iterm connect $stub
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend sram_buffers [$buffer getName]
    }
}

# The registers whose outputs a metal-only change of the dither taps take the strongest drive of their
# kind, under dont_touch so that repair leaves it, since their sdfxtp_1 reached 0.95 ns of slew at ss
# on the 220 um to the nearest spare group (eco-c2).
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $metal_change_registers {
        if {[string match $pattern $name]} {
            regsub {_\d+$} [[$inst getMaster] getName] _$metal_change_drive strong
            $inst swapMaster [[ord::get_db] findMaster $strong]
            $inst setDoNotTouch 1
        }
    }
}
detailed_placement
set_dont_touch [get_cells $sram_buffers]
puts "route: [llength $sram_buffers] buffers at SRAM inputs"

# Nets that a metal-only change of the dither rewires keep to met1-met3 as far as the router can, so
# that such a change leaves met4 and above as they are: the dither value nets, the dither enable and
# column registers with the buffers on their outputs, and the spare groups' tie nets.
set change_nets {}
foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    foreach pattern $metal_change_nets {
        if {[string match $pattern $name]} {
            lappend change_nets {*}[buffered_copies $net]
        }
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $metal_change_registers {
        if {[string match $pattern $name]} {
            lappend change_nets {*}[buffered_copies [[$inst findITerm Q] getNet]]
        }
    }
}
set change_nets [lsort -unique [lmap net $change_nets { $net getName }]]
# The router drops the layer range of a net under dont_touch, so the kept dither value nets and the
# tie nets are let go here. Repair may then buffer them, which a later change can follow.
foreach name $change_nets {
    [$block findNet $name] setDoNotTouch 0
}
source $pnr_hooks
if {[llength $change_nets]} {
    hold_routing_layers $change_nets $metal_change_layers
}
puts "route: [llength $change_nets] nets held to $metal_change_layers"

# global route, repair on its wires, antennas
# Slew is repaired with a margin, because extraction read up to 8% more than the global routes
# (0.54 ns against 0.50 ns on one net of flow12 with a margin of 15%).
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
repair_timing -setup {*}[expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
estimate_parasitics -global_routing
write_stage_reports $reports global_

# A run that misses timing by far at global route is stopped here, ahead of the long detailed
# route. Overflow stops it earlier, since global_route fails on congestion that it can't remove.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route without overflow, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
    puts "route: stopped after global route"
    exit 1
}

# detailed route
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/drc.rpt]
detailed_route {*}$route_args

# Antennas left on the detailed wires get diodes, and the router mends their nets.
for {set round 1} {[check_antennas -report_file $reports/antenna.rpt] && $round <= $antenna_rounds} {incr round} {
    puts "route: antenna round $round"
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $reports/antenna.rpt]} {
    puts "route: antenna violations left after $antenna_rounds rounds"
}

# The router still takes met4 for a short hop where met2 is full, so such held nets are routed again
# on their own, with every other wire kept as it is.
set upper [lsearch -all -inline -not [lmap name $change_nets {
    expr {[llength [upper_layers [$block findNet $name]]] ? [$block findNet $name] : ""}
}] ""]
if {[llength $upper]} {
    puts "route: [llength $upper] held nets on met4, routed again: [join [lmap net $upper { $net getName }] {, }]"
    route_alone $upper $metal_change_layers $reports/drc_held.rpt
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set upper [lsearch -all -inline -not [lmap net $upper { expr {[llength [upper_layers $net]] ? [$net getName] : ""} }] ""]
    if {[llength $upper]} {
        error "route: held nets still on met4: [join $upper {, }]"
    }
    if {[check_antennas -report_file $reports/antenna_held.rpt]} {
        puts "route: antenna violations after the held nets were routed again"
    }
}

# fill, decap and supplies
filler_placement $fill_cells
global_connect

# saved ahead of extraction, which drops the router's patches
set fill_masters [lsort -unique [lmap pattern $fill_cells {
    string map {* ""} $pattern
}]]
write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $reports/$top.v

# timing on extracted wires, each corner with the kit's rules for it, and the func mode as sign-off
# reads it
set free_test_ports 0
read_sdc constraints/morlaix.sdc

# The platform's technology LEF has no cut resistance, so extraction takes the kit's.
set kit_tech [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
foreach line [split [read $kit_tech] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms] && [[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $kit_tech
foreach {corner rules} $route_extraction_rules {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/$top.$corner.spef
    read_spef -corner $corner $reports/$top.$corner.spef
}
write_stage_reports $reports final_

source flow/route_eco.tcl
source flow/route_clock_eco.tcl
