# Floorplan of morlaix

source flow/settings.tcl
set_thread_count $thread_count

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $build/1_synth/$top.v
link_design $top
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/morlaix.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline was fixed at RTL freeze, sized then for the starting utilization at aspect_ratio:1
# with the core about core_margin inside the die. Later RTL changes keep it, and the starting
# utilization moves with them.
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
lassign $die_outline die_width die_height
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# tracks, from the kit's table
set tracks_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set tracks [open $tracks_file]
while {[gets $tracks line] >= 0} {
    if {[llength $line] != 4} continue
    lassign $line layer axis offset pitch
    dict set track_table $layer $axis [list $offset $pitch]
}
close $tracks
dict for {layer axes} $track_table {
    lassign [dict get $axes X] x_offset x_pitch
    lassign [dict get $axes Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macros
# The macros are found by their unit's instance name. The north row is placed R0 and the south row MX,
# so that port 0 faces the spine. Each row's top edge lies macro_top_offset above a multiple of
# macro_row_pitch, which the router reaches cleanly, while keeping at least edge_channel from the die edge.
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]

proc find_macro {macros name} {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "*.$name.*"]
    if {[llength $found] != 1} {
        error "floorplan: macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

foreach row {north south} {
    set x $edge_channel
    foreach name [set ${row}_row] {
        set inst_name [find_macro $macros $name]
        set inst [$block findInst $inst_name]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set pitch $macro_row_pitch
        set offset $macro_top_offset
        if {$row eq "north"} {
            set top_edge [expr {floor(($die_height - $edge_channel - $offset) / $pitch) * $pitch + $offset}]
            set orientation R0
        } else {
            set top_edge [expr {ceil(($edge_channel + $height - $offset) / $pitch) * $pitch + $offset}]
            set orientation MX
        }
        set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
        set y [expr {round(($top_edge - $height) * $dbu) / double($dbu)}]
        place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        dict set macro_box $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set x [expr {$x + $width + $macro_gap}]
    }
}
foreach name [concat $north_row $south_row] {
    lassign [dict get $macro_box $name] x0 y0 x1 y1
    if {$x1 > $die_width - $margin_x} {
        error "floorplan: $name ends at x $x1, past the core"
    }
}

# spine between the rows
set spine_bottom [lindex [dict get $macro_box [lindex $south_row 0]] 3]
set spine_top [lindex [dict get $macro_box [lindex $north_row 0]] 1]
foreach name $south_row {
    set spine_bottom [expr {max($spine_bottom, [lindex [dict get $macro_box $name] 3])}]
}
foreach name $north_row {
    set spine_top [expr {min($spine_top, [lindex [dict get $macro_box $name] 1])}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

# pins
# Each group is spread at pin_pitch_tracks tracks around its centre, on the layer that runs across
# its edge.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group [lmap port [get_ports $pattern] { get_full_name $port }]
        set bits [lsearch -all -inline -regexp $group {\[\d+\]$}]
        set plain [lsearch -all -inline -not -regexp $group {\[\d+\]$}]
        set bits [lsort -command {apply {{a b} {
            regexp {\[(\d+)\]$} $a -> x
            regexp {\[(\d+)\]$} $b -> y
            expr {$x - $y}
        }}} $bits]
        lappend names {*}[lsort $plain] {*}$bits
    }
    return $names
}

proc place_row {names edge centre layer step die_width} {
    set count [llength $names]
    set position [expr {$centre - ($count - 1) * $step / 2.0}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set horizontal_step [expr {$pin_pitch_tracks * [lindex [dict get $track_table $horizontal_pin_layer Y] 1]}]
set vertical_step [expr {$pin_pitch_tracks * [lindex [dict get $track_table $vertical_pin_layer X] 1]}]

set west_pins [pin_names {vin_data* vin_de vin_hs vin_vs}]
place_row $west_pins west $spine_middle $horizontal_pin_layer $horizontal_step $die_width
set east_pins [pin_names {vout_data* vout_de vout_hs vout_vs}]
place_row $east_pins east $spine_middle $horizontal_pin_layer $horizontal_step $die_width

set band_right [lindex [dict get $macro_box u_band_mem] 2]
set curve_left [lindex [dict get $macro_box u_curve_mem] 0]
place_row [pin_names $south_pins] south [expr {($band_right + $curve_left) / 2.0}] \
    $vertical_pin_layer $vertical_step $die_width
place_row [pin_names $corner_pins] south [expr {$edge_channel / 2.0}] \
    $vertical_pin_layer $vertical_step $die_width

set unplaced [lsearch -all -inline -not [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : ""}
}] ""]
if {[llength $unplaced]} {
    error "floorplan: no place for pins $unplaced"
}

# guard region
# The guard gets an exclusive region in the middle of the spine, square and sized for its cells at
# guard_density, so that the B stepping can be placed inside it. Its flops count at the size of their
# scan twins, which replace them in the next stage.
set guard_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "$guard_instance/*"]
set guard_area 0.0
foreach name $guard_cells {
    set master [[$block findInst $name] getMaster]
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} [$master getName] -> flop]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set guard_area [expr {$guard_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set guard_side [expr {sqrt($guard_area / $guard_density)}]
set guard_box [lmap value [list \
    [expr {$die_width / 2.0 - $guard_side / 2.0}] [expr {$spine_middle - $guard_side / 2.0}] \
    [expr {$die_width / 2.0 + $guard_side / 2.0}] [expr {$spine_middle + $guard_side / 2.0}]] {
    expr {round($value * $dbu)}
}]
set region [odb::dbRegion_create $block guard]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$guard_box
set group [odb::dbGroup_create $region guard]
foreach name $guard_cells {
    $group addInst [$block findInst $name]
}
puts [format "floorplan: guard %d cells, %.0f um2, region %.1f um square" \
    [llength $guard_cells] $guard_area $guard_side]

# rows and taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# save
file mkdir $build/2_floorplan
write_db $build/2_floorplan/$top.odb
write_def $build/2_floorplan/$top.def
