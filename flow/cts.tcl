# Clock trees of morlaix

source flow/settings.tcl
set stage_input $build/5_spares/$top.odb
set free_test_ports 1
source flow/load.tcl
set reports $build/6_cts
file mkdir $reports

# Tie cells abutting some cells break npc.2, so every legalization here keeps them a site apart.
set_placement_padding -masters $tie_cell -left 1 -right 1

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
# so that each group lies close together. A group also ends where the next item lies farther than
# reach from its first, or a strip with few items strings distant registers on one gate.
proc spatial_groups {items size {reach 1e9}} {
    set count [expr {int(ceil(double([llength $items]) / $size))}]
    set strips [expr {int(ceil(sqrt($count)))}]
    set per_strip [expr {int(ceil(double([llength $items]) / $strips))}]
    set items [lsort -real -index 1 $items]
    set groups {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lsort -real -index 2 [lrange $items [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
        set group {}
        foreach member $members {
            if {[llength $group]} {
                lassign [lindex $group 0] first first_x first_y
                lassign $member object x y
                if {[llength $group] == $size || abs($x - $first_x) + abs($y - $first_y) > $reach} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $member
        }
        if {[llength $group]} {
            lappend groups $group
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

# The gate of an SRAM port drives only the macro's clock pin. It goes just outside the macro's edge
# beside that pin, so that the gated clock has no wire to speak of.
proc sram_clock_pin {gate} {
    foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return ""
}

set sram_gates {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set pin [sram_clock_pin $inst]
    if {$pin eq ""} continue
    lassign [pin_location $pin] x y
    set box [[$pin getInst] getBBox]
    set offset [expr {$macro_halo + $row_height}]
    set edges [list \
        [expr {$x - [microns [$box xMin]]}] [list [expr {[microns [$box xMin]] - $offset}] $y] \
        [expr {[microns [$box xMax]] - $x}] [list [expr {[microns [$box xMax]] + $offset}] $y] \
        [expr {$y - [microns [$box yMin]]}] [list $x [expr {[microns [$box yMin]] - $offset}]] \
        [expr {[microns [$box yMax]] - $y}] [list $x [expr {[microns [$box yMax]] + $offset}]]]
    lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] x y
    $inst swapMaster [$db findMaster $sram_gate_cell]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend sram_gates $inst
}
puts "cts: [llength $sram_gates] SRAM port gates beside their clock pins"

# Each other clock gate is copied so that every copy drives a few registers nearby without a tree of
# its own. A gate and the registers behind it then arrive within one gate delay of each other, which a
# gate with a tree below it can't do.
set gates [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[is_clock_gate $inst] && $inst ni $::sram_gates ? $inst : ""}
}] ""]
foreach inst $gates {
    $inst swapMaster [$db findMaster $clock_gate_cell]
    set output [[$inst getFirstOutput] getNet]
    set gated [lsearch -all -inline -not [lmap iterm [$output getITerms] {
        expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_location $iterm]] : ""}
    }] ""]
    set groups [spatial_groups $gated $clock_gate_fanout $clock_gate_reach]
    lassign [centre_of [lindex $groups 0]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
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
set root_y [clear_of_regions $centre_x $centre_y]
set trunk_length [expr {($centre_y - $pin_y) + ($centre_x - $pin_x) + ($centre_y - $root_y)}]
# The first cell stands trunk_start along the way from the pin, where the port's driver is left the
# first stretch of wire.
set trunk_run [expr {$trunk_length - $trunk_start}]
set segments [expr {max(1, int(ceil($trunk_run / $trunk_repeater_spacing)))}]
set net $port_net
for {set stage 0} {$stage < $segments} {incr stage} {
    set along [expr {$trunk_start + $trunk_run * $stage / $segments}]
    if {$along <= $centre_y - $pin_y} {
        set x $pin_x
        set y [expr {$pin_y + $along}]
    } else {
        set x [expr {$pin_x + $along - ($centre_y - $pin_y)}]
        set y $centre_y
    }
    set net [add_tree_cell clock_trunk_$stage $x $y $net]
}

# The tree must not invert the clock. An inverting trunk with an odd count of stages to the taps
# gets one more cell at the root.
set inverting [regexp {clkinv|__inv} $trunk_cell]
set stage_count [expr {$segments + [llength $clock_tree_splits] + 1}]
if {$inverting && $stage_count % 2} {
    set net [add_tree_cell clock_root $centre_x $root_y $net]
}

# Balanced tree: halves east and west, then quarters north and south, with branches of equal length.
# Every branch has its own driver at the node where it starts, so that no cell drives more than one
# branch, and a tap cell at its far end drives the leaf tree.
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
        foreach offset $offsets {
            lassign $offset east north
            set branch [add_tree_cell clock_branch${level}_[llength $next] $x $y $input]
            lappend next [list [expr {$x + $east * $half_x}] [expr {$y + $north * $half_y}] $branch]
        }
    }
    set nodes $next
    incr level
}
set tap_count 0
set nodes [lmap node $nodes {
    lassign $node x y input
    list $x $y [add_tree_cell clock_tap_[incr tap_count] $x $y $input]
}]
set taps [lmap node $nodes { lindex $node 2 }]
puts "cts: trunk of $segments segments, $stage_count stages, [llength $taps] taps"

# sinks to the tap of their region
proc nearest_tap {x y} {
    set best ""
    set best_distance 1e12
    foreach node $::nodes {
        lassign $node tap_x tap_y net
        set distance [expr {abs($tap_x - $x) / $::half_x + abs($tap_y - $y) / $::half_y}]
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

# An SRAM port whose capture flops are fenced beside it has its clock gate on the tap of most of them,
# and the rest follow, so that the half-period read path shares the tree down to the tap. The ports
# that face the edge channel keep the tap nearest their gate, because their flops stay with the logic
# in the spine.
proc port_gate {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] ni $::sram_gates} {
        return NULL
    }
    [$driver getInst] findITerm CLK
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port_index {0 1} {
        set clock_pin [port_gate [$inst findITerm clk$port_index]]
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
                    if {$cell_clock ne "NULL" && [dict exists $tap_of $cell_clock] && [$cell getGroup] ne "NULL"} {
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

# The SRAM gates stay out of the leaf trees, and are joined ahead of their taps once those are built.
set sram_gate_taps {}
dict for {iterm tap} $tap_of {
    if {[$iterm getInst] in $sram_gates} {
        dict set sram_gate_taps $iterm $tap
    } else {
        $iterm connect $tap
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
set leaf_root_options [expr {$clock_leaf_root_cell eq "" ? {} : [list -root_buf $clock_leaf_root_cell]}]
clock_tree_synthesis -clk_nets [concat [lmap tap $taps { $tap getName }] [list [$ring_net getName]]] \
    -buf_list $clock_leaf_cells -max_skew $clock_leaf_skew -max_slew $clock_leaf_slew \
    -sink_clustering_size $clock_leaf_fanout \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none {*}$leaf_root_options

# The tree builder's leaf tree for one tap came out 0.35 ns later than on a near-identical placement,
# while the other taps' trees were the same (F's tries). Where retry sizes are set, a tap whose latest
# register lies more than clock_leaf_retry_excess behind the middle tap's has its leaf tree built again
# alone at each sink cluster size, and then once more at the size that gave the earliest latest
# register. That last build need not equal the try at its size, so the log gives both.
proc leaf_tree {tap} {
    set sinks {}
    set cells {}
    set nets [list $tap]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match "clkbuf_*_[$tap getName]*" [$inst getName]]} {
                lappend cells $inst
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $cells
}

proc leaf_latest {tap} {
    set latest 0.0
    foreach iterm [lindex [leaf_tree $tap] 0] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc build_leaf_tree {tap size} {
    lassign [leaf_tree $tap] sinks cells
    foreach inst $cells {
        set output [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
    clock_tree_synthesis -clk_nets [list [$tap getName]] \
        -buf_list $::clock_leaf_cells -max_skew $::clock_leaf_skew -max_slew $::clock_leaf_slew \
        -sink_clustering_size $size \
        -distance_between_buffers $::clock_buffer_distance -apply_ndr none {*}$::leaf_root_options
    estimate_parasitics -placement
    leaf_latest $tap
}

if {[llength $clock_leaf_retry_sizes]} {
    estimate_parasitics -placement
    set tap_leaf_latest {}
    foreach tap $taps {
        dict set tap_leaf_latest $tap [leaf_latest $tap]
    }
    set middle [lindex [lsort -real [dict values $tap_leaf_latest]] [expr {[llength $taps] / 2}]]
    dict for {tap latest} $tap_leaf_latest {
        if {$latest - $middle <= $clock_leaf_retry_excess} continue
        set best_size ""
        set best $latest
        foreach size $clock_leaf_retry_sizes {
            set retry [build_leaf_tree $tap $size]
            puts [format "cts: %s leaf tree at %d sinks a cluster: latest %.3f ns" [$tap getName] $size $retry]
            if {$retry < $best} {
                set best_size $size
                set best $retry
            }
        }
        if {$best_size eq ""} {
            set best_size $clock_leaf_fanout
        }
        # The last try stays where it was the best. Elsewhere the builder need not give the same tree
        # twice (F's tap 3 came out 0.24 ns later than its try), so a rebuild that comes out later
        # than its try is built again, a few times at most.
        if {$best_size == [lindex $clock_leaf_retry_sizes end] && $best < $latest} {
            set latest_now $best
        } else {
            set latest_now [build_leaf_tree $tap $best_size]
            for {set again 0} {$again < $clock_leaf_rebuilds && $latest_now > $best + $clock_leaf_rebuild_tolerance} {incr again} {
                set latest_now [build_leaf_tree $tap $best_size]
            }
        }
        puts [format "cts: %s leaf tree kept at %d sinks a cluster, latest %.3f ns (first build %.3f, middle tap %.3f)" \
            [$tap getName] $best_size $latest_now $latest $middle]
    }
}

# Each SRAM gate gets an inverter beside it, fed from the input of its tap, where the clock is inverted.
# The input of a tap comes about a leaf tree's depth ahead of its registers, so after the inverter and
# the gate the macro's pin is near them, where a gate at the end of a leaf tree would add its own delay
# to the latest latency of the block. The tap's driver is strong and carries the long wire to the
# macro's edge.
dict for {iterm tap} $sram_gate_taps {
    set gate [$iterm getInst]
    set tap_input [[[$tap getFirstOutput] getInst] findITerm A]
    set driver [odb::dbInst_create $block [$db findMaster $sram_driver_cell] "[$gate getName]_driver"]
    lassign [$iterm getAvgXY] found x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect [$tap_input getNet]
    set net [odb::dbNet_create $block "[$driver getName]_clock"]
    $net setSigType CLOCK
    [$driver getFirstOutput] connect $net
    $iterm connect $net
    lappend tree_cells $driver
}
detailed_placement

# The tree builder holds the slew at register pins only. A clock gate whose pin is slower than
# clock_gate_slew gets the next larger cell of the tree as its driver, or, where that is already the
# largest, a copy of it amid the eastern half of its loads, which it takes over. Where the driver's
# own input is slow, the cell above it is made larger, and nothing is copied: copies on a slow input
# had loaded the level above until one clkinv_8 drove 41 leaves at 3 ns of slew. Inside the leaf trees
# the same goes for any cell whose input is slower than clock_node_slew, since the tree builder once
# left a clkinv_16 driving eight leaves across its whole region at 0.66 ns.
estimate_parasitics -placement
set leaf_sizes [lmap name $clock_leaf_cells { $db findMaster $name }]
set split_count 0
for {set round 0} {$round < $clock_gate_rounds} {incr round} {
    set slow_drivers {}
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst] && $inst ni $sram_gates} {
            set pin [get_pins "[$inst getName]/CLK"]
            set limit $clock_gate_slew
        } elseif {[lsearch -exact $leaf_sizes [$inst getMaster]] >= 0 && $inst ni $tree_cells} {
            set pin [get_pins "[$inst getName]/A"]
            set limit $clock_node_slew
        } else {
            continue
        }
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $limit} continue
        # A tree's root cell is fed by the clock port, which has no cell to make larger.
        set source [[[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet] getFirstOutput]
        if {$source eq "NULL"} continue
        set driver [$source getInst]
        if {$driver in $tree_cells || [$driver findITerm A] eq "NULL"} continue
        set input [get_pins "[$driver getName]/A"]
        if {max([get_property $input slew_max_rise], [get_property $input slew_max_fall]) > $clock_node_slew} {
            set upstream [[[$driver findITerm A] getNet] getFirstOutput]
            if {$upstream eq "NULL"} continue
            set driver [$upstream getInst]
            if {[lsearch -exact $leaf_sizes [$driver getMaster]] >= [llength $leaf_sizes] - 1} continue
        }
        dict set slow_drivers $driver 1
    }
    if {![dict size $slow_drivers]} break
    foreach driver [dict keys $slow_drivers] {
        set size [lsearch -exact $leaf_sizes [$driver getMaster]]
        if {$size < 0} continue
        if {$size < [llength $leaf_sizes] - 1} {
            $driver swapMaster [lindex $leaf_sizes [expr {$size + 1}]]
            continue
        }
        set loads [lsearch -all -inline -not [lmap iterm [[[$driver getFirstOutput] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_location $iterm]] : ""}
        }] ""]
        set loads [lsort -real -index 1 $loads]
        set east [lrange $loads [expr {[llength $loads] / 2}] end]
        set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split[incr split_count]"]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        set net [odb::dbNet_create $block "[$copy getName]_clock"]
        $net setSigType CLOCK
        [$copy getFirstOutput] connect $net
        foreach member $east {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        set x 0
        set y 0
        foreach member $east {
            set x [expr {$x + [lindex $member 1] * $dbu / [llength $east]}]
            set y [expr {$y + [lindex $member 2] * $dbu / [llength $east]}]
        }
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
    }
    puts "cts: [dict size $slow_drivers] drivers of clock gates made larger or split"
    detailed_placement
    estimate_parasitics -placement
}

# The leaves that clock the guard's settings take the largest leaf cell where the settings ask. The B
# stepping hangs its new registers on these leaves and may not touch the tree, and five more registers
# on a leaf of clkinv_8 took its clock pins to 160 ps of slew at tt, over the 150 ps limit (signoff-p2).
set guard_leaves {}
foreach inst [expr {$clock_guard_leaves_largest ? [$block getInsts] : {}}] {
    if {![string match "$guard_instance/u_settings/*" [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {[lsearch -exact $leaf_sizes [$driver getMaster]] >= 0} {
        dict set guard_leaves $driver 1
    }
}
foreach driver [dict keys $guard_leaves] {
    $driver swapMaster [lindex $leaf_sizes end]
}
puts "cts: [dict size $guard_leaves] leaves of the guard's settings on [[lindex $leaf_sizes end] getName]"
detailed_placement

# Where a pin slew aim is set, a leaf cell whose register clock pins are slower than it on placement
# estimates at the slow corner takes the next larger leaf cell. On F's final layout leaves of clkinv_4
# that read 0.26 ns here reached 160 ps at tt in sign-off, over the 150 ps limit, and a tighter slew
# aim for the whole leaf tree made every tap 0.15 to 0.25 ns later.
if {$clock_leaf_pin_slew > 0} {
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set resized 0
        foreach inst [$block getInsts] {
            set size [lsearch -exact $leaf_sizes [$inst getMaster]]
            if {$size < 0 || $size >= [llength $leaf_sizes] - 1 || $inst in $tree_cells} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set worst 0.0
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                set pin [get_pins "[[$iterm getInst] getName]/CLK"]
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {$worst <= $clock_leaf_pin_slew} continue
            $inst swapMaster [lindex $leaf_sizes [expr {$size + 1}]]
            incr resized
        }
        puts "cts: $resized leaf cells made larger for their pins' slew"
        if {!$resized} break
        detailed_placement
    }
}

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

# A tap that clocks only SRAMs is judged by their clock pins, or it would stay unpadded and early.
proc register_sinks {net} {
    set sinks [tree_sinks $net]
    set registers [lsearch -all -inline -not [lmap iterm $sinks {
        expr {[[[$iterm getInst] getMaster] isBlock] ? "" : $iterm}
    }] ""]
    expr {[llength $registers] ? $registers : $sinks}
}

# Taps whose leaf trees came out shallower get delay cells ahead of the tap, so that every tap's latest
# register meets the latest of the clock. Latencies are read on placement estimates with the clock
# layers, which came within 0.1 ns of the extracted tree, where global routes read up to 0.35 ns late.
# A tap is padded only while it is more than half a delay cell (clock_pad_tolerance) short, since a
# cell of 0.25 to 0.29 ns on a tap 0.08 ns short set a new latest for the whole clock.
estimate_parasitics -placement
set tap_latest {}
foreach tap $taps {
    set tap_sinks [register_sinks $tap]
    if {[llength $tap_sinks]} {
        dict set tap_latest $tap [late_arrival $tap_sinks]
    }
}
set target [tcl::mathfunc::max {*}[dict values $tap_latest]]
dict for {tap latest} $tap_latest {
    puts [format "cts: %s latest register at %.3f ns before delay cells, %d sinks" [$tap getName] $latest [llength [register_sinks $tap]]]
}
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set padded 0
    dict for {tap latest} $tap_latest {
        if {$target - $latest < $clock_pad_tolerance} continue
        set tap_input [get_pins "[[[$tap getFirstOutput] getInst] getName]/A"]
        set pad [insert_buffer -load_pins $tap_input -buffer_cell $clock_pad_cell -buffer_name clock_pad]
        lappend tree_cells [$block findInst [get_full_name $pad]]
        incr padded
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
    dict for {tap latest} $tap_latest {
        dict set tap_latest $tap [late_arrival [register_sinks $tap]]
    }
}

# Where fine padding is set, a tap still short of the target by more than clock_pad_fine_floor has its
# own cell resized to close the rest of the gap: each size is tried and the one that brings the tap
# closest to the target, at most clock_pad_fine_over past it, stays. A delay cell in the tap's input
# adds at least 0.24 ns at the slow corner, and a whole clkbuf_16 step could set a new latest for
# the clock. Where a pin slew aim is set, a size that takes a register clock pin on the tap's own net
# past it is not kept: on the base's layout of the kept stage 8 products a tap that drove its 43
# registers 350 um away with no leaf tree took clkinv_8, and they read 0.230 ns of slew at tt.
proc tap_pin_slew {tap_cell} {
    set worst 0.0
    foreach iterm [[[$tap_cell getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
if {[llength $clock_pad_fine_cells]} {
    dict for {tap latest} $tap_latest {
        set gap [expr {$target - $latest}]
        if {$gap < $clock_pad_fine_floor} continue
        set tap_cell [[$tap getFirstOutput] getInst]
        set built [[$tap_cell getMaster] getName]
        set best $built
        set best_miss [expr {-$gap}]
        foreach cell $clock_pad_fine_cells {
            $tap_cell swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {[late_arrival [register_sinks $tap]] - $target}]
            if {$clock_leaf_pin_slew > 0 && $cell ne $built && [tap_pin_slew $tap_cell] > $clock_leaf_pin_slew} continue
            if {$miss <= $clock_pad_fine_over && abs($miss) < abs($best_miss)} {
                set best $cell
                set best_miss $miss
            }
        }
        $tap_cell swapMaster [$db findMaster $best]
        puts [format "cts: %s %.3f ns short, %s leaves %.3f ns" [$tap getName] $gap $best $best_miss]
    }
    detailed_placement
    estimate_parasitics -placement
    dict for {tap latest} $tap_latest {
        dict set tap_latest $tap [late_arrival [register_sinks $tap]]
    }
}
dict for {tap latest} $tap_latest {
    puts [format "cts: %s latest register at %.3f ns" [$tap getName] $latest]
}

# Delay cells go beside each SRAM gate while its macro's pin stays at least sram_pad_gap ahead of its
# tap's latest register with one more cell (sram_pad_delay). The routed SRAM branch reads about 0.1 ns
# later than its estimate, so a pin padded to within 0.1 ns of its registers became the latest pin
# of the clock: 3.452 ns in signoff-release2, and 3.542 ns on the placement of release 1.2, under the
# older rule of padding while the gap exceeded 0.30 ns.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# A tap left with SRAM gates alone has no register of its own, and its pins are held to the clock's
# latest register instead.
proc tap_target {tap} {
    if {[dict exists $::tap_latest $tap]} {
        return [dict get $::tap_latest $tap]
    }
    tcl::mathfunc::max {*}[dict values $::tap_latest]
}

for {set round 0} {$round < $sram_pad_rounds} {incr round} {
    set padded 0
    dict for {iterm tap} $sram_gate_taps {
        set gate [$iterm getInst]
        if {[tap_target $tap] - [pin_arrival [sram_clock_pin $gate]] - $sram_pad_delay < $sram_pad_gap} continue
        set pad [insert_buffer -load_pins [get_pins [pin_name $iterm]] -buffer_cell $sram_pad_cell \
            -buffer_name sram_clock_pad -net_name sram_clock_pad]
        set pad [$block findInst [get_full_name $pad]]
        lassign [$iterm getAvgXY] found x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        lappend tree_cells $pad
        incr padded
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}
dict for {iterm tap} $sram_gate_taps {
    set pin [sram_clock_pin [$iterm getInst]]
    puts [format "cts: %s at %.3f ns, its tap's latest register at %.3f ns" [pin_name $pin] [pin_arrival $pin] [tap_target $tap]]
}

# The cells of the trunk, the balanced tree and the delay cells stay as built through the repairs,
# which would otherwise take the last ones out again. Their nets are left free, because the router
# does not route a net under dont_touch.
set_dont_touch [lmap inst $tree_cells { $inst getName }]
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}

# repair at the slow corner for setup and at the fast corner for hold
estimate_parasitics -placement
repair_design
repair_timing -setup {*}[expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# reports
write_stage_reports $reports
report_clock_latency -digits 3 > $reports/clock_latency.rpt
report_clock_skew -digits 3 > $reports/clock_skew.rpt

write_db $reports/$top.odb
write_def $reports/$top.def
