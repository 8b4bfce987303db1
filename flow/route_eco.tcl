# Slew and load misses left on extracted wires, mended on the routed database

# Repair at global route can't see what repair_timing builds after it, so a weak remapped gate can end
# up over the slew limit once extracted (S, flow s1: an xnor2_1 into an xor2_2 at 0.52 ns). Each
# driver on a missing pin takes the next drive of its cell, only the nets on its pins are routed
# again, and the stage's files are written anew. A layout with no miss is left exactly as routed.

# The end of a change on the routed database, which has started an incremental global route: the
# touched nets are routed again, with every other wire kept, and the stage's files and reports are
# written anew. No antenna round follows such a reroute, so a violation left would reach sign-off; the
# stage stops instead, and the change is looked at by hand.
proc finish_eco_routing {nets antenna_report change} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$::route_args
    set antennas [check_antennas -report_file $antenna_report]
    if {$antennas} {
        error "route: $antennas antenna violations after $change were routed again, see $antenna_report"
    }
    filler_placement $::fill_cells
    global_connect

    write_db $::reports/$::top.odb
    write_def $::reports/$::top.def
    write_verilog -remove_cells [concat $::fill_masters $::tap_cell] $::reports/$::top.v
    foreach {corner rules} $::route_extraction_rules {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $::reports/$::top.$corner.spef
        read_spef -corner $corner $::reports/$::top.$corner.spef
    }
    write_stage_reports $::reports final_
    report_check_types -max_slew -max_capacitance -violators > $::reports/final_misses.rpt
}

report_check_types -max_slew -max_capacitance -violators > $reports/final_misses.rpt
set drivers {}
set misses [open $reports/final_misses.rpt]
while {[gets $misses line] >= 0} {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set net [[get_pins $pin_name] net]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [$block findInst [get_full_name [$driver instance]]] 1
    }
}
close $misses

set resized {}
foreach inst [dict keys $drivers] {
    if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem drive]} continue
    foreach stronger {2 4 8 12 16} {
        set master [[ord::get_db] findMaster $stem$stronger]
        if {$stronger > $drive && $master ne "NULL" && [lsearch -exact $dont_use [$master getName]] < 0} {
            lappend resized [list $inst [[$inst getMaster] getName] [$master getName]]
            break
        }
    }
}

if {[llength $resized]} {
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_masters} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental

    # only the resized cells may move
    set status {}
    foreach inst [$block getInsts] {
        dict set status $inst [$inst getPlacementStatus]
        if {[lsearch -exact -index 0 $resized $inst] < 0 && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach entry $resized {
        lassign $entry inst from to
        $inst swapMaster [[ord::get_db] findMaster $to]
        puts "route: [$inst getName] from $from to $to"
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }

    set touched {}
    foreach entry $resized {
        foreach iterm [[lindex $entry 0] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net 1
            }
        }
    }
    finish_eco_routing [dict keys $touched] $reports/antenna_eco.rpt "the resized cells"
    puts "route: [llength $resized] drivers resized, [dict size $touched] nets routed again"

    # setup and hold after the resize
    report_worst_slack -max -digits 3 > $reports/resized_wns.rpt
    report_tns -max -digits 3 > $reports/resized_tns.rpt
    report_worst_slack -min -digits 3 > $reports/resized_hold.rpt
    report_tns -min -digits 3 > $reports/resized_hold_tns.rpt
    puts [format "route: after the resize, setup %.3f ns (%.3f ns before), total %.3f ns, hold %.3f ns (%.3f ns before), total %.3f ns" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_before \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_before \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
