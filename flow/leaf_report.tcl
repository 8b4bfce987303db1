# Clock leaves of the named gates at one corner: sinks, load, worst sink slew and latest arrival of each
# leaf, from a routed layout and its extracted parasitics

source flow/settings.tcl
set corner $::env(LEAF_CORNER)
set layout_def $::env(LEAF_LAYOUT)
set spef $::env(LEAF_SPEF)
set gates $::env(LEAF_GATES)
set out $::env(LEAF_REPORT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_def $layout_def
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/morlaix.sdc
set block [ord::get_db_block]

set report [open $out w]
puts $report "# clock leaves at $corner of $layout_def, written by flow/leaf_report.tcl"
puts $report "leaf\tsinks\tload_pf\tworst_slew_ns\tlatest_ns"
set leaves 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set match 0
    foreach pattern $gates {
        if {[string match $pattern $name]} {
            set match 1
        }
    }
    if {!$match} continue
    set net [[$inst findITerm GCLK] getNet]
    set sinks 0
    set slew 0.0
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    sta::with_output_to_variable text { report_net -digits 5 [get_nets [$net getName]] }
    if {![regexp {Total capacitance:\s+([\d.]+)} $text -> load]} {
        error "leaf_report: no capacitance reported for [$net getName]"
    }
    puts $report [format "%s\t%d\t%.5f\t%.4f\t%.4f" [string map {\\ ""} [$net getName]] $sinks $load $slew $latest]
    incr leaves
}
close $report
if {!$leaves} {
    error "leaf_report: no leaf of $gates"
}
puts "leaf_report: $leaves leaves at $corner in $out"
