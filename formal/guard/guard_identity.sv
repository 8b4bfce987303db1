// Product bridge of the guard proof, proved on free signals at full widths
module identity_retimed
  import morlaix_pkg::*;
(
  input logic                                s6_valid,
  input logic [PAIR_LOAD_BITS+GAIN_BITS-1:0] s6_product,
  input logic [RUNNING_LOAD_BITS-1:0]        correction_wide
);
endmodule

module identity_plain
  import morlaix_pkg::*;
(
  input logic [PAIR_LOAD_BITS-1:0] load6,
  input logic [GAIN_BITS-1:0]      gain
);

  localparam int W = RUNNING_LOAD_BITS;

  logic [W-1:0] product;

  assign product = load6 * gain;

endmodule

module guard_identity
  import morlaix_pkg::*;
(
  input logic                                s6_valid,
  input logic [PAIR_LOAD_BITS-1:0]           load6,
  input logic [GAIN_BITS-1:0]                gain,
  input logic [GAIN_BITS-1:0]                stage6_gain,
  input logic [RUNNING_LOAD_BITS-1:0]        recent_change_wide,
  input logic [PAIR_LOAD_BITS+GAIN_BITS-1:0] s6_product,
  input logic [RUNNING_LOAD_BITS-1:0]        correction_wide,
  input logic [RUNNING_LOAD_BITS-1:0]        sum_wide
);

  localparam int W = RUNNING_LOAD_BITS;

  // the signals the bridge names, under the same names
  identity_retimed dut (
    .s6_valid        (s6_valid),
    .s6_product      (s6_product),
    .correction_wide (correction_wide)
  );

  identity_plain plain (
    .load6 (load6),
    .gain  (gain)
  );

  // The sum is a free input held by an assumption, not a wire, so that the
  // solver can put the gain in its place. A wire would be folded into the
  // product, and the step through the gain would not be found.
  always_comb begin
    sum: assume (sum_wide == W'(stage6_gain) + recent_change_wide);
  end

  // bridge and the steps to it
  always_comb begin
    if (dut.s6_valid
        && W'(plain.gain) == W'(stage6_gain) + recent_change_wide
        && dut.s6_product == plain.load6 * stage6_gain
        && dut.correction_wide == W'(plain.load6) * recent_change_wide) begin
      bridge: assert (plain.product == W'(dut.s6_product) + dut.correction_wide);
      expanded: assert (plain.product == W'(plain.load6) * sum_wide);
      regrouped: assert (plain.product == W'(plain.load6) * (W'(stage6_gain) + recent_change_wide));
      sign_extended: assert (plain.product == W'(signed'(dut.s6_product)) + dut.correction_wide);
    end
  end

endmodule
