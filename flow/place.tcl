# Global placement of morlaix

source flow/settings.tcl
set stage_input $build/4_pdn/$top.odb
source flow/load.tcl
set reports $build/5_place
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $signal_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Buffers that placement and repair put into the guard carry its instance name but join no group,
# so they are added to the guard's group before the next placement step.
proc join_guard_group {block guard_instance} {
    set group [[$block findRegion guard] getGroups]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [string match "$guard_instance/*" [$inst getName]]} {
            $group addInst $inst
        }
    }
}
set block [ord::get_db_block]

# first placement, then chains by location
global_placement -timing_driven -density $place_density -random_seed $place_seed
join_guard_group $block $guard_instance
set scan_step stitch
source flow/scan.tcl

# placement with the chains, and repair
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
join_guard_group $block $guard_instance
detailed_placement
global_connect
estimate_parasitics -placement

# reports at the slow corner
report_design_area
report_worst_slack -max -digits 3 > $reports/wns.rpt
report_tns -max -digits 3 > $reports/tns.rpt
report_worst_slack -min -digits 3 > $reports/hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog $reports/$top.v
