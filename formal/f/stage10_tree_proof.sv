// scaler_booth_tree against x * P * 2^F + (x * frac) * K + 2^(25+F) modulo 2^(27+F), in word-level steps
module stage10_tree_proof (
  input logic [9:0]   code,
  input logic [15:0]  code_frac,
  input logic [15:0]  point,
  input logic [15:0]  slope,
  input logic [32:0]  code_wide,
  input logic [32:0]  frac_wide,
  input logic [32:0]  point_wide,
  input logic [32:0]  slope_wide,
  input logic [32:0]  power [33]
);

  localparam int F = 6;
  localparam int W = 27 + F;
  localparam int LOW = 4;
  localparam int LEVELS = 6;
  localparam int ROWS [LEVELS+1] = '{15, 13, 9, 6, 4, 3, 2};
  localparam int GROUPS [LEVELS+1] = '{0, 2, 4, 3, 2, 1, 1};

  // 2^(25+F) less the constant that each row adds: 2^17 at each point digit, 2^16 at each slope digit
  function automatic logic [W-1:0] correction();
    logic [W-1:0] value;
    value = W'(64'd1 << (25 + F));
    for (int k = 0; k < 6; k++) begin
      value -= W'(64'd1 << (F + 2 * k + 17));
    end
    for (int k = 0; k < 9; k++) begin
      value -= W'(64'd1 << (2 * k + 16));
    end
    return value;
  endfunction

  logic [5:0]      one;
  logic [5:0]      two;
  logic [5:0]      negative;
  logic [W-1:LOW]  sum;
  logic [W-1:LOW]  carry;

  booth_digits #(
    .WIDTH (10)
  ) u_digits (
    .value    (code),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  scaler_booth_tree #(
    .F   (F),
    .LOW (LOW)
  ) dut (
    .code_digits ({negative[4:0], two[4:0], one[4:0]}),
    .code_frac   (code_frac),
    .point       (point),
    .slope       (slope),
    .sum         (sum),
    .carry       (carry)
  );

  // The operands at full width and the powers of two are free inputs held by assumptions, not
  // constants or wires, so that synthesis leaves the products alone and the solver puts numbers in
  // their place before it expands them.
  always_comb begin
    operand: assume (code_wide == W'(code) && frac_wide == W'(code_frac) && point_wide == W'(point)
                     && slope_wide == W'($signed(slope)));
  end

  for (genvar n = 0; n < W; n++) begin : g_power
    always_comb begin
      operand: assume (power[n] == W'(64'd1 << n));
    end
  end

  // Terms, from the operands' bits: digit k of a value v is -2 v[2k+1] + v[2k] + v[2k-1]. A row holds
  // digit * M + 2^(width of M), less v[2k+1] for the +1 that the next row carries two places under its
  // own digit.
  logic [12:0]  code_bits;
  logic [18:0]  frac_bits;
  logic [W-1:0] term [15];

  assign code_bits = {2'b00, code, 1'b0};
  assign frac_bits = {2'b00, code_frac, 1'b0};

  for (genvar k = 0; k < 6; k++) begin : g_point
    logic [W-1:0] digit;
    logic [W-1:0] below;

    assign digit = W'(code_bits[2 * k + 1]) + W'(code_bits[2 * k]) - W'(code_bits[2 * k + 2]) - W'(code_bits[2 * k + 2]);
    assign below = (k == 0) ? '0 : W'(code_bits[2 * k]) * power[F + 2 * k - 2];
    assign term[k] = (digit * point_wide + power[17] - W'(code_bits[2 * k + 2])) * power[F + 2 * k] + below;
  end

  for (genvar k = 0; k < 9; k++) begin : g_slope
    logic [W-1:0] digit;
    logic [W-1:0] below;

    assign digit = W'(frac_bits[2 * k + 1]) + W'(frac_bits[2 * k]) - W'(frac_bits[2 * k + 2]) - W'(frac_bits[2 * k + 2]);
    assign below = (k == 0) ? correction() : W'(frac_bits[2 * k]) * power[2 * k - 2];
    assign term[6 + k] = (digit * slope_wide + power[16] - W'(frac_bits[2 * k + 2])) * power[2 * k] + below;
  end

  // each level's rows added in order
  logic [W-1:0] level_total [LEVELS+1];

  for (genvar level = 0; level <= LEVELS; level++) begin : g_total
    logic [W-1:0] partial [ROWS[level]];

    assign partial[0] = dut.g_level[level].row[0];
    for (genvar r = 1; r < ROWS[level]; r++) begin : g_add
      assign partial[r] = partial[r - 1] + dut.g_level[level].row[r];
    end
    assign level_total[level] = partial[ROWS[level] - 1];
  end

  logic [W-1:0] term_total;
  logic [W-1:0] operator_total;

  always_comb begin
    term_total = term[0];
    for (int k = 1; k < 15; k++) begin
      term_total += term[k];
    end
  end

  assign operator_total = code_wide * point_wide * power[F] + frac_wide * slope_wide + power[25 + F];

  // rows: each partial product row against its term
  for (genvar k = 0; k < 15; k++) begin : g_row_check
    always_comb begin
      row_term: assert (dut.g_level[0].row[k] == term[k]);
    end
  end

  // algebra: the terms add up to the operator
  always_comb begin
    term_sum: assert (term_total == operator_total);
  end

  // Levels: each group of three rows against its two, then each level's sums in those groups, and the
  // same sums against the rows added in order.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level_check
    localparam int G = GROUPS[level];
    localparam int PASSED = ROWS[level - 1] - 3 * G;

    logic [W-1:0] inputs [G + PASSED + 1];
    logic [W-1:0] outputs [G + PASSED + 1];

    assign inputs[0] = '0;
    assign outputs[0] = '0;

    for (genvar t = 0; t < G; t++) begin : g_group
      logic [W-1:0] group_in;
      logic [W-1:0] group_out;

      assign group_in = dut.g_level[level - 1].row[3 * t] + dut.g_level[level - 1].row[3 * t + 1]
                      + dut.g_level[level - 1].row[3 * t + 2];
      assign group_out = dut.g_level[level].row[2 * t] + dut.g_level[level].row[2 * t + 1];
      assign inputs[t + 1] = inputs[t] + group_in;
      assign outputs[t + 1] = outputs[t] + group_out;

      always_comb begin
        group_sum: assert (group_out == group_in);
      end
    end

    for (genvar t = 0; t < PASSED; t++) begin : g_pass
      assign inputs[G + t + 1] = inputs[G + t] + dut.g_level[level - 1].row[3 * G + t];
      assign outputs[G + t + 1] = outputs[G + t] + dut.g_level[level].row[2 * G + t];
    end

    always_comb begin
      level_sum: assert (outputs[G + PASSED] == inputs[G + PASSED]);
      regroup: assert (inputs[G + PASSED] == level_total[level - 1] && outputs[G + PASSED] == level_total[level]);
    end
  end

  // below LOW the two vectors never share a bit, so no carry is lost there
  always_comb begin
    low_bits: assert ((dut.g_level[LEVELS].row[0][LOW-1:0] & dut.g_level[LEVELS].row[1][LOW-1:0]) == '0);
  end

  // the outputs against the operator
  always_comb begin
    tree_total: assert (W'({sum, LOW'(0)}) + W'({carry, LOW'(0)}) == (operator_total & ~W'((64'd1 << LOW) - 1)));
  end

endmodule
