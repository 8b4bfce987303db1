# C stepping of morlaix: the transposed dither as a metal-only change of the B stepping's layout,
# with spare cells alone. The session starts from the DEF, and every other net keeps its wiring.

source flow/settings.tcl
source flow/wiring.tcl
source flow/reach.tcl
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
read_liberty $slow_lib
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

# Each patch net's load against its driver's reach (flow/wiring.tcl): its pins' capacitance and a wire
# of the half perimeter of its pins, all at 1/0.85, since the patch nets are routed again from scratch.
# The repair of the base may have put a buffer far from the adders on a dither value net, so the group
# nearest the adders need not reach it: on B laid out on the mended base of release 1.8, dv_b[2] ran
# 387 um from group g15's mux2_2 to a clkbuf_16 and sign-off read 0.736 ns of slew at ss.
proc reach {master pin} {
    master_reach $master $pin
}
proc pin_cap {master pin} {
    set pins [get_lib_pins -quiet "*/$master/$pin"]
    if {![llength $pins]} {
        error "eco_c: no Liberty pin $master/$pin"
    }
    get_property [lindex $pins 0] capacitance
}
proc iterm_cap {iterm} {
    pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
}
proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}
# load in pF of a net with pins (capacitance) at places (dbu)
proc wire_load {places capacitance} {
    set xs [lsort -real [lmap place $places { lindex $place 0 }]]
    set ys [lsort -real [lmap place $places { lindex $place 1 }]]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
    expr {($capacitance + $::detour * $length * $::wire_cap) / $::reach_fraction}
}
# the kind and output pin of the patch cell that drives each target
set target_drivers {}
foreach {kind output inputs} $patch {
    if {[dict exists $targets $output]} {
        dict set target_drivers $output [list sky130_fd_sc_hd__$kind [expr {[string match inv* $kind] ? "Y" : "X"}]]
    }
}
# at most this many buffers relay one target
set relay_depth 3
set relay_master [lindex $spare_group_cells [expr {[lsearch -exact $spare_group_cells buf] + 1}]]
regsub {^sky130_fd_sc_hd__} $relay_master {} relay_kind
# the capacitance that each of the enable and column nets gains at the group
set gained {}
foreach {kind output inputs} $patch {
    dict for {pin signal} $inputs {
        if {$signal in {enable column_0 column_1}} {
            dict set gained $signal [expr {([dict exists $gained $signal] ? [dict get $gained $signal] : 0.0) +
                [pin_cap sky130_fd_sc_hd__$kind $pin]}]
        }
    }
}

# A group's plan: each target driven from the group, or through a free buffer of another group
# where its loads are beyond the patch cell's reach; and the enable and column nets with the group's
# pins added. Returns the plan's legs (net, driver, load, reach) and relays, or the leg that fails.
proc group_plan {group group_x group_y enable} {
    set legs {}
    set ::relays_taken {}
    set ::relay_of {}
    set group_place [list $group_x $group_y]
    dict for {output net} $::targets {
        lassign [dict get $::target_drivers $output] master pin
        set loads [loads $net]
        set places [lmap iterm $loads { iterm_place $iterm }]
        set capacitance [tcl::mathop::+ 0.0 {*}[lmap iterm $loads { iterm_cap $iterm }]]
        set direct [wire_load [concat [list $group_place] $places] $capacitance]
        set limit [reach $master $pin]
        if {$direct <= $limit} {
            lappend legs [list $output $master $direct $limit]
            continue
        }
        # the shortest chain of free buffers of other groups that keeps every leg within reach, and of
        # those the one whose worst leg is the smallest share of its reach
        set candidates {}
        foreach {other cells} $::free {
            if {$other eq $group || [llength [upper_layers [$::block findNet ${other}_lo]]]} continue
            foreach cell $cells {
                lassign $cell kind inst
                if {$kind eq $::relay_kind && $inst ni $::relays_taken} {
                    lappend candidates $inst
                }
            }
        }
        set relay_reach [reach $::relay_master X]
        set relay_cap [pin_cap $::relay_master A]
        # chains: {worst share, cells, legs}, extended a buffer at a time
        set chains [list [list 0.0 {} {}]]
        set best ""
        for {set depth 0} {$depth <= $::relay_depth && $best eq ""} {incr depth} {
            set longer {}
            foreach chain $chains {
                lassign $chain worst cells chain_legs
                if {[llength $cells]} {
                    set from [iterm_place [[lindex $cells end] findITerm X]]
                    set from_master $::relay_master
                    set from_reach $relay_reach
                } else {
                    set from $group_place
                    set from_master $master
                    set from_reach $limit
                }
                set last [wire_load [concat [list $from] $places] $capacitance]
                if {$last <= $from_reach} {
                    set share [expr {max($worst, $last / $from_reach)}]
                    if {$best eq "" || $share < [lindex $best 0]} {
                        set best [list $share $cells [concat $chain_legs [list [list $from_master $last $from_reach]]]]
                    }
                }
                foreach inst $candidates {
                    if {$inst in $cells} continue
                    set leg [wire_load [list $from [iterm_place [$inst findITerm A]]] $relay_cap]
                    if {$leg <= $from_reach} {
                        set share [expr {max($worst, $leg / $from_reach)}]
                        # one chain for each last buffer, the one with the smallest worst share
                        if {![dict exists $longer $inst] || $share < [lindex [dict get $longer $inst] 0]} {
                            dict set longer $inst [list $share [concat $cells [list $inst]] \
                                [concat $chain_legs [list [list $from_master $leg $from_reach]]]]
                        }
                    }
                }
            }
            set chains [dict values $longer]
        }
        if {$best eq "" || [llength [lindex $best 1]] == 0} {
            return [list fail [format "%s: %.4f pF against %.4f pF of %s, and no chain of up to %d free buffers relays it" \
                $output $direct $limit $master $::relay_depth]]
        }
        lassign $best share cells chain_legs
        lappend ::relays_taken {*}$cells
        dict set ::relay_of $output $cells
        set names [concat [list "patch cell"] [lmap inst $cells { $inst getName }]]
        foreach leg $chain_legs name $names {
            lassign $leg leg_master load leg_reach
            lappend legs [list "$output from $name" $leg_master $load $leg_reach]
        }
        continue
    }
    foreach signal {enable column_0 column_1} net [list $enable $::column_0 $::column_1] {
        set driver [$net getFirstOutput]
        set iterms [$net getITerms]
        set places [concat [list $group_place] [lmap iterm $iterms { iterm_place $iterm }]]
        set capacitance [tcl::mathop::+ 0.0 {*}[lmap iterm $iterms { expr {[$iterm isInputSignal] ? [iterm_cap $iterm] : 0.0} }]]
        set capacitance [expr {$capacitance + [dict get $::gained $signal]}]
        set master [[$driver getInst] getMaster]
        set pin [[$driver getMTerm] getName]
        set limit [reach [$master getName] $pin]
        set load [wire_load $places $capacitance]
        if {$load > $limit} {
            return [list fail [format "%s: %.4f pF against %.4f pF of %s" [plain [$net getName]] $load $limit [$master getName]]]
        }
        lappend legs [list [plain [$net getName]] [$master getName] $load $limit]
    }
    list ok $legs $::relays_taken
}

# The group is the nearest to the adder inputs whose every leg is within reach; the dither enable is
# taken from its buffered copy nearest the group.
proc driver_place {net} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    list $x $y
}
set enable_copies [buffered_copies $dither_enable]
set group ""
foreach entry $within {
    lassign $entry candidate candidate_distance cost candidate_x candidate_y
    set enable ""
    set nearest 1e18
    foreach net $enable_copies {
        lassign [driver_place $net] px py
        if {hypot($candidate_x - $px, $candidate_y - $py) < $nearest} {
            set nearest [expr {hypot($candidate_x - $px, $candidate_y - $py)}]
            set enable $net
        }
    }
    set result [group_plan $candidate $candidate_x $candidate_y $enable]
    if {[lindex $result 0] ne "ok"} {
        puts [format "eco_c: group %s, %.1f um from the adder inputs, left out: %s" $candidate $candidate_distance [lindex $result 1]]
        continue
    }
    lassign $result status legs relays
    lassign $entry group group_distance cost group_x group_y
    break
}
if {$group eq ""} {
    error "eco_c: no spare group within $spare_reach um reaches every load of the patch"
}
puts [format "eco_c: group %s, %.1f um from the adder inputs, the enable from %s" $group $group_distance [plain [$enable getName]]]
set plan_file [open $reports/plan.txt w]
puts $plan_file "leg\tdriver\tload_pf\treach_pf\tshare"
foreach leg $legs {
    lassign $leg name master load limit
    set line [format "%s\t%s\t%.4f\t%.4f\t%.2f" $name $master $load $limit [expr {$load / $limit}]]
    puts $plan_file $line
    puts "eco_c: leg $line"
}
close $plan_file

# netlist edit
set signals [dict create enable $enable column_0 $column_0 column_1 $column_1]
set patch_nets [list $enable $column_0 $column_1 [$block findNet "${group}_lo"]]
foreach {kind output inputs} $patch {
    set entry [lsearch -inline -index 0 [dict get $free $group] $kind]
    set cell [lindex $entry 1]
    dict set free $group [lsearch -all -inline -not -exact [dict get $free $group] $entry]
    if {[dict exists $targets $output] && [dict exists $relay_of $output]} {
        # the patch cell drives the first relay buffer, and the last drives the target
        set net [dict get $targets $output]
        set chain [dict get $relay_of $output]
        set old [$net getFirstOutput]
        puts "eco_c: [plain [$net getName]] from [[lindex $chain end] getName], relaying [$cell getName], no longer from [[$old getInst] getName]"
        $old disconnect
        set stem eco_c_[string trim [regsub -all {\W+} [lindex [split $output .] end] _] _]
        foreach relay [lreverse $chain] index [lreverse [lsearch -all $chain *]] {
            [$relay getFirstOutput] connect $net
            lappend patch_nets $net [$block findNet "[group_of [$relay getName]]_lo"]
            set net [odb::dbNet_create $block "${stem}_relay$index"]
            set input [$relay findITerm A]
            $input disconnect
            $input connect $net
            puts "eco_c: uses [$relay getName] ($relay_kind)"
        }
    } elseif {[dict exists $targets $output]} {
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
