# Global and detailed routing of morlaix

source flow/settings.tcl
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

# global route, repair on its wires, antennas
# Slew is repaired with a margin, because extraction read up to 8% more than the global routes.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
repair_timing -setup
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
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt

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
foreach {corner rules} $route_extraction_rules {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/$top.$corner.spef
    read_spef -corner $corner $reports/$top.$corner.spef
}
write_stage_reports $reports final_
