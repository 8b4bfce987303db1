// register space 0x00-0xFF: staging registers, COMMIT, read-back
module ring_settings
  import morlaix_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  pix_ready,

  // register access from the packet engine
  input  logic [7:0]            reg_addr,
  input  logic [7:0]            reg_wdata,
  input  logic                  reg_write,
  input  logic                  reg_block,
  output logic [7:0]            reg_rdata,
  output logic                  reg_mapped,
  output logic                  reg_bad,
  output logic                  reg_retry,
  output logic                  reg_refused,

  // guard registers
  output logic                  cfg_write,
  output logic [7:0]            cfg_addr,
  output logic [7:0]            cfg_wdata,
  input  logic [7:0]            guard_cfg_rdata,

  // commit handshake, ring side
  output logic                  commit_start,
  input  logic                  commit_busy,

  // staging registers
  output logic                  stage_run,
  output logic                  stage_dither,
  output logic [PAIR_BITS-1:0]  stage_h_active,
  output logic [ROW_BITS-1:0]   stage_v_active,
  output logic [PITCH_BITS-1:0] stage_zone_w,
  output logic [PITCH_BITS-1:0] stage_zone_h,
  output logic [15:0]           stage_apl_scale,
  output logic [2:0]            stage_apl_shift,
  output logic [15:0]           stage_zone_scale,
  output logic [15:0]           stage_ir_scale,
  output logic [31:0]           stage_budget,

  // status registers
  input  logic                  status_valid,
  input  logic [15:0]           status_frame_count,
  input  logic [GAIN_BITS-1:0]          status_frame_gain,
  input  logic [39:0]           status_frame_total,
  input  logic [GAIN_BITS-1:0]          status_min_gain,
  input  logic                  status_overrun,
  input  logic                  status_gain_set
);

  localparam logic [7:0] ID_VALUE = 8'h4D;

  logic        commit_refused;
  logic        is_commit;
  logic        is_guard;
  logic        is_staging;
  logic        is_status;
  logic        blocked;
  logic        commit_write;
  logic        stage_write;
  logic        stage_clk;
  logic        raster_ok;
  logic [7:0]  status_rdata;
  logic [15:0] frame_gain_wide;
  logic [15:0] min_gain_wide;

  // address decode
  always_comb begin
    is_staging = 1'b0;
    is_status = 1'b0;
    case (reg_addr)
      8'h01,
      8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
      8'h0C, 8'h0D, 8'h0E,
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
      8'h20, 8'h21, 8'h22, 8'h23: is_staging = 1'b1;
      8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47, 8'h48,
      8'h4A, 8'h4B, 8'h4C: is_status = 1'b1;
      default: ;
    endcase
  end

  assign is_commit = reg_addr == 8'h02;
  assign is_guard = reg_addr[7:2] == 6'b001000;
  assign reg_mapped = is_staging | is_status | is_commit | (reg_addr == 8'h00);

  // write outcome, in the order of the status codes
  assign blocked = reg_block | commit_busy;
  assign commit_write = reg_write & is_commit;
  assign reg_bad = reg_write & ~is_staging & ~is_commit;
  assign reg_retry = reg_write & blocked & (is_staging | (is_commit & pix_ready));
  assign reg_refused = commit_write & pix_ready & ~blocked & ~raster_ok;
  assign commit_start = commit_write & pix_ready & ~blocked & raster_ok;
  assign stage_write = reg_write & is_staging & ~blocked;

  ring_raster_check u_raster_check (
    .h_active  (stage_h_active),
    .v_active  (stage_v_active),
    .zone_w    (stage_zone_w),
    .zone_h    (stage_zone_h),
    .raster_ok (raster_ok)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_refused <= 1'b0;
    end else if (commit_start) begin
      commit_refused <= 1'b0;
    end else if (reg_refused) begin
      commit_refused <= 1'b1;
    end
  end

  // staging registers, kept through a ring reset
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    case (reg_addr)
      8'h01: begin
        stage_run <= reg_wdata[0];
        stage_dither <= reg_wdata[1];
      end
      8'h04: stage_h_active[7:0] <= reg_wdata;
      8'h05: stage_h_active[PAIR_BITS-1:8] <= reg_wdata[PAIR_BITS-9:0];
      8'h06: stage_v_active[7:0] <= reg_wdata;
      8'h07: stage_v_active[ROW_BITS-1:8] <= reg_wdata[ROW_BITS-9:0];
      8'h08: stage_zone_w <= reg_wdata;
      8'h09: stage_zone_h <= reg_wdata;
      8'h0C: stage_apl_scale[7:0] <= reg_wdata;
      8'h0D: stage_apl_scale[15:8] <= reg_wdata;
      8'h0E: stage_apl_shift <= reg_wdata[2:0];
      8'h10: stage_zone_scale[7:0] <= reg_wdata;
      8'h11: stage_zone_scale[15:8] <= reg_wdata;
      8'h12: stage_ir_scale[7:0] <= reg_wdata;
      8'h13: stage_ir_scale[15:8] <= reg_wdata;
      8'h14: stage_budget[7:0] <= reg_wdata;
      8'h15: stage_budget[15:8] <= reg_wdata;
      8'h16: stage_budget[23:16] <= reg_wdata;
      8'h17: stage_budget[31:24] <= reg_wdata;
      default: ;
    endcase
  end

  // guard settings live in the guard
  assign cfg_write = stage_write & is_guard;
  assign cfg_addr = reg_addr;
  assign cfg_wdata = reg_wdata;

  // status read-back, zero until the first snapshot
  assign frame_gain_wide = 16'(status_frame_gain);
  assign min_gain_wide = 16'(status_min_gain);

  always_comb begin
    case (reg_addr)
      8'h40: status_rdata = status_frame_count[7:0];
      8'h41: status_rdata = status_frame_count[15:8];
      8'h42: status_rdata = frame_gain_wide[7:0];
      8'h43: status_rdata = frame_gain_wide[15:8];
      8'h44: status_rdata = status_frame_total[7:0];
      8'h45: status_rdata = status_frame_total[15:8];
      8'h46: status_rdata = status_frame_total[23:16];
      8'h47: status_rdata = status_frame_total[31:24];
      8'h48: status_rdata = status_frame_total[39:32];
      8'h4A: status_rdata = min_gain_wide[7:0];
      8'h4B: status_rdata = min_gain_wide[15:8];
      8'h4C: status_rdata = {6'b000000, status_gain_set, status_overrun};
      default: status_rdata = 8'h00;
    endcase
  end

  always_comb begin
    case (reg_addr)
      8'h00: reg_rdata = ID_VALUE;
      8'h01: reg_rdata = {6'b000000, stage_dither, stage_run};
      8'h02: reg_rdata = {5'b00000, ~pix_ready, commit_refused, commit_busy};
      8'h04: reg_rdata = stage_h_active[7:0];
      8'h05: reg_rdata = 8'(stage_h_active[PAIR_BITS-1:8]);
      8'h06: reg_rdata = stage_v_active[7:0];
      8'h07: reg_rdata = 8'(stage_v_active[ROW_BITS-1:8]);
      8'h08: reg_rdata = stage_zone_w;
      8'h09: reg_rdata = stage_zone_h;
      8'h0C: reg_rdata = stage_apl_scale[7:0];
      8'h0D: reg_rdata = stage_apl_scale[15:8];
      8'h0E: reg_rdata = {5'b00000, stage_apl_shift};
      8'h10: reg_rdata = stage_zone_scale[7:0];
      8'h11: reg_rdata = stage_zone_scale[15:8];
      8'h12: reg_rdata = stage_ir_scale[7:0];
      8'h13: reg_rdata = stage_ir_scale[15:8];
      8'h14: reg_rdata = stage_budget[7:0];
      8'h15: reg_rdata = stage_budget[15:8];
      8'h16: reg_rdata = stage_budget[23:16];
      8'h17: reg_rdata = stage_budget[31:24];
      8'h20, 8'h21, 8'h22, 8'h23: reg_rdata = guard_cfg_rdata;
      default: reg_rdata = (is_status & status_valid) ? status_rdata : 8'h00;
    endcase
  end

endmodule
