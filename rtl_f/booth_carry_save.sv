// a * b + addend modulo 2^WIDTH, left as a sum word and a carry word (carry_save_tree) for the caller
// to add or to compress further. The radix-4 Booth digits of b (booth_digits) pick a row of 0, a or 2a
// at 4^j each, inverted for a negative digit. The +1 that completes an inverted row goes into the
// next row at bit 2j, which that row leaves clear, and the top digit is never negative, so no +1 is
// left over. The addend is one more row.
module booth_carry_save #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int ROWS = B_WIDTH / 2 + 1;

  logic [ROWS-1:0] one;
  logic [ROWS-1:0] two;
  logic [ROWS-1:0] negative;

  booth_digits #(
    .WIDTH (B_WIDTH)
  ) u_digits (
    .value    (b),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  logic [ROWS:0][WIDTH-1:0] rows;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [A_WIDTH:0] magnitude;
    logic [WIDTH-1:0] selected;
    logic [WIDTH-1:0] below;
    logic [WIDTH-1:0] word;

    assign magnitude = ({(A_WIDTH+1){one[row]}} & {1'b0, a}) | ({(A_WIDTH+1){two[row]}} & {a, 1'b0});
    assign selected = WIDTH'(magnitude) ^ {WIDTH{negative[row]}};

    if (row == 0) begin : g_first
      assign below = '0;
    end else begin : g_next
      assign below = WIDTH'(negative[row-1]) << (2 * row - 2);
    end

    assign word = (selected << (2 * row)) | below;
    assign rows[row] = word;
  end

  assign rows[ROWS] = addend;

  carry_save_tree #(
    .WIDTH (WIDTH),
    .TERMS (ROWS + 1)
  ) u_tree (
    .terms (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
