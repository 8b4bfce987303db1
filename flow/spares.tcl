# Spare cell groups of morlaix, placed after global placement and before the clock trees

source flow/settings.tcl
set stage_input $build/5_place/$top.odb
set free_test_ports 1
source flow/load.tcl
set reports $build/5_spares
file mkdir $reports

set_placement_padding -masters $tie_cell -left 1 -right 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# timing before the spares
estimate_parasitics -placement
write_stage_reports $reports before_

# logic placed so far, by unit
proc unit_of {name} {
    foreach {unit prefixes} $::spare_units {
        foreach prefix $prefixes {
            if {[string match "$prefix\[./\]*" $name]} {
                return $unit
            }
        }
    }
    return other
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $spare_skip_masters [$master getName]]} continue
    set box [$inst getBBox]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $area [unit_of [$inst getName]]]
}

# Cells in equal shares of area along x, each share's centre and the unit with the largest area of
# named cells in it (synthesis names registers and kept modules' cells, not gates)
proc shares {cells count} {
    set cells [lsort -integer -index 0 $cells]
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 2]}]
    }
    set result {}
    set part {}
    set part_area 0.0
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set cell [lindex $cells $index]
        lappend part $cell
        set part_area [expr {$part_area + [lindex $cell 2]}]
        if {($part_area >= $total / $count && [llength $result] < $count - 1) || $index == $last} {
            set x 0.0
            set y 0.0
            set units {}
            foreach member $part {
                lassign $member cx cy area unit
                set x [expr {$x + $cx * $area}]
                set y [expr {$y + $cy * $area}]
                if {$unit ne "other"} {
                    dict incr units $unit [expr {round($area)}]
                }
            }
            set largest other
            if {[dict size $units]} {
                set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
            }
            lappend result [list [expr {round($x / $part_area)}] [expr {round($y / $part_area)}] $largest]
            set part {}
            set part_area 0.0
        }
    }
    return $result
}

# Every unit's region gets its own groups first, split along x. The rest go to squares of the core
# in proportion to the logic area placed in each.
set places {}
foreach {unit prefixes} $spare_units {
    set cells [lsearch -all -inline -index 3 $logic $unit]
    if {![llength $cells]} {
        error "spares: no cell of unit $unit"
    }
    lappend places {*}[shares $cells $spare_unit_groups]
}

# Anchors, where a level sets them (S): a group stands on each register that a planned metal change
# feeds through a gate too weak to reach a group elsewhere.
if {[info exists spare_anchor_registers]} {
    foreach pattern $spare_anchor_registers {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "spares: [llength $found] instances match the anchor $pattern"
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [unit_of [$inst getName]]]
        puts [format "spares: a group at %s (%.1f, %.1f) um" [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
}

# Register reach, where a level sets it (S): while a register lies beyond spare_register_reach of
# every place, the one farthest out gets a group at the register nearest the middle of the uncovered
# registers around it. A place on a register keeps the group out of the macros.
if {[info exists spare_register_reach]} {
    set reach [expr {$spare_register_reach * $dbu}]
    set registers {}
    foreach inst [$block getInsts] {
        if {![regexp {__s?e?df|__dlx} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest Inf
        foreach place $places {
            set nearest [expr {min($nearest, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
        }
        lappend registers [list $x $y $nearest [unit_of [$inst getName]]]
    }
    set added 0
    while 1 {
        set farthest [lindex [lsort -real -index 2 -decreasing $registers] 0]
        lassign $farthest seed_x seed_y distance unit
        if {$distance <= $reach} break
        set around [lsearch -all -inline -not [lmap register $registers {
            lassign $register x y nearest
            expr {$nearest > $reach && hypot($x - $seed_x, $y - $seed_y) <= $reach ? $register : ""}
        }] ""]
        set middle_x [expr {[tcl::mathop::+ {*}[lmap register $around { lindex $register 0 }]] / double([llength $around])}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap register $around { lindex $register 1 }]] / double([llength $around])}]
        set place [lindex [lsort -real -index 2 [lmap register $around {
            lassign $register x y
            list $x $y [expr {hypot($x - $middle_x, $y - $middle_y)}]
        }]] 0]
        lassign $place x y
        if {hypot($x - $seed_x, $y - $seed_y) > $reach} {
            set x $seed_x
            set y $seed_y
        }
        lappend places [list $x $y $unit]
        set registers [lmap register $registers {
            lassign $register register_x register_y nearest register_unit
            list $register_x $register_y [expr {min($nearest, hypot($register_x - $x, $register_y - $y))}] $register_unit
        }]
        incr added
    }
    puts "spares: $added groups for registers beyond [format %.0f $spare_register_reach] um"
}

set core [$block getCoreArea]
set square [expr {round($spare_grid * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $square))}]
set rows [expr {int(ceil(double([$core dy]) / $square))}]
set bins {}
set total 0.0
foreach cell $logic {
    lassign $cell x y area
    set bin [list [expr {($x - [$core xMin]) / $square}] [expr {($y - [$core yMin]) / $square}]]
    dict lappend bins $bin $cell
    set total [expr {$total + $area}]
}
set remaining [expr {max(0, $spare_groups - [llength $places])}]
set counts {}
set remainders {}
dict for {bin cells} $bins {
    set area 0.0
    foreach cell $cells {
        set area [expr {$area + [lindex $cell 2]}]
    }
    set exact [expr {$remaining * $area / $total}]
    dict set counts $bin [expr {int($exact)}]
    lappend remainders [list $bin [expr {$exact - int($exact)}]]
}
set given 0
dict for {bin count} $counts {
    incr given $count
}
foreach entry [lrange [lsort -real -index 1 -decreasing $remainders] 0 [expr {$remaining - $given - 1}]] {
    dict incr counts [lindex $entry 0]
}
dict for {bin count} $counts {
    if {$count} {
        lappend places {*}[shares [dict get $bins $bin] $count]
    }
}

# groups: cells at their place, inputs on the group's own tie cell
set guard_region [$block findRegion guard]
set guard_box [lindex [$guard_region getBoundaries] 0]
set guard_group [lindex [$guard_region getGroups] 0]
set spares {}
set map [open $reports/spare_map.tsv w]
puts $map "# spare cell groups, written by flow/spares.tcl"
puts $map "group\tx_um\ty_um\tunit\tcells"
set number 0
foreach place $places {
    lassign $place x y unit
    set group [format "spare_g%02d" [incr number]]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${group}_tie]
    set low [odb::dbNet_create $block ${group}_lo]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach {kind master count} $spare_group_cells {
        for {set copy 1} {$copy <= $count} {incr copy} {
            set name [expr {$count > 1 ? "${group}_${kind}_$copy" : "${group}_$kind"}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }
    set inside [expr {$x > [$guard_box xMin] && $x < [$guard_box xMax] && $y > [$guard_box yMin] && $y < [$guard_box yMax]}]
    set offset 0
    foreach inst $cells {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
        if {$inside} {
            $guard_group addInst $inst
        }
    }
    $low setDoNotTouch 1
    lappend spares [list $group $unit $cells]
}

# Legalized one by one into free sites near their places, with every other cell locked
set status {}
set spare_insts [concat {*}[lmap entry $spares { lindex $entry 2 }]]
set spare_names [dict create {*}[concat {*}[lmap inst $spare_insts { list $inst 1 }]]]
foreach inst [$block getInsts] {
    if {![dict exists $spare_names $inst]} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
global_connect

# Gates and tie cells are held. Flops stay free, since a held flop stops the tree builder.
set worst 0.0
foreach entry $spares {
    lassign $entry group unit cells
    set xs {}
    set ys {}
    foreach inst $cells {
        if {![regexp {__s?df} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / $dbu}]
        lappend ys [expr {$y / $dbu}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set worst [expr {max($worst, $spread)}]
    set kinds [lmap inst [lrange $cells 1 end] { regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} }]
    puts $map [format "%s\t%.1f\t%.1f\t%s\t%s" $group $x $y $unit [join $kinds ,]]
}
close $map
check_placement
puts [format "spares: %d groups, %d cells, widest group %.1f um" [llength $spares] [llength $spare_insts] $worst]
foreach {unit prefixes} [concat $spare_units {other {}}] {
    puts "spares: $unit [llength [lsearch -all -index 1 $spares $unit]] groups"
}

# timing after the spares
estimate_parasitics -placement
write_stage_reports $reports

write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog $reports/$top.v
