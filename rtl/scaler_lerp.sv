// gain + (((far - gain) * weight) >>> 8), with the difference given
module scaler_lerp #(
  parameter int G = 12
) (
  input  logic [G-1:0]      gain,
  input  logic signed [G:0] difference,
  input  logic [7:0]        weight,
  output logic [G-1:0]      result
);

  // gain * 256 is a multiple of 256, so one floor of the whole sum is exact
  assign result = G'(($signed({2'b00, gain, 8'h00}) + difference * $signed({1'b0, weight})) >>> 8);

endmodule
