# S-A1 stepping of morlaix: VS_LOW planned against S's spare cells on S's routed layout. Writes the patch
# plan, the net edits for the wiring steps and the map of the spare flops to their RTL registers. Nothing
# is changed here.

source flow/settings.tcl
source flow/wiring.tcl
source flow/reach.tcl
set sa1_build build/eco_sa1
if {[info exists ::env(SA1_BUILD)]} {
    set sa1_build $::env(SA1_BUILD)
}
set start_def $build/8_final/$top.def
set reports $sa1_build/reports
file mkdir $reports

set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set slow_corner ss_100C_1v60
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$slow_corner.lib
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_def $start_def
read_spef $build/8_final/clocks/$slow_corner.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/morlaix.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
    string map {\\ ""} $name
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}
set net_names {}
foreach net [$block getNets] {
    dict set net_names [plain [$net getName]] $net
}

proc instance {pattern} {
    set found [lsearch -all -inline -glob [dict keys $::instances] $pattern]
    if {[llength $found] != 1} {
        error "eco_sa1: [llength $found] instances match $pattern"
    }
    dict get $::instances [lindex $found 0]
}

proc named_net {name} {
    if {![dict exists $::net_names $name]} {
        error "eco_sa1: no net $name"
    }
    dict get $::net_names $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_sa1: [plain [$inst getName]]/$pin is unconnected"
    }
    return $net
}

proc place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc inst_place {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [inst_place $inst] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc driver {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        error "eco_sa1: [plain [$net getName]] has no driver"
    }
    return $output
}

proc master_of {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    return $kind
}

# Each driver's reach (flow/wiring.tcl) against the load it sees with the patch: a new net's pin
# spread, or a branch from the nearest pin the net keeps.
proc reach {inst pin} {
    master_reach [[$inst getMaster] getName] $pin
}
proc lib_pin_cap {inst pin} {
    get_property [get_lib_pins "*/[[$inst getMaster] getName]/$pin"] capacitance
}
proc net_cap {net} {
    sta::with_output_to_variable text { report_net -digits 5 [get_nets [$net getName]] }
    if {![regexp {Total capacitance:\s+([\d.]+)} $text -> total]} {
        error "eco_sa1: no capacitance reported for [plain [$net getName]]"
    }
    return $total
}

# patch points in S's database, each with the structure the patch relies on
set frame_start [instance {u_video_in.s1_frame_start$*}]
set frame_term [driver [pin_net $frame_start D]]
set frame_gate [$frame_term getInst]
# The term may read the registered sync through repair's buffers.
set sync_source [pin_net $frame_gate A]
while {[regexp {^(clk)?buf_\d+$} [master_of [[driver $sync_source] getInst]]]} {
    set sync_source [pin_net [[driver $sync_source] getInst] A]
}
if {![string match nor2b_* [master_of $frame_gate]] || [plain [$sync_source getName]] ne "u_video_in.s1_vs"} {
    error "eco_sa1: the frame-start term is no nor2b of the registered sync"
}
set sync_registered [pin_net $frame_gate A]
set sync_in [pin_net $frame_gate B_N]
set sync_inverted ""
foreach iterm [$sync_registered getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(clk)?inv_\d+$} [master_of $inst]]} {
        set sync_inverted [pin_net $inst Y]
    }
}
# Where synthesis left no inverter on the registered sync, a spare inverter of the frame group makes one.
set sync_inverter ""

# CONTROL's select and write data: both CONTROL bits' next-state gates read one net and its inverted
# copy, and one of the two is the address decode.
set control_run [instance {u_ring.u_settings.stage_run$*}]
set control_dither [instance {u_ring.u_settings.stage_dither$*}]
set common {}
foreach register [list $control_run $control_dither] {
    set gate [[driver [pin_net $register D]] getInst]
    set read {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set read [$iterm getNet] 1
        }
    }
    lappend common [dict keys $read]
}
set shared {}
foreach net [lindex $common 0] {
    if {$net in [lindex $common 1]} {
        lappend shared $net
    }
}
# Each shared net with an inverter on it, and that inverter's output. Where the gates read both the
# select and its inverted copy, the pair whose output is shared too is the one.
set inverted_pairs {}
foreach net $shared {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(clk)?inv_\d+$} [master_of [$iterm getInst]]]} {
            lappend inverted_pairs [list $net [pin_net [$iterm getInst] Y]]
        }
    }
}
if {[llength $shared] > 1} {
    set inverted_pairs [lsearch -all -inline -not [lmap pair $inverted_pairs {
        expr {[lindex $pair 1] in $shared ? $pair : ""}
    }] ""]
}
set control_inverter ""
set control_hold ""
if {[llength $shared] == 1 && ![llength $inverted_pairs]} {
    # Both gates read one net and no inverted copy of it: the decode, or the hold that is its inverse
    # (on S's layout of the kept stage 8 products, an a32o's B2 beside a copy of the register's output).
    # Which one follows below, once copies of a net can be found.
    set control_select ""
    set control_address [lindex $shared 0]
} elseif {[llength $shared] == 0 || [llength $shared] > 2 || [llength [lsort -unique [lmap pair $inverted_pairs { lindex $pair 0 }]]] != 1} {
    error "eco_sa1: [llength $shared] nets common to CONTROL's next-state gates, [llength $inverted_pairs] inverted"
} else {
    lassign [lindex $inverted_pairs 0] control_select control_address
}
# Which of the two decodes the address, from the Liberty function of the run bit's next-state gate: with
# the decode high the register takes its write data, and with it low it holds. On S's layout of the
# mended RTL of release 1.8 the shared net was the decode, where on earlier layouts its inverted copy was.
set run_gate [driver [pin_net $control_run D]]
set run_q [pin_net $control_run Q]
proc run_next {select q data} {
    set inputs {}
    foreach iterm [[$::run_gate getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq $::control_select} {
            set bit $select
        } elseif {$net eq $::control_address} {
            set bit [expr {!$select}]
        } elseif {$net eq $::run_q} {
            set bit $q
        } else {
            set bit $data
        }
        lappend inputs "[[$iterm getMTerm] getName]=$bit"
    }
    set output "[[[$::run_gate getInst] getMaster] getName]/[[$::run_gate getMTerm] getName]"
    exec $::python flow/gate_value.py --liberty $::slow_lib $output {*}$inputs
}
set follows {}
foreach select [expr {$control_select eq "" ? {} : {0 1}}] {
    set takes [expr {[run_next $select 0 1] == 1 && [run_next $select 1 0] == 0}]
    set holds [expr {[run_next $select 0 1] == 0 && [run_next $select 1 0] == 1}]
    if {$takes == $holds} {
        error "eco_sa1: the run bit's next-state gate neither takes nor holds with CONTROL's select at $select"
    }
    if {$takes} {
        lappend follows $select
    }
}
if {$control_select eq ""} {
    # classified below
} elseif {$follows eq {1}} {
    lassign [list $control_address $control_select] control_select control_address
} elseif {$follows ne {0}} {
    error "eco_sa1: no address decode among [plain [$control_select getName]] and its inverted copy"
}
# Copies of a net's value behind buffers and pairs of inverters
proc value_copies {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        if {!$inverted} {
            lappend found $current
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            set kind [master_of $inst]
            if {[regexp {^(clk)?buf_\d+$} $kind]} {
                lappend queue [list [pin_net $inst X] $inverted]
            } elseif {[regexp {^(clk)?inv_\d+$} $kind]} {
                lappend queue [list [pin_net $inst Y] [expr {!$inverted}]]
            }
        }
    }
    return $found
}
set write_data [value_copies [named_net {u_ring.u_packet.data_1[2]}]]

# The one shared net: with it at a level where the run bit's next-state gate gives the register's own
# output for either value, every other input low, it holds there. Held high, it is the hold, and a spare
# inverter of the ring group makes the decode; held low, it is the decode.
if {$control_select eq ""} {
    set run_copies [value_copies $run_q]
    proc run_gate_at {select q} {
        set inputs {}
        foreach iterm [[$::run_gate getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set bit [expr {$net eq $::control_address ? $select : ($net in $::run_copies ? $q : 0)}]
            lappend inputs "[[$iterm getMTerm] getName]=$bit"
        }
        exec $::python flow/gate_value.py --liberty $::slow_lib \
            "[[[$::run_gate getInst] getMaster] getName]/[[$::run_gate getMTerm] getName]" {*}$inputs
    }
    set holds {}
    foreach level {0 1} {
        if {[run_gate_at $level 0] == 0 && [run_gate_at $level 1] == 1} {
            lappend holds $level
        }
    }
    if {$holds eq {1}} {
        set control_hold $control_address
        set control_address ""
        puts [format "eco_sa1: CONTROL's hold is %s, a spare inverter makes the decode" [plain [$control_hold getName]]]
    } elseif {$holds ne {0}} {
        error "eco_sa1: [plain [$control_address getName]], the one net of CONTROL's select, holds the run bit at levels {$holds}"
    }
}
if {$control_address ne ""} {
    puts [format "eco_sa1: CONTROL's address decode is %s" [plain [$control_address getName]]]
}

# Read-back: the stage 2 data register's bit 2 takes the read data while the register read select
# is high. S keeps that select as a net of its own, and a spare inverter gives its inverted copy
# where synthesis left none.
set read_register [instance {u_ring.u_packet.data\[2\]\[2\]$*}]
set read_next [pin_net $read_register D]
set read_select [named_net u_ring.u_packet.register_fill]
set read_select_inverted ""
foreach iterm [$read_select getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(clk)?inv_\d+$} [master_of [$iterm getInst]]]} {
        set read_select_inverted [pin_net [$iterm getInst] Y]
    }
}
set read_inverter ""

set active_registers [lmap name [lsearch -all -inline -glob [dict keys $instances] {u_ring.u_active.set_*$*}] {
    dict get $instances $name
}]
set control_registers [list $control_run $control_dither]
set active_gate_register [instance {u_ring.u_active.set_dither$*}]

# Nets whose wiring the router moved in an earlier round of the wiring step (flow/def_branch.py and
# the make rule keep the list) are not taken where another copy serves.
set avoided {}
if {[file exists $sa1_build/avoid.txt]} {
    set file [open $sa1_build/avoid.txt]
    set avoided [split [string trim [read $file]] "\n"]
    close $file
}

# Spare groups: a cell is free while every input is on its group's tie net. A group whose rejoined tie
# net broke a spacing rule in an earlier round is left out.
proc group_of {name} {
    regexp {^(spare_g\d+)_} $name -> group
    return $group
}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name] || [string match *_tie $name] || [group_of $name] in $avoided} continue
    set tie [$block findNet "[group_of $name]_lo"]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            set used 1
        }
    }
    if {!$used} {
        regsub {_\d+$} [master_of $inst] {} kind
        dict lappend free [group_of $name] [list $kind $inst]
    }
}

proc take {group kind} {
    set cells [dict get $::free $group]
    set index [lsearch -index 0 $cells $kind]
    if {$index < 0} {
        error "eco_sa1: no free $kind in $group"
    }
    dict set ::free $group [lreplace $cells $index $index]
    lindex $cells $index 1
}

proc group_centre {group} {
    centre [lmap cell [dict get $::free $group] { lindex $cell 1 }]
}

# the group nearest a place with the given cells free, within the spare reach
proc nearest_group {target kinds {excluded {}}} {
    set best ""
    set best_distance 1e9
    dict for {group cells} $::free {
        if {$group in $excluded} continue
        set have [lmap cell $cells { lindex $cell 0 }]
        set enough 1
        foreach kind $kinds {
            set index [lsearch $have $kind]
            if {$index < 0} {
                set enough 0
                break
            }
            set have [lreplace $have $index $index]
        }
        if {!$enough} continue
        set d [distance [group_centre $group] $target]
        if {$d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    if {$best eq "" || $best_distance > $::spare_reach} {
        error "eco_sa1: no group with [join $kinds {, }] within $::spare_reach um of $target"
    }
    return $best
}

# The patch, by function, in four places:
#   ring node      staging bit: flop D = at 0x01 ? write data : bit (mux2)
#   read-back      bit 2 next = next | (read select & at 0x01 & bit) (nand2, nor2, or2), beside the
#                  stage 2 data register, since its next-state gate may be too weak to reach further
#   active         active bit:  flop D = staging bit & pixel reset (and2), on the settings' gated clock
#   frame start    flop D = polarity ? ~vin_vs & s1_vs : vin_vs & ~s1_vs (and2, nor2, mux2). The
#                  nor2b that formed the rising term is left with no load, since its drive does not
#                  reach the group.
set ring_group [nearest_group [centre $control_registers] [expr {$control_hold eq "" ? {sdfxtp mux2} : {sdfxtp mux2 inv}}]]
set active_group [nearest_group [centre $active_registers] {sdfxtp and2} [list $ring_group]]
# A group with a free inverter is taken where one is near enough, since the inverted copy that
# synthesis left may stand too far from the group for its drive (200 um on S's layout of release 1.7,
# relayed through three buffers whose last leg sign-off read at 0.616 ns of slew).
if {[catch {nearest_group [inst_place $read_register] {nand2 nor2 or2 inv}} read_group]} {
    if {$read_select_inverted eq ""} {
        error $read_group
    }
    set read_group [nearest_group [inst_place $read_register] {nand2 nor2 or2}]
}

foreach {role group} [list ring $ring_group active $active_group read $read_group] {
    lassign [group_centre $group] x y
    puts [format "eco_sa1: %s cells from %s at (%.1f, %.1f) um" $role $group $x $y]
}
set staging [take $ring_group sdfxtp]
set hold_mux [take $ring_group mux2]
if {$control_hold ne ""} {
    set control_inverter [take $ring_group inv]
}
set read_nand [take $read_group nand2]
set read_nor [take $read_group nor2]
set read_or [take $read_group or2]
if {$read_select_inverted eq ""} {
    set read_inverter [take $read_group inv]
}
set active [take $active_group sdfxtp]
set reset_and [take $active_group and2]

# The pixel reset that clears the active settings, from the active register nearest the gate
proc nearest {insts target} {
    set best ""
    set best_distance 1e9
    foreach inst $insts {
        set d [distance [inst_place $inst] $target]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}
# The pixel reset that clears the active settings, from the active register nearest the gate whose
# reset net has no met4 wiring and is not avoided
set candidates {}
foreach inst $active_registers {
    if {[$inst findITerm RESET_B] eq "NULL"} continue
    set net [pin_net $inst RESET_B]
    if {[plain [$net getName]] in $avoided || [llength [upper_layers $net]]} continue
    lappend candidates [list $inst [distance [inst_place $inst] [inst_place $reset_and]]]
}
if {![llength $candidates]} {
    error "eco_sa1: no reset copy for the active bit's gate"
}
set reset_register [lindex [lsort -real -index 1 $candidates] 0 0]
set reset_net [pin_net $reset_register RESET_B]
# The write data bit from its copy nearest the hold mux among those with no wiring on met4, whose
# branch the router could not add without routing the net anew
set write_bit [lindex [lsort -real -index 1 [lmap net $write_data {
    if {[llength [upper_layers $net]] || [plain [$net getName]] in $avoided} continue
    list $net [distance [place [driver $net]] [inst_place $hold_mux]]
}]] 0 0]

# Leaves: the gated clocks of CONTROL's and the active settings' registers. Each flop joins the
# nearest leaf of its gate whose latest arrival at ss leaves the margin below the insertion limit.
set leaf_margin 0.1
proc gate_leaves {register} {
    set gate_net [pin_net $register CLK]
    set gate [[driver $gate_net] getInst]
    regsub {_copy\d+$} [plain [$gate getName]] {} stem
    set leaves {}
    foreach name [lsearch -all -inline -glob [dict keys $::instances] "${stem}*"] {
        set inst [dict get $::instances $name]
        if {[regexp $::clock_gate_pattern [[$inst getMaster] getName]] && [$inst findITerm GCLK] ne "NULL"} {
            lappend leaves [pin_net $inst GCLK]
        }
    }
    return $leaves
}
proc leaf_figures {net} {
    set latest 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    list $sinks $latest
}
# The typical corner's slew at each leaf of S, from the leaf report, and the rise the flop and its
# branch would add there, from the driver's Liberty table
set typical_corner_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$typical_corner.lib
set typical_leaves {}
set leaf_file [open $sa1_build/leaves_s_$typical_corner.tsv]
foreach line [split [read $leaf_file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "leaf\t*" $line]} continue
    lassign [split $line "\t"] name sinks load slew latest
    dict set typical_leaves $name [list $load $slew]
}
close $leaf_file
set slew_margin 0.010
proc typical_transition {inst pin load} {
    set line [exec $::python flow/drive_reach.py --liberty $::typical_corner_lib --slew 0.1 --transition $load \
        "[[$inst getMaster] getName]/$pin"]
    lindex [split $line "\t"] 1
}
proc choose_leaf {register flop} {
    set best ""
    set best_distance 1e9
    foreach net [gate_leaves $register] {
        lassign [leaf_figures $net] sinks latest
        set near 1e9
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set near [expr {min($near, [distance [place $iterm] [inst_place $flop]])}]
            }
        }
        set name [plain [$net getName]]
        if {![dict exists $::typical_leaves $name]} {
            error "eco_sa1: leaf $name is not in the typical leaf report"
        }
        lassign [dict get $::typical_leaves $name] load slew
        set added [expr {[lib_pin_cap $flop CLK] + $::detour * $near * $::wire_cap}]
        set output [$net getFirstOutput]
        set rise [expr {[typical_transition [$output getInst] [[$output getMTerm] getName] [expr {$load + $added}]] -
            [typical_transition [$output getInst] [[$output getMTerm] getName] $load]}]
        set predicted [expr {$slew + $rise}]
        lappend ::leaf_table [list $name $sinks $latest $slew $predicted $near]
        if {$latest + $::leaf_margin > $::clock_insertion_limit || $name in $::avoided} continue
        if {$predicted > $::clock_typical_slew_limit - $::slew_margin} continue
        if {$near < $best_distance} {
            set best $net
            set best_distance $near
        }
    }
    if {$best eq ""} {
        foreach entry [lsort -real -index 5 $::leaf_table] {
            puts [format "eco_sa1: leaf %s, %d sinks, latest %.3f ns, slew %.3f ns, with the flop %.3f ns, %.0f um" {*}$entry]
        }
        error "eco_sa1: no leaf with room for [plain [$flop getName]]"
    }
    return $best
}
set leaf_table {}
set staging_leaf [choose_leaf $control_run $staging]
set active_leaf [choose_leaf $active_gate_register $active]

# Scan: each flop goes into the link nearest it whose both ends are on the same gate's leaves. The
# link is cut at the next register's scan input.
proc link_source {net} {
    set inst [[driver $net] getInst]
    while {[regexp {^(clk)?buf_\d+$|^dlygate} [master_of $inst]]} {
        set output [[pin_net $inst A] getFirstOutput]
        if {$output eq "NULL"} {
            return ""
        }
        set inst [$output getInst]
    }
    return $inst
}
proc choose_link {leaves flop} {
    set best ""
    set best_cost 1e9
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            set next [$iterm getInst]
            if {![$iterm isInputSignal] || [$next findITerm SCD] eq "NULL" || [string match spare_* [$next getName]]} continue
            set link [pin_net $next SCD]
            if {[$link getFirstOutput] eq "NULL" || [plain [$link getName]] in $::avoided} continue
            set source [link_source $link]
            if {$source eq "" || [$source findITerm CLK] eq "NULL" || [pin_net $source CLK] ni $leaves} continue
            set cost [expr {[distance [inst_place $next] [inst_place $flop]] + [distance [place [driver $link]] [inst_place $flop]]}]
            if {$cost < $best_cost} {
                set best $next
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco_sa1: no scan link on the leaves of [plain [$flop getName]]"
    }
    return $best
}
set staging_next [choose_link [gate_leaves $control_run] $staging]
set active_next [choose_link [gate_leaves $active_gate_register] $active]

# Pins that existing nets lose: every input of the spares used leaves its tie net, and the
# registers whose inputs the patch takes over.
set lost {}
proc lose {inst pin} {
    dict lappend ::lost [pin_net $inst $pin] [list $inst $pin]
}
proc kept_pins {net} {
    set kept {}
    foreach iterm [$net getITerms] {
        set pair [list [$iterm getInst] [[$iterm getMTerm] getName]]
        if {[dict exists $::lost $net] && $pair in [dict get $::lost $net]} continue
        lappend kept $iterm
    }
    return $kept
}
proc nearest_pin {iterms at} {
    set best ""
    set best_distance 1e9
    foreach iterm $iterms {
        set d [distance [place $iterm] $at]
        if {$d < $best_distance} {
            set best $iterm
            set best_distance $d
        }
    }
    list $best $best_distance
}
proc pin_place {pair} {
    lassign $pair inst pin
    place [$inst findITerm $pin]
}

# A source is an existing net or a new net's driving pin {inst pin}.
proc is_existing {source} {
    expr {[llength $source] == 1}
}
proc source_driver {source} {
    if {[is_existing $source]} {
        set output [driver $source]
        return [list [$output getInst] [[$output getMTerm] getName]]
    }
    return $source
}
proc load_of {source sinks} {
    set load 0.0
    if {[is_existing $source]} {
        set load [net_cap $source]
        set kept [kept_pins $source]
        if {[dict exists $::lost $source]} {
            foreach pair [dict get $::lost $source] {
                lassign [nearest_pin $kept [pin_place $pair]] iterm d
                set load [expr {$load - [lib_pin_cap {*}$pair] - $::detour * $d * $::wire_cap}]
            }
        }
        # branches in order of their length, each from the nearest pin kept or already reached
        set reached [lmap iterm $kept { place $iterm }]
        set left $sinks
        while {[llength $left]} {
            set best_index 0
            set best_distance 1e9
            foreach pair $left index [lsearch -all $left *] {
                foreach point $reached {
                    set d [distance [pin_place $pair] $point]
                    if {$d < $best_distance} {
                        set best_index $index
                        set best_distance $d
                    }
                }
            }
            set pair [lindex $left $best_index]
            set left [lreplace $left $best_index $best_index]
            lappend reached [pin_place $pair]
            set load [expr {$load + ([lib_pin_cap {*}$pair] + $::detour * $best_distance * $::wire_cap) / $::reach_fraction}]
        }
        return $load
    }
    set xs {}
    set ys {}
    foreach pair [concat [list $source] $sinks] {
        lassign [pin_place $pair] x y
        lappend xs $x
        lappend ys $y
    }
    foreach pair $sinks {
        set load [expr {$load + [lib_pin_cap {*}$pair]}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    expr {($load + $::detour * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) * $::wire_cap) / $::reach_fraction}
}

# Each signal of the patch, with a spare buffer where a leg is beyond its driver's reach: sinks
# within 80 um of the driver stay on it, and the others are reached through the free buffer that
# comes nearest them while the leg to it stays within reach, as often as needed.
set near_radius 80.0
# Relay cells, each with its output pin and whether it inverts. A group has one buffer, so its delay
# cell and its two inverters relay too: every leg of the patch has room for their delay, and a chain
# keeps its polarity by an even count of inverters. On S's placement of the mended RTL the active bit
# reached the frame start's group only through an inverter's longer reach.
set relay_kinds {buf X 0 dlygate4sd3 X 0 inv Y 1}

# The chains of free relay cells from a source, by the fewest hops, every leg within its driver's
# reach: a dict from each reached driver, with the parity of its chain, to the chain's hops
proc relay_chains {source near} {
    set chains [dict create [list $source 0] {}]
    set frontier [list [list $source 0 {}]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry current parity hops
            lassign [source_driver $current] inst pin
            set legs [expr {[llength $hops] ? {} : $near}]
            foreach {relay_kind output inverting} $::relay_kinds {
                dict for {group cells} $::free {
                    foreach cell $cells {
                        lassign $cell kind relay
                        if {$kind ne $relay_kind || [lsearch -exact -index 2 $hops $relay] >= 0} continue
                        set state [list [list $relay $output] [expr {$parity ^ $inverting}]]
                        if {[dict exists $chains $state]} continue
                        if {[load_of $current [concat $legs [list [list $relay A]]]] > [reach $inst $pin]} continue
                        set chain [concat $hops [list [list $group $kind $relay $output]]]
                        dict set chains $state $chain
                        lappend next [list {*}$state $chain]
                    }
                }
            }
        }
        set frontier $next
    }
    return $chains
}
set signals {}
set buffers {}
proc signal {name source sinks} {
    lassign [source_driver $source] inst pin
    if {[load_of $source $sinks] <= [reach $inst $pin]} {
        lappend ::signals [list $name $source $sinks]
        return
    }
    set at [place [$inst findITerm $pin]]
    set near {}
    set far {}
    foreach pair $sinks {
        if {[distance [pin_place $pair] $at] <= $::near_radius} {
            lappend near $pair
        } else {
            lappend far $pair
        }
    }
    if {![llength $far]} {
        set far $near
        set near {}
    }
    # The shortest chain of an even count of inverters whose last driver reaches the far sinks
    set chain ""
    set found 0
    set shortest 1e9
    dict for {state hops} [relay_chains $source $near] {
        lassign $state current parity
        if {$parity || ![llength $hops] || [llength $hops] >= $shortest} continue
        lassign [source_driver $current] inst pin
        if {[load_of $current $far] <= [reach $inst $pin]} {
            set chain $hops
            set found 1
            set shortest [llength $hops]
        }
    }
    if {!$found} {
        error [format "eco_sa1: %s is beyond reach (%.4f pF direct, %.4f pF before the patch, %.4f pF reach) and no chain of free relay cells reaches its sinks" \
            $name [load_of $source $sinks] [expr {[is_existing $source] ? [net_cap $source] : 0.0}] [reach $inst $pin]]
    }
    set current $source
    set current_name $name
    set step 0
    foreach hop $chain {
        lassign $hop group kind buffer output
        incr step
        set cells [dict get $::free $group]
        set index [lsearch -exact -index 1 $cells $buffer]
        dict set ::free $group [lreplace $cells $index $index]
        lassign [inst_place $buffer] bx by
        puts [format "eco_sa1: %s relayed through %s at (%.1f, %.1f) um" $name [$buffer getName] $bx $by]
        lappend ::buffers [list $buffer "relay $step of $name"]
        lappend ::signals [list $current_name $current [concat $near [list [list $buffer A]]]]
        set current [list $buffer $output]
        set current_name "eco_sa1_[string map {. _} [lindex [split $name .] end]]_relay$step"
        set near {}
    }
    lappend ::signals [list $current_name $current $far]
}

# The frame start's group: the one nearest the frame-start register whose polarity mux the active bit
# reaches, directly or through relays. On S's placement of the mended RTL the nearest group lay 312
# um beyond the last relay that the active bit could reach.
set frame_kinds [expr {$sync_inverted eq "" ? {and2 nor2 mux2 inv} : {and2 nor2 mux2}}]
set active_drivers {}
dict for {state hops} [relay_chains [list $active Q] [list [list $active_next SCD]]] {
    if {![lindex $state 1]} {
        lappend active_drivers [lindex $state 0]
    }
}
set frame_group ""
set frame_distance 1e9
dict for {group cells} $free {
    set have [lmap cell $cells { lindex $cell 0 }]
    set enough 1
    foreach kind $frame_kinds {
        set index [lsearch $have $kind]
        if {$index < 0} {
            set enough 0
            break
        }
        set have [lreplace $have $index $index]
    }
    if {!$enough} continue
    set mux [lindex [lsearch -inline -index 0 $cells mux2] 1]
    set reached 0
    foreach driver $active_drivers {
        lassign [source_driver $driver] inst pin
        if {[load_of $driver [list [list $mux S]]] <= [reach $inst $pin]} {
            set reached 1
            break
        }
    }
    if {!$reached} continue
    set d [distance [group_centre $group] [inst_place $frame_start]]
    if {$d < $frame_distance} {
        set frame_group $group
        set frame_distance $d
    }
}
if {$frame_group eq ""} {
    error "eco_sa1: no group for the frame start that the active bit reaches"
}
lassign [group_centre $frame_group] x y
puts [format "eco_sa1: frame cells from %s at (%.1f, %.1f) um, %.1f um from the frame-start register" $frame_group $x $y $frame_distance]
set rise_and [take $frame_group and2]
set fall_nor [take $frame_group nor2]
set sync_mux [take $frame_group mux2]
if {$sync_inverted eq ""} {
    set sync_inverter [take $frame_group inv]
}

# The group's own inverter on the select, where the inverted copy would need relays and the select's
# driver reaches the inverter itself
set spare_inverter [lsearch -inline -index 0 [dict get $free $read_group] inv]
if {$read_inverter eq "" && $spare_inverter ne ""} {
    set inverter [lindex $spare_inverter 1]
    lassign [source_driver $read_select_inverted] inst pin
    set copy_reaches [expr {[load_of $read_select_inverted [list [list $read_nor B]]] <= [reach $inst $pin]}]
    lassign [source_driver $read_select] inst pin
    set select_reaches [expr {[load_of $read_select [list [list $inverter A]]] <= [reach $inst $pin]}]
    if {!$copy_reaches && $select_reaches} {
        set read_inverter [take $read_group inv]
        puts [format "eco_sa1: the read select's inverted copy needs relays, so %s inverts the select" [$read_inverter getName]]
    }
}

foreach cell [concat [list $staging $hold_mux $read_nand $read_nor $read_or $active $reset_and $rise_and $fall_nor $sync_mux] $sync_inverter $read_inverter $control_inverter] {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            lose $cell [[$iterm getMTerm] getName]
        }
    }
}
lose $staging_next SCD
lose $active_next SCD
lose $read_register D
lose $frame_start D

# active bit, first, since its long leg to the frame start needs the buffer of its own group
signal active_scan_enable [pin_net $active_next SCE] [list [list $active SCE]]
signal active_scan_in [pin_net $active_next SCD] [list [list $active SCD]]
signal active_clock $active_leaf [list [list $active CLK]]
signal active_reset $reset_net [list [list $reset_and B]]
signal eco_sa1_set_vs_low_next [list $reset_and X] [list [list $active D]]
signal u_ring.u_active.set_vs_low [list $active Q] [list [list $sync_mux S] [list $active_next SCD]]

# the read-back's input first after the active bit, since a next-state gate of drive 1 reaches
# least far
signal read_next $read_next [list [list $read_or A]]

# ring node
signal staging_scan_enable [pin_net $staging_next SCE] [list [list $staging SCE]]
signal staging_scan_in [pin_net $staging_next SCD] [list [list $staging SCD]]
signal staging_clock $staging_leaf [list [list $staging CLK]]
signal u_ring.u_settings.stage_vs_low [list $staging Q] [list [list $hold_mux A0] [list $read_nand B] \
    [list $staging_next SCD] [list $reset_and A]]
signal eco_sa1_stage_vs_low_next [list $hold_mux X] [list [list $staging D]]
if {$control_inverter eq ""} {
    signal control_address $control_address [list [list $hold_mux S] [list $read_nand A]]
} else {
    signal control_hold $control_hold [list [list $control_inverter A]]
    signal eco_sa1_control_address [list $control_inverter Y] [list [list $hold_mux S] [list $read_nand A]]
}
signal write_data $write_bit [list [list $hold_mux A1]]
if {$read_inverter eq ""} {
    signal read_select_inverted $read_select_inverted [list [list $read_nor B]]
} else {
    signal read_select $read_select [list [list $read_inverter A]]
    signal eco_sa1_read_select_n [list $read_inverter Y] [list [list $read_nor B]]
}
signal eco_sa1_read_vs_low_n [list $read_nand Y] [list [list $read_nor A]]
signal eco_sa1_read_vs_low [list $read_nor Y] [list [list $read_or B]]
signal eco_sa1_read_next [list $read_or X] [list [list $read_register D]]

# frame start: rising and falling terms beside the register, the polarity selecting
signal sync_in $sync_in [list [list $rise_and A] [list $fall_nor A]]
if {$sync_inverter eq ""} {
    signal sync_registered_inverted $sync_inverted [list [list $rise_and B] [list $fall_nor B]]
} else {
    signal sync_registered $sync_registered [list [list $sync_inverter A]]
    signal eco_sa1_sync_registered_n [list $sync_inverter Y] [list [list $rise_and B] [list $fall_nor B]]
}
signal eco_sa1_sync_rise [list $rise_and X] [list [list $sync_mux A0]]
signal eco_sa1_sync_fall [list $fall_nor Y] [list [list $sync_mux A1]]
signal eco_sa1_frame_start_next [list $sync_mux X] [list [list $frame_start D]]

# buffers' inputs leave their tie nets as well
foreach entry $buffers {
    lose [lindex $entry 0] A
}
set gained {}
set new_nets {}
set new_pins {}
foreach entry $signals {
    lassign $entry name source sinks
    if {[is_existing $source]} {
        dict lappend gained $source {*}$sinks
    } else {
        lappend new_nets $name
        dict set new_pins $name [concat [list $source] $sinks]
    }
}

set plan [open $reports/plan.txt w]
puts $plan "# S-A1 patch plan on $start_def, written by flow/eco_sa1_plan.tcl before any routing"
puts $plan ""
puts $plan "spare cells"
puts $plan [format "%-18s %-10s %-9s %-30s %s" cell group master function "place (um)"]
set functions [list $staging "VS_LOW staging bit" $hold_mux "staging hold mux" \
    $read_nand "read-back, select and bit" $read_nor "read-back, at 0x01" $read_or "read-back into bit 2" \
    $active "VS_LOW active bit" $reset_and "active bit's reset gate" \
    $rise_and "rising edge of vin_vs" $fall_nor "falling edge of vin_vs" $sync_mux "frame start by polarity"]
if {$sync_inverter ne ""} {
    lappend functions $sync_inverter "registered sync inverted"
}
if {$read_inverter ne ""} {
    lappend functions $read_inverter "register read select inverted"
}
if {$control_inverter ne ""} {
    lappend functions $control_inverter "CONTROL's decode from its hold"
}
foreach entry $buffers {
    lappend functions {*}$entry
}
foreach {cell function} $functions {
    lassign [inst_place $cell] x y
    puts $plan [format "%-18s %-10s %-9s %-30s %.1f, %.1f" [$cell getName] [group_of [$cell getName]] [master_of $cell] $function $x $y]
}
puts $plan ""
puts $plan "legs at $slow_corner: each signal's driver, the sinks it gains (um from the nearest pin kept, or from the driver), load (what the patch adds at 1/0.85) against reach"
puts $plan [format "%-44s %-44s %8s %8s  %s" signal driver "load pF" "reach pF" sinks]
set beyond {}
foreach entry $signals {
    lassign $entry name source sinks
    lassign [source_driver $source] inst pin
    set load [load_of $source $sinks]
    set capacity [reach $inst $pin]
    if {[is_existing $source]} {
        set name [plain [$source getName]]
        set kept [kept_pins $source]
    } else {
        set kept [list [$inst findITerm $pin]]
    }
    set listed [lmap pair $sinks {
        format "%s/%s %.0f" [plain [[lindex $pair 0] getName]] [lindex $pair 1] [lindex [nearest_pin $kept [pin_place $pair]] 1]
    }]
    puts $plan [format "%-44s %-44s %8.4f %8.4f  %s" $name "[plain [$inst getName]]/$pin" $load $capacity [join $listed {, }]]
    if {$load > $capacity} {
        lappend beyond $name
    }
}
if {[llength $beyond]} {
    puts $plan "beyond reach: [join $beyond {, }]"
}

# Each gained pin is reached by a branch from the nearest pin that the net keeps.
set anchors {}
dict for {net sinks} $gained {
    set best ""
    set best_distance 1e9
    foreach pair $sinks {
        lassign [nearest_pin [kept_pins $net] [pin_place $pair]] iterm d
        if {$d < $best_distance} {
            set best $iterm
            set best_distance $d
        }
    }
    dict set anchors $net [list [$best getInst] [[$best getMTerm] getName]]
}

# layers of each touched net in S's layout, tie nets included
puts $plan ""
puts $plan "touched nets in S: layers, pins lost and gained"
foreach net [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
    set lost_count [expr {[dict exists $lost $net] ? [llength [dict get $lost $net]] : 0}]
    set gained_count [expr {[dict exists $gained $net] ? [llength [dict get $gained $net]] : 0}]
    puts $plan [format "%-42s %-36s lost %2d gained %d" [plain [$net getName]] [join [net_layers $net] ,] $lost_count $gained_count]
}
puts $plan ""
puts $plan "clock leaves of the two gates: sinks, latest arrival at $slow_corner, worst sink slew at $typical_corner in S and with the flop (ns), nearest sink (um)"
foreach entry $leaf_table {
    puts $plan [format "%-56s %3d %7.3f %7.4f %7.4f %7.1f" {*}$entry]
}
puts $plan "staging flop joins [plain [$staging_leaf getName]], active flop joins [plain [$active_leaf getName]]"
puts $plan "scan: staging flop ahead of [plain [$staging_next getName]], active flop ahead of [plain [$active_next getName]]"
close $plan

# edits for the wiring steps
proc box {inst pin} {
    set rect [[$inst findITerm $pin] getBBox]
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
set out [open $sa1_build/edits.tsv w]
puts $out "# net edits of S-A1 on $start_def, written by flow/eco_sa1_plan.tcl"
foreach name $new_nets {
    puts $out "new $name"
    puts $out "route $name"
    foreach pair [dict get $new_pins $name] {
        lassign $pair inst pin
        puts $out "connect $name [plain [$inst getName]] $pin"
    }
}
foreach net [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
    set name [plain [$net getName]]
    set lost_pins [expr {[dict exists $lost $net] ? [dict get $lost $net] : {}}]
    foreach pair $lost_pins {
        lassign $pair inst pin
        puts $out "disconnect $name [plain [$inst getName]] $pin [join [box $inst $pin]]"
    }
    foreach iterm [$net getITerms] {
        set pair [list [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$pair ni $lost_pins} {
            puts $out "keep $name [plain [[$iterm getInst] getName]] [lindex $pair 1] [join [box {*}$pair]]"
        }
    }
    if {[dict exists $gained $net]} {
        puts $out "route $name"
        lassign [dict get $anchors $net] inst pin
        puts $out "anchor $name [plain [$inst getName]] $pin"
        foreach pair [dict get $gained $net] {
            lassign $pair inst pin
            puts $out "connect $name [plain [$inst getName]] $pin"
        }
    }
}
close $out

set map [open $sa1_build/eco_map.tsv w]
puts $map "# spare flops of S-A1 and the RTL registers they are, written by flow/eco_sa1_plan.tcl"
puts $map "u_ring.u_settings.stage_vs_low\t[$staging getName]"
puts $map "u_ring.u_active.set_vs_low\t[$active getName]"
close $map

set plan [open $reports/plan.txt]
puts [read $plan]
close $plan
if {[llength $beyond]} {
    error "eco_sa1: [llength $beyond] legs beyond their driver's reach: [join $beyond {, }]"
}
