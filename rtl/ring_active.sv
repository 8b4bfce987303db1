// active settings in the pixel domain, copied from staging at a frame start
module ring_active
  import morlaix_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  s1_frame_start,
  input  logic                  commit_pending,
  output logic                  settings_load,

  input  logic                  stage_run,
  input  logic                  stage_dither,
  input  logic [PAIR_BITS-1:0]  stage_h_active,
  input  logic [ROW_BITS-1:0]   stage_v_active,
  input  logic [PITCH_BITS-1:0] stage_zone_w,
  input  logic [PITCH_BITS-1:0] stage_zone_h,
  input  logic [15:0]           stage_apl_scale,
  input  logic [2:0]            stage_apl_shift,
  input  logic [15:0]           stage_zone_scale,
  input  logic [15:0]           stage_ir_scale,
  input  logic [31:0]           stage_budget,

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
  output logic [31:0]           set_budget
);

  logic settings_clk;

  // staging is stable while the request is up, so the whole set copies in one clock
  assign settings_load = s1_frame_start & commit_pending;

  // The gate also opens while the reset is asserted. A simulator applies an asynchronous
  // reset only on an edge, and a reset that is already low at time zero has none.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_run <= 1'b0;
      set_dither <= 1'b0;
      set_h_active <= PAIR_BITS'(960);
      set_v_active <= ROW_BITS'(1080);
      set_zone_w <= PITCH_BITS'(60);
      set_zone_h <= PITCH_BITS'(120);
      set_apl_scale <= 16'h0100;
      set_apl_shift <= 3'd2;
      set_zone_scale <= 16'h0100;
      set_ir_scale <= 16'h0100;
      set_budget <= 32'd0;
    end else begin
      set_run <= stage_run;
      set_dither <= stage_dither;
      set_h_active <= stage_h_active;
      set_v_active <= stage_v_active;
      set_zone_w <= stage_zone_w;
      set_zone_h <= stage_zone_h;
      set_apl_scale <= stage_apl_scale;
      set_apl_shift <= stage_apl_shift;
      set_zone_scale <= stage_zone_scale;
      set_ir_scale <= stage_ir_scale;
      set_budget <= stage_budget;
    end
  end

endmodule
