// Stage 10 of a subpixel: x * P * 2^F + (x * frac) * K as 15 radix-4 Booth rows in a carry-save tree of
// six levels. The code's digits come ready from the scaler's delay line and the digits of x * frac are
// formed here, so the point rows are reduced one level ahead of the slope rows. Every row is kept
// non-negative by an inverted sign bit, and the constants this adds are taken back out, together with
// the 2^(25+F) that stage 11 expects, in the free upper bits of the first slope row.
module scaler_booth_tree #(
  parameter int F = 4,
  parameter int LOW = 0
) (
  input  logic [14:0]     code_digits,
  input  logic [9+F:0]    code_frac,
  input  logic [15:0]     point,
  input  logic [15:0]     slope,
  output logic [26+F:LOW] sum,
  output logic [26+F:LOW] carry
);

  localparam int TOTAL_BITS = 27 + F;
  localparam int CODE_DIGITS = 5;
  localparam int POINT_ROWS = CODE_DIGITS + 1;
  localparam int SLOPE_ROWS = (10 + F) / 2 + 1;
  localparam int ROWS = POINT_ROWS + SLOPE_ROWS;

  // Point row k holds d * P + 2^17 and slope row k holds d * K + 2^16, each at the weight of its digit.
  function automatic longint row_constants();
    longint total;
    total = 0;
    for (int k = 0; k < POINT_ROWS; k++) begin
      total += longint'(1) << (F + 2 * k + 17);
    end
    for (int k = 0; k < SLOPE_ROWS; k++) begin
      total += longint'(1) << (2 * k + 16);
    end
    return total;
  endfunction

  localparam longint CORRECTION = ((longint'(1) << (25 + F)) - row_constants()) & ((longint'(1) << TOTAL_BITS) - 1);
  localparam logic [TOTAL_BITS-17:0] CORRECTION_HIGH = (TOTAL_BITS - 16)'(CORRECTION >> 16);

  // rows left after each level, the first level taking the point rows alone
  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int l = 1; l <= level; l++) begin
      rows -= (l == 1) ? POINT_ROWS / 3 : rows / 3;
    end
    return rows;
  endfunction

  function automatic int groups_at(int level);
    return (level == 1) ? POINT_ROWS / 3 : rows_at(level - 1) / 3;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();

  // Below the first column in which both vectors can be set no carry forms, so the caller keeps the
  // vectors from that column up and gives it as LOW.
  function automatic longint row_mask(int row);
    int k;
    if (row < POINT_ROWS) begin
      k = row;
      return ((longint'(1) << 18) - 1) << (F + 2 * k) | ((k > 0) ? longint'(1) << (F + 2 * k - 2) : 0);
    end
    k = row - POINT_ROWS;
    if (k == 0) begin
      return (longint'(1) << TOTAL_BITS) - 1;
    end
    return ((longint'(1) << 17) - 1) << (2 * k) | longint'(1) << (2 * k - 2);
  endfunction

  function automatic int first_shared_bit();
    longint mask [ROWS];
    longint next [ROWS];
    int     rows;
    int     groups;
    for (int r = 0; r < ROWS; r++) begin
      mask[r] = row_mask(r);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      rows = rows_at(level - 1);
      groups = groups_at(level);
      for (int t = 0; t < groups; t++) begin
        next[2 * t] = mask[3 * t] | mask[3 * t + 1] | mask[3 * t + 2];
        next[2 * t + 1] = ((mask[3 * t] & mask[3 * t + 1]) | (mask[3 * t] & mask[3 * t + 2]) | (mask[3 * t + 1] & mask[3 * t + 2])) << 1;
      end
      for (int t = 0; t < rows - 3 * groups; t++) begin
        next[2 * groups + t] = mask[3 * groups + t];
      end
      for (int r = 0; r < rows_at(level); r++) begin
        mask[r] = next[r];
      end
    end
    for (int b = 0; b < TOTAL_BITS; b++) begin
      if (mask[0][b] && mask[1][b]) begin
        return b;
      end
    end
    return 0;
  endfunction

  if (LOW != first_shared_bit()) begin : g_low_check
    $error("scaler_booth_tree: LOW must be %0d", first_shared_bit());
  end

  // digits of x * frac, the top one never negative
  logic [SLOPE_ROWS-1:0] frac_one;
  logic [SLOPE_ROWS-1:0] frac_two;
  logic [SLOPE_ROWS-1:0] frac_negative;

  booth_digits #(
    .WIDTH (10 + F)
  ) u_frac_digits (
    .value    (code_frac),
    .one      (frac_one),
    .two      (frac_two),
    .negative (frac_negative)
  );

  // code digits from the delay line, and the top digit x[9]
  logic [POINT_ROWS-1:0] code_one;
  logic [POINT_ROWS-1:0] code_two;
  logic [POINT_ROWS-1:0] code_negative;

  assign code_one = {code_digits[14], code_digits[4:0]};
  assign code_two = {1'b0, code_digits[9:5]};
  assign code_negative = {1'b0, code_digits[14:10]};

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [TOTAL_BITS-1:0] row [rows_at(level)];

    if (level == 0) begin : g_partial
      // point rows: 18 bits with the inverted sign, the +1 of a negative row in the next one
      for (genvar k = 0; k < POINT_ROWS; k++) begin : g_point
        logic [16:0] magnitude;
        logic [16:0] selected;
        logic [TOTAL_BITS-1:0] below;

        assign magnitude = ({17{code_one[k]}} & {1'b0, point}) | ({17{code_two[k]}} & {point, 1'b0});
        assign selected = magnitude ^ {17{code_negative[k]}};

        if (k == 0) begin : g_first
          assign below = '0;
        end else begin : g_next
          assign below = TOTAL_BITS'(code_negative[k - 1]) << (F + 2 * k - 2);
        end

        assign row[k] = (TOTAL_BITS'({~code_negative[k], selected}) << (F + 2 * k)) | below;
      end

      // slope rows: K is signed, so 17 bits with the inverted sign
      for (genvar k = 0; k < SLOPE_ROWS; k++) begin : g_slope
        logic [16:0] magnitude;
        logic [16:0] selected;

        assign magnitude = ({17{frac_one[k]}} & {slope[15], slope}) | ({17{frac_two[k]}} & {slope, 1'b0});
        assign selected = magnitude ^ {17{frac_negative[k]}};

        if (k == 0) begin : g_first
          assign row[POINT_ROWS] = {selected[16] ? CORRECTION_HIGH : CORRECTION_HIGH + 1'b1, selected[15:0]};
        end else begin : g_next
          assign row[POINT_ROWS + k] = (TOTAL_BITS'({~selected[16], selected[15:0]}) << (2 * k))
                                     | (TOTAL_BITS'(frac_negative[k - 1]) << (2 * k - 2));
        end
      end
    end else begin : g_reduce
      localparam int IN_ROWS = rows_at(level - 1);
      localparam int GROUPS = groups_at(level);

      for (genvar t = 0; t < GROUPS; t++) begin : g_compress
        logic [TOTAL_BITS-1:0] a;
        logic [TOTAL_BITS-1:0] b;
        logic [TOTAL_BITS-1:0] c;

        assign a = g_level[level - 1].row[3 * t];
        assign b = g_level[level - 1].row[3 * t + 1];
        assign c = g_level[level - 1].row[3 * t + 2];
        assign row[2 * t] = a ^ b ^ c;
        assign row[2 * t + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar t = 0; t < IN_ROWS - 3 * GROUPS; t++) begin : g_pass
        assign row[2 * GROUPS + t] = g_level[level - 1].row[3 * GROUPS + t];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0][TOTAL_BITS-1:LOW];
  assign carry = g_level[LEVELS].row[1][TOTAL_BITS-1:LOW];

endmodule
