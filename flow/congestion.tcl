# Trial global route on the tree stage's database: overflow, the horizontal cut across the spine and
# the spine's density along x

source flow/settings.tcl
set stage_input $build/6_cts/$top.odb
set ::clock_tree_built 1
set free_test_ports 1
source flow/load.tcl
set reports $build/trial
file mkdir $reports
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# global route as the route stage sets it up
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
write_guides $reports/$top.guide

# spine between the macro rows
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *MX* [$inst getOrient]] || [$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine_height [expr {($north_bottom - $south_top) / $dbu}]
puts [format "trial: spine %.1f um high, y %.1f to %.1f um" $spine_height [expr {$south_top / $dbu}] [expr {$north_bottom / $dbu}]]

# Supply on the horizontal layers: the tracks across the spine less the route stage's adjustment
set supply 0.0
foreach layer_name {met1 met3} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks 0
    foreach y [$grid getGridY] {
        if {$y > $south_top && $y < $north_bottom} {
            incr tracks
        }
    }
    set usable [expr {$tracks * (1.0 - [dict get $route_layer_adjustments $layer_name])}]
    dict set usable_tracks $layer_name $usable
    set supply [expr {$supply + $usable}]
}

# horizontal guides inside the spine, by layer
set guides [open $reports/$top.guide]
set spans {}
while {[gets $guides line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 4] in {met1 met3}} {
        lassign $line x0 y0 x1 y1 layer
        if {$y1 > $south_top && $y0 < $north_bottom && $x1 - $x0 > $y1 - $y0} {
            lappend spans [list $x0 $x1 $layer]
        }
    }
}
close $guides

# cut and density every 140 um along the spine
set step [expr {round(140.0 * $dbu)}]
set die_width [[$block getDieArea] xMax]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]]
    }
}
set table [open $reports/spine.tsv w]
puts $table "x_um\tmet1_wires\tmet3_wires\tcut_pct\tdensity_pct"
set worst_cut {0 0 0}
set densest {0 0}
set total_area 0.0
for {set x [expr {$step / 2}]} {$x < $die_width} {incr x $step} {
    set crossing {met1 0 met3 0}
    foreach span $spans {
        lassign $span x0 x1 layer
        if {$x0 < $x && $x1 > $x} {
            dict incr crossing $layer
        }
    }
    set area 0.0
    foreach cell $cells {
        if {abs([lindex $cell 0] - $x) <= $step / 2} {
            set area [expr {$area + [lindex $cell 1]}]
        }
    }
    set total_area [expr {$total_area + $area}]
    set wires [expr {[dict get $crossing met1] + [dict get $crossing met3]}]
    set cut [expr {100.0 * $wires / $supply}]
    set density [expr {100.0 * $area / ($step / $dbu * $spine_height)}]
    puts $table [format "%.0f\t%d\t%d\t%.1f\t%.1f" [expr {$x / $dbu}] [dict get $crossing met1] [dict get $crossing met3] $cut $density]
    if {$cut > [lindex $worst_cut 2]} {
        set worst_cut [list [expr {$x / $dbu}] $wires $cut]
    }
    if {$density > [lindex $densest 1]} {
        set densest [list [expr {$x / $dbu}] $density]
    }
}
close $table
puts [format "trial: supply %.0f met1 and met3 tracks across the spine (met1 %.0f, met3 %.0f)" \
    $supply [dict get $usable_tracks met1] [dict get $usable_tracks met3]]
puts [format "trial: worst cut at x %.0f um, %d wires, %.1f%% of the supply" {*}$worst_cut]
puts [format "trial: spine cells %.0f um2, %.1f%% on average, densest %.1f%% at x %.0f um" \
    $total_area [expr {100.0 * $total_area / ($die_width / $dbu * $spine_height)}] [lindex $densest 1] [lindex $densest 0]]
