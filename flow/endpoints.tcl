# Failing setup endpoints of a stage's database at the slow corner, one worst path each, for the
# class table of the F grade's closure records (ENDPOINT_STAGE names the stage folder)

source flow/settings.tcl
set stage $::env(ENDPOINT_STAGE)
set stage_input $build/$stage/$top.odb
if {[string match 6_* $stage] || [string match 7_* $stage]} {
    set ::clock_tree_built 1
}
set free_test_ports 1
source flow/load.tcl
if {[string match 7_* $stage]} {
    read_spef -corner slow $build/$stage/$top.slow.spef
} else {
    estimate_parasitics -placement
}
set reports $build/$stage/endpoints
file mkdir $reports

set slack_max [expr {[info exists ::env(ENDPOINT_SLACK)] ? $::env(ENDPOINT_SLACK) : 0.0}]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3000 -endpoint_path_count 1 -slack_max $slack_max \
    -fields {fanout} -digits 3 > $reports/setup_paths.rpt
