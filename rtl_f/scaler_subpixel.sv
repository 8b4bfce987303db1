// Stages 10 and 11 of one subpixel: the sum x * P * 2^F + (x * frac) * K as Booth rows in one carry-save
// tree, then the final add with the dither and the clamp to a 10-bit code.
module scaler_subpixel #(
  parameter int F = 4
) (
  input  logic         clk,
  input  logic [14:0]  code_digits,
  input  logic [9+F:0] code_frac,
  input  logic [15:0]  point,
  input  logic [15:0]  slope,
  input  logic [3:0]   dv,
  output logic [9:0]   scaled
);

  localparam int TOTAL_BITS = 27 + F;

  // The tree's vectors have no carry below bit 4, and the tree checks this figure.
  localparam int LOW = 4;

  // stage 10
  logic [TOTAL_BITS-1:LOW] tree_sum;
  logic [TOTAL_BITS-1:LOW] tree_carry;
  logic [TOTAL_BITS-1:LOW] sum;
  logic [TOTAL_BITS-1:LOW] carry;

  scaler_booth_tree #(
    .F   (F),
    .LOW (LOW)
  ) u_tree (
    .code_digits (code_digits),
    .code_frac   (code_frac),
    .point       (point),
    .slope       (slope),
    .sum         (tree_sum),
    .carry       (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
  end

  // stage 11: the total is acc + 2^(25+F), which lies in 0 to 2^(27+F) - 1 for every input, so its
  // bit 26+F marks a result above 1023 and a clear bit 25+F a negative one
  logic [TOTAL_BITS-16-F:0] quotient;

  assign quotient = (TOTAL_BITS - 15 - F)'((sum + carry + (TOTAL_BITS - LOW)'(32'(dv) << (11 + F - LOW))) >> (15 + F - LOW));

  always_comb begin
    if (quotient[11]) begin
      scaled = '1;
    end else if (!quotient[10]) begin
      scaled = '0;
    end else begin
      scaled = quotient[9:0];
    end
  end

endmodule
