// Register ring node 1: forwards every byte after eight ring clocks and performs the packets
// addressed to it. Settings are staged in the ring domain and committed into the pixel
// domain at a frame start, table bytes cross through an asynchronous FIFO, table reads and
// the frame statistics each cross by a four-phase handshake. The node keeps its own copy of
// the pixel reset to answer "not ready" while the pixel domain is in reset.
module ring_node
  import morlaix_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  pix_clk,
  input  logic                  pix_rst_n,
  input  logic                  pix_rst_async_n,
  input  logic                  ring_rst_async_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  input  logic                  s1_frame_start,
  output logic                  settings_load,
  output logic                  set_run,
  output logic                  set_dither,
  output logic [PAIR_BITS-1:0]  set_h_active,
  output logic [ROW_BITS-1:0]   set_v_active,
  output logic [PITCH_BITS-1:0] set_zone_w,
  output logic [PITCH_BITS-1:0] set_zone_h,
  output logic [15:0]           set_apl_scale,
  output logic [2:0]            set_apl_shift,
  output logic [15:0]           set_zone_scale,
  output logic [15:0]           set_ir_scale,
  output logic [31:0]           set_budget,

  output logic                  cfg_write,
  output logic [7:0]            cfg_addr,
  output logic [7:0]            cfg_wdata,
  input  logic [7:0]            guard_cfg_rdata,

  input  logic                  table_window,
  output logic                  tbl_valid,
  output logic                  tbl_write,
  output logic [13:0]           tbl_addr,
  output logic [7:0]            tbl_wdata,
  input  logic                  tbl_rvalid,
  input  logic [31:0]           tbl_rdata,

  input  logic [15:0]           frame_count,
  input  logic [GAIN_BITS-1:0]          frame_gain,
  input  logic [39:0]           frame_total,
  input  logic [GAIN_BITS-1:0]          guard_min_gain,
  input  logic                  overrun,
  input  logic                  gain_set
);

  // resets
  logic pix_ready;
  logic fifo_rst_async_n;
  logic ring_fifo_rst_n;
  logic pix_fifo_rst_n;

  // register space
  logic [7:0]  reg_addr;
  logic [7:0]  reg_wdata;
  logic        reg_write;
  logic        reg_block;
  logic [7:0]  reg_rdata;
  logic        reg_mapped;
  logic        reg_bad;
  logic        reg_retry;
  logic        reg_refused;
  logic        read_hold;

  // commit
  logic        commit_start;
  logic        commit_busy;
  logic        commit_pending;

  // staging registers
  logic                  stage_run;
  logic                  stage_dither;
  logic [PAIR_BITS-1:0]  stage_h_active;
  logic [ROW_BITS-1:0]   stage_v_active;
  logic [PITCH_BITS-1:0] stage_zone_w;
  logic [PITCH_BITS-1:0] stage_zone_h;
  logic [15:0]           stage_apl_scale;
  logic [2:0]            stage_apl_shift;
  logic [15:0]           stage_zone_scale;
  logic [15:0]           stage_ir_scale;
  logic [31:0]           stage_budget;

  // status registers
  logic          status_valid;
  logic [15:0]   status_frame_count;
  logic [GAIN_BITS-1:0]  status_frame_gain;
  logic [39:0]   status_frame_total;
  logic [GAIN_BITS-1:0]  status_min_gain;
  logic          status_overrun;
  logic          status_gain_set;

  // table writes
  logic        fifo_push;
  logic [13:0] fifo_push_addr;
  logic [7:0]  fifo_push_data;
  logic        fifo_full;
  logic        fifo_settled;
  logic        fifo_refusal;
  logic        fifo_pop;
  logic        fifo_refuse;
  logic        fifo_not_empty;
  logic [13:0] fifo_entry_addr;
  logic [7:0]  fifo_entry_data;

  // table reads
  logic        read_attempt;
  logic        read_start;
  logic [11:0] read_start_word;
  logic        read_busy;
  logic        read_word_ok;
  logic [31:0] read_data;
  logic        read_issue;
  logic        read_closed;
  logic        read_pending;
  logic        read_wait;
  logic [11:0] read_word;

  // ring copy of the pixel reset
  reset_sync u_sync_pix_reset (
    .clk         (ring_clk),
    .async_rst_n (pix_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (pix_ready)
  );

  // either reset pin clears both FIFO pointers
  assign fifo_rst_async_n = pix_rst_async_n & ring_rst_async_n;

  reset_sync u_sync_fifo_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (fifo_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (ring_fifo_rst_n)
  );

  reset_sync u_sync_fifo_pix_reset (
    .clk         (pix_clk),
    .async_rst_n (fifo_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (pix_fifo_rst_n)
  );

  ring_packet u_packet (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .pix_ready    (pix_ready),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_data     (ring_out_data),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_write    (reg_write),
    .reg_block    (reg_block),
    .reg_rdata    (reg_rdata),
    .reg_mapped   (reg_mapped),
    .reg_bad      (reg_bad),
    .reg_retry    (reg_retry),
    .reg_refused  (reg_refused),
    .read_hold    (read_hold),
    .fifo_push    (fifo_push),
    .fifo_addr    (fifo_push_addr),
    .fifo_data    (fifo_push_data),
    .fifo_full    (fifo_full),
    .fifo_settled (fifo_settled),
    .fifo_refusal (fifo_refusal),
    .read_attempt (read_attempt),
    .read_start   (read_start),
    .read_word    (read_start_word),
    .read_busy    (read_busy),
    .read_word_ok (read_word_ok),
    .read_data    (read_data)
  );

  ring_settings u_settings (
    .clk                (ring_clk),
    .rst_n              (ring_rst_n),
    .scan_en            (scan_en),
    .pix_ready          (pix_ready),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_write          (reg_write),
    .reg_block          (reg_block),
    .reg_rdata          (reg_rdata),
    .reg_mapped         (reg_mapped),
    .reg_bad            (reg_bad),
    .reg_retry          (reg_retry),
    .reg_refused        (reg_refused),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .guard_cfg_rdata    (guard_cfg_rdata),
    .commit_start       (commit_start),
    .commit_busy        (commit_busy),
    .stage_run          (stage_run),
    .stage_dither       (stage_dither),
    .stage_h_active     (stage_h_active),
    .stage_v_active     (stage_v_active),
    .stage_zone_w       (stage_zone_w),
    .stage_zone_h       (stage_zone_h),
    .stage_apl_scale    (stage_apl_scale),
    .stage_apl_shift    (stage_apl_shift),
    .stage_zone_scale   (stage_zone_scale),
    .stage_ir_scale     (stage_ir_scale),
    .stage_budget       (stage_budget),
    .status_valid       (status_valid),
    .status_frame_count (status_frame_count),
    .status_frame_gain  (status_frame_gain),
    .status_frame_total (status_frame_total),
    .status_min_gain    (status_min_gain),
    .status_overrun     (status_overrun),
    .status_gain_set    (status_gain_set)
  );

  // commit: a pixel reset withdraws the request
  ring_handshake u_commit_handshake (
    .src_clk     (ring_clk),
    .src_rst_n   (ring_rst_n),
    .src_start   (commit_start),
    .src_abort   (~pix_ready),
    .src_busy    (commit_busy),
    .src_done    (),
    .dst_clk     (pix_clk),
    .dst_rst_n   (pix_rst_n),
    .dst_take    (settings_load),
    .dst_pending (commit_pending)
  );

  ring_active u_active (
    .clk              (pix_clk),
    .rst_n            (pix_rst_n),
    .scan_en          (scan_en),
    .s1_frame_start   (s1_frame_start),
    .commit_pending   (commit_pending),
    .settings_load    (settings_load),
    .stage_run        (stage_run),
    .stage_dither     (stage_dither),
    .stage_h_active   (stage_h_active),
    .stage_v_active   (stage_v_active),
    .stage_zone_w     (stage_zone_w),
    .stage_zone_h     (stage_zone_h),
    .stage_apl_scale  (stage_apl_scale),
    .stage_apl_shift  (stage_apl_shift),
    .stage_zone_scale (stage_zone_scale),
    .stage_ir_scale   (stage_ir_scale),
    .stage_budget     (stage_budget),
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
    .set_budget       (set_budget)
  );

  ring_snapshot u_snapshot (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .s1_frame_start     (s1_frame_start),
    .frame_count        (frame_count),
    .frame_gain         (frame_gain),
    .frame_total        (frame_total),
    .guard_min_gain     (guard_min_gain),
    .overrun            (overrun),
    .gain_set           (gain_set),
    .read_hold          (read_hold),
    .status_valid       (status_valid),
    .status_frame_count (status_frame_count),
    .status_frame_gain  (status_frame_gain),
    .status_frame_total (status_frame_total),
    .status_min_gain    (status_min_gain),
    .status_overrun     (status_overrun),
    .status_gain_set    (status_gain_set)
  );

  ring_table_fifo u_table_fifo (
    .scan_en         (scan_en),
    .ring_clk        (ring_clk),
    .ring_fifo_rst_n (ring_fifo_rst_n),
    .push            (fifo_push),
    .push_addr       (fifo_push_addr),
    .push_data       (fifo_push_data),
    .full            (fifo_full),
    .settled         (fifo_settled),
    .refusal         (fifo_refusal),
    .pix_clk         (pix_clk),
    .pix_fifo_rst_n  (pix_fifo_rst_n),
    .pop             (fifo_pop),
    .refuse          (fifo_refuse),
    .not_empty       (fifo_not_empty),
    .entry_addr      (fifo_entry_addr),
    .entry_data      (fifo_entry_data)
  );

  ring_table_read u_table_read (
    .scan_en      (scan_en),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .pix_ready    (pix_ready),
    .attempt      (read_attempt),
    .start        (read_start),
    .start_word   (read_start_word),
    .busy         (read_busy),
    .word_ok      (read_word_ok),
    .word         (read_data),
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .pix_fifo_rst_n (pix_fifo_rst_n),
    .issue        (read_issue),
    .closed       (read_closed),
    .tbl_rvalid   (tbl_rvalid),
    .tbl_rdata    (tbl_rdata),
    .read_pending (read_pending),
    .read_wait    (read_wait),
    .read_word    (read_word)
  );

  ring_table_port u_table_port (
    .clk            (pix_clk),
    .scan_en        (scan_en),
    .table_window   (table_window),
    .pix_fifo_rst_n (pix_fifo_rst_n),
    .fifo_not_empty (fifo_not_empty),
    .fifo_addr      (fifo_entry_addr),
    .fifo_data      (fifo_entry_data),
    .fifo_pop       (fifo_pop),
    .fifo_refuse    (fifo_refuse),
    .read_pending   (read_pending),
    .read_wait      (read_wait),
    .read_word      (read_word),
    .read_issue     (read_issue),
    .read_closed    (read_closed),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata)
  );

endmodule
