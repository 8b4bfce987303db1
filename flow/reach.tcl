# Reach at ss, for the metal-only changes' plans: the largest load a cell output carries within the
# slew limit, from the Liberty tables at 0.3 ns of input slew (flow/drive_reach.py). A wire is counted
# at 1.25 times its length at the mean capacitance of met1 to met3.
set wire_cap [expr {(1.72375e-04 + 1.36233e-04 + 2.14962e-04) / 3.0}]
set detour 1.25
set reach_slew 0.3
set reach_limit 0.5
# What a leg adds is an estimate and counts at 1/0.85 of itself, while the capacitance an existing
# net has in S's extraction counts as it is. Sign-off read 0.574 ns of slew on a new leg planned at
# 91% of its reach on S's layout of release 1.7, and passed new legs at 88% and less.
set reach_fraction 0.85
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set reaches {}
proc master_reach {master pin} {
    set output "$master/$pin"
    if {![dict exists $::reaches $output]} {
        set line [exec $::python flow/drive_reach.py --liberty $::slow_lib --slew $::reach_slew --limit $::reach_limit $output]
        dict set ::reaches $output [lindex [split $line "\t"] 1]
    }
    dict get $::reaches $output
}
