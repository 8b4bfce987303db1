{
  "top": "morlaix",
  "files": [
    "build/eco_c/rtl/morlaix_pkg.sv",
    "build/eco_c/rtl/sram_512x32.sv",
    "build/eco_c/rtl/sram_256x32.sv",
    "build/eco_c/rtl/clock_gate.sv",
    "build/eco_c/rtl/sram_port_gate.sv",
    "build/eco_c/rtl/sync_2ff.sv",
    "build/eco_c/rtl/reset_sync.sv",
    "build/eco_c/rtl/video_in.sv",
    "build/eco_c/rtl/current_est.sv",
    "build/eco_c/rtl/load_acc.sv",
    "build/eco_c/rtl/guard_settings.sv",
    "build/eco_c/rtl/guard_step.sv",
    "build/eco_c/rtl/inframe_guard.sv",
    "build/eco_c/rtl/frame_ctl.sv",
    "build/eco_c/rtl/scaler_gain_fetch.sv",
    "build/eco_c/rtl/scaler_lerp.sv",
    "build/eco_c/rtl/scaler_subpixel.sv",
    "build/eco_c/rtl/scaler_total_gain.sv",
    "build/eco_c/rtl/pixel_scaler.sv",
    "build/eco_c/rtl/ring_handshake.sv",
    "build/eco_c/rtl/ring_table_fifo.sv",
    "build/eco_c/rtl/ring_table_read.sv",
    "build/eco_c/rtl/ring_table_port.sv",
    "build/eco_c/rtl/ring_raster_check.sv",
    "build/eco_c/rtl/ring_settings.sv",
    "build/eco_c/rtl/ring_active.sv",
    "build/eco_c/rtl/ring_snapshot.sv",
    "build/eco_c/rtl/ring_packet.sv",
    "build/eco_c/rtl/ring_node.sv",
    "build/eco_c/rtl/morlaix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.019,
      "target_ns": 12.019
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "morlaix_tb",
    "files": [
      "build/eco_c/model/morlaix_model.sv",
      "tb/ring_host.sv",
      "build/eco_c/tb/morlaix_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=guard +seed=2 +margin=15",
      "+test=window +seed=3",
      "+test=controller +seed=4",
      "+test=raster +seed=5",
      "+test=reset_ring +seed=6 +margin=9",
      "+test=reset_pixel +seed=7 +margin=9",
      "+test=resets +seed=8 +margin=9 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=powerup +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=commit +seed=10 +margin=6",
      "+test=short_rows +seed=11",
      "+test=hysteresis +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_c/model/morlaix_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings_s.tcl",
    "sdc": [
      "constraints/morlaix.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
