// F's scaler_lerp against S-A1's, with its Booth product and final adder standing in as operators
module lerp_proof #(
  parameter int G = 14
) (
  input logic [G-1:0]      gain,
  input logic signed [G:0] difference,
  input logic [7:0]        weight
);

  logic [G-1:0] result;
  logic [G-1:0] reference_result;

  scaler_lerp #(
    .G (G)
  ) dut (
    .gain       (gain),
    .difference (difference),
    .weight     (weight),
    .result     (result)
  );

  sa1_scaler_lerp #(
    .G (G)
  ) reference (
    .gain       (gain),
    .difference (difference),
    .weight     (weight),
    .result     (reference_result)
  );

  always_comb begin
    result_equal: assert (result == reference_result);
  end

endmodule
