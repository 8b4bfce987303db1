# SRAM clock pins past the registers, mended on the routed database (levels that set sram_pad_route_margin)
#
# The tree stage pads each SRAM port's gated clock with delay cells until the macro's pin lies
# sram_pad_gap ahead of its tap's latest register on placement estimates. Routed and extracted, an SRAM
# branch comes out 0.16 to 0.19 ns later against the registers than its estimate, so a pin padded to
# within that became the latest pin of the clock: F's zone memory clk0 at 3.442 ns at ss, 0.054 ns past
# F's latest register (runs record f-clock2). A wider gap at the tree stage is no cure, since the
# layout routed after it is another: on F its registers came out 0.14 ns later, as the trunk's
# extracted load rose by 0.05 pF with the wires around it. Here the layout is kept: each SRAM clock pin
# later than the latest register less sram_pad_route_margin loses the delay cell nearest its gate,
# and only the net that then drives the gate is routed again. A level without the setting, or with no
# such pin, is left exactly as routed.

if {![info exists sram_pad_route_margin] || $sram_pad_route_margin eq ""} {
    return
}

proc clock_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_pin_arrival {iterm} {
    get_property [get_pins [clock_pin_name $iterm]] arrival_max_rise
}

# register and SRAM clock pins of pix_clk, through the tree's buffers, inverters and clock gates
proc pix_clock_sinks {} {
    set registers {}
    set srams {}
    set nets [list [[[ord::get_db_block] findBTerm pix_clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[regexp {^clk\d$} $pin]} {
                    lappend srams $iterm
                }
                continue
            }
            if {![regexp $::clock_gate_pattern [[$inst getMaster] getName]] && $pin eq "CLK"} {
                lappend registers $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    list $registers $srams
}

# the delay cell nearest the gate on an SRAM clock pin's branch, or "" where the branch has none
proc branch_pad {sram_pin} {
    set net [$sram_pin getNet]
    for {set step 0} {$step < 4} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sram_clock_pad* [$inst getName]]} {
            return $inst
        }
        set input [expr {[regexp $::clock_gate_pattern [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set block [ord::get_db_block]
lassign [pix_clock_sinks] registers srams
set srams [lsort -unique $srams]
set latest_register 0.0
foreach iterm $registers {
    set latest_register [expr {max($latest_register, [clock_pin_arrival $iterm])}]
}
set pads {}
foreach iterm $srams {
    set arrival [clock_pin_arrival $iterm]
    if {$arrival <= $latest_register - $sram_pad_route_margin} continue
    set pad [branch_pad $iterm]
    puts [format "route: %s at %.3f ns, latest register at %.3f ns, delay cell %s" [clock_pin_name $iterm] \
        $arrival $latest_register [expr {$pad eq "" ? "none" : [$pad getName]}]]
    if {$pad ne ""} {
        dict set pads $pad 1
    }
}

if {[dict size $pads]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_masters} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    set touched {}
    foreach pad [dict keys $pads] {
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        $pad setDoNotTouch 0
        odb::dbInst_destroy $pad
        foreach iterm $loads {
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        dict set touched $input 1
    }
    finish_eco_routing [dict keys $touched] $reports/antenna_clock_eco.rpt "the SRAM clock branches"
    puts "route: [dict size $pads] SRAM clock delay cells taken out, [dict size $touched] nets routed again"
    foreach iterm $srams {
        puts [format "route: %s now at %.3f ns" [clock_pin_name $iterm] [clock_pin_arrival $iterm]]
    }
    puts [format "route: after the SRAM clock branches, setup %.3f ns, hold %.3f ns" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
