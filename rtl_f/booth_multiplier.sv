// Unsigned multiplier with the full product: the Booth digits of b (booth_digits) and their product
// with a (booth_product). Where b comes from a register, the digits can be formed ahead of it instead.
module booth_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  logic [B_WIDTH/2:0] one;
  logic [B_WIDTH/2:0] two;
  logic [B_WIDTH/2:0] negative;

  booth_digits #(
    .WIDTH (B_WIDTH)
  ) u_digits (
    .value    (b),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  booth_product #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_product (
    .a              (a),
    .digit_one      (one),
    .digit_two      (two),
    .digit_negative (negative),
    .product        (product)
  );

endmodule
