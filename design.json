{
  "top": "morlaix",
  "files": [
    "rtl/morlaix_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_port_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/video_in.sv",
    "rtl/current_est.sv",
    "rtl/load_acc.sv",
    "rtl/guard_settings.sv",
    "rtl/guard_step.sv",
    "rtl/inframe_guard.sv",
    "rtl/frame_ctl.sv",
    "rtl/scaler_gain_fetch.sv",
    "rtl/scaler_lerp.sv",
    "rtl/scaler_subpixel.sv",
    "rtl/scaler_total_gain.sv",
    "rtl/pixel_scaler.sv",
    "rtl/ring_handshake.sv",
    "rtl/ring_table_fifo.sv",
    "rtl/ring_table_read.sv",
    "rtl/ring_table_port.sv",
    "rtl/ring_raster_check.sv",
    "rtl/ring_settings.sv",
    "rtl/ring_active.sv",
    "rtl/ring_snapshot.sv",
    "rtl/ring_packet.sv",
    "rtl/ring_node.sv",
    "rtl/morlaix.sv"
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
      "model/morlaix_model.sv",
      "tb/ring_host.sv",
      "tb/morlaix_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=guard +seed=2",
      "+test=window +seed=3",
      "+test=controller +seed=4",
      "+test=raster +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_pixel +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=powerup +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=commit +seed=10",
      "+test=xcheck +seed=11",
      "+test=short_rows +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/morlaix_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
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
