# S-A1 stepping of morlaix: the spliced layout checked against the routing rules, routing nothing

source flow/settings.tcl
set sa1_build build/eco_sa1
if {[info exists ::env(SA1_BUILD)]} {
    set sa1_build $::env(SA1_BUILD)
}

set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $sa1_build/$top.def
drt::check_drc -output_file $sa1_build/reports/route_check.rpt
