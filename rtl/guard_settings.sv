// Guard settings: ring-domain staging, copies taken at frame start and applied with the loop, and
// read-back. GUARD_MARGIN (0x23) is reserved here and reads as zero.
module guard_settings (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,

  input  logic       cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [7:0] cfg_wdata,
  output logic [7:0] cfg_rdata,

  input  logic       settings_load,
  input  logic       settings_apply,
  output logic       guard_enable,
  output logic [3:0] step_setting,
  output logic [7:0] floor_steps
);

  localparam logic [7:0] ADDR_ENABLE = 8'h20;
  localparam logic [7:0] ADDR_STEP = 8'h21;
  localparam logic [7:0] ADDR_FLOOR = 8'h22;
  localparam logic [7:0] ADDR_MARGIN = 8'h23;

  // staging, ring domain
  logic       staged_enable;
  logic [3:0] staged_step;
  logic [7:0] staged_floor;

  always_ff @(posedge ring_clk) begin
    if (cfg_write && cfg_addr == ADDR_ENABLE) begin
      staged_enable <= cfg_wdata[0];
    end
    if (cfg_write && cfg_addr == ADDR_STEP) begin
      staged_step <= cfg_wdata[3:0];
    end
    if (cfg_write && cfg_addr == ADDR_FLOOR) begin
      staged_floor <= cfg_wdata;
    end
  end

  // read-back
  always_comb begin
    case (cfg_addr)
      ADDR_ENABLE: cfg_rdata = {7'd0, staged_enable};
      ADDR_STEP:   cfg_rdata = {4'd0, staged_step};
      ADDR_FLOOR:  cfg_rdata = staged_floor;
      ADDR_MARGIN: cfg_rdata = 8'd0;
      default:     cfg_rdata = 8'd0;
    endcase
  end

  // copies taken at frame start, pixel domain
  logic       taken_enable;
  logic [3:0] taken_step;
  logic [7:0] taken_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_enable <= 1'b0;
      taken_step <= 4'd4;
      taken_floor <= 8'd16;
    end else if (settings_load) begin
      taken_enable <= staged_enable;
      taken_step <= staged_step;
      taken_floor <= staged_floor;
    end
  end

  // The loop keeps the old settings until the frame start reaches it, behind the last pairs of
  // the ending frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_enable <= 1'b0;
      step_setting <= 4'd4;
      floor_steps <= 8'd16;
    end else if (settings_apply) begin
      guard_enable <= taken_enable;
      step_setting <= taken_step;
      floor_steps <= taken_floor;
    end
  end

endmodule
