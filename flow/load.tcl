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
