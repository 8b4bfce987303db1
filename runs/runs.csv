run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-g12,2026-12-25,9540b94-dirty,synth,-1.74,,,,,282595,28299,first synthesis of the full RTL at GAIN_BITS 12; slack is the synthesis estimate; area is standard cells without macros
place-g12-a,2026-12-25,9540b94-dirty,place,-0.134,-0.340,0.011,0,,382377,39230,first global placement; die 3343.52 x 1671.76 um; overflow from a trial global route
place-g12-b,2026-12-25,9540b94-dirty,place,0.088,0.000,0.010,0,,383047,39246,repair buffers inside the guard joined to its group; die 3345.26 x 1672.63 um on the site grid
cts-g12-a,2026-12-25,c48e75c-dirty,route,0.598,0.000,0.106,0,0,,,trunk and balanced tree of clkbuf_16 as planned; pix_clk insertion 4.829 ns and skew 0.658 ns at ss_100C_1v60 by the clock check; slack from global-route estimates
cts-g12-b,2026-12-25,c48e75c-dirty,route,0.301,0.000,0.089,0,0,404661,39983,trunk and balanced tree of clkinv_16; pix_clk insertion 3.669 ns and skew 0.647 ns at ss_100C_1v60; slack on extracted wires; 0 antenna violations
cts-g14-a,2026-12-25,63d8cb1-dirty,route,0.250,0.000,0.074,0,0,427739,43409,first run at GAIN_BITS 14 with buffer trees on scan_en and test_mode; pix_clk insertion 4.023 ns and skew 0.804 ns at ss_100C_1v60; slack on extracted wires
cts-g14-b,2026-12-25,63d8cb1-dirty,route,0.401,0.000,0.083,0,0,429900,43440,scan_en and test_mode trees held against the repairs; pix_clk insertion 3.995 ns and skew 0.785 ns at ss_100C_1v60; slack on extracted wires
