# Global placement of morlaix

source flow/settings.tcl
set stage_input $build/4_pdn/$top.odb
set free_test_ports 1
source flow/load.tcl
set reports $build/5_place
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $signal_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Buffers that placement and repair put into the guard carry its instance name but join no group,
# so they are added to the guard's group before the next placement step.
proc join_guard_group {block guard_instance} {
    set group [[$block findRegion guard] getGroups]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [string match "$guard_instance/*" [$inst getName]]} {
            $group addInst $inst
        }
    }
}
set block [ord::get_db_block]

# The guard's submodules keep their gates as synthesized, under dont_touch, so that their ports
# stay whole nets in the routed layout for the B stepping's ECO. Repair would otherwise rebuild
# logic across those ports. A level with no such ECO to come may let them go.
foreach inst [expr {$guard_borders_kept ? [$block getInsts] : {}}] {
    if {[regexp {^u_guard/u_[a-z_]+/} [$inst getName]] && ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# The kept nets (the base's dither values, S's register read select) get no buffers, so their loads
# stay on the net that synthesis named.
foreach net [$block getNets] {
    foreach pattern $kept_nets {
        if {[string match $pattern [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# SRAM read data
# Each dout pin may drive only sram_read_reach of wire. On the side that faces the spine, the flops
# that capture a port's read data (on the pin, or behind buffers and inverters) are fenced beside
# its dout pins, four bits to a region, and start right at their pins. On the side that faces the
# edge channel each dout pin gets a buffer in such a region instead, and the flops stay with the
# logic that reads them: fenced in the channel, they cost up to 1 ns on the full-cycle paths behind
# them (code curve into stage 10). The regions keep to whole rows outside the halo.
proc capture_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $flops
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {$sram_read_rows * $row_pitch}]
set die [$block getDieArea]
set read_regions 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach port {0 1} {
        set bits {}
        foreach iterm [$macro getITerms] {
            if {![string match "dout$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set flops [capture_flops [$iterm getNet]]
            if {![llength $flops]} continue
            lassign [$iterm getAvgXY] found x y
            lappend bits [list $x $y [$iterm getNet] $flops]
        }
        if {![llength $bits]} continue
        set bits [lsort -integer -index 0 $bits]

        # rows beside the dout edge
        set pin_y [lindex $bits 0 1]
        set box_middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set channel [expr {($pin_y > $box_middle) == ($box_middle > ([$die yMin] + [$die yMax]) / 2)}]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set read_top [expr {[$core yMin] + ([$box yMin] - $halo - [$core yMin]) / $row_pitch * $row_pitch}]
            set read_bottom [expr {max([$core yMin], $read_top - $depth)}]
        } else {
            set read_bottom [expr {[$core yMin] + ([$box yMax] + $halo - [$core yMin] + $row_pitch - 1) / $row_pitch * $row_pitch}]
            set read_top [expr {min([$core yMax], $read_bottom + $depth)}]
        }

        for {set first 0} {$first < [llength $bits]} {incr first 4} {
            set group_bits [lrange $bits $first [expr {$first + 3}]]
            set left [expr {[lindex $group_bits 0 0] - round(12.0 * $dbu)}]
            set right [expr {[lindex $group_bits end 0] + round(12.0 * $dbu)}]
            if {$first > 0} {
                set left [expr {([lindex $bits [expr {$first - 1}] 0] + [lindex $bits $first 0]) / 2}]
            }
            if {$first + 4 < [llength $bits]} {
                set right [expr {([lindex $bits [expr {$first + 3}] 0] + [lindex $bits [expr {$first + 4}] 0]) / 2}]
            }
            set name sram_read_[incr read_regions]
            set region [odb::dbRegion_create $block $name]
            $region setRegionType INCLUSIVE
            odb::dbBox_create $region $left $read_bottom $right $read_top
            set group [odb::dbGroup_create $region $name]
            foreach bit $group_bits {
                lassign $bit x y net flops
                if {$channel} {
                    set buffer [insert_buffer -net [$net getName] -buffer_cell $sram_read_buffer \
                        -buffer_name sram_read_buffer -net_name sram_read_data]
                    set cells [list [$block findInst [get_full_name $buffer]]]
                } else {
                    set cells $flops
                }
                foreach cell $cells {
                    $group addInst $cell
                    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {($read_bottom + $read_top) / 2}]
                    $cell setPlacementStatus PLACED
                }
            }
        }
    }
}
# Repair would take the read buffers out again, so they are held. Their nets stay free.
set read_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] sram_read_buffer*]
if {[llength $read_buffers]} {
    set_dont_touch [get_cells $read_buffers]
}
puts "place: $read_regions regions for SRAM read data, [llength $read_buffers] read buffers"

# first placement, then chains by location
global_placement -timing_driven -density $place_density -random_seed $place_seed
join_guard_group $block $guard_instance

# Timing-driven placement can put a buffer between the stages of a synchronizer, which would then
# feed two cells once the chains are stitched. Such buffers are taken out again by name, because
# remove_buffers without names strips every buffer.
set sync_buffers {}
foreach inst [$block getInsts] {
    if {![regexp $sync_first_stage [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[$load getMaster] getName]]} {
            lappend sync_buffers [$load getName]
        }
    }
}
if {[llength $sync_buffers]} {
    remove_buffers [get_cells $sync_buffers]
    puts "place: [llength $sync_buffers] buffers taken out of synchronizers"
}

set scan_step stitch
source flow/scan.tcl

# placement with the chains, and repair
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
join_guard_group $block $guard_instance
detailed_placement
global_connect
estimate_parasitics -placement

# reports
write_stage_reports $reports

write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog $reports/$top.v
