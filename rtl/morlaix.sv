// Morlaix-PLC peak-luminance limiter and pixel scaler
module morlaix
  import morlaix_pkg::*;
(
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   vin_de,
  input  logic                   vin_hs,
  input  logic                   vin_vs,
  input  logic [79:0]            vin_data,

  output logic                   vout_de,
  output logic                   vout_hs,
  output logic                   vout_vs,
  output logic [79:0]            vout_data,

  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int G = GAIN_BITS;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic pix_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_pix_rst_sync (
    .clk         (pix_clk),
    .async_rst_n (pix_rst_n),
    .test_mode   (test_mode),
    .rst_n       (pix_rst_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_sync_n)
  );

  // active settings, pixel domain
  logic                  set_run;
  logic                  set_dither;
  logic [PAIR_BITS-1:0]  set_h_active;
  logic [ROW_BITS-1:0]   set_v_active;
  logic [PITCH_BITS-1:0] set_zone_w;
  logic [PITCH_BITS-1:0] set_zone_h;
  logic [15:0]           set_apl_scale;
  logic [2:0]            set_apl_shift;
  logic [15:0]           set_zone_scale;
  logic [15:0]           set_ir_scale;
  logic [31:0]           set_budget;
  logic                  settings_load;

  // stage 1 pair and raster position
  logic                  s1_de;
  logic                  s1_hs;
  logic                  s1_vs;
  logic                  s1_valid;
  logic [79:0]           s1_data;
  logic [ROW_BITS-1:0]   s1_row;
  logic [PAIR_BITS-1:0]  s1_pair;
  logic [BAND_BITS-1:0]  s1_band;
  logic [3:0]            s1_zone_col;
  logic [3:0]            s1_zone_row;
  logic [PITCH_BITS-1:0] s1_zone_x;
  logic [PITCH_BITS-1:0] s1_zone_y;
  logic                  s1_segment_first;
  logic                  s1_segment_last;
  logic                  s1_band_last;
  logic                  s1_line_last;
  logic                  s1_frame_start;
  logic                  s1_frame_end;
  logic [15:0]           frame_count;
  logic [15:0]           recip_x;
  logic [15:0]           recip_y;

  // pixel path between units
  logic [G-1:0]          s4_gain_a;
  logic [G-1:0]          s4_gain_b;
  logic                  s4_valid;
  logic [PAIR_LOAD_BITS-1:0] s4_load_raw;
  logic                  s5_valid;
  logic [PAIR_LOAD_BITS-1:0] s5_load;
  logic                  s7_valid;
  logic [G-1:0]          s7_guard_gain;
  logic [PAIR_LOAD_BITS-1:0] s7_band_load;

  // frame controller results
  logic [G-1:0]          frame_gain;
  logic [31:0]           frame_slope;
  logic                  gain_set;
  logic                  table_window;
  logic                  pipeline_run;
  logic                  overrun;
  logic [39:0]           frame_total;
  logic [G-1:0]          guard_min_gain;

  // sum memory port 1 and gain set B
  logic                  ctl_sum_rd_en;
  logic                  ctl_sum_rd_band;
  logic [8:0]            ctl_sum_rd_addr;
  logic [SUM_BITS-1:0]   sum_rdata;
  logic                  ctl_setb_wr_en;
  logic [7:0]            ctl_setb_wr_item;
  logic [31:0]           ctl_setb_wdata;
  logic                  gain_a_rd_en;
  logic [7:0]            gain_a_rd_item;
  logic [31:0]           gain_a_rdata;
  logic                  gain_b_rd_en;
  logic [7:0]            gain_b_rd_item;
  logic [31:0]           gain_b_rdata;

  // table access, pixel domain
  logic                  tbl_valid;
  logic                  tbl_write;
  logic [13:0]           tbl_addr;
  logic [7:0]            tbl_wdata;
  logic                  tbl_current_rvalid;
  logic [31:0]           tbl_current_rdata;
  logic                  tbl_sum_rvalid;
  logic [31:0]           tbl_sum_rdata;
  logic                  tbl_ctl_rvalid;
  logic [31:0]           tbl_ctl_rdata;
  logic                  tbl_code_rvalid;
  logic [31:0]           tbl_code_rdata;

  // guard settings, ring domain
  logic                  cfg_write;
  logic [7:0]            cfg_addr;
  logic [7:0]            cfg_wdata;
  logic [7:0]            guard_cfg_rdata;

  video_in u_video_in (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .vin_de           (vin_de),
    .vin_hs           (vin_hs),
    .vin_vs           (vin_vs),
    .vin_data         (vin_data),
    .set_h_active     (set_h_active),
    .set_v_active     (set_v_active),
    .set_zone_w       (set_zone_w),
    .set_zone_h       (set_zone_h),
    .s1_de            (s1_de),
    .s1_hs            (s1_hs),
    .s1_vs            (s1_vs),
    .s1_valid         (s1_valid),
    .s1_data          (s1_data),
    .s1_row           (s1_row),
    .s1_pair          (s1_pair),
    .s1_band          (s1_band),
    .s1_zone_col      (s1_zone_col),
    .s1_zone_row      (s1_zone_row),
    .s1_zone_x        (s1_zone_x),
    .s1_zone_y        (s1_zone_y),
    .s1_segment_first (s1_segment_first),
    .s1_segment_last  (s1_segment_last),
    .s1_band_last     (s1_band_last),
    .s1_line_last     (s1_line_last),
    .s1_frame_start   (s1_frame_start),
    .s1_frame_end     (s1_frame_end),
    .frame_count      (frame_count),
    .recip_x          (recip_x),
    .recip_y          (recip_y)
  );

  current_est u_current (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .s1_valid     (s1_valid),
    .s1_data      (s1_data),
    .s4_gain_a    (s4_gain_a),
    .s4_gain_b    (s4_gain_b),
    .s4_valid     (s4_valid),
    .s4_load_raw  (s4_load_raw),
    .s5_valid     (s5_valid),
    .s5_load      (s5_load),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rvalid   (tbl_current_rvalid),
    .tbl_rdata    (tbl_current_rdata)
  );

  logic [ZONES-1:0] zone_started;

  load_acc u_load_acc (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .s1_valid         (s1_valid),
    .s1_zone_col      (s1_zone_col),
    .s1_zone_row      (s1_zone_row),
    .s1_zone_y        (s1_zone_y),
    .s1_band          (s1_band),
    .s1_segment_first (s1_segment_first),
    .s1_segment_last  (s1_segment_last),
    .s1_band_last     (s1_band_last),
    .s1_frame_start   (s1_frame_start),
    .s4_valid         (s4_valid),
    .s4_load_raw      (s4_load_raw),
    .s7_valid         (s7_valid),
    .s7_band_load     (s7_band_load),
    .ctl_rd_en        (ctl_sum_rd_en),
    .ctl_rd_band      (ctl_sum_rd_band),
    .ctl_rd_addr      (ctl_sum_rd_addr),
    .sum_rdata        (sum_rdata),
    .setb_wr_en       (ctl_setb_wr_en),
    .setb_wr_item     (ctl_setb_wr_item),
    .setb_wdata       (ctl_setb_wdata),
    .setb_rd_en       (gain_b_rd_en),
    .setb_rd_item     (gain_b_rd_item),
    .setb_rdata       (gain_b_rdata),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_rvalid       (tbl_sum_rvalid),
    .tbl_rdata        (tbl_sum_rdata),
    .zone_started     (zone_started)
  );

  inframe_guard u_guard (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .ring_clk        (ring_clk),
    .s5_valid        (s5_valid),
    .s5_load         (s5_load),
    .s1_frame_start  (s1_frame_start),
    .frame_gain      (frame_gain),
    .frame_slope     (frame_slope),
    .settings_load   (settings_load),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (guard_cfg_rdata),
    .s7_valid        (s7_valid),
    .s7_guard_gain   (s7_guard_gain),
    .s7_band_load    (s7_band_load),
    .min_gain        (guard_min_gain)
  );

  frame_ctl u_frame_ctl (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (scan_en),
    .s1_frame_start  (s1_frame_start),
    .s1_frame_end    (s1_frame_end),
    .zone_started    (zone_started),
    .set_run         (set_run),
    .pipeline_run    (pipeline_run),
    .set_v_active    (set_v_active),
    .set_apl_scale   (set_apl_scale),
    .set_apl_shift   (set_apl_shift),
    .set_zone_scale  (set_zone_scale),
    .set_ir_scale    (set_ir_scale),
    .set_budget      (set_budget),
    .sum_rd_en       (ctl_sum_rd_en),
    .sum_rd_band     (ctl_sum_rd_band),
    .sum_rd_addr     (ctl_sum_rd_addr),
    .sum_rdata       (sum_rdata),
    .setb_wr_en      (ctl_setb_wr_en),
    .setb_wr_item    (ctl_setb_wr_item),
    .setb_wdata      (ctl_setb_wdata),
    .seta_rd_en      (gain_a_rd_en),
    .seta_rd_item    (gain_a_rd_item),
    .seta_rdata      (gain_a_rdata),
    .frame_gain      (frame_gain),
    .frame_slope     (frame_slope),
    .gain_set        (gain_set),
    .table_window    (table_window),
    .overrun         (overrun),
    .frame_total     (frame_total),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rvalid      (tbl_ctl_rvalid),
    .tbl_rdata       (tbl_ctl_rdata)
  );

  pixel_scaler u_scaler (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (scan_en),
    .s1_de           (s1_de),
    .s1_hs           (s1_hs),
    .s1_vs           (s1_vs),
    .s1_data         (s1_data),
    .s1_row          (s1_row),
    .s1_pair         (s1_pair),
    .s1_band         (s1_band),
    .s1_zone_col     (s1_zone_col),
    .s1_zone_row     (s1_zone_row),
    .s1_zone_x       (s1_zone_x),
    .s1_zone_y       (s1_zone_y),
    .s1_line_last    (s1_line_last),
    .s1_frame_start  (s1_frame_start),
    .frame_count     (frame_count),
    .recip_x         (recip_x),
    .recip_y         (recip_y),
    .set_run         (set_run),
    .set_dither      (set_dither),
    .pipeline_run    (pipeline_run),
    .set_v_active    (set_v_active),
    .gain_set        (gain_set),
    .seta_rd_en      (gain_a_rd_en),
    .seta_rd_item    (gain_a_rd_item),
    .seta_rdata      (gain_a_rdata),
    .setb_rd_en      (gain_b_rd_en),
    .setb_rd_item    (gain_b_rd_item),
    .setb_rdata      (gain_b_rdata),
    .s4_gain_a       (s4_gain_a),
    .s4_gain_b       (s4_gain_b),
    .s7_valid        (s7_valid),
    .s7_guard_gain   (s7_guard_gain),
    .vout_de         (vout_de),
    .vout_hs         (vout_hs),
    .vout_vs         (vout_vs),
    .vout_data       (vout_data),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rvalid      (tbl_code_rvalid),
    .tbl_rdata       (tbl_code_rdata)
  );

  ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_sync_n),
    .pix_rst_async_n  (pix_rst_n),
    .ring_rst_async_n (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .s1_frame_start   (s1_frame_start),
    .settings_load    (settings_load),
    .set_run          (set_run),
    .set_dither       (set_dither),
    .set_h_active     (set_h_active),
    .set_v_active     (set_v_active),
    .set_zone_w       (set_zone_w),
    .set_zone_h       (set_zone_h),
    .set_apl_scale    (set_apl_scale),
    .set_apl_shift    (set_apl_shift),
    .set_zone_scale   (set_zone_scale),
    .set_ir_scale     (set_ir_scale),
    .set_budget       (set_budget),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .guard_cfg_rdata  (guard_cfg_rdata),
    .table_window     (table_window),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rvalid       (tbl_current_rvalid | tbl_sum_rvalid | tbl_ctl_rvalid | tbl_code_rvalid),
    .tbl_rdata        (tbl_current_rdata | tbl_sum_rdata | tbl_ctl_rdata | tbl_code_rdata),
    .frame_count      (frame_count),
    .frame_gain       (frame_gain),
    .frame_total      (frame_total),
    .guard_min_gain   (guard_min_gain),
    .overrun          (overrun),
    .gain_set         (gain_set)
  );

endmodule
