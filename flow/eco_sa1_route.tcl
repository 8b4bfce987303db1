# S-A1 stepping of morlaix: the new nets, and the branches that touched nets need, routed with every other
# wire held. A touched net keeps its wiring: the router loads sound wires as they are and routes only
# what connects the pins the net gains, or the parts a trimmed net was cut into. The wires are spliced
# into the layout afterwards, so this session's DEF is scratch.

source flow/settings.tcl
source flow/wiring.tcl
set sa1_build build/eco_sa1
if {[info exists ::env(SA1_BUILD)]} {
    set sa1_build $::env(SA1_BUILD)
}
set reports $sa1_build/reports
file mkdir $reports

set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $sa1_build/trimmed.def
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ ""} $name
}

# routed nets, from the edits and the joins of trimmed nets
set routed {}
foreach file [list $sa1_build/edits.tsv $sa1_build/reconnect.tsv] {
    set edits [open $file]
    while {[gets $edits line] >= 0} {
        if {[lindex $line 0] eq "route" && [lindex $line 1] ni $routed} {
            lappend routed [lindex $line 1]
        }
    }
    close $edits
}
set nets {}
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_shapes {net} {
    set found {}
    if {[$net getWire] eq "NULL"} {
        return $found
    }
    $::shapes begin [$net getWire]
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            lappend found [list via [$via getName] {*}[$::shape getViaXY]]
        } else {
            lappend found [list box [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
    }
    return $found
}

# The router routes anew a net with wire above its top layer, so nets with wiring on met4 are routed
# in a second pass up to met4; the check below holds every new shape to met1 to met3. During the
# first pass the pins those nets gain are covered on met1, so that no other branch runs over them.
set low {}
set high {}
set before {}
foreach name $routed {
    if {![dict exists $nets $name]} {
        error "eco_sa1_route: no net $name"
    }
    set net [dict get $nets $name]
    dict set before $name [wire_shapes $net]
    if {[llength [upper_layers $net]]} {
        lappend high $net
    } else {
        lappend low $net
    }
}
set covers {}
set gained_pins {}
set met1 [[ord::get_db_tech] findLayer met1]
set cover_margin 100
set file [open $sa1_build/edits.tsv]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "connect" || ![dict exists $nets [lindex $line 1]] ||
        [dict get $nets [lindex $line 1]] ni $high} continue
    set inst [$block findInst [lindex $line 2]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \[ ] \]} [lindex $line 2]]]
    }
    set rect [[$inst findITerm [lindex $line 3]] getBBox]
    dict lappend gained_pins [lindex $line 1] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    lappend covers [list [expr {[$rect xMin] - $cover_margin}] [expr {[$rect yMin] - $cover_margin}] \
        [expr {[$rect xMax] + $cover_margin}] [expr {[$rect yMax] + $cover_margin}]]
}
close $file

# Like route_alone, but the nets routed keep their wires: every other net's wires stand in as
# special wiring of the same shapes meanwhile, since the router moves neighbours of any wire type.
proc route_keeping {nets top report {covers {}}} {
    set made [lmap box $covers { odb::dbObstruction_create $::block $::met1 {*}$box }]
    set lifted {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || $net in $nets} continue
        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        if {$wire ne "NULL"} {
            $::shapes begin $wire
            while {[$::shapes next $::shape]} {
                if {[$::shape isVia]} {
                    lassign [$::shape getViaXY] x y
                    set via [$::shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$::shape getVia]
                    }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
                        [$::shape xMax] [$::shape yMax] NONE
                }
            }
            $wire detach
        }
        $net setSpecial
        lappend lifted [list $net $wire $special]
    }
    set_routing_layers -signal met1-$top
    global_route
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top -output_drc $report
    foreach entry $lifted {
        lassign $entry net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
    }
    foreach obstruction $made {
        odb::dbObstruction_destroy $obstruction
    }

    # The covers meet held metal beside the pins they cover, which the router reports; they are gone
    # before the DEF is written. Every other violation fails the step.
    set file [open $report]
    set entries [lrange [split [regsub -all -line {^violation type:} [read $file] "\x01&"] "\x01"] 1 end]
    close $file
    set count 0
    foreach entry $entries {
        if {![regexp -line {^\s*srcs:(.*)$} $entry -> sources]} {
            error "eco_sa1_route: unparsed entry in $report"
        }
        if {![string match "*obstruction:*" $sources]} {
            incr count
        }
    }
    if {$count} {
        error "eco_sa1_route: $count routing violations, see $report"
    }
}

route_keeping $low met3 $reports/route_drc.rpt $covers
puts "eco_sa1_route: [llength $low] nets routed on met1 to met3"
# In the second pass met4 is closed everywhere but around the nets' own met4 wiring.
set met4 [[ord::get_db_tech] findLayer met4]
set closed {}
set xs {}
set ys {}
foreach net $high {
    foreach item [dict get $before [plain [$net getName]]] {
        lassign $item kind layer x1 y1 x2 y2
        if {$kind eq "box" && $layer eq "met4"} {
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
    }
}
if {[llength $xs]} {
    set die [$block getDieArea]
    set open_x1 [expr {[tcl::mathfunc::min {*}$xs] - 1000}]
    set open_y1 [expr {[tcl::mathfunc::min {*}$ys] - 1000}]
    set open_x2 [expr {[tcl::mathfunc::max {*}$xs] + 1000}]
    set open_y2 [expr {[tcl::mathfunc::max {*}$ys] + 1000}]
    foreach box [list \
            [list [$die xMin] [$die yMin] [$die xMax] $open_y1] \
            [list [$die xMin] $open_y2 [$die xMax] [$die yMax]] \
            [list [$die xMin] $open_y1 $open_x1 $open_y2] \
            [list $open_x2 $open_y1 [$die xMax] $open_y2]] {
        lassign $box x1 y1 x2 y2
        if {$x2 > $x1 && $y2 > $y1} {
            lappend closed [odb::dbObstruction_create $block $met4 {*}$box]
        }
    }
}
if {[llength $high]} {
    route_keeping $high met4 $reports/route_drc_met4.rpt
    puts "eco_sa1_route: [llength $high] nets with met4 wiring routed up to met4"
}
foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
}

# A wire that the router cut where a branch joins it is kept if its pieces cover it along its length.
proc covered {item shapes} {
    lassign $item kind layer x1 y1 x2 y2
    if {$kind ne "box"} {
        return 0
    }
    set vertical [expr {$y2 - $y1 > $x2 - $x1}]
    set pieces {}
    foreach other $shapes {
        lassign $other other_kind other_layer a1 b1 a2 b2
        if {$other_kind ne "box" || $other_layer ne $layer} continue
        if {$vertical && $a1 == $x1 && $a2 == $x2 && $b2 >= $y1 && $b1 <= $y2} {
            lappend pieces [list $b1 $b2]
        } elseif {!$vertical && $b1 == $y1 && $b2 == $y2 && $a2 >= $x1 && $a1 <= $x2} {
            lappend pieces [list $a1 $a2]
        }
    }
    set reach [expr {$vertical ? $y1 : $x1}]
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece low high
        if {$low > $reach} {
            return 0
        }
        set reach [expr {max($reach, $high)}]
    }
    expr {$reach >= ($vertical ? $y2 : $x2)}
}

# every old shape kept, every new one on met1 to met3, and nothing on li1
set moved_nets {}
foreach name $routed {
    set net [dict get $nets $name]
    set after [wire_shapes $net]
    set old [dict get $before $name]
    set kept [dict create {*}[concat {*}[lmap item $after { list $item 1 }]]]
    set moved 0
    foreach item $old {
        if {![dict exists $kept $item] && ![covered $item $after]} {
            incr moved
            puts "eco_sa1_route: $name lost $item"
        }
    }
    # A group's tie net is rejoined where its cut pins leave it in parts, and the router may redraw a
    # junction: it holds no signal, so only the layers of what it gains are checked.
    if {$moved && [regexp {^spare_g\d+_lo$} $name]} {
        puts "eco_sa1_route: $name lost $moved of its [llength $old] wiring shapes where it was rejoined"
    } elseif {$moved} {
        lappend moved_nets $name
        puts "eco_sa1_route: $name lost $moved of its [llength $old] wiring shapes"
        continue
    }
    set held [dict create {*}[concat {*}[lmap item $old { list $item 1 }]]]
    set added 0
    foreach item $after {
        if {[dict exists $held $item]} continue
        incr added
        set layer [lindex $item 1]
        if {[lindex $item 0] eq "via"} {
            set ok [regexp {^(L1M1|M1M2|M2M3)_} $layer]
        } else {
            set ok [expr {$layer in {met1 met2 met3}}]
        }
        if {!$ok} {
            error "eco_sa1_route: $name gained wiring on $layer"
        }
    }
    puts "eco_sa1_route: $name keeps [llength $old] shapes and gains $added"
}
if {[llength $moved_nets]} {
    set file [open $sa1_build/moved.txt w]
    puts $file [join $moved_nets "\n"]
    close $file
    error "eco_sa1_route: [llength $moved_nets] touched nets lost wiring: [join $moved_nets {, }]"
}
write_def $sa1_build/branches.def
