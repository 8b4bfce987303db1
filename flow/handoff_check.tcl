# Hand-off views of morlaix read back as the chip reads them (HANDOFF_CHECK library or timing); exits 1 on a fault

source flow/settings.tcl
set check $::env(HANDOFF_CHECK)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set faults {}
if {$check ni {library timing}} {
    error "handoff_check: unknown check '$check'"
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

if {$check eq "library"} {
    # abstract and timing model, as the chip's tools read a block
    read_lef $tech_lef
    read_lef $out/$top.lef
    read_liberty $out/$top.$corner.lib
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        error "handoff_check: $top.lef has no block $top"
    }
    set width [$master getWidth]
    set height [$master getHeight]

    # pins: supplies on met5 at the west and east edges, signals on the edges
    set lef_pins {}
    set supply_pins 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set inside [expr {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height}]
                if {$supply} {
                    incr supply_pins
                    if {$layer ne "met5" || ([$box xMin] > 0 && [$box xMax] < $width)} {
                        lappend faults "supply pin $name on $layer away from the west and east edges"
                    }
                } elseif {$inside} {
                    lappend faults "signal pin $name on $layer away from the edges"
                }
            }
        }
        if {!$supply} {
            dict set lef_pins $name [string tolower [$mterm getIoType]]
        }
    }
    if {!$supply_pins} {
        lappend faults "no supply pins"
    }

    # obstructions: li1 to met4 over the whole block, met5 over its straps only
    set covered {}
    set strap_area 0.0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
            lappend covered $layer
        } elseif {$layer eq "met5"} {
            set strap_area [expr {$strap_area + double([$box getDX]) * [$box getDY]}]
        } else {
            lappend faults "$layer is blocked over part of the block only"
        }
    }
    foreach layer {li1 met1 met2 met3 met4} {
        if {$layer ni $covered} {
            lappend faults "$layer is not blocked over the whole block"
        }
    }
    if {"met5" in $covered || $strap_area == 0.0} {
        lappend faults "met5 is blocked over the whole block or not at all"
    }
    puts [format "handoff_check: %d signal pins, %d supply pins, met5 straps over %.1f%% of the block" \
        [dict size $lef_pins] $supply_pins [expr {100.0 * $strap_area / $width / $height}]]

    # The reader keeps no antenna areas for queries, so they are looked up in the text of each pin.
    set antenna_pins 0
    set text [string map [list "\n  PIN " \x01] [read_text $out/$top.lef]]
    foreach chunk [lrange [split $text \x01] 1 end] {
        set name [lindex [split $chunk \n] 0]
        set body [string range $chunk 0 [string first "\n  END $name" $chunk]]
        if {![dict exists $lef_pins $name]} continue
        set direction [dict get $lef_pins $name]
        if {$direction eq "input" && ![string match *ANTENNAGATEAREA* $body]} {
            lappend faults "input $name has no gate area"
        } elseif {$direction eq "output" && ![string match *ANTENNADIFFAREA* $body]} {
            lappend faults "output $name has no diffusion area"
        } else {
            incr antenna_pins
        }
    }
    if {$antenna_pins != [dict size $lef_pins]} {
        lappend faults "antenna figures on $antenna_pins of [dict size $lef_pins] signal pins"
    }

    # The model's ports and the abstract's pins are the same, bit by bit and in direction.
    set model_ports {}
    foreach lib_pin [get_lib_pins */$top/*] {
        dict set model_ports [get_name $lib_pin] [get_property $lib_pin direction]
    }
    dict for {name direction} $model_ports {
        if {[llength [dict filter $model_ports key "$name\\\[*"]]} {
            set model_ports [dict remove $model_ports $name]
        }
    }
    dict for {name direction} $lef_pins {
        if {![dict exists $model_ports $name]} {
            lappend faults "pin $name of the abstract is no port of the model"
        } elseif {[dict get $model_ports $name] ne $direction} {
            lappend faults "pin $name is an $direction in the abstract and an [dict get $model_ports $name] in the model"
        }
    }
    dict for {name direction} $model_ports {
        if {![dict exists $lef_pins $name]} {
            lappend faults "port $name of the model is no pin of the abstract"
        }
    }

    # The block is timed as an instance of a wrapper, with the clocks, loads and port clocks of the
    # func constraints and no outside delay, so that each figure is the model's own.
    set buses {}
    foreach name [lsort -dictionary [dict keys $model_ports]] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        if {[llength $bits]} {
            set direction [dict get $model_ports "$base\[[lindex $bits 0]\]"]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        } else {
            set direction [dict get $model_ports $base]
            set range ""
        }
        lappend declarations "    $direction $range$base;"
        lappend connections ".$base\($base\)"
    }
    set wrapper $out/work/${top}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    $top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_wrapper

    set port_clocks {}
    foreach line [split [read_text $out/$top.func.sdc] \n] {
        if {[regexp {^(create_clock|set_propagated_clock|set_load) } $line]} {
            eval $line
        } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
            dict set port_clocks $port [list $kind $clock]
        }
    }
    if {![dict size $port_clocks] || ![llength [get_clocks -quiet *]]} {
        error "handoff_check: no clocks or port delays found in $top.func.sdc"
    }
    dict for {port entry} $port_clocks {
        lassign $entry kind clock
        set_${kind}_delay 0 -clock $clock [get_ports $port]
    }

    # Figures by clock, with the scan ports apart: the worst setup and hold times of the inputs and
    # the range of clock to output at the outputs.
    set figures {}
    dict for {port entry} $port_clocks {
        lassign $entry kind clock
        set group [expr {[string match scan_* $port] ? "$clock scan" : $clock}]
        set period [get_property [get_clocks $clock] period]
        set side [expr {$kind eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
            if {$path eq ""} {
                lappend faults "no $delay path $side $port"
            } elseif {$kind eq "output"} {
                dict lappend figures "$group,output" [get_property [lindex [get_property $path points] end] arrival]
            } elseif {$delay eq "max"} {
                dict lappend figures "$group,setup" [expr {$period - [get_property $path slack]}]
            } else {
                dict lappend figures "$group,hold" [expr {-[get_property $path slack]}]
            }
        }
    }
    foreach group [lsort -unique [lmap key [dict keys $figures] { lindex [split $key ,] 0 }]] {
        set setup [tcl::mathfunc::max {*}[dict get $figures "$group,setup"]]
        set hold [tcl::mathfunc::max {*}[dict get $figures "$group,hold"]]
        set outputs [dict get $figures "$group,output"]
        puts [format "handoff_check: %s %s: setup %.3f ns, hold %.3f ns, clock to output %.3f to %.3f ns" $corner $group \
            $setup $hold [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs]]
    }

    # Insertion is the model's clock tree arcs at a sharp clock edge, which the timer keeps apart
    # from the arcs it times.
    set model [read_text $out/$top.$corner.lib]
    foreach clock [get_clocks *] {
        set port [get_name [get_property $clock sources]]
        set start [string first "pin(\"$port\")" $model]
        set group [string range $model $start [string first "pin(" $model [expr {$start + 4}]]]
        set insertion {}
        foreach kind {min max} {
            set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^,"]+)} $kind]
            if {$start >= 0 && [regexp $pattern $group -> value]} {
                lappend insertion $value
            } else {
                lappend faults "no $kind clock tree arc on $port"
            }
        }
        if {[llength $insertion] == 2} {
            puts [format "handoff_check: %s %s: insertion %.3f to %.3f ns" $corner $port {*}$insertion]
        }
    }
}

if {$check eq "timing"} {
    # netlist, parasitics and a mode's constraints in the timer alone
    set mode $::env(HANDOFF_MODE)
    set views $::env(HANDOFF_SRAM_VIEWS)
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty [file join $views ${master}_TT_1p8V_25C.lib]
    }
    read_verilog $out/$top.v
    link_design $top
    read_spef $out/$top.$corner.spef
    read_sdc $out/$top.$mode.sdc

    # Every net with a load has its wires. Outputs left open, with no net or no load on it, count as
    # unannotated drivers too, so those are passed over.
    sta::with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> reported]} {
        error "handoff_check: no count of unannotated drivers in the report"
    }
    set unannotated 0
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> pin]} continue
        incr listed
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net in {{} NULL}} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} {
            incr unannotated
            lappend faults "no parasitics on the net of $pin"
        }
    }
    if {$listed != $reported} {
        error "handoff_check: $reported unannotated drivers reported and $listed read"
    }
    report_checks -path_delay min_max -format end
    puts [format "handoff_check: %s %s: setup slack %.3f ns, hold slack %.3f ns, %d nets without parasitics" \
        $corner $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $unannotated]
}

foreach fault $faults {
    puts "handoff_check: FAULT $fault"
}
if {[llength $faults]} {
    exit 1
}
