run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-g12,2026-12-25,9540b94-dirty,synth,-1.74,,,,,282595,28299,first synthesis of the full RTL at GAIN_BITS 12; slack is the synthesis estimate; area is standard cells without macros
place-g12-a,2026-12-25,9540b94-dirty,place,-0.134,-0.340,0.011,0,,382377,39230,first global placement; die 3343.52 x 1671.76 um; overflow from a trial global route
place-g12-b,2026-12-25,9540b94-dirty,place,0.088,0.000,0.010,0,,383047,39246,repair buffers inside the guard joined to its group; die 3345.26 x 1672.63 um on the site grid
