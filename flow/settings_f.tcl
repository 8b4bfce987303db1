# Morlaix-PLC F, the 80 Hz grade: the base's settings with F's own, by stage

# runs
set build build/flow_f

# clocks: the pixel clock at 10.818 ns (92.44 MHz), which the constraints read
set ::env(PIX_PERIOD) 10.818

# synthesis
# F is one netlist of its own sources (S-A1's with F's modules), so no dither net is held.
set rtl_folder build/eco_f/rtl
set rtl_files [concat $rtl_folder/morlaix_pkg.sv \
    [lsort [lsearch -all -inline -not [glob -nocomplain $rtl_folder/*.sv] $rtl_folder/morlaix_pkg.sv]]]
set kept_nets {}
# F's own scaler forms stage 8's products in line, and no stepping of F keeps F's layout, so no module
# is kept for them.
set kept_modules {}

# routing
set metal_change_nets {}
set metal_change_registers {}

# floorplan
# The base's outline, with F's own starting utilization, which the floorplan and targets checks hold
set utilization 0.465

# placement
# F has no B stepping to come, so repair may work inside the guard's submodules. On F's placement of
# the mended RTL the guard's loop ended 23 ps short through gates of its step decision that repair
# could not touch.
set guard_borders_kept 0

# spare cells: S's rule, so that every register lies within 300 um of a group's centre
set spare_groups 40
set spare_register_reach 270.0

# clock tree
# One trunk segment, its cell 700 um from the pin, where the pin's wire has climbed the west side on
# met4 and the cell drives only the run along the spine. With the base's three, every tap came 0.15 ns
# later on F's trial placement, since each repeater's delay cost more than the wire it split. With the
# cell 450 um from the pin, sign-off read 0.514 ns of slew at the trunk's far end at ss (limit 0.5;
# our own check 0.467), and the cell drove 294 um of the climb besides the run; at 700 um our check
# read 0.397 ns there on a trial of F's layout.
set trunk_repeater_spacing 3400.0
set trunk_start 700.0
# A clkinv_8 at the root of the deepest leaf tree took 0.35 ns.
set clock_leaf_root_cell sky130_fd_sc_hd__clkinv_16
# Leaves built to the base's 0.15 ns aim reached 155 to 157 ps of pin slew at tt on F's layouts.
set clock_leaf_slew 0.13
# Leaves whose register pins read more than 0.21 ns at ss on estimates take a larger cell. Leaves of
# clkinv_4 at 0.26 ns reached 160 ps at tt in sign-off on F's final layout.
set clock_leaf_pin_slew 0.21
# A gate copy of eight registers reached 151 ps of pin slew at tt on F's trial placement.
set clock_gate_fanout 7
# The leaf tree of a tap that comes out late is built again at these sink cluster sizes. Trees kept
# at 20 reached 155 ps of pin slew at tt on F's first placement.
set clock_leaf_retry_sizes {12 16}
# F has no B stepping to take on the guard's settings leaves. Their largest cells loaded the guard's
# tap until it came 0.13 ns after the others on the placement of the mended RTL.
set clock_guard_leaves_largest 0
# Whole clkbuf_16 steps only while a tap is a step short, then the tap's own inverter sized to the
# rest of the gap
set clock_pad_tolerance 0.24
set clock_pad_fine_cells {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__clkinv_1
}

# On F's routed layout the zone memory's clk0 came 0.054 ns after the latest register at ss (3.442 ns
# against F's 3.4), four delay cells on, where its estimate at the tree stage lay 0.140 ns ahead. A
# wider gap at the tree stage (0.25 or 0.30 ns) makes another routed layout, whose latest register
# came at 3.430 ns, or whose SRAM pins came early enough to widen the skew to 0.426 ns (runs record
# f-clock2). The routed layout is kept instead, and the SRAM pins within 0.05 ns of its latest register
# each lose one delay cell.
set sram_pad_route_margin 0.05

# timing repair
# On F's first layout the route stage's extraction left the worst path 0.01 ns short with 57
# endpoints inside 0.3 ns, so repair aims past the period's edge. At 0.1 ns, F's layout with the
# trunk cell at 700 um routed at +0.261 ns and sign-off read 122.18 mW (goal 122); at 0.05 ns it
# routed at +0.130 ns and sign-off's power check read 121.81 mW on a trial of the same layout.
set setup_margin 0.05

# clock check: 0.1 ns kept below the block's 3.5 ns for a later metal change
set clock_insertion_limit 3.4
