# C stepping of morlaix: the transposed dither as a metal-only change of the B stepping's layout,
# with spare cells alone. The session starts from the DEF, and every other net keeps its wiring.

source flow/settings.tcl
source flow/wiring.tcl
if {![info exists start_def]} {
    set start_def build/eco/$top.def
    set c_build build/eco_c
}
set reports $c_build/reports
file mkdir $reports

set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $start_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
    string map {\\ ""} $name
}

proc find_net {name} {
    foreach net [$::block getNets] {
        if {[plain [$net getName]] eq $name} {
            return $net
        }
    }
    error "eco_c: no net $name"
}

proc register_output {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            return [[$inst findITerm Q] getNet]
        }
    }
    error "eco_c: no register $pattern"
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc loads {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""
}

# patch points: the dither value bits that differ, and the signals that make them
set dither_enable [register_output {u_scaler.stage_dither?10?$*}]
set column_0 [register_output {u_scaler.dither_column?10??0?$*}]
set column_1 [register_output {u_scaler.dither_column?10??1?$*}]
set targets {}
foreach bit {u_scaler.dv_a[2] u_scaler.dv_a[0] u_scaler.dv_b[2] u_scaler.dv_b[0]} {
    dict set targets $bit [find_net $bit]
}
set target_loads [concat {*}[lmap net [dict values $targets] { loads $net }]]
lassign [centre $target_loads] patch_x patch_y
puts [format "eco_c: %d adder inputs around (%.1f, %.1f) um" [llength $target_loads] [expr {$patch_x / $dbu}] [expr {$patch_y / $dbu}]]

# Groups whose cells the router found shut in by the wiring around them, on an earlier try of this
# change (eco/stepping_c.mk)
set shut_groups [expr {[info exists ::env(ECO_C_SHUT_GROUPS)] ? $::env(ECO_C_SHUT_GROUPS) : {}}]

# Spare groups: a cell is free while every input is on its group's tie net.
proc group_of {name} {
    regexp {^(spare_g\d+)_} $name -> group
    return $group
}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name] || [string match *_tie $name]} continue
    set tie [$block findNet "[group_of $name]_lo"]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            set used 1
        }
    }
    if {!$used} {
        regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
        dict lappend free [group_of $name] [list $kind $inst]
    }
}

# The patch, by function, in one group. A group has one and2 and one mux2, so the first pixel's bit 0
# and the second's take a nand2 and an inverter each.
#   dv_a[2] = D & c0          and2
#   dv_b[2] = D & ~c0         mux2 (S = c0, A0 = D, A1 tied low)
#   parity  = c0 ^ c1         xor2
#   dv_a[0] = D & c1          nand2, inv
#   dv_b[0] = D & parity      nand2, inv
set patch {
    and2_2 u_scaler.dv_a[2] {A enable B column_0}
    mux2_2 u_scaler.dv_b[2] {S column_0 A0 enable}
    xor2_2 parity {A column_0 B column_1}
    nand2_2 first_bit0_n {A enable B column_1}
    inv_2 u_scaler.dv_a[0] {A first_bit0_n}
    nand2_2 second_bit0_n {A enable B parity}
    inv_2 u_scaler.dv_b[0] {A second_bit0_n}
}
set needed {}
foreach {kind output inputs} $patch {
    dict incr needed $kind
}

# The group is the one nearest the adder inputs, which its outputs drive, and the dither enable is
# taken from its buffered copy nearest the group. The column and enable registers have the drive to
# reach it (route stage).
proc driver_place {net} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    list $x $y
}
set enable_copies [buffered_copies $dither_enable]
set distances {}
dict for {group cells} $free {
    set kinds {}
    foreach cell $cells {
        dict incr kinds [lindex $cell 0]
    }
    set enough 1
    dict for {kind count} $needed {
        if {![dict exists $kinds $kind] || [dict get $kinds $kind] < $count} {
            set enough 0
        }
    }
    if {!$enough} continue
    if {[llength [upper_layers [$block findNet ${group}_lo]]]} {
        puts "eco_c: $group left out, its tie net runs on met4"
        continue
    }
    if {$group in $shut_groups} {
        puts "eco_c: $group left out, a pin of it had no access in an earlier try"
        continue
    }
    lassign [centre [concat {*}[lmap cell $cells { [lindex $cell 1] getITerms }]]] x y
    set cost [expr {hypot($x - $patch_x, $y - $patch_y)}]
    lappend distances [list $group [expr {hypot($x - $patch_x, $y - $patch_y) / $dbu}] [expr {$cost / $dbu}] $x $y]
}
set distances [lsort -real -index 2 $distances]
set within {}
foreach entry $distances {
    if {[lindex $entry 1] <= $spare_reach} {
        lappend within $entry
    }
}
puts "eco_c: [llength $within] spare groups with the patch's cells free within $spare_reach um of the adder inputs"
if {![llength $within]} {
    error "eco_c: no spare group with the patch's cells within $spare_reach um"
}
lassign [lindex $within 0] group group_distance cost group_x group_y
set enable ""
set nearest 1e18
foreach net $enable_copies {
    lassign [driver_place $net] px py
    if {hypot($group_x - $px, $group_y - $py) < $nearest} {
        set nearest [expr {hypot($group_x - $px, $group_y - $py)}]
        set enable $net
    }
}
puts [format "eco_c: group %s, %.1f um from the adder inputs, the enable from %s" $group $group_distance [plain [$enable getName]]]

# netlist edit
set signals [dict create enable $enable column_0 $column_0 column_1 $column_1]
set patch_nets [list $enable $column_0 $column_1 [$block findNet "${group}_lo"]]
foreach {kind output inputs} $patch {
    set entry [lsearch -inline -index 0 [dict get $free $group] $kind]
    set cell [lindex $entry 1]
    dict set free $group [lsearch -all -inline -not -exact [dict get $free $group] $entry]
    if {[dict exists $targets $output]} {
        set net [dict get $targets $output]
        set old [$net getFirstOutput]
        puts "eco_c: [plain [$net getName]] from [$cell getName], no longer from [[$old getInst] getName]"
        $old disconnect
    } else {
        set net [odb::dbNet_create $block "eco_c_$output"]
        dict set signals $output $net
    }
    [$cell getFirstOutput] connect $net
    dict for {pin signal} $inputs {
        set iterm [$cell findITerm $pin]
        $iterm disconnect
        $iterm connect [dict get $signals $signal]
    }
    lappend patch_nets $net
    puts "eco_c: uses [$cell getName] ($kind)"
}
set patch_nets [lsort -unique $patch_nets]

# Every patch net must be free of met4 and met5 in the start layout, since its old wiring goes.
foreach net $patch_nets {
    set layers [upper_layers $net]
    if {[llength $layers]} {
        error "eco_c: [plain [$net getName]] has wiring on [join $layers {, }] in the B stepping"
    }
}

# route the patch on met1 to met3, every other wire held
set held [route_alone $patch_nets $metal_change_layers $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "eco_c: $held nets held, $antennas antenna violations"
foreach net $patch_nets {
    if {[llength [upper_layers $net]]} {
        error "eco_c: [plain [$net getName]] was routed above met3"
    }
}
puts "eco_c: [llength $patch_nets] nets rerouted: [join [lmap net $patch_nets { plain [$net getName] }] {, }]"

set fill_masters [lsort -unique [lmap pattern $fill_cells { string map {* ""} $pattern }]]
write_def $c_build/$top.def
write_db $c_build/$top.odb
write_verilog -remove_cells [concat $fill_masters $tap_cell] $c_build/$top.v
