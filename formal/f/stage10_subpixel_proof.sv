// scaler_subpixel against S-A1's at the ports. Each tree stands in by its proved contract on one shared
// operator, x * P * 2^F + (x * frac) * K, and the registers after one clock hold the same total in the
// two forms, so every output from the second clock on is compared.
module stage10_subpixel_proof (
  input logic        clk,
  input logic [9:0]  code,
  input logic [15:0] code_frac,
  input logic [15:0] point,
  input logic [15:0] slope,
  input logic [3:0]  dv,
  input logic [39:0] operator_value
);

  localparam int F = 6;
  localparam int E = 40;
  localparam int W = 27 + F;

  logic [5:0] one;
  logic [5:0] two;
  logic [5:0] negative;
  logic [9:0] scaled;
  logic [9:0] reference_scaled;

  booth_digits #(
    .WIDTH (10)
  ) u_digits (
    .value    (code),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  scaler_subpixel #(
    .F (F)
  ) dut (
    .clk         (clk),
    .code_digits ({negative[4:0], two[4:0], one[4:0]}),
    .code_frac   (code_frac),
    .point       (point),
    .slope       (slope),
    .dv          (dv),
    .scaled      (scaled)
  );

  sa1_scaler_subpixel #(
    .F (F)
  ) reference (
    .clk       (clk),
    .code      (code),
    .code_frac (code_frac),
    .point     (point),
    .slope     (slope),
    .dv        (dv),
    .scaled    (reference_scaled)
  );

  // The contracts, as the two tree proofs state them. The Booth tree's vectors add to the operator plus
  // 2^(25+F) modulo 2^(27+F), below bit 4 cleared; S-A1's add exactly to the operator plus
  // 2^15 * (2^(10+F) - 1), from bit 7, and that total stays under 2^(27+F) with the dither.
  logic [E-1:0] reference_total;

  assign reference_total = operator_value + E'(64'd1 << (25 + F)) - E'(64'd1 << 15);

  always_comb begin
    tree_contract: assume (W'({dut.tree_sum, 4'b0000}) + W'({dut.tree_carry, 4'b0000})
                           == ((W'(operator_value) + W'(64'd1 << (25 + F))) & ~W'(15)));
    reference_contract: assume (E'(reference.g_level[7].row[0][W-1:7]) + E'(reference.g_level[7].row[1][W-1:7])
                                == reference_total >> 7);
    reference_range: assume (reference_total + E'(64'd1 << 15) + E'(15) * E'(64'd1 << (11 + F)) < E'(64'd1 << W));
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      ports: assert (scaled == reference_scaled);
    end
  end

endmodule
