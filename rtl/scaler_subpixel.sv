// Stages 10 and 11 of one subpixel: the sum x * P * 2^F + (x * frac) * K as one carry-save tree, then the
// final add with the dither and the clamp to a 10-bit code.
module scaler_subpixel #(
  parameter int F = 4
) (
  input  logic         clk,
  input  logic [9:0]   code,
  input  logic [9+F:0] code_frac,
  input  logic [15:0]  point,
  input  logic [15:0]  slope,
  input  logic [3:0]   dv,
  output logic [9:0]   scaled
);

  localparam int CODE_BITS = 10;
  localparam int CODE_FRAC_BITS = CODE_BITS + F;
  localparam int ROWS = CODE_BITS + CODE_FRAC_BITS;

  // Each slope row carries its term plus 2^15 (the sign bit inverted), so every row is non-negative and
  // the tree total stays below 2^(27+F). Stage 11 takes the offsets, 2^15 * (2^(10+F) - 1), back out.
  localparam int TOTAL_BITS = 27 + F;

  function automatic longint row_mask(int row);
    if (row < CODE_BITS) begin
      return 64'hFFFF << (row + F);
    end
    return 64'hFFFF << (row - CODE_BITS);
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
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

  // The low columns of the tree end with at most one row. Below the first column in which both vectors
  // can be set no carry forms, and those bits never reach the result, so neither vector keeps them.
  function automatic int first_shared_bit();
    longint mask [ROWS];
    longint next [ROWS];
    int     rows;
    int     groups;
    for (int r = 0; r < ROWS; r++) begin
      mask[r] = row_mask(r);
    end
    rows = ROWS;
    while (rows > 2) begin
      groups = rows / 3;
      for (int t = 0; t < groups; t++) begin
        next[2 * t] = mask[3 * t] | mask[3 * t + 1] | mask[3 * t + 2];
        next[2 * t + 1] = ((mask[3 * t] & mask[3 * t + 1]) | (mask[3 * t] & mask[3 * t + 2]) | (mask[3 * t + 1] & mask[3 * t + 2])) << 1;
      end
      for (int t = 0; t < rows % 3; t++) begin
        next[2 * groups + t] = mask[3 * groups + t];
      end
      rows = rows / 3 * 2 + rows % 3;
      for (int r = 0; r < rows; r++) begin
        mask[r] = next[r];
      end
    end
    for (int b = 0; b < 64; b++) begin
      if (mask[0][b] && mask[1][b]) begin
        return b;
      end
    end
    return 0;
  endfunction

  localparam int LOW = first_shared_bit();

  // stage 10: partial products and 3:2 compressors
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [TOTAL_BITS-1:0] row [rows_at(level)];

    if (level == 0) begin : g_partial
      for (genvar i = 0; i < CODE_BITS; i++) begin : g_point
        assign row[i] = code[i] ? TOTAL_BITS'(point) << (i + F) : '0;
      end

      for (genvar j = 0; j < CODE_FRAC_BITS; j++) begin : g_slope
        assign row[CODE_BITS + j] = TOTAL_BITS'({~(code_frac[j] & slope[15]), code_frac[j] ? slope[14:0] : 15'd0}) << j;
      end
    end else begin : g_reduce
      localparam int IN_ROWS = rows_at(level - 1);
      localparam int GROUPS = IN_ROWS / 3;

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

      for (genvar t = 0; t < IN_ROWS % 3; t++) begin : g_pass
        assign row[2 * GROUPS + t] = g_level[level - 1].row[3 * GROUPS + t];
      end
    end
  end

  logic [TOTAL_BITS-1:LOW] sum;
  logic [TOTAL_BITS-1:LOW] carry;

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS].row[0][TOTAL_BITS-1:LOW];
    carry <= g_level[LEVELS].row[1][TOTAL_BITS-1:LOW];
  end

  // stage 11: acc = total + 2^15 + dv * 2^(11+F) - 2^(25+F), so acc >>> (15+F) is quotient - 1024
  logic [TOTAL_BITS-LOW:0] offset;
  logic [TOTAL_BITS-15-F:0] quotient;

  assign offset = (TOTAL_BITS + 1 - LOW)'(((32'd1 << 15) + (32'(dv) << (11 + F))) >> LOW);
  assign quotient = (TOTAL_BITS - 14 - F)'(({1'b0, sum} + {1'b0, carry} + offset) >> (15 + F - LOW));

  always_comb begin
    if (|quotient[TOTAL_BITS-15-F:11]) begin
      scaled = '1;
    end else if (!quotient[10]) begin
      scaled = '0;
    end else begin
      scaled = quotient[9:0];
    end
  end

endmodule
