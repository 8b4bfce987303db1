// Unsigned product of a and the Booth digits of b (booth_digits). Each digit selects a row of 0, a or
// 2a, inverted for a negative digit with its +1 placed in the next row, the rows are reduced three to
// two in carry-save levels, and a prefix adder adds the last two. Rows and levels are whole words of
// the product's width, so each step is a sum of words.
module booth_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH/2:0]         digit_one,
  input  logic [B_WIDTH/2:0]         digit_two,
  input  logic [B_WIDTH/2:0]         digit_negative,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH / 2 + 1;
  localparam int SLOTS = (ROWS > 2) ? ROWS : 2;

  // rows left after some carry-save levels, each taking three rows to two
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level < ROWS; level++) begin
      if (rows_after(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Partial product rows. Row j holds digit j times a in A_WIDTH+2 bits of two's complement, less 1
  // for a negative digit, whose +1 goes into row j+1 two places under its lowest bit. The sign is
  // extended by a constant rather than by copies of it: the first row carries {~s, s, s} above its
  // bits, which adds 2^(A_WIDTH+3), and the others {1, ~s}, which adds 3 * 2^(A_WIDTH+1) at the
  // row's place. These constants add up to 2^(A_WIDTH+2*ROWS-1), which is 0 modulo 2^WIDTH. The top
  // digit is never negative, so its row takes the magnitude alone.
  logic [WIDTH-1:0] rows [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [A_WIDTH:0]   magnitude;
    logic [A_WIDTH:0]   selected;
    logic               sign;
    logic [WIDTH+3:0]   placed;
    logic [WIDTH+3:0]   carried;

    assign magnitude = ({(A_WIDTH+1){digit_one[row]}} & {1'b0, a})
                     | ({(A_WIDTH+1){digit_two[row]}} & {a, 1'b0});
    assign selected = magnitude ^ {(A_WIDTH+1){digit_negative[row]}};
    assign sign = digit_negative[row];

    if (row == ROWS - 1) begin : g_last
      assign placed = (WIDTH+4)'(magnitude) << (2 * row);
    end else if (row == 0) begin : g_first
      assign placed = (WIDTH+4)'({~sign, sign, sign, selected});
    end else begin : g_middle
      assign placed = (WIDTH+4)'({1'b1, ~sign, selected}) << (2 * row);
    end

    // the +1 of the row below, two places under this row's lowest bit
    if (row == 0) begin : g_no_carry
      assign carried = '0;
    end else begin : g_carry
      assign carried = (WIDTH+4)'(digit_negative[row-1]) << (2 * row - 2);
    end

    assign rows[row] = placed[WIDTH-1:0] | carried[WIDTH-1:0];
  end

  // carry-save levels
  logic [WIDTH-1:0] tree [LEVELS+1][SLOTS];

  for (genvar row = 0; row < SLOTS; row++) begin : g_tree_rows
    if (row < ROWS) begin : g_used
      assign tree[0][row] = rows[row];
    end else begin : g_unused
      assign tree[0][row] = '0;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int TRIPLES = INPUTS / 3;
    localparam int OUTPUTS = rows_after(level + 1);

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = tree[level][3*triple];
      assign second = tree[level][3*triple+1];
      assign third = tree[level][3*triple+2];
      assign tree[level+1][2*triple] = first ^ second ^ third;
      assign tree[level+1][2*triple+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 2 * TRIPLES; row < SLOTS; row++) begin : g_pass
      if (row < OUTPUTS) begin : g_moved
        assign tree[level+1][row] = tree[level][row + TRIPLES];
      end else begin : g_empty
        assign tree[level+1][row] = '0;
      end
    end
  end

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_final_add (
    .augend    (tree[LEVELS][0]),
    .addend    (tree[LEVELS][1]),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out ()
  );

endmodule
