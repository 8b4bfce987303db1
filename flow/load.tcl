# Views, corners and the previous stage's database, for the stages after the floorplan

set_thread_count $thread_count
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $stage_input
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/morlaix.sdc
source $rc_file
set_dont_use $dont_use

# timing and electrical reports of a stage: setup at the slow corner, hold at the fast one
proc write_stage_reports {folder {prefix ""}} {
    report_design_area
    report_worst_slack -max -digits 3 > $folder/${prefix}wns.rpt
    report_tns -max -digits 3 > $folder/${prefix}tns.rpt
    report_worst_slack -min -digits 3 > $folder/${prefix}hold.rpt
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {capacitance slew fanout} -digits 3 > $folder/${prefix}setup_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -digits 3 > $folder/${prefix}hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${prefix}electrical.rpt
}
