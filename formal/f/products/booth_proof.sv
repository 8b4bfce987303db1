// booth_carry_save against a * b + addend in word steps. Each row is checked against its term, digit j
// times a at 4^j, which is written as a times each bit of b, so that only the bridge from the terms
// to a * b multiplies by a whole word. What a row holds besides its term (its own -1 when inverted
// and the +1 of the row below) is its extra, and the extras add up to 0. The tree stands in as its
// operator. The last steps chain the sums: the tree's words against the rows, the rows against
// their terms and extras, and those against a * b.
module booth_proof #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 14,
  parameter int WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input logic [A_WIDTH-1:0] a,
  input logic [B_WIDTH-1:0] b,
  input logic [WIDTH-1:0]   addend,
  input logic [WIDTH-1:0]   place [B_WIDTH/2+1],
  input logic [WIDTH-1:0]   two
);

  localparam int ROWS = B_WIDTH / 2 + 1;

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  booth_carry_save #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .WIDTH   (WIDTH)
  ) dut (
    .a      (a),
    .b      (b),
    .addend (addend),
    .sum    (sum),
    .carry  (carry)
  );

  logic [WIDTH-1:0] a_word;
  logic [WIDTH-1:0] b_word;

  assign a_word = WIDTH'(a);
  assign b_word = WIDTH'(b);

  // a times bit i of b, 0 outside b
  function automatic logic [WIDTH-1:0] a_times_bit(input int index);
    if (index < 0 || index >= B_WIDTH) begin
      return '0;
    end
    return a_word * WIDTH'(b[index]);
  endfunction

  // The weights 4^j and 2 come in as inputs held to their values, so that the solver sees products
  // by constants. Written as constants, they reach it as shifts, which it does not read as products.
  for (genvar row = 0; row < ROWS; row++) begin : g_place
    always_comb begin
      place_value: assume (place[row] == WIDTH'(1) << (2 * row));
    end
  end

  always_comb begin
    two_value: assume (two == WIDTH'(2));
  end

  logic [WIDTH-1:0] term [ROWS];
  logic [WIDTH-1:0] extra [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [WIDTH-1:0] below;

    assign term[row] = place[row] * ((a_times_bit(2 * row - 1) + a_times_bit(2 * row)) - two * a_times_bit(2 * row + 1));

    if (row == 0) begin : g_first
      assign below = '0;
    end else begin : g_next
      assign below = WIDTH'(dut.negative[row-1]) << (2 * row - 2);
    end

    assign extra[row] = below - (WIDTH'(dut.negative[row]) << (2 * row));

    always_comb begin
      row_term: assert (dut.rows[row] == term[row] + extra[row]);
    end
  end

  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] term_sum;
  logic [WIDTH-1:0] extra_sum;
  logic [WIDTH-1:0] split_sum;

  always_comb begin
    row_sum = '0;
    term_sum = '0;
    extra_sum = '0;
    split_sum = '0;
    for (int row = 0; row < ROWS; row++) begin
      row_sum = row_sum + dut.rows[row];
      term_sum = term_sum + term[row];
      extra_sum = extra_sum + extra[row];
      split_sum = split_sum + (term[row] + extra[row]);
    end
  end

  always_comb begin
    top_digit: assert (!dut.negative[ROWS-1]);
    extras: assert (extra_sum == '0);
    bridge: assert (term_sum == a_word * b_word);
    regroup: assert (split_sum == term_sum + extra_sum);
    addend_row: assert (dut.rows[ROWS] == addend);
    tree_total: assert (sum + carry == row_sum + addend);
    rows_split: assert (row_sum == split_sum);
    whole: assert (sum + carry == a_word * b_word + addend);
  end

endmodule
