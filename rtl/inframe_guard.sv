// Every pair in the raster adds L * g to the running load D and takes the
// slope S off it, and the sign of the new D steps the next pair's gain down,
// or back up toward the frame gain. The multiply stays out of the loop because
// stage 6 forms L * gd with the gain of two clocks earlier, and stage 7 makes
// it exactly L * g by adding zero, one or two shifted copies of L as the last
// two steps say. A frame start acts on the loop when it reaches stage 6, after
// the last pairs of the ending frame. The settings and the step decision are
// kept submodules, so that a change to either replaces whole instances in the
// netlist.
module inframe_guard
  import morlaix_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,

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
  localparam int LOAD_BITS = PAIR_LOAD_BITS;
  localparam int PRODUCT_BITS = LOAD_BITS + G;
  localparam int SHIFTED_BITS = LOAD_BITS + G - 1;
  localparam int CORRECTION_BITS = PRODUCT_BITS + 1;
  localparam int SUM_WIDTH = RUNNING_LOAD_BITS;
  localparam int SHIFT_BITS = $clog2(G);
  localparam int FLOOR_BITS = 8 + G - 1;

  localparam logic [1:0] STEP_HOLD = 2'b00;
  localparam logic [1:0] STEP_UP = 2'b01;
  localparam logic [1:0] STEP_DOWN = 2'b11;

  // frame start down to stage 6
  logic [6:2] frame_start_pipe;
  logic       s6_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_pipe <= '0;
    end else begin
      frame_start_pipe <= {frame_start_pipe[5:2], s1_frame_start};
    end
  end

  assign s6_frame_start = frame_start_pipe[6];

  // settings
  logic       guard_enable;
  logic [3:0] step_setting;
  logic [7:0] floor_steps;

  guard_settings u_settings (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .settings_load  (settings_load),
    .settings_apply (s6_frame_start),
    .guard_enable   (guard_enable),
    .step_setting   (step_setting),
    .floor_steps    (floor_steps)
  );

  // S is taken in the frame-start clock, before a commit there reaches the slope. The
  // frame gain needs no copy: it changes only when a controller run completes, and the
  // frame start has just cut any run.
  logic [31:0] slope_taken;

  always_ff @(posedge clk) begin
    if (s1_frame_start) begin
      slope_taken <= frame_slope;
    end
  end

  // frame gain and slope
  logic [G-1:0]         frame_gain_held;
  logic [SUM_WIDTH-1:0] slope_negated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_gain_held <= '1;
      slope_negated <= '0;
    end else if (s6_frame_start) begin
      frame_gain_held <= frame_gain;
      slope_negated <= -SUM_WIDTH'(slope_taken);
    end
  end

  // step size and floor
  logic [SHIFT_BITS-1:0] step_shift;
  logic [G:0]            step_size;
  logic [FLOOR_BITS-1:0] floor_offset;
  logic [FLOOR_BITS:0]   floor_difference;
  logic [G-1:0]          floor_gain;

  assign step_shift = (step_setting > 4'(G - 1)) ? SHIFT_BITS'(G - 1) : SHIFT_BITS'(step_setting);
  assign step_size = (G + 1)'(1) << step_shift;
  assign floor_offset = FLOOR_BITS'(floor_steps) << step_shift;
  assign floor_difference = (FLOOR_BITS + 1)'(frame_gain_held) - (FLOOR_BITS + 1)'(floor_offset);
  assign floor_gain = floor_difference[FLOOR_BITS] ? '0 : floor_difference[G-1:0];

  // loop state
  logic [G-1:0]         gain;
  logic [G-1:0]         gain_delayed;
  logic [1:0]           step_last;
  logic [1:0]           step_prior;
  logic [SUM_WIDTH-1:0] running_load;

  // stage 6: product with the delayed gain and the shifted loads
  logic                    s6_valid;
  logic [PRODUCT_BITS-1:0] s6_product;
  logic [SHIFTED_BITS-1:0] s6_shifted_load;
  logic [SHIFTED_BITS:0]   s6_shifted_negated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_product <= s5_load * gain_delayed;
      s6_shifted_load <= SHIFTED_BITS'(s5_load) << step_shift;
      s6_shifted_negated <= -((SHIFTED_BITS + 1)'(s5_load) << step_shift);
    end
  end

  // stage 7: correction for the last two steps
  logic [2:0]                 step_sum;
  logic [CORRECTION_BITS-1:0] correction;
  logic [SUM_WIDTH-1:0]       correction_wide;

  assign step_sum = {step_last[1], step_last} + {step_prior[1], step_prior};

  // Two shifted loads at the largest step need PRODUCT_BITS + 1 bits with the sign.
  always_comb begin
    case (step_sum)
      3'b001:  correction = CORRECTION_BITS'(s6_shifted_load);
      3'b010:  correction = {1'b0, s6_shifted_load, 1'b0};
      3'b111:  correction = {s6_shifted_negated[SHIFTED_BITS], s6_shifted_negated};
      3'b110:  correction = {s6_shifted_negated, 1'b0};
      default: correction = '0;
    endcase
  end

  assign correction_wide = {{(SUM_WIDTH - CORRECTION_BITS){correction[CORRECTION_BITS-1]}}, correction};

  // stage 7: running load
  logic [SUM_WIDTH-1:0] running_sum;

  assign running_sum = running_load + SUM_WIDTH'(s6_product) + correction_wide + slope_negated;

  // stage 7: next gain
  logic [G:0]   gain_down;
  logic [G:0]   gain_up;
  logic         down_allowed;
  logic         up_allowed;
  logic         step_down;
  logic         step_up;
  logic [1:0]   step_taken;
  logic [G-1:0] gain_next;

  assign gain_down = {1'b0, gain} - step_size;
  assign gain_up = {1'b0, gain} + step_size;
  assign down_allowed = !gain_down[G] && (gain_down[G-1:0] >= floor_gain);
  assign up_allowed = gain_up <= {1'b0, frame_gain_held};

  guard_step u_step (
    .valid        (s6_valid),
    .enable       (guard_enable),
    .running_sum  (running_sum),
    .down_allowed (down_allowed),
    .up_allowed   (up_allowed),
    .step_down    (step_down),
    .step_up      (step_up)
  );

  always_comb begin
    step_taken = STEP_HOLD;
    if (step_down) begin
      step_taken = STEP_DOWN;
    end else if (step_up) begin
      step_taken = STEP_UP;
    end
  end

  always_comb begin
    case (step_taken)
      STEP_DOWN: gain_next = gain_down[G-1:0];
      STEP_UP:   gain_next = gain_up[G-1:0];
      default:   gain_next = gain;
    endcase
  end

  // loop registers
  // The delayed gain and the step records advance in every clock, also
  // without a pair, so that stage 6 always multiplies by the gain two clocks
  // before the one stage 7 will use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '1;
      gain_delayed <= '1;
      step_last <= STEP_HOLD;
      step_prior <= STEP_HOLD;
      running_load <= '0;
    end else if (s6_frame_start) begin
      gain <= frame_gain;
      gain_delayed <= frame_gain;
      step_last <= STEP_HOLD;
      step_prior <= STEP_HOLD;
      running_load <= '0;
    end else begin
      gain <= gain_next;
      gain_delayed <= gain;
      step_last <= step_taken;
      step_prior <= step_last;
      if (s6_valid) begin
        running_load <= running_sum;
      end
    end
  end

  // stage 7 outputs
  logic [PRODUCT_BITS-1:0] band_product;

  assign band_product = s6_product + correction[PRODUCT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_guard_gain <= '0;
      s7_band_load <= '0;
    end else begin
      s7_valid <= s6_valid;
      if (s6_valid) begin
        s7_guard_gain <= gain;
        s7_band_load <= band_product[PRODUCT_BITS-1:G];
      end
    end
  end

  // lowest gain of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_gain <= '1;
    end else if (s6_frame_start) begin
      min_gain <= frame_gain;
    end else if (s6_valid && gain < min_gain) begin
      min_gain <= gain;
    end
  end

endmodule
