# Morlaix-PLC S: the base's settings with S's own, by stage

# runs
set build build/flow_s

# synthesis
# S is the C stepping's RTL as one netlist, so the dither nets need no keeping. The register read
# select stays a net of its own for S-A1's read-back of CONTROL bit 2, which synthesis otherwise
# folds into the data bits' next-state gates.
set rtl_folder build/eco_c/rtl
set rtl_files [concat $rtl_folder/morlaix_pkg.sv \
    [lsort [lsearch -all -inline -not [glob -nocomplain $rtl_folder/*.sv] $rtl_folder/morlaix_pkg.sv]]]
set kept_nets {u_ring.u_packet.register_fill}

# floorplan
# The base's width and a spine of 480.8 um. The north row's top edge then lies 38 macro row pitches
# (262.2 um) below the base's, at 1,367.0 um, and the die ends one edge channel above it.
set die_outline {3361.56 1417.0}
set aspect_ratio [expr {3361.56 / 1417.0}]
set utilization 0.55
# The guard's region holds the C stepping's guard as it is, with no room kept for a later change.
set guard_density 0.60

# spare cells
set spare_groups 40
set spare_register_reach 270.0
# S-A1 reads VS_LOW back through bit 2 of the ring's stage 2 data register. Its next-state gate, an
# o22ai_1 on S's layout of the mended RTL, reached 0.014 pF within the slew limit, and the nearest
# group stood 65 um away, so that the metal change found no cell: a group stands at that register.
# S-A1's frame start takes a rising or a falling term by polarity into the frame-start register. The
# nearest group whose mux the active bit reached stood 215 um from that register, its mux then drove
# 204 um at 90% of its reach, and the registered sync's branch to it climbed to met4, which a
# metal-only change leaves alone: a group stands at that register as well.
set spare_anchor_registers [list {u_ring.u_packet.data\[2\]\[2\]$*} {u_video_in.s1_frame_start$*}]

# Each group's buffer is a buf_8. On S's layout of the mended RTL of release 1.8 S-A1's active bit
# stood about 600 um from the frame-start register, and a buf_2 reaches some 170 um of wiring at ss
# within the slew limit, where a buf_8 reaches about three times as far.
set spare_group_cells {
    inv sky130_fd_sc_hd__inv_2 2 nand2 sky130_fd_sc_hd__nand2_2 2 nor2 sky130_fd_sc_hd__nor2_2 2
    o21ai sky130_fd_sc_hd__o21ai_2 2 and2 sky130_fd_sc_hd__and2_2 1 or2 sky130_fd_sc_hd__or2_2 1
    xor2 sky130_fd_sc_hd__xor2_2 1 xnor2 sky130_fd_sc_hd__xnor2_2 1 mux2 sky130_fd_sc_hd__mux2_2 1
    a21oi sky130_fd_sc_hd__a21oi_2 1 buf sky130_fd_sc_hd__buf_8 1 dlygate sky130_fd_sc_hd__dlygate4sd3_1 1
    flop sky130_fd_sc_hd__sdfxtp_1 1
}

# clock tree
# With the read-back's group in place, a gate copy of seven registers of the snapshot's capture gate
# reached 152 ps of pin slew at tt (limit 150) on a trial of S's layout; copies of six reached 124 ps.
set clock_gate_fanout 6
# S has no B stepping to take on the guard's settings leaves, so they keep the builder's cells.
set clock_guard_leaves_largest 0

# routing
set metal_change_nets {}
set metal_change_registers {}
