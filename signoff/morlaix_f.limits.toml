# Morlaix-PLC F sign-off limits, from the specification: the base's, with the 80 Hz pixel clock
kind = "block"
kit = "sky130hd"
# Twice the planned 34,000 cells of F (the C stepping's 31,338 with faster arithmetic), as a ceiling
cells = 68000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# The specification's 6 and 4 mW per macro at 83.2 MHz, at the same energy per clock at 92.44 MHz
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.67
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.44

[[timing.clock]]
# 2,080 x 1,111 raster at 80 Hz, two pixels a clock: 92,435,200 clocks a second
name = ["pix_clk"]
modes = ["func"]
period_ns = 10.818
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["pix_clk", "ring_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 22.5]

[[timing.port]]
name = ["vout_*"]
load_ff = 20.0

[[timing.port]]
name = ["pix_clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0

[[goal]]
figure = "bench_max_latency_clocks"
max = 12

[[goal]]
figure = "latency_spread_clocks"
value = "bench_max_latency_clocks - bench_min_latency_clocks"
max = 0

# The base's outline, 3,361.56 x 1,680.78 um, so that F takes the base's place in the chip
[[goal]]
figure = "die_area_um2"
min = 5600000
max = 5651000

# Release 1.1 power target on the workload at tt, 110 mW at 83.2 MHz, scaled the same way,
# SRAM supply figures above included
[[goal]]
figure = "power_mw"
max = 122.0
