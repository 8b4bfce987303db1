# Synthesis of morlaix: gatesyn tools/synth.tcl OUT_DIR [RTL_DIR], from the repository root

source flow/settings.tcl
set out [lindex $argv 0]
file mkdir $out

# A second argument reads the RTL from another folder, such as the B stepping's patched copy.
if {[llength $argv] > 1} {
    set rtl_folder [lindex $argv 1]
    set rtl_files [concat $rtl_folder/morlaix_pkg.sv \
        [lsort [lsearch -all -inline -not [glob $rtl_folder/*.sv] $rtl_folder/morlaix_pkg.sv]]]
}
set_thread_count $thread_count

# libraries: the slow corner sets the units, the SRAMs come last
read_lef $tech_lef
read_lef $cell_lef
read_lef {*}$sram_lefs
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
set_dont_use [concat $dont_use $synth_dont_use]

# Registers keep their RTL names and none is merged or dropped, so that the equivalence check and the
# scan stitching see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The guard and its submodules (guard_*) stay modules with the ports of their source, and no constant
# crosses their borders, so the B stepping replaces whole submodules inside the guard. The pattern also
# keeps submodules that only the B stepping has. The modules that kept_modules names stay modules too.
set_keep_hierarchy -ports $guard_module guard_* {*}$kept_modules

read_rtl -top $top {*}$rtl_files
if {[llength $kept_nets]} {
    set_dont_touch [get_nets $kept_nets]
}

# func mode constraints, with signoff's port helper
set ::env(SIGNOFF_MODE) $mode
read_sdc -read_dir /opt/signoff constraints/morlaix.sdc

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
