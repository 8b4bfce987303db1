# Sign-off of the Morlaix-PLC block, B stepping: the guard hysteresis as an ECO on the base layout
include = "signoff/morlaix.limits.toml"
design = "designs/morlaix_b.json"
patience = 3

[files]
synth = "build/eco/synth/morlaix.v"
def = "build/eco/morlaix.def"
gds = "build/eco/morlaix.gds"

# The ECO replaces the cells of the guard's settings and step submodules, adds the margin registers
# to the clock leaves and scan chains of their neighbours, and places its cells in the guard region.
# Logic is left to equiv, because the hysteresis changes the next state of the guard's own gain and
# step registers, and a scan chain now passes through the new registers.
[frozen]
start = "build/flow/8_final/morlaix.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_guard/u_settings/*", "u_guard/u_step/*"]
reason = "the B stepping replaces the cells of the guard's settings and step submodules and adds nine registers on the settings' clock leaves, five on ring_clk (the staged margin and the ring reset's last state) and four on pix_clk (the active margin); no other cell is moved or removed"

# modes: one SDC, case analysis by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/morlaix.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morlaix.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/morlaix.sdc"]

# SRAMs: run-time LEF copies with antenna gate areas, and our own behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_model.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sram_model.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell meets; they are held to the SDC's 0.5 ns"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

# the functional budgets hold in the test modes too
[[timing.port]]
name = ["vin_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["vout_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 22.5]

# crossings between pix_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_commit_handshake.request", "u_ring.u_commit_handshake.acknowledge", "u_ring.u_snapshot.u_handshake.request", "u_ring.u_snapshot.u_handshake.acknowledge", "u_ring.u_table_read.u_handshake.request", "u_ring.u_table_read.u_handshake.acknowledge", "u_ring.u_table_fifo.write_gray", "u_ring.u_table_fifo.read_gray", "u_ring.u_table_fifo.refusal_gray"]
reason = "four-phase handshake levels and Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "ring_rst_n"]
to = ["u_pix_rst_sync.*", "u_ring_rst_sync.*", "u_ring.u_sync_pix_reset.*", "u_ring.u_sync_fifo_ring_reset.*", "u_ring.u_sync_fifo_pix_reset.*"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins reach the flops directly"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_settings.stage_*", "u_guard.u_settings.staged_enable", "u_guard.u_settings.staged_step*", "u_guard.u_settings.staged_floor*", "u_guard.u_settings.staged_margin*"]
reason = "staging registers, the margin's too, are held while the commit request is up; the pixel side copies them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_table_fifo.entry"]
to = ["u_ring.u_table_port.tbl_addr", "u_ring.u_table_port.tbl_wdata"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_table_read.read_word", "u_ring.u_table_read.word", "u_ring.u_table_read.word_closed"]
reason = "table read address and data are held while the handshake's request or acknowledge is up"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.snap_*"]
reason = "the snapshot is held while the snapshot request is up; the ring side copies it on the synchronized request"

# Table reads that meet the scaler's gain-set fetches, as in the base's configuration.
[[extra_bench]]
top = "table_read_tb"
files = ["build/eco/model/morlaix_model.sv", "tb/ring_host.sv", "tests/bench/table_read_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+2"]
