# Morlaix-PLC S sign-off limits, from the specification: the base's, with the compact outline
kind = "block"
kit = "sky130hd"
# Twice the planned 31,300 cells at GAIN_BITS 14, so that the size check is a ceiling
cells = 63000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 12.019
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

# Compact outline: the base's width and a spine of about 480 um, about 3,361.56 x 1,420 um
[[goal]]
figure = "die_area_um2"
max = 4850000

# Release 1.1 power target on the workload at tt, SRAM supply figures above included
[[goal]]
figure = "power_mw"
max = 110.0
