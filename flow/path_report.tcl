# Setup of one port-to-register path at one corner, on a routed layout with sign-off's parasitics and constraints

source flow/settings.tcl
set corner $::env(PATH_CORNER)
set layout_def $::env(PATH_LAYOUT)
set spef $::env(PATH_SPEF)
set sdc $::env(PATH_SDC)
set from $::env(PATH_FROM)
set to $::env(PATH_TO)
set out $::env(PATH_REPORT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# the kit's SRAM views, as sign-off reads them, so that the derates in its SDC find their cells
foreach master $sram_masters {
    read_liberty $sram_kit/lib/${master}_TT_1p8V_25C.lib
}
read_def $layout_def
# The extractor writes '|' as its divider, so '/' in a name such as u_guard/_4971_ is part of it.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation

# A net left without parasitics would be timed on its pins alone, which reads as a faster path.
# Outputs that drive no net, or a net with no load, have no parasitics and are left out.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "path_report: no annotation summary from report_parasitic_annotation"
}
set block [ord::get_db_block]
set missing {}
set listed 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    incr listed
    if {[regexp {^(.+)/([^/]+)$} $driver -> instance_name pin_name]} {
        set instance [$block findInst $instance_name]
        set pin [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm $pin_name]}]
    } else {
        set pin [$block findBTerm $driver]
    }
    if {$pin eq "NULL"} {
        error "path_report: unannotated driver $driver not found in $layout_def"
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend missing [$net getName]
}
if {[llength $missing] != 0 || $partial != 0} {
    error "path_report: [llength $missing] nets of $layout_def without parasitics and $partial partly without,\
        in $spef: [lrange $missing 0 9]"
}
if {$listed != $unannotated} {
    error "path_report: report_parasitic_annotation names $listed drivers and counts $unannotated"
}
puts "path_report: $unannotated drivers without a loaded net, every other net annotated"

set start [get_ports $from]
set end [get_pins $to]
if {[llength $start] != 1 || [llength $end] != 1} {
    error "path_report: $from or $to is not one port and one pin"
}
set path_ends [find_timing_paths -from $start -to $end -path_delay max -group_path_count 1]
if {[llength $path_ends] != 1} {
    error "path_report: no setup path from $from to $to"
}
set path_end [lindex $path_ends 0]

# cells on the path, each by its output pin
set gates {}
foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set instance [$pin instance]
    lappend gates "[get_full_name $instance] ([get_property [$instance liberty_cell] name])"
}
set slack [expr {[$path_end slack] * 1e9}]
set arrival [expr {[$path_end data_arrival_time] * 1e9}]
set required [expr {[$path_end data_required_time] * 1e9}]

# report_checks finds the path anew and frees the one above, so nothing of it is read after this
set report [open $out w]
puts $report "# setup of $from to $to at $corner"
puts $report "# layout $layout_def"
puts $report "# parasitics $spef"
puts $report "# constraints $sdc"
puts $report [format "slack\t%.4f" $slack]
puts $report [format "arrival\t%.4f" $arrival]
puts $report [format "required\t%.4f" $required]
puts $report "gates\t[llength $gates]\t[join $gates {, }]"
close $report
report_checks -from $start -to $end -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins} \
    -digits 4 >> $out
puts [format "path_report: %d cells from %s to %s, slack %.4f ns, in %s" [llength $gates] $from $to $slack $out]
