# Scan flops and chains of morlaix: scan_step swap is a stage of its own, stitch runs inside place.tcl

if {![info exists scan_step]} {
    set scan_step swap
    source flow/settings.tcl
    set stage_input $build/2_floorplan/$top.odb
    source flow/load.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

if {$scan_step eq "swap"} {
    # The kit's scan twin has the flop's pins plus SCD and SCE, so each flop is rebuilt under its own
    # name with the same connections, group and place.
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master -> kind size]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
        if {$twin eq "NULL"} {
            set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
        }
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $master"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        if {$status ne "NONE"} {
            $flop setLocation $x $y
            $flop setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops replaced by their scan twins"
}

if {$scan_step eq "stitch"} {
    # clock domain and active edge of each scan flop, traced back through buffers, inverters and
    # clock gates to a clock port
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__s[e]?df} [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set inverted 0
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm CLK_N]
            set inverted 1
        }
        set net [$clock_pin getNet]
        set domain ""
        for {set depth 0} {$depth < 64 && $domain eq ""} {incr depth} {
            set ports [lsearch -all -inline -not [lmap bterm [$net getBTerms] {
                expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : ""}
            }] ""]
            if {[llength $ports]} {
                set domain [lindex $ports 0]
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set cell_master [[$cell getMaster] getName]
            if {[regexp {lkp_} $cell_master]} {
                set net [[$cell findITerm CLK] getNet]
            } elseif {[regexp {__(clk)?inv} $cell_master]} {
                set net [[$cell findITerm A] getNet]
                set inverted [expr {!$inverted}]
            } elseif {[regexp {__(clk)?buf|__dlygate|__clkdlybuf} $cell_master]} {
                set net [[$cell findITerm A] getNet]
            } else {
                break
            }
        }
        if {$domain eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        lassign [$inst getLocation] x y
        dict set flops [$inst getName] [list $domain $inverted $x $y]
    }

    # A synchronizer's first stage goes straight ahead of its second stage, so that it feeds one flop only.
    set follower {}
    foreach name [dict keys $flops] {
        if {![regexp $sync_first_stage $name]} continue
        set q [[[$block findInst $name] findITerm Q] getNet]
        set loads [lsearch -all -inline -not [lmap iterm [$q getITerms] {
            expr {[[$iterm getMTerm] getName] eq "D" ? [[$iterm getInst] getName] : ""}
        }] ""]
        if {[llength $loads] != 1} {
            error "scan: synchronizer stage $name feeds [llength $loads] flops"
        }
        dict set follower $name [lindex $loads 0]
    }
    set followers [dict values $follower]

    # chains by domain: a chain holds a strip of the die, entered from the south on its west half
    # and left to the south on its east half; falling-edge flops go first.
    set chain_ports {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        dict lappend chain_ports [expr {$chain in $ring_scan_chains ? "ring_clk" : "pix_clk"}] $chain
    }
    set chains {}
    dict for {domain ports} $chain_ports {
        set members {}
        dict for {name info} $flops {
            if {[lindex $info 0] eq $domain && $name ni $followers} {
                lappend members [list $name {*}[lrange $info 1 end]]
            }
        }
        set unit_count [llength $members]
        set flop_count [llength [lsearch -all -exact [lmap info [dict values $flops] { lindex $info 0 }] $domain]]
        set per_chain [expr {int(ceil(double($flop_count) / [llength $ports]))}]
        if {$per_chain > $scan_max_length} {
            error "scan: $flop_count $domain flops need more than [llength $ports] chains of $scan_max_length"
        }
        set members [lsort -real -index 2 $members]
        set start 0
        foreach chain $ports {
            set strip {}
            set length 0
            while {$start < $unit_count && $length < $per_chain} {
                set unit [lindex $members $start]
                lappend strip $unit
                incr length [expr {[dict exists $follower [lindex $unit 0]] ? 2 : 1}]
                incr start
            }
            set half [expr {[llength $strip] / 2}]
            set west [lsort -real -index 3 [lrange $strip 0 [expr {$half - 1}]]]
            set east [lsort -real -decreasing -index 3 [lrange $strip $half end]]
            set ordered [concat $west $east]
            set falling [lsearch -all -inline -index 1 $ordered 1]
            set rising [lsearch -all -inline -index 1 $ordered 0]
            set names {}
            foreach unit [concat $falling $rising] {
                set name [lindex $unit 0]
                lappend names $name
                if {[dict exists $follower $name]} {
                    lappend names [dict get $follower $name]
                }
            }
            dict set chains $chain $names
        }
        if {$start < $unit_count} {
            error "scan: [expr {$unit_count - $start}] $domain flops left over"
        }
    }

    # wiring: scan_in, each flop's Q to the next SCD, the last Q to the scan_out driver
    set stitched 0
    dict for {chain names} $chains {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach name $names {
            set flop [$block findInst $name]
            set scan_input [$flop findITerm SCD]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set q [$flop findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_$chain\_$stitched"]
                $q connect $previous
            }
            incr stitched
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$port getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
            set buffer_input [[$driver getInst] findITerm A]
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            if {$driver ne "NULL"} {
                $driver disconnect
            }
            $port disconnect
            $port connect $previous
        }
        puts "scan: chain $chain, [llength $names] flops"
    }

    # tie cells left without loads
    foreach inst [$block getInsts] {
        if {![string match *__conb_* [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
                set loaded 1
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
        }
    }
    puts "scan: $stitched flops in [dict size $chains] chains"
}

if {$scan_step eq "swap"} {
    file mkdir $build/3_scan
    write_db $build/3_scan/$top.odb
}
