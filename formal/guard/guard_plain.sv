// In-frame guard written plainly, with the multiply inside the loop
module guard_plain
  import morlaix_pkg::*;
#(
  parameter bit HYSTERESIS = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic                      s5_valid,
  input  logic [PAIR_LOAD_BITS-1:0] s5_load,
  input  logic                      s1_frame_start,
  input  logic [GAIN_BITS-1:0]      frame_gain,
  input  logic [31:0]               frame_slope,
  input  logic                      settings_load,

  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [7:0]                cfg_wdata,
  output logic [7:0]                cfg_rdata,

  output logic                      s7_valid,
  output logic [GAIN_BITS-1:0]      s7_guard_gain,
  output logic [PAIR_LOAD_BITS-1:0] s7_band_load,
  output logic [GAIN_BITS-1:0]      min_gain
);

  localparam int G = GAIN_BITS;
  localparam int W = RUNNING_LOAD_BITS;
  localparam int MARGIN_SHIFT = 30;

  // settings
  logic       staged_enable;
  logic [3:0] staged_step;
  logic [7:0] staged_floor;
  logic [3:0] staged_margin;
  logic       ring_reset_last;

  // the margin clears in the first ring clock after a ring reset
  always_ff @(posedge ring_clk) begin
    ring_reset_last <= !ring_rst_n;
    if (cfg_write && cfg_addr == 8'h20) begin
      staged_enable <= cfg_wdata[0];
    end
    if (cfg_write && cfg_addr == 8'h21) begin
      staged_step <= cfg_wdata[3:0];
    end
    if (cfg_write && cfg_addr == 8'h22) begin
      staged_floor <= cfg_wdata;
    end
    if (ring_reset_last && ring_rst_n) begin
      staged_margin <= 4'd0;
    end else if (cfg_write && cfg_addr == 8'h23 && HYSTERESIS) begin
      staged_margin <= cfg_wdata[3:0];
    end
  end

  always_comb begin
    cfg_rdata = 8'd0;
    if (cfg_addr == 8'h20) begin
      cfg_rdata = {7'd0, staged_enable};
    end
    if (cfg_addr == 8'h21) begin
      cfg_rdata = {4'd0, staged_step};
    end
    if (cfg_addr == 8'h22) begin
      cfg_rdata = staged_floor;
    end
    if (cfg_addr == 8'h23 && HYSTERESIS) begin
      cfg_rdata = {4'd0, staged_margin};
    end
  end

  // frame start, acting on the loop at stage 6
  logic [6:2] frame_start_stage;
  logic       frame_start6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_stage <= '0;
    end else begin
      frame_start_stage <= {frame_start_stage[5:2], s1_frame_start};
    end
  end

  assign frame_start6 = frame_start_stage[6];

  // settings taken with a commit, applied at stage 6
  logic       taken_enable;
  logic [3:0] taken_step;
  logic [7:0] taken_floor;
  logic [3:0] taken_margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_enable <= 1'b0;
      taken_step <= 4'd4;
      taken_floor <= 8'd16;
      taken_margin <= 4'd0;
    end else if (settings_load) begin
      taken_enable <= staged_enable;
      taken_step <= staged_step;
      taken_floor <= staged_floor;
      taken_margin <= staged_margin;
    end
  end

  logic       guard_enable;
  logic [3:0] step_setting;
  logic [7:0] floor_steps;
  logic [3:0] margin_setting;
  logic [3:0] margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_enable <= 1'b0;
      step_setting <= 4'd4;
      floor_steps <= 8'd16;
      margin_setting <= 4'd0;
    end else if (frame_start6) begin
      guard_enable <= taken_enable;
      step_setting <= taken_step;
      floor_steps <= taken_floor;
      margin_setting <= taken_margin;
    end
  end

  assign margin = HYSTERESIS ? margin_setting : 4'd0;

  // frame values
  // S is taken while the frame start is in stage 1, because a commit there
  // can change it before stage 6. The frame gain is read at stage 6.
  logic [31:0]  slope_taken;
  logic [G-1:0] frame_gain_held;
  logic [31:0]  slope;

  always_ff @(posedge clk) begin
    if (s1_frame_start) begin
      slope_taken <= frame_slope;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_gain_held <= '1;
      slope <= '0;
    end else if (frame_start6) begin
      frame_gain_held <= frame_gain;
      slope <= slope_taken;
    end
  end

  // stage 6
  logic                      valid6;
  logic [PAIR_LOAD_BITS-1:0] load6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    load6 <= s5_load;
  end

  // stage 7, as in the specification
  logic signed [W-1:0] running_load;
  logic [G-1:0]        gain;
  logic [W-1:0]        product;
  logic signed [W-1:0] running_next;
  int                  shift;
  int                  step;
  int                  floor_gain;
  int                  gain_down;
  int                  gain_up;
  logic [G-1:0]        gain_next;
  logic signed [W-1:0] margin_bound;

  assign margin_bound = -$signed(W'(margin) << MARGIN_SHIFT);
  assign product = load6 * gain;
  assign running_next = running_load + product - W'(slope);

  always_comb begin
    shift = (int'(step_setting) < G - 1) ? int'(step_setting) : G - 1;
    step = 1 << shift;
    floor_gain = int'(frame_gain_held) - (int'(floor_steps) << shift);
    if (floor_gain < 0) begin
      floor_gain = 0;
    end
    gain_down = (int'(gain) - step >= floor_gain) ? int'(gain) - step : int'(gain);
    gain_up = (int'(gain) + step <= int'(frame_gain_held)) ? int'(gain) + step : int'(gain);
    gain_next = gain;
    if (guard_enable) begin
      if (running_next > 0) begin
        gain_next = G'(gain_down);
      end else if (running_next <= margin_bound) begin
        gain_next = G'(gain_up);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_load <= '0;
      gain <= '1;
    end else if (frame_start6) begin
      running_load <= '0;
      gain <= frame_gain;
    end else if (valid6) begin
      running_load <= running_next;
      gain <= gain_next;
    end
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_guard_gain <= '0;
      s7_band_load <= '0;
    end else begin
      s7_valid <= valid6;
      if (valid6) begin
        s7_guard_gain <= gain;
        s7_band_load <= product[G+PAIR_LOAD_BITS-1:G];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_gain <= '1;
    end else if (frame_start6) begin
      min_gain <= frame_gain;
    end else if (valid6 && gain < min_gain) begin
      min_gain <= gain;
    end
  end

endmodule
