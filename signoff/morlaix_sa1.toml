# Sign-off of the Morlaix-PLC block, S-A1: S with the vertical sync's polarity selectable (CONTROL bit 2),
# as a metal-only change of S's routed layout
include = "signoff/morlaix_s.limits.toml"
design = "designs/morlaix_sa1.json"
patience = 3

[files]
synth = "build/eco_sa1/synth/morlaix.v"
def = "build/eco_sa1/morlaix.def"
gds = "build/eco_sa1/morlaix.gds"

# S-A1 rewires spare cells already placed in S's layout and joins two spare flops to a clock leaf each.
# The touched nets keep their wiring and gain or lose branches on met1 to met3 only.
[frozen]
start = "build/flow_s/8_final/morlaix.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met4", "via4", "met5"]
except = ["spare_g13_flop", "spare_g36_flop"]
reason = "S-A1 is a metal-only change of S's routed layout with spare cells alone, so every cell, the clock tree but for the two spare flops that join a leaf, and the ports stay as in S, and the wires and vias on met4, via4 and met5 are held"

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
from = ["u_ring.u_settings.stage_*", "u_guard.u_settings.staged_enable", "u_guard.u_settings.staged_step*", "u_guard.u_settings.staged_floor*", "u_guard.u_settings.staged_margin*", "spare_g13_flop"]
reason = "staging registers, the margin's too, are held while the commit request is up; the pixel side copies them only on the synchronized request. spare_g13_flop is VS_LOW's staging bit (the ECO's map), and its active copy takes it through the reset gate on the active settings' gated clock"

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

# Table reads that meet the scaler's gain-set fetches, for the mutant that takes the word before the
# memory's read data are valid. It counts in coverage and mutants, and not at a release.
[[extra_bench]]
top = "table_read_tb"
files = ["build/eco_sa1/model/morlaix_model.sv", "tb/ring_host.sv", "tests/bench/table_read_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+2"]

# faults
# With S's RTL put back, with VS_LOW applied at the ring write in place of the commit, and with bit 2 not
# read back, the bench must fail.
[[fault]]
patch = "tests/faults/without_vs_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/vs_low_at_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/vs_low_not_read.patch"
fails = "bench"
