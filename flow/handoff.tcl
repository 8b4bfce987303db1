# Hand-off views of one routed revision of morlaix, a step at a time (HANDOFF_STEP layout, corner or mode)

source flow/settings.tcl
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set work $out/work
file mkdir $work
if {$step ni {layout corner mode}} {
    error "handoff: unknown step '$step'"
}

# The SRAM views are those of the flow run that made the layout.
set views $::env(HANDOFF_SRAM_VIEWS)
set sram_libs [lmap master $sram_masters { file join $views ${master}_TT_1p8V_25C.lib }]
set sram_lefs [lmap master $sram_masters { file join $views $master.lef }]

# Every session has exactly one corner loaded. With several, a corner's model takes clock-to-output
# and hold figures from another.
regexp {__(\w+)\.lib$} $slow_lib -> slow_corner
set corner $slow_corner
if {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
}

set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

if {$step eq "layout"} {
    # netlists
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/$top.v
    write_verilog -include_pwr_gnd $out/$top.pg.v

    # Abstract. Every layer up to met4 is blocked over the whole block. The router blocks met5 over
    # the whole block too, pins included, so that layer is replaced by the supply straps less their
    # pins, which leaves the chip the room between the straps.
    write_abstract_lef -bloat_occupied_layers $work/$top.abstract.lef
    set block [ord::get_db_block]
    set met5 [[[ord::get_db] getTech] findLayer met5]
    set dbu [$block getDbUnitsPerMicron]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $met5} {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
                set pieces [list [list [$wire xMin] [$wire xMax]]]
                foreach pin $pin_boxes {
                    lassign $pin px0 py0 px1 py1
                    if {$py1 <= [$wire yMin] || $py0 >= [$wire yMax]} continue
                    set cut {}
                    foreach piece $pieces {
                        lassign $piece x0 x1
                        foreach {a b} [list $x0 [expr {min($x1, $px0)}] [expr {max($x0, $px1)}] $x1] {
                            if {$a < $b} {
                                lappend cut [list $a $b]
                            }
                        }
                    }
                    set pieces $cut
                }
                foreach piece $pieces {
                    lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                        [expr {double([lindex $piece 0]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
                        [expr {double([lindex $piece 1]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
                }
            }
        }
    }
    if {![llength $straps]} {
        error "handoff: no met5 straps found"
    }
    set channel [open $work/$top.abstract.lef]
    set text [read $channel]
    close $channel
    set met5_obstruction {(\n    LAYER met5 ;\n)(     RECT [^\n]*\n)+}
    if {[regsub $met5_obstruction $text "\\1[join $straps \n]\n" text] != 1} {
        error "handoff: the abstract has no single met5 obstruction to replace"
    }
    set channel [open $out/$top.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "handoff: $top.lef with [llength $pin_boxes] supply pins and [llength $straps] strap obstructions on met5"
}

if {$step eq "corner"} {
    # parasitics by the kit's rules for the corner, as sign-off extracts them
    set rules [dict get $clock_check_corners $corner]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/$top.$corner.spef
    read_spef $out/$top.$corner.spef

    # Timing model in mode func. The clocks' driving cell is left out of its constraints, so that
    # the chip counts only its own clock driver.
    set channel [open constraints/morlaix.sdc]
    set text [read $channel]
    close $channel
    set clock_drivers {^[ \t]*set_driving_cell[^\n]*\m(pix_clk|ring_clk)\M[^\n]*\n}
    set removed [regsub -all -line $clock_drivers $text {} text]
    if {[regexp -line $clock_drivers $text]} {
        error "handoff: a driving cell on a clock is left in the model's constraints"
    }
    puts "handoff: $removed set_driving_cell lines on the clocks left out of the model's constraints"
    set channel [open $work/$top.model.sdc w]
    puts -nonewline $channel $text
    close $channel
    set ::env(SIGNOFF_MODE) func
    read_sdc $work/$top.model.sdc
    write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
}

if {$step eq "mode"} {
    # The mode's constraints are read at the slow corner on its extracted wires, where the port
    # budgets are set, and written with the reference registers and numbers that they resolve to.
    read_spef $out/$top.$corner.spef
    set mode $::env(HANDOFF_MODE)
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/morlaix.sdc
    write_sdc $out/$top.$mode.sdc
}
