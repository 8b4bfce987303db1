# S-A1 stepping of morlaix: the spliced layout read back, its patch checked, and its database and netlist
# written

source flow/settings.tcl
set sa1_build build/eco_sa1
if {[info exists ::env(SA1_BUILD)]} {
    set sa1_build $::env(SA1_BUILD)
}
set reports $sa1_build/reports

set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $sa1_build/$top.def
set block [ord::get_db_block]

# every input of a spare cell in use is off its tie net, and every output of one drives a net
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name] || [string match *_tie $name]} continue
    regexp {^(spare_g\d+)_} $name -> group
    set tied 0
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        incr inputs
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${group}_lo"} {
            incr tied
        }
    }
    if {$tied == $inputs} continue
    if {$tied} {
        error "eco_sa1_finish: $name has $tied of its $inputs inputs still tied"
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "eco_sa1_finish: $name is in use but drives nothing"
    }
    incr used
}
puts "eco_sa1_finish: $used spare cells in use"

# every net the patch made or touched has one driver and its wiring
set edits [open $sa1_build/edits.tsv]
set names {}
while {[gets $edits line] >= 0} {
    if {[lindex $line 0] in {new route disconnect}} {
        dict set names [lindex $line 1] 1
    }
}
close $edits
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_sa1_finish: no net $name"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco_sa1_finish: $name has $drivers drivers"
    }
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco_sa1_finish: $name has no wiring"
    }
}

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    error "eco_sa1_finish: $antennas antenna violations, see $reports/antenna.rpt"
}
puts "eco_sa1_finish: [dict size $names] nets made or touched, no antenna violation"

set fill_masters [lsort -unique [lmap pattern $fill_cells { string map {* ""} $pattern }]]
write_db $sa1_build/$top.odb
write_verilog -remove_cells [concat $fill_masters $tap_cell] $sa1_build/$top.v
