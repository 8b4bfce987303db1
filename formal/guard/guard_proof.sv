// Retimed guard loop against the plain loop, cycle for cycle
module guard_proof
  import morlaix_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      ring_rst_n,
  input logic                      s5_valid,
  input logic [PAIR_LOAD_BITS-1:0] s5_load,
  input logic                      s1_frame_start,
  input logic [GAIN_BITS-1:0]      frame_gain,
  input logic [31:0]               frame_slope,
  input logic                      settings_load,
  input logic                      cfg_write,
  input logic [7:0]                cfg_addr,
  input logic [7:0]                cfg_wdata
);

  localparam int G = GAIN_BITS;
  localparam int W = RUNNING_LOAD_BITS;

`ifdef GUARD_HYSTERESIS
  localparam bit HYSTERESIS = 1'b1;
`else
  localparam bit HYSTERESIS = 1'b0;
`endif

  // both models
  logic [7:0]                dut_cfg_rdata;
  logic                      dut_s7_valid;
  logic [G-1:0]              dut_s7_guard_gain;
  logic [PAIR_LOAD_BITS-1:0] dut_s7_band_load;
  logic [G-1:0]              dut_min_gain;
  logic [7:0]                plain_cfg_rdata;
  logic                      plain_s7_valid;
  logic [G-1:0]              plain_s7_guard_gain;
  logic [PAIR_LOAD_BITS-1:0] plain_s7_band_load;
  logic [G-1:0]              plain_min_gain;

  // The ring clock is tied to the pixel clock here. The staging registers
  // only have to be stable when the taken copies load them, which holds
  // trivially on one clock.
  inframe_guard dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
`ifdef GUARD_HYSTERESIS
    .ring_rst_n     (ring_rst_n),
`endif
    .s5_valid       (s5_valid),
    .s5_load        (s5_load),
    .s1_frame_start (s1_frame_start),
    .frame_gain     (frame_gain),
    .frame_slope    (frame_slope),
    .settings_load  (settings_load),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (dut_cfg_rdata),
    .s7_valid       (dut_s7_valid),
    .s7_guard_gain  (dut_s7_guard_gain),
    .s7_band_load   (dut_s7_band_load),
    .min_gain       (dut_min_gain)
  );

  guard_plain #(
    .HYSTERESIS (HYSTERESIS)
  ) plain (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (ring_rst_n),
    .s5_valid       (s5_valid),
    .s5_load        (s5_load),
    .s1_frame_start (s1_frame_start),
    .frame_gain     (frame_gain),
    .frame_slope    (frame_slope),
    .settings_load  (settings_load),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (plain_cfg_rdata),
    .s7_valid       (plain_s7_valid),
    .s7_guard_gain  (plain_s7_guard_gain),
    .s7_band_load   (plain_s7_band_load),
    .min_gain       (plain_min_gain)
  );

  // environment
  // Every input is free in every clock. The staging registers and the taken
  // S have no reset, so both copies start from one arbitrary value. No pair
  // follows a frame start in the next clock, so stage 5 is empty when the
  // frame start reaches stage 6. Pairs of the ending frame may still be in
  // stages 2 to 6.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (dut.u_settings.staged_enable == plain.staged_enable);
      assume (dut.u_settings.staged_step == plain.staged_step);
      assume (dut.u_settings.staged_floor == plain.staged_floor);
`ifdef GUARD_HYSTERESIS
      assume (dut.u_settings.staged_margin == plain.staged_margin);
      assume (dut.u_settings.ring_reset_last == plain.ring_reset_last);
`endif
      assume (dut.slope_taken == plain.slope_taken);
    end
    if (plain.frame_start6) begin
      assume (!s5_valid);
    end
  end

  // outputs
  always_comb begin
    assert (dut_s7_valid == plain_s7_valid);
    assert (dut_s7_guard_gain == plain_s7_guard_gain);
    assert (dut_s7_band_load == plain_s7_band_load);
    assert (dut_min_gain == plain_min_gain);
    assert (dut_cfg_rdata == plain_cfg_rdata);
  end

`ifndef OUTPUTS_ONLY
  localparam int CHANGE_BITS = G + 2;
  localparam int SHIFTED_BITS = PAIR_LOAD_BITS + G - 1;

  // gain that stage 6 multiplied by
  logic [G-1:0] stage6_gain;

  always_ff @(posedge clk) begin
    stage6_gain <= dut.gain_delayed;
  end

  // steps as signed numbers of gain units
  logic [$clog2(G)-1:0]   shift;
  logic [CHANGE_BITS-1:0] last_change;
  logic [CHANGE_BITS-1:0] recent_change;
  logic [W-1:0]           recent_change_wide;

  assign shift = dut.step_shift;
  assign last_change = CHANGE_BITS'(signed'(dut.step_last)) << shift;
  assign recent_change = CHANGE_BITS'(signed'(dut.step_sum)) << shift;
  assign recent_change_wide = W'(signed'(dut.step_sum)) << shift;

  // frame start, settings and frame values
  always_comb begin
    assert (dut.frame_start_pipe == plain.frame_start_stage);
    assert (dut.u_settings.staged_enable == plain.staged_enable);
    assert (dut.u_settings.staged_step == plain.staged_step);
    assert (dut.u_settings.staged_floor == plain.staged_floor);
    assert (dut.u_settings.taken_enable == plain.taken_enable);
    assert (dut.u_settings.taken_step == plain.taken_step);
    assert (dut.u_settings.taken_floor == plain.taken_floor);
    assert (dut.u_settings.guard_enable == plain.guard_enable);
    assert (dut.u_settings.step_setting == plain.step_setting);
    assert (dut.u_settings.floor_steps == plain.floor_steps);
`ifdef GUARD_HYSTERESIS
    assert (dut.u_settings.staged_margin == plain.staged_margin);
    assert (dut.u_settings.ring_reset_last == plain.ring_reset_last);
    assert (dut.u_settings.taken_margin == plain.taken_margin);
    assert (dut.u_settings.margin_setting == plain.margin_setting);
`endif
    assert (dut.slope_taken == plain.slope_taken);
    assert (dut.frame_gain_held == plain.frame_gain_held);
    assert (dut.slope_negated == -W'(plain.slope));
  end

  // loop state
  always_comb begin
    assert (dut.s6_valid == plain.valid6);
    assert (dut.gain == plain.gain);
    assert (dut.running_load == plain.running_load);
    assert (dut.step_last != 2'b10);
    assert (dut.step_prior != 2'b10);
    assert (CHANGE_BITS'(dut.gain) == CHANGE_BITS'(dut.gain_delayed) + last_change);
    if (dut.s6_valid) begin
      assert (CHANGE_BITS'(dut.gain) == CHANGE_BITS'(stage6_gain) + recent_change);
      assert (dut.s6_product == plain.load6 * stage6_gain);
      assert (dut.s6_shifted_load == SHIFTED_BITS'(plain.load6) << shift);
      assert (dut.s6_shifted_negated == -((SHIFTED_BITS + 1)'(plain.load6) << shift));
    end
  end

  // product bridge
  // z3 does not carry an equality of operands into a multiplier, so it cannot
  // see that L * g = L * gd + L * (g - gd) on its own. We state that step as
  // an assumption. It applies only where its premises hold on the real
  // signals, and there the conclusion follows by the distributive law modulo
  // 2^W, so it holds in every state and removes no behaviour from the proof.
  always_comb begin
    if (dut.s6_valid
        && W'(plain.gain) == W'(stage6_gain) + recent_change_wide
        && dut.s6_product == plain.load6 * stage6_gain
        && dut.correction_wide == W'(plain.load6) * recent_change_wide) begin
      assume (plain.product == W'(dut.s6_product) + dut.correction_wide);
    end
  end
`endif

endmodule
