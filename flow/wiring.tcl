# Layers that a net's wiring uses, each via counted on both its layers
proc net_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict set found [[$via getBottomLayer] getName] 1
            dict set found [[$via getTopLayer] getName] 1
        } else {
            dict set found [[$shape getTechLayer] getName] 1
        }
    }
    lsort [dict keys $found]
}

# Layers above met3 that a net's wiring uses, for nets that a metal-only change may rewire
proc upper_layers {net} {
    lmap layer [net_layers $net] { expr {$layer in {met4 met5} ? $layer : [continue]} }
}


# Routes the given nets on a range of layers while every other net keeps its wiring. The others'
# wires are lifted off their nets and stand in as special wiring of the same shapes meanwhile, since
# the router moves neighbours and clock trunks of any wire type.
proc route_alone {nets layers drc_report} {
    set block [ord::get_db_block]
    set lifted {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || $net in $nets} continue
        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            $wire detach
        }
        $net setSpecial
        lappend lifted [list $net $wire $special]
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    lassign [split $layers -] bottom top
    set_routing_layers -signal $layers
    global_route
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report

    foreach entry $lifted {
        lassign $entry net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
    }
    return [llength $lifted]
}

# A net and the nets behind the buffers on it, which carry the same value
proc buffered_copies {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[buffered_copies [$output getNet]]
        }
    }
    return $found
}
