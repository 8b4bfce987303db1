// booth_multiplier against a * b in word-level steps: the digits against b, each row against its
// term, each carry-save triple and level against its input rows, the final add against +, and the
// terms against a * b. Every sum is nested in a fixed order, and a step that only regroups a sum
// is a step of its own.
module frame_multiplier_proof #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input logic [A_WIDTH-1:0] a,
  input logic [B_WIDTH-1:0] b
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH / 2 + 1;
  localparam int SLOTS = (ROWS > 2) ? ROWS : 2;

  // the carry-save levels of booth_product, counted the same way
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

  logic [WIDTH-1:0] product;
  logic [WIDTH-1:0] a_word;
  logic [WIDTH-1:0] b_word;

  assign a_word = WIDTH'(a);
  assign b_word = WIDTH'(b);

  booth_multiplier #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) dut (
    .a       (a),
    .b       (b),
    .product (product)
  );

  // Digit j placed at 4^j, its term a * digit * 4^j, and what its row carries besides: the
  // constant of the sign extension, less 1 for a negative digit, and the +1 of the digit below.
  logic [WIDTH-1:0] placed_digit [ROWS];
  logic [WIDTH-1:0] term [ROWS];
  logic [WIDTH-1:0] extra [ROWS];
  logic [WIDTH-1:0] row_split [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [WIDTH-1:0] size;
    logic [WIDTH-1:0] digit;
    logic [WIDTH-1:0] constant;
    logic [WIDTH-1:0] below;

    assign size = dut.u_digits.two[row] ? WIDTH'(2) : dut.u_digits.one[row] ? WIDTH'(1) : WIDTH'(0);
    assign digit = dut.u_digits.negative[row] ? -size : size;
    assign placed_digit[row] = digit << (2 * row);
    assign term[row] = a_word * placed_digit[row];

    if (row == ROWS - 1) begin : g_last
      assign constant = '0;
    end else if (row == 0) begin : g_first
      assign constant = WIDTH'((WIDTH+4)'(1) << (A_WIDTH + 3));
    end else begin : g_middle
      assign constant = WIDTH'((WIDTH+4)'(3) << (A_WIDTH + 1 + 2 * row));
    end

    if (row == 0) begin : g_none_below
      assign below = '0;
    end else begin : g_below
      assign below = WIDTH'(dut.u_digits.negative[row-1]) << (2 * row - 2);
    end

    assign extra[row] = constant - (WIDTH'(dut.u_digits.negative[row]) << (2 * row)) + below;
    assign row_split[row] = term[row] + extra[row];
  end

  logic [WIDTH-1:0] digit_sum;
  logic [WIDTH-1:0] term_sum;
  logic [WIDTH-1:0] extra_sum;
  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] row_split_sum;

  always_comb begin
    digit_sum = '0;
    term_sum = '0;
    extra_sum = '0;
    row_sum = '0;
    row_split_sum = '0;
    for (int row = 0; row < ROWS; row++) begin
      digit_sum = digit_sum + placed_digit[row];
      term_sum = term_sum + term[row];
      extra_sum = extra_sum + extra[row];
      row_sum = row_sum + dut.u_product.rows[row];
      row_split_sum = row_split_sum + row_split[row];
    end
  end

  // Each level's rows summed twice: its inputs by triples, and its outputs by the pairs the
  // triples become. Rows that pass a level unchanged close both sums.
  logic [WIDTH-1:0] inputs_by_triple [LEVELS];
  logic [WIDTH-1:0] outputs_by_pair [LEVELS];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int TRIPLES = INPUTS / 3;

    logic [WIDTH-1:0] triple_sum [TRIPLES];
    logic [WIDTH-1:0] pair_sum [TRIPLES];

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      assign triple_sum[triple] = (dut.u_product.tree[level][3*triple] + dut.u_product.tree[level][3*triple+1])
                                + dut.u_product.tree[level][3*triple+2];
      assign pair_sum[triple] = dut.u_product.tree[level+1][2*triple] + dut.u_product.tree[level+1][2*triple+1];

      always_comb begin
        compress: assert (pair_sum[triple] == triple_sum[triple]);
      end
    end

    always_comb begin
      inputs_by_triple[level] = '0;
      outputs_by_pair[level] = '0;
      for (int triple = 0; triple < TRIPLES; triple++) begin
        inputs_by_triple[level] = inputs_by_triple[level] + triple_sum[triple];
        outputs_by_pair[level] = outputs_by_pair[level] + pair_sum[triple];
      end
      for (int row = 3 * TRIPLES; row < INPUTS; row++) begin
        inputs_by_triple[level] = inputs_by_triple[level] + dut.u_product.tree[level][row];
        outputs_by_pair[level] = outputs_by_pair[level] + dut.u_product.tree[level+1][row-TRIPLES];
      end
    end

    always_comb begin
      level_rows: assert (outputs_by_pair[level] == inputs_by_triple[level]);
    end

    // the outputs of one level are the inputs of the next
    if (level + 1 < LEVELS) begin : g_next
      always_comb begin
        regroup_level: assert (outputs_by_pair[level] == inputs_by_triple[level+1]);
      end
    end
  end

  logic [WIDTH-1:0] final_sum;

  assign final_sum = dut.u_product.tree[LEVELS][0] + dut.u_product.tree[LEVELS][1];

  always_comb begin
    digits: assert (digit_sum == b_word);
    digits_top: assert (!dut.u_digits.negative[ROWS-1]);
    extras: assert (extra_sum == '0);
    split: assert (row_sum == row_split_sum);
    regroup_split: assert (row_split_sum == term_sum + extra_sum);
    bridge: assert (term_sum == a_word * digit_sum);
    final_add: assert (product == final_sum);
    whole: assert (product == a_word * b_word);
  end

  if (LEVELS > 0) begin : g_ends
    always_comb begin
      regroup_rows: assert (row_sum == inputs_by_triple[0]);
      regroup_final: assert (outputs_by_pair[LEVELS-1] == final_sum);
    end
  end else begin : g_no_levels
    always_comb begin
      regroup_rows: assert (row_sum == final_sum);
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row_step
    always_comb begin
      row_term: assert (dut.u_product.rows[row] == row_split[row]);
    end
  end

endmodule
