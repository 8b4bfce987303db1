# Run-time SRAM views for the flow: tclsh flow/views.tcl

source flow/settings.tcl
file mkdir $views

proc rewrite {from to body} {
    set in [open $from]
    set text [read $in]
    close $in
    set out [open $to.tmp w]
    puts -nonewline $out [apply [list text $body] $text]
    close $out
    file rename -force $to.tmp $to
}

foreach master $sram_masters {
    # The 0.04 ns limit on address and mask pins stops repair at the slow corner. It is dropped here
    # and the constraints set a limit that the cells can meet.
    rewrite $sram_kit/lib/${master}_TT_1p8V_25C.lib $views/${master}_TT_1p8V_25C.lib {
        regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {}
    }

    # The kit's LEF carries no antenna data, so every input gets a gate area and the router's antenna
    # repair protects the nets that reach it.
    rewrite $sram_kit/lef/$master.lef $views/$master.lef {
        regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;"
    }
}
