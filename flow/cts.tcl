# Clock trees of morlaix

source flow/settings.tcl
set stage_input $build/5_place/$top.odb
source flow/load.tcl
set reports $build/6_cts
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    expr {$value / $::dbu}
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [microns $x] [microns $y]
}

proc is_clock_gate {inst} {
    regexp $::clock_gate_pattern [[$inst getMaster] getName]
}

# Items {object x y} in groups of at most size, by strips across the die and then along each strip,
# so that each group lies close together.
proc spatial_groups {items size} {
    set count [expr {int(ceil(double([llength $items]) / $size))}]
    set strips [expr {int(ceil(sqrt($count)))}]
    set per_strip [expr {int(ceil(double([llength $items]) / $strips))}]
    set items [lsort -real -index 1 $items]
    set groups {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lsort -real -index 2 [lrange $items [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
        for {set start 0} {$start < [llength $members]} {incr start $size} {
            lappend groups [lrange $members $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

proc centre_of {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
        lassign $member object x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

# A placement region (the guard) takes no tree cell, so a point inside one moves to just below it.
proc clear_of_regions {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x > [microns [$box xMin]] && $x < [microns [$box xMax]] &&
                $y > [microns [$box yMin]] && $y < [microns [$box yMax]]} {
                set y [expr {[microns [$box yMin]] - 2 * $::row_height}]
            }
        }
    }
    return $y
}

set tree_cells {}
set tree_nets {}

# A tree net is named apart from its cell. With the two names alike, the extraction's SPEF handed the
# net's parasitics to another net.
proc add_tree_cell {name x y input} {
    set master [$::db findMaster $::trunk_cell]
    set inst [odb::dbInst_create $::block $master $name]
    set y [clear_of_regions $x $y]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    lappend ::tree_cells $inst
    lappend ::tree_nets $net
    return $net
}

# spine between the macro rows, and its middle
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set spine_bottom 0.0
set spine_top $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box yMin]] + [microns [$box yMax]] < $die_height} {
        set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
    } else {
        set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
    }
}
set centre_x [expr {$die_width / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

# Each clock gate is copied so that every copy drives a few registers nearby without a tree of its
# own. A gate and the registers behind it then arrive within one gate delay of each other, which a
# gate with a tree below it can't do.
set gates [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[is_clock_gate $inst] ? $inst : ""}
}] ""]
foreach inst $gates {
    $inst swapMaster [$db findMaster $clock_gate_cell]
    set output [[$inst getFirstOutput] getNet]
    set gated [lsearch -all -inline -not [lmap iterm [$output getITerms] {
        expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_location $iterm]] : ""}
    }] ""]
    set groups [spatial_groups $gated $clock_gate_fanout]
    if {[llength $groups] < 2} continue
    set copy 0
    foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy[incr copy]"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$clone getName]_clock"]
        $net setSigType CLOCK
        [$clone getFirstOutput] connect $net
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centre_of $group] x y
        $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $clone setPlacementStatus PLACED
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $clone
        }
    }
    puts "cts: [$inst getName] in [llength $groups] copies"
}

# pix_clk sinks come off the port
set port [$block findBTerm pix_clk]
set port_net [$port getNet]
set sinks [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
}] ""]
foreach iterm $sinks {
    $iterm disconnect
}
lappend tree_nets $port_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {[microns [$pin_box yMax]] + 4 * $row_height}]

# trunk from the pin up the west channel and along the spine, with repeaters
set inverting [regexp {clkinv|__inv} $trunk_cell]
set root_y [clear_of_regions $centre_x $centre_y]
set trunk_length [expr {($centre_y - $pin_y) + ($centre_x - $pin_x) + ($centre_y - $root_y)}]
set segments [expr {max(1, int(ceil($trunk_length / $trunk_repeater_spacing)))}]
set net [add_tree_cell clock_trunk_0 $pin_x $pin_y $port_net]
for {set stage 1} {$stage < $segments} {incr stage} {
    set along [expr {$trunk_length * $stage / $segments}]
    if {$along <= $centre_y - $pin_y} {
        set x $pin_x
        set y [expr {$pin_y + $along}]
    } else {
        set x [expr {$pin_x + $along - ($centre_y - $pin_y)}]
        set y $centre_y
    }
    set net [add_tree_cell clock_trunk_$stage $x $y $net]
}
set net [add_tree_cell clock_root $centre_x $root_y $net]

# The tree must not invert the clock. With inverters an odd count gets a pair of cells at the root,
# one for each half of the die.
set stage_count [expr {$segments + 1 + [llength $clock_tree_splits]}]
set forked [expr {$inverting && $stage_count % 2}]

# balanced tree: halves east and west, then quarters north and south, each level at equal distance
set nodes [list [list $centre_x $centre_y $net]]
set half_x [expr {$die_width / 2}]
set half_y [expr {($spine_top - $spine_bottom) / 2}]
set level 0
foreach split $clock_tree_splits {
    if {[string match *x* $split]} {
        set half_x [expr {$half_x / 2}]
    }
    if {[string match *y* $split]} {
        set half_y [expr {$half_y / 2}]
    }
    set offsets [dict get {x {{-1 0} {1 0}} y {{0 -1} {0 1}} xy {{-1 -1} {-1 1} {1 -1} {1 1}}} $split]
    set next {}
    foreach node $nodes {
        lassign $node x y input
        set fork {}
        foreach offset $offsets {
            lassign $offset east north
            set branch $input
            if {$forked && $level == 0} {
                if {![dict exists $fork $east]} {
                    dict set fork $east [add_tree_cell clock_fork_[dict size $fork] \
                        [expr {$x + $east * 8 * $row_height}] $root_y $input]
                }
                set branch [dict get $fork $east]
            }
            set branch_x [expr {$x + $east * $half_x}]
            set branch_y [expr {$y + $north * $half_y}]
            lappend next [list $branch_x $branch_y [add_tree_cell clock_level${level}_[llength $next] $branch_x $branch_y $branch]]
        }
    }
    set nodes $next
    incr level
}
set taps [lmap node $nodes { lindex $node 2 }]
puts "cts: trunk of $segments segments, [llength $taps] taps, [expr {$forked ? "forked" : "single"}] root"

# sinks to the tap of their region
proc nearest_tap {x y} {
    set best ""
    set best_distance 1e12
    foreach node $::nodes {
        lassign $node tap_x tap_y net
        set distance [expr {max(abs($tap_x - $x) / $::half_x, abs($tap_y - $y) / $::half_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}
set tap_of {}
foreach iterm $sinks {
    dict set tap_of $iterm [nearest_tap {*}[pin_location $iterm]]
}

# Each SRAM port's clock pin joins the tap of most of the flops that capture its read data, and those
# flops follow it, so that the half-period read path shares the tree down to the tap.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port_index {0 1} {
        set clock_pin [$inst findITerm clk$port_index]
        if {$clock_pin eq "NULL" || ![dict exists $tap_of $clock_pin]} continue
        set captures {}
        foreach iterm [$inst getITerms] {
            if {![string match "dout$port_index*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets data_net]
                foreach load [$data_net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    set cell_clock [$cell findITerm CLK]
                    if {$cell_clock ne "NULL" && [dict exists $tap_of $cell_clock]} {
                        lappend captures $cell_clock
                    } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$cell getMaster] getName]]} {
                        lappend nets [[$cell getFirstOutput] getNet]
                    }
                }
            }
        }
        if {![llength $captures]} continue
        set members [concat $captures [list $clock_pin]]
        set votes {}
        foreach capture $captures {
            dict incr votes [dict get $tap_of $capture]
        }
        set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        foreach member $members {
            dict set tap_of $member $tap
        }
        puts "cts: [$inst getName]/clk$port_index and [llength $captures] capture flops on [$tap getName]"
    }
}

dict for {iterm tap} $tap_of {
    $iterm connect $tap
}

# Ports held constant in every mode (scan_en, test_mode) are not buffered by the repairs, so each net
# that they reach through buffers gets a tree of buffers here, built level by level from groups of
# nearby loads.
set constant_nets {}
foreach port_name $constant_ports {
    set nets [list [[$block findBTerm $port_name] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend constant_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
}
set constant_cells {}
foreach net $constant_nets {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_location $iterm]] : ""}
    }] ""]
    set net_name [regsub -all {\W} [$net getName] _]
    set level 0
    while {[llength $loads] > $constant_fanout} {
        set next {}
        foreach group [spatial_groups $loads $constant_fanout] {
            set name "${net_name}_tree_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block [$db findMaster [lindex $constant_buffers [expr {min($level, 1)}]]] $name]
            set branch [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $branch
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            lassign [centre_of $group] x y
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend constant_cells $name
            lappend next [list [$buffer findITerm A] $x $y]
        }
        puts "cts: [$net getName] level $level, [llength $next] buffers"
        set loads $next
        incr level
    }
}

# cells, rules and legal places of the trunk and the balanced tree
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}

# leaf trees from the taps, and ring_clk; the gate copies drive their registers themselves
set ring_net [[$block findBTerm ring_clk] getNet]
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -clk_nets [concat [lmap tap $taps { $tap getName }] [list [$ring_net getName]]] \
    -buf_list $clock_leaf_cells -max_skew $clock_leaf_skew -max_slew $clock_leaf_slew \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none

# constraints and timing with the built tree
set ::clock_tree_built 1
read_sdc constraints/morlaix.sdc
estimate_parasitics -placement

# clock pins below a net, through the tree's buffers, inverters and gates
proc tree_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[is_clock_gate $inst] || [regexp {__(clkbuf|clkinv|buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc late_arrival {iterms} {
    set latest 0.0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc register_sinks {net} {
    lsearch -all -inline -not [lmap iterm [tree_sinks $net] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? "" : $iterm}
    }] ""
}

# Taps whose leaf trees came out shallower get delay cells after the tap, so that every tap's latest
# register meets the latest of the clock. Latencies are read on global routes of the placed tree.
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set tap_latest {}
foreach tap $taps {
    set tap_sinks [register_sinks $tap]
    if {[llength $tap_sinks]} {
        dict set tap_latest $tap [late_arrival $tap_sinks]
    }
}
set target [tcl::mathfunc::max {*}[dict values $tap_latest]]
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set padded 0
    dict for {tap latest} $tap_latest {
        if {$target - $latest < $clock_pad_tolerance} continue
        set pad [insert_buffer -net [$tap getName] -buffer_cell $clock_pad_cell -buffer_name clock_pad]
        lappend tree_cells [$block findInst [get_full_name $pad]]
        incr padded
    }
    if {!$padded} break
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
    dict for {tap latest} $tap_latest {
        dict set tap_latest $tap [late_arrival [register_sinks $tap]]
    }
}
dict for {tap latest} $tap_latest {
    puts [format "cts: %s latest register at %.3f ns" [$tap getName] $latest]
}

# The cells of the trunk, the balanced tree, the delay cells and the constant ports' trees stay as
# built through the repairs, which would otherwise take the last ones out again. Their nets are left
# free, because the router does not route a net under dont_touch.
set_dont_touch [concat [lmap inst $tree_cells { $inst getName }] $constant_cells]
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}

# repair at the slow corner for setup and at the fast corner for hold
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# reports
report_design_area
report_worst_slack -max -digits 3 > $reports/wns.rpt
report_tns -max -digits 3 > $reports/tns.rpt
report_worst_slack -min -digits 3 > $reports/hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/hold_paths.rpt
report_clock_latency -digits 3 > $reports/clock_latency.rpt
report_clock_skew -digits 3 > $reports/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/$top.odb
write_def $reports/$top.def
