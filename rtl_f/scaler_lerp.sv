// gain + (((far - gain) * weight) >>> 8), with the difference given. The weight's radix-4 Booth digits
// pick five rows from the sign-extended difference, the gain joins them as a sixth row at 2^8, and the
// six rows are reduced and added modulo 2^(G+8), which holds every bit of the result.
module scaler_lerp #(
  parameter int G = 12
) (
  input  logic [G-1:0]      gain,
  input  logic signed [G:0] difference,
  input  logic [7:0]        weight,
  output logic [G-1:0]      result
);

  localparam int WIDTH = G + 8;

  // The difference is taken as an unsigned word of the sum's width, which gives the same product
  // modulo 2^WIDTH.
  logic [WIDTH-1:0] extended;
  logic [WIDTH-1:0] sum_word;
  logic [WIDTH-1:0] carry_word;
  logic [WIDTH-1:0] total;

  assign extended = {{(WIDTH - G - 1){difference[G]}}, difference};

  booth_carry_save #(
    .A_WIDTH (WIDTH),
    .B_WIDTH (8),
    .WIDTH   (WIDTH)
  ) u_product (
    .a      (extended),
    .b      (weight),
    .addend ({gain, 8'h00}),
    .sum    (sum_word),
    .carry  (carry_word)
  );

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_final_add (
    .augend    (sum_word),
    .addend    (carry_word),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  // gain * 256 is a multiple of 256, so one floor of the whole sum is exact
  assign result = total[WIDTH-1:8];

endmodule
