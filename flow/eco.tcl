# B stepping of morlaix: the patched guard submodules put into the routed base database

source flow/settings.tcl
source flow/spare_rule.tcl
set stage_input $build/7_route/$top.odb
set ::clock_tree_built 1
source flow/load.tcl
set eco_build build/eco
set reports $eco_build/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]

# Structural netlists as written by synthesis: for each module its ports (direction and width),
# its cells (master and pin to net) and its module instances (port to the nets of each bit, MSB
# first). Escaped names keep their backslash, and a constant is written 1'b0 or 1'b1.
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set modules {}
    set position 0
    while {[set start [string first "\nmodule " $text $position]] >= 0} {
        set finish [string first "\nendmodule" $text $start]
        set header_end [string first ";" $text $start]
        regexp {module\s+(\S+?)\s*\(} [string range $text $start $header_end] -> name
        set ports {}
        set cells {}
        foreach statement [split [string range $text [expr {$header_end + 1}] $finish] ";"] {
            set statement [string trim [regsub -all {\s+} $statement " "]]
            if {[regexp {^(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction high low port]} {
                set width [expr {$high eq "" ? 1 : $high - $low + 1}]
                dict set ports $port [list $direction $width]
            } elseif {[regexp {^(wire|assign) } $statement -> kind]} {
                if {$kind eq "assign"} {
                    error "eco: $name has an assign ($statement), which this script does not take"
                }
            } elseif {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master instance pins]} {
                set instance [string trimleft $instance "\\"]
                set connections {}
                foreach {whole pin net} [regexp -all -inline {\.([\w$]+)\(([^()]*)\)} $pins] {
                    dict set connections $pin [string trim $net]
                }
                dict set cells $instance [list $master $connections]
            }
        }
        dict set modules $name [dict create ports $ports cells $cells]
        set position $finish
    }
    # Cells whose master is a module of the file are its instances.
    dict for {name module} $modules {
        set cells {}
        set instances {}
        dict for {instance cell} [dict get $module cells] {
            lassign $cell master connections
            if {[dict exists $modules $master]} {
                set bindings {}
                dict for {port net} $connections {
                    dict set bindings $port [net_bits $net [dict get $module ports]]
                }
                dict set instances $instance [list $master $bindings]
            } else {
                dict set cells $instance $cell
            }
        }
        dict set modules $name cells $cells
        dict set modules $name instances $instances
    }
    return $modules
}

# bits of a net expression, MSB first
proc net_bits {net ports} {
    if {[string index $net 0] eq "\{"} {
        return [lmap bit [split [string trim $net "{} "] ","] { string trim $bit }]
    }
    if {[dict exists $ports $net] && [lindex [dict get $ports $net] 1] > 1} {
        set port_width [lindex [dict get $ports $net] 1]
        set bits {}
        for {set bit [expr {$port_width - 1}]} {$bit >= 0} {incr bit -1} {
            lappend bits "$net\[$bit\]"
        }
        return $bits
    }
    return [list $net]
}

# port bits of a module, MSB first, as its cells name them
proc port_bits {module port} {
    set width [lindex [dict get $module ports $port] 1]
    if {$width == 1} {
        return [list $port]
    }
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$port\[$bit\]"
    }
    return $bits
}

# A netlist name under a hierarchy prefix as the database spells it: escaped names keep their
# brackets as characters.
proc database_name {prefix name} {
    if {[string index $name 0] eq "\\"} {
        set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    return $prefix$name
}

proc is_flop {master} {
    regexp {__s?e?df} $master
}

# scan twin kind of a flop master: sky130_fd_sc_hd__dfrtp_1 and __sdfrtp_2 are both dfrtp
proc flop_kind {master} {
    regexp {__s?(e?df[a-z]+)_\d+$} $master -> kind
    return $kind
}

# The net at the source of a net's buffers and inverter pairs, which carries the same value
proc net_source {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__(clk)?buf_\d+$} $master]} {
            set net [[$cell findITerm A] getNet]
            continue
        }
        if {![regexp {__(clk)?inv_\d+$} $master]} break
        set before [[$cell findITerm A] getNet]
        set first [$before getFirstOutput]
        if {$first eq "NULL" || ![regexp {__(clk)?inv_\d+$} [[[$first getInst] getMaster] getName]]} break
        set net [[[$first getInst] findITerm A] getNet]
    }
    return $net
}

# A cell's function and the sources of the nets on its inputs, pin by pin: the master without its
# drive strength
proc signature {master inputs} {
    regsub {_\d+$} $master "" family
    set pins [lmap {pin net} $inputs { string cat $pin = [[net_source $net] getName] }]
    return [concat $family [lsort $pins]]
}

# base and patched netlists
set base [read_netlist $build/1_synth/$top.v]
set patched [read_netlist $eco_build/synth/$top.v]

# The guard's submodule instances whose cells differ between the two netlists, or that only the
# patched netlist has, are the ones replaced.
set guard_path "$guard_instance/"
set base_guard [dict get $base $guard_module]
set patched_guard [dict get $patched $guard_module]
set changed {}
dict for {instance binding} [dict get $patched_guard instances] {
    set module_name [lindex $binding 0]
    set patched_cells [dict get $patched $module_name cells]
    if {![dict exists $base_guard instances $instance]} {
        lappend changed $instance
    } elseif {[dict get $base [lindex [dict get $base_guard instances $instance] 0] cells] ne $patched_cells} {
        lappend changed $instance
    }
}
puts "eco: instances replaced or added: $changed"

# The base database net on a port bit of a guard submodule. Repairs rename and buffer nets, so the
# net is found from the base cells on the bit where they are left: an input is traced back through
# the instance's own buffers to the net that enters it, and an output is the net of its driver.
# Failing that, the net of the same name is taken, or the net on which a guard cell that drives or
# reads the bit in the base netlist still drives or reads it.
set base_top [dict get $base $top]
set guard_bits {}
dict for {port bits} [lindex [dict get $base_top instances $guard_instance] 1] {
    foreach bit [port_bits $base_guard $port] top_bit $bits {
        dict set guard_bits $bit $top_bit
    }
}

proc entering_net {net prefix} {
    for {set step 0} {$step < 16} {incr step} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]]} {
            return $net
        }
        if {![regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc base_port_net {instance index} {
    set prefix $::guard_path$instance/
    lassign [dict get $::base_guard instances $instance] module_name bindings
    set module [dict get $::base $module_name]
    regexp {^([^\[]+)} $index -> port
    set direction [lindex [dict get $module ports $port] 0]
    dict for {name cell} [dict get $module cells] {
        dict for {pin net_name} [lindex $cell 1] {
            if {$net_name ne $index} continue
            set inst [$::block findInst $prefix$name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin]
            if {$direction eq "input" && [$iterm isInputSignal]} {
                set net [entering_net [$iterm getNet] $prefix]
            } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
                set net [$iterm getNet]
            } else {
                continue
            }
            if {$net ne "" && $net ne "NULL"} {
                return $net
            }
        }
    }
    set parent [lindex [dict get $bindings $port] [lsearch -exact [port_bits $module $port] $index]]
    if {[dict exists $::guard_bits $parent]} {
        set net [$::block findNet [database_name "" [dict get $::guard_bits $parent]]]
    } else {
        set net [$::block findNet [database_name $::guard_path $parent]]
    }
    if {$net ne "NULL"} {
        return $net
    }
    if {$direction eq "input"} {
        set found ""
        dict for {name cell} [dict get $::base_guard cells] {
            dict for {pin net_name} [lindex $cell 1] {
                set inst [$::block findInst $::guard_path$name]
                if {$net_name ne $parent || $inst eq "NULL"} continue
                if {[[$inst findITerm $pin] isOutputSignal] || $found eq ""} {
                    set found [[$inst findITerm $pin] getNet]
                }
            }
        }
        if {$found ne ""} {
            return $found
        }
    }
    error "eco: no net in the base database for $instance/$index"
}

# Synthesis buffers wires of the guard with buffers or pairs of inverters, so a wire is known by the
# net at the root of its buffers. An inverter whose input comes from another inverter is a buffer of
# that inverter's input.
set buffer_input {}
set inverter_input {}
dict for {name cell} [dict get $patched_guard cells] {
    lassign $cell master connections
    if {[regexp {__(clk)?buf_\d+$} $master]} {
        dict set buffer_input [dict get $connections X] [dict get $connections A]
    } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
        dict set inverter_input [dict get $connections Y] [dict get $connections A]
    }
}
dict for {output input} $inverter_input {
    if {[dict exists $inverter_input $input]} {
        dict set buffer_input $output [dict get $inverter_input $input]
    }
}
proc wire_root {bit} {
    while {[dict exists $::buffer_input $bit]} {
        set bit [dict get $::buffer_input $bit]
    }
    return $bit
}

# Each bit of the guard's wiring in the patched netlist goes to a net of the base database. A wire
# on a port that the base submodule has too takes the base net on that port, and a wire that meets
# only new ports becomes a new net.
set wire_net {}
set new_wires {}
dict for {instance binding} [dict get $patched_guard instances] {
    lassign $binding module_name ports
    dict for {port bits} $ports {
        foreach bit $bits index [port_bits [dict get $patched $module_name] $port] {
            set bit [wire_root $bit]
            if {[dict exists $base_guard instances $instance] &&
                [dict exists [lindex [dict get $base_guard instances $instance] 1] $port]} {
                set net [base_port_net $instance $index]
                if {[dict exists $wire_net $bit] && [dict get $wire_net $bit] ne $net} {
                    puts "eco: $bit meets [[dict get $wire_net $bit] getName] and [$net getName], kept the first"
                    continue
                }
                dict set wire_net $bit $net
            } else {
                dict lappend new_wires $bit "${instance}_$index"
            }
        }
    }
}

# A port that the patched guard has and the base guard lacks joins the base net that carries the same
# signal. Net names differ between the two netlists, and register names don't, so that net is the one
# on the same pin of a register that shares the port's net in the patched netlist.
set patched_top [dict get $patched $top]
set guard_ports {}
dict for {port bits} [lindex [dict get $patched_top instances $guard_instance] 1] {
    if {[dict exists [dict get $base_guard ports] $port]} continue
    foreach bit [port_bits $patched_guard $port] top_bit $bits {
        dict set guard_ports $bit $top_bit
    }
}
set top_buffer_input {}
dict for {name cell} [dict get $patched_top cells] {
    lassign $cell master connections
    if {[regexp {__(clk)?buf_\d+$} $master]} {
        dict set top_buffer_input [dict get $connections X] [dict get $connections A]
    }
}
proc top_root {bit} {
    while {[dict exists $::top_buffer_input $bit]} {
        set bit [dict get $::top_buffer_input $bit]
    }
    return $bit
}
proc register_net {top_bit} {
    set root [top_root $top_bit]
    dict for {name cell} [dict get $::patched_top cells] {
        lassign $cell master connections
        if {![is_flop $master]} continue
        dict for {pin net_name} $connections {
            if {[top_root $net_name] ne $root} continue
            set inst [$::block findInst [string map {[ \\[ ] \\]} [string trimleft $name "\\"]]]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                return [[$inst findITerm $pin] getNet]
            }
        }
    }
    return "NULL"
}

dict for {bit names} $new_wires {
    if {[dict exists $wire_net $bit]} continue
    if {[dict exists $guard_ports $bit]} {
        set net [register_net [dict get $guard_ports $bit]]
        if {$net eq "NULL"} {
            error "eco: no net in the base database for the guard's new port $bit"
        }
        puts "eco: the guard's new port $bit joins [$net getName]"
    } else {
        set net [odb::dbNet_create $block [database_name $guard_path "\\[lindex $names 0]"]]
        puts "eco: new net [$net getName]"
    }
    dict set wire_net $bit $net
}

# snapshot of every cell, to count what the ECO adds, removes and moves
set snapshot {}
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Fillers inside the guard region make room for the new cells. Those outside it stay in place.
set region [$block findRegion guard]
set region_box [lindex [$region getBoundaries] 0]
set fill_masters [lsort -unique [lmap pattern $fill_cells { string map {* ""} $pattern }]]
set removed_fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$region_box xMin] && [$box xMin] < [$region_box xMax] &&
        [$box yMax] > [$region_box yMin] && [$box yMin] < [$region_box yMax]} {
        lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $removed_fillers] fillers taken out of the guard region"

# routing as the flow's route stage set it up
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental

# nets whose wiring the ECO invalidates
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

set group [lindex [$region getGroups] 0]
set scan_enable_pin SCE
set new_cells {}
set new_flops {}

foreach instance $changed {
    set prefix "$guard_path$instance/"
    set module_name [lindex [dict get $patched_guard instances $instance] 0]
    set module [dict get $patched $module_name]

    # The base flow keeps the submodules' cells as synthesized, under dont_touch, so that their ports
    # stay clean cut points. The edit lifts that for the replaced instance.
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }

    # nets of the module's ports
    set net_of {}
    foreach {port bits} [lindex [dict get $patched_guard instances $instance] 1] {
        foreach bit $bits index [port_bits $module $port] {
            dict set net_of $index [dict get $wire_net [wire_root $bit]]
        }
    }

    # Registers of the patched module that the base already has keep their cell, place, clock and
    # scan wiring. Only their data input is connected anew.
    set kept {}
    dict for {name cell} [dict get $module cells] {
        lassign $cell master connections
        set inst [$block findInst $prefix$name]
        if {$inst eq "NULL" || ![is_flop $master]} continue
        if {[flop_kind $master] ne [flop_kind [[$inst getMaster] getName]]} {
            error "eco: $prefix$name is [[$inst getMaster] getName] in the base and $master in the patch"
        }
        dict set kept $name $inst
        dict set net_of [dict get $connections Q] [[$inst findITerm Q] getNet]
    }

    # Nets of the kept registers' clock, reset and scan enable serve the new registers on the same
    # port, so that these join the same clock leaf and reset branch.
    set pin_net {}
    dict for {name inst} $kept {
        dict for {pin net_name} [lindex [dict get $module cells $name] 1] {
            if {$pin in {CLK RESET_B SET_B}} {
                dict set pin_net $pin,$net_name [[$inst findITerm $pin] getNet]
            }
        }
        dict set pin_net $scan_enable_pin [[$inst findITerm $scan_enable_pin] getNet]
    }

    # Base cells that the patched module repeats (the same function with its inputs on the same
    # nets) are reused, from the ports and kept registers forward, so that only logic that changed
    # is new.
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]] || [is_flop [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        dict lappend candidates [signature [[$inst getMaster] getName] $inputs] $inst
    }
    set reused {}
    set progress 1
    while {$progress} {
        set progress 0
        dict for {name cell} [dict get $module cells] {
            lassign $cell master connections
            if {[dict exists $reused $name] || [is_flop $master]} continue
            set inputs {}
            set outputs {}
            foreach mterm [[$db findMaster $master] getMTerms] {
                set pin [$mterm getName]
                if {![dict exists $connections $pin]} continue
                set net_name [dict get $connections $pin]
                if {[$mterm getIoType] eq "INPUT"} {
                    if {![dict exists $net_of $net_name]} {
                        set inputs ""
                        break
                    }
                    lappend inputs $pin [dict get $net_of $net_name]
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    lappend outputs $pin $net_name
                }
            }
            if {![llength $inputs]} continue
            set key [signature $master $inputs]
            if {![dict exists $candidates $key]} continue
            set inst [lindex [dict get $candidates $key] 0]
            set agrees 1
            foreach {pin net_name} $outputs {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || ([dict exists $net_of $net_name] && [dict get $net_of $net_name] ne $net)} {
                    set agrees 0
                }
            }
            if {!$agrees} continue
            dict set candidates $key [lrange [dict get $candidates $key] 1 end]
            if {![llength [dict get $candidates $key]]} {
                dict unset candidates $key
            }
            foreach {pin net_name} $outputs {
                dict set net_of $net_name [[$inst findITerm $pin] getNet]
            }
            dict set reused $name $inst
            set progress 1
        }
    }
    set reused_cells {}
    foreach inst [concat [dict values $reused] [dict values $kept]] {
        dict set reused_cells $inst 1
    }

    # The old drivers of the output ports that are not reused let go of their nets. Old cells that
    # then drive nothing are swept below, and those that still serve logic outside the instance stay.
    foreach port [dict keys [dict get $module ports]] {
        if {[lindex [dict get $module ports $port] 0] ne "output"} continue
        foreach index [port_bits $module $port] {
            set net [dict get $net_of $index]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]] ||
                [dict exists $reused_cells [$driver getInst]]} continue
            $driver disconnect
            touch $net
        }
    }

    # kept registers whose data input changes
    dict for {name inst} $kept {
        set iterm [$inst findITerm D]
        set data [dict get [lindex [dict get $module cells $name] 1] D]
        if {[dict exists $net_of $data] && [dict get $net_of $data] eq [$iterm getNet]} continue
        touch [$iterm getNet]
        $iterm disconnect
    }
    puts "eco: $instance: [dict size $kept] registers kept, [dict size $reused] cells reused"

    # New cells. Registers become their scan twins, as in the flow's scan step. Gates, and the nets
    # that synthesis numbered, take "eco" into their names, because the base's cells and nets of the
    # same instance are numbered alike.
    dict for {name cell} [dict get $module cells] {
        lassign $cell master connections
        if {[dict exists $reused $name]} {
            continue
        } elseif {[dict exists $kept $name]} {
            set inst [dict get $kept $name]
            if {[[$inst findITerm D] getNet] ne "NULL"} continue
            set connections [dict filter $connections key D]
        } else {
            if {[is_flop $master]} {
                regexp {__(df[a-z]+)_(\d+)$} $master -> kind size
                set master sky130_fd_sc_hd__s${kind}_$size
            }
            # Synthesis escapes a register name with brackets, and the base keeps the brackets escaped.
            set cell_name [string map {[ \\[ ] \\]} $prefix$name]
            if {![is_flop $master]} {
                set cell_name ${prefix}eco$name
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
            if {$inst eq "NULL"} {
                error "eco: could not create $cell_name ($master)"
            }
            $group addInst $inst
            lappend new_cells $inst
            if {[is_flop $master]} {
                lappend new_flops $inst
                [$inst findITerm $scan_enable_pin] connect [dict get $pin_net $scan_enable_pin]
            }
        }
        dict for {pin net_name} $connections {
            if {[regexp {^1'b[01]$} $net_name]} {
                error "eco: $prefix$name/$pin is tied to $net_name, which this script does not take"
            }
            if {[dict exists $pin_net $pin,$net_name] && [is_flop $master]} {
                set net [dict get $pin_net $pin,$net_name]
            } elseif {[dict exists $net_of $net_name]} {
                set net [dict get $net_of $net_name]
            } else {
                set new_name [database_name $prefix $net_name]
                if {[string index $net_name 0] eq "_"} {
                    set new_name [database_name ${prefix}eco $net_name]
                }
                set net [odb::dbNet_create $block $new_name]
                if {$net eq "NULL"} {
                    error "eco: net $new_name exists already"
                }
                dict set net_of $net_name $net
            }
            [$inst findITerm $pin] connect $net
            touch $net
        }
    }
}

# Cells of the replaced instances that now drive nothing are swept, until none is left.
set swept 0
set prefixes [lmap instance $changed { string cat $guard_path $instance / }]
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_flop [[$inst getMaster] getName]] ||
            ![llength [lsearch -all -inline [lmap prefix $prefixes { string match $prefix* $name }] 1]]} continue
        set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : ""}
        }] ""]
        if {![llength $outputs]} continue
        set loaded 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
                set loaded 1
            }
        }
        if {!$loaded} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        incr swept
    }
}
puts "eco: $swept unloaded cells swept"

# nets left without connections go; every other touched net must have a driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        continue
    }
    set drivers [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : ""}
    }] ""]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers after the edit"
    }
}

# Synthesis leaves slew to the layout, and its weakest gates (nor4_1 and the like) break the slew
# limit at the slow corner on any wire. New gates of drive 0 or 1 take drive 2 where the kit has it,
# so that the repairs below need fewer buffers.
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {[is_flop $master] || ![regsub {_[01]$} $master _2 stronger]} continue
    set stronger_master [$db findMaster $stronger]
    if {$stronger_master ne "NULL"} {
        $inst swapMaster $stronger_master
    }
}

# New cells start where their connections are, inside the guard region: each is put at the mean
# place of the cells it shares a net with, in a few rounds, so that new cells joined to each other
# draw together. Clock, supply and wide nets are left out of the mean.
set box_x [list [$region_box xMin] [$region_box xMax]]
set box_y [list [$region_box yMin] [$region_box yMax]]
set place_of {}
foreach inst $new_cells {
    dict set place_of $inst [list [expr {([lindex $box_x 0] + [lindex $box_x 1]) / 2}] \
        [expr {([lindex $box_y 0] + [lindex $box_y 1]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 20} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $place_of $cell]} {
                    lassign [dict get $place_of $cell] x y
                } elseif {[$cell getPlacementStatus] ni {NONE UNPLACED}} {
                    lassign [$cell getLocation] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set place_of $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $place_of $inst] x y
    set x [expr {min(max($x, [lindex $box_x 0]), [lindex $box_x 1] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [lindex $box_y 0]), [lindex $box_y 1] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Cells that the base lacks are legalized in the guard region while every base cell is locked.
proc legalize_new_cells {} {
    set status {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::snapshot [$inst getName]]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } elseif {[$inst getGroup] eq "NULL"} {
            $::group addInst $inst
        }
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
}
legalize_new_cells

# Each new register takes its scan enable from the nearest register of the base. With one net for
# all of them, the scan enable of the guard's settings reached 0.547 ns of slew at ss once routed
# (signoff-p3), over the 0.5 ns limit. Spare flops are no source: their scan enable is tied low
# until an ECO takes them into use, and a register on it would never shift.
set base_flops [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[dict exists $snapshot [$inst getName]] && [is_flop [[$inst getMaster] getName]] &&
        [$inst findITerm $scan_enable_pin] ne "NULL" && [[$inst findITerm $scan_enable_pin] getNet] ne "NULL" &&
        ![is_spare $inst] ? $inst : ""}
}] ""]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set nearest ""
    set nearest_distance 1e18
    foreach other $base_flops {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    set enable [$flop findITerm $scan_enable_pin]
    touch [$enable getNet]
    $enable disconnect
    $enable connect [[$nearest findITerm $scan_enable_pin] getNet]
    touch [$enable getNet]
}

# Each new register joins the scan chain of its clock leaf, behind the nearest register of the
# guard on that leaf whose output feeds exactly one scan input. This comes ahead of the repairs,
# because the link to the next register of the chain can be a long wire.
proc scan_successors {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : ""}
    }] ""
}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set clock_net [[$flop findITerm CLK] getNet]
    set best ""
    set best_distance 1e18
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other eq $flop || ![string match $guard_path* [$other getName]] || [$other findITerm SCD] eq "NULL"} continue
        set q [[$other findITerm Q] getNet]
        if {$q eq "NULL" || [llength [scan_successors $q]] != 1} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    if {$best eq ""} {
        error "eco: no register of the guard on [$clock_net getName] to chain [$flop getName] behind"
    }
    set previous [[$best findITerm Q] getNet]
    set successor [lindex [scan_successors $previous] 0]
    $successor disconnect
    $successor connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $previous
    touch $previous
    touch [[$flop findITerm Q] getNet]
    puts "eco: [$flop getName] chained between [$best getName] and [[$successor getInst] getName]"
}

# Repairs size and buffer the new logic alone. Meanwhile every base cell is locked and under
# dont_touch, and so is every net without a pin on a new cell, or the repairs would rework the whole
# block. Timing uses placement estimates, since the new nets have no routes yet, so the repairs keep
# margins for the wires to come.
set eco_slew_margin 35
set eco_setup_margin 0.30
set held {}
set status {}
foreach inst [$block getInsts] {
    if {![dict exists $snapshot [$inst getName]]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set open_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $snapshot [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set open_nets [$iterm getNet] 1
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets $net] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/edit_electrical.rpt
set_effort high
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
    $object setDoNotTouch 0
}
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
legalize_new_cells
foreach inst [$block getInsts] {
    if {![dict exists $snapshot [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# Chain lengths: the placement step's, plus the new registers. A register's chain is found by
# walking back from its scan input, through the registers before it and the repeaters that repair
# put between them, to a scan input port.
proc chain_of {flop} {
    set net [[$flop findITerm SCD] getNet]
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[$cell findITerm SCD] ne "NULL"} {
            set net [[$cell findITerm SCD] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|bufinv|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$cell getMaster] getName]]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
set chain_length {}
set channel [open $build/5_place/place.log]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^scan: chain (\d+), (\d+) flops$} $line -> chain length]} {
        dict set chain_length $chain $length
    }
}
close $channel
# Where remapped logic stands in the way back, the chain is followed forward to its scan output.
proc chain_end {flop} {
    set net [[$flop findITerm Q] getNet]
    for {set step 0} {$step < 100000} {incr step} {
        set nets [list $net]
        set found ""
        for {set depth 0} {$depth < 40 && [llength $nets] && $found eq ""} {incr depth} {
            set next {}
            foreach net $nets {
                foreach bterm [$net getBTerms] {
                    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                        return $chain
                    }
                }
                foreach iterm [$net getITerms] {
                    set cell [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        set found $cell
                    } elseif {[$iterm isInputSignal] &&
                        [regexp {__(clk)?(buf|inv|bufinv|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$cell getMaster] getName]]} {
                        lappend next [[$cell getFirstOutput] getNet]
                    }
                }
            }
            set nets $next
        }
        if {$found eq ""} break
        set net [[$found findITerm Q] getNet]
    }
    return ""
}
set unknown 0
foreach flop $new_flops {
    set chain [chain_of $flop]
    if {$chain eq ""} {
        set chain [chain_end $flop]
    }
    if {$chain eq "" || ![dict exists $chain_length $chain]} {
        puts "eco: the chain of [$flop getName] is not found"
        incr unknown
        continue
    }
    dict incr chain_length $chain
}
# The lengths go to the scan shift simulation, so a flop left uncounted stops the ECO here.
if {$unknown} {
    error "eco: $unknown new flops on no chain that this script can follow"
}
set chain_total 0
dict for {chain length} $chain_length {
    puts "scan: chain $chain, $length flops"
    incr chain_total $length
}
puts "eco: $chain_total flops in $scan_chains chains"

# wiring: the touched nets are routed again, from global routing on
global_connect
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt

# Fillers that no new cell covers go back under their own names, and the gaps left get new ones.
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $snapshot [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
foreach filler $removed_fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set covered 0
    foreach box $new_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored fillers put back"
filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect

# what changed against the base
set added 0
set moved 0
set resized 0
set added_fill 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
        if {[[$inst getMaster] getName] in $fill_masters} {
            incr added_fill
        } else {
            incr added
        }
        continue
    }
    lassign [dict get $snapshot $name] master x y
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set removed 0
set removed_fill_total 0
dict for {name info} $snapshot {
    if {[dict exists $present $name]} continue
    if {[lindex $info 0] in $fill_masters} {
        incr removed_fill_total
    } else {
        incr removed
    }
}
puts [format "eco: cells added %d, removed %d, moved %d, resized %d; fillers added %d, removed %d" \
    $added $removed $moved $resized $added_fill $removed_fill_total]

# The replaced submodules' gates go back under dont_touch, as the base flow leaves them.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_flop [[$inst getMaster] getName]] &&
        [llength [lsearch -all -inline [lmap prefix $prefixes { string match $prefix* $name }] 1]]} {
        $inst setDoNotTouch 1
    }
}

write_db $eco_build/$top.odb
write_def $eco_build/$top.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $eco_build/$top.v

# timing on extracted wires, each corner with the kit's rules for it
foreach {corner rules} $route_extraction_rules {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $eco_build/$top.$corner.spef
    read_spef -corner $corner $eco_build/$top.$corner.spef
}
write_stage_reports $reports
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 3 > $reports/${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 3 > $reports/${corner}_hold.rpt
}

# The B stepping may add or move at most 250 cells.
if {$added + $moved > 250} {
    puts "eco: more than 250 cells added or moved"
    exit 1
}
