// S-A1's stage 10 tree against x * P * 2^F + (x * frac) * K + 2^15 * (2^(10+F) - 1), exactly
module stage10_reference_proof (
  input logic [9:0]   code,
  input logic [15:0]  code_frac,
  input logic [15:0]  point,
  input logic [15:0]  slope,
  input logic [3:0]   dv,
  input logic [39:0]  code_wide,
  input logic [39:0]  frac_wide,
  input logic [39:0]  point_wide,
  input logic [39:0]  slope_wide,
  input logic [39:0]  power [40]
);

  localparam int F = 6;
  localparam int E = 40;
  localparam int TOTAL_BITS = 27 + F;
  localparam int LOW = 7;
  localparam int LEVELS = 7;
  localparam int ROWS [LEVELS+1] = '{26, 18, 12, 8, 6, 4, 3, 2};
  localparam int GROUPS [LEVELS+1] = '{0, 8, 6, 4, 2, 2, 1, 1};

  logic [9:0] scaled;

  sa1_scaler_subpixel #(
    .F (F)
  ) dut (
    .clk       (1'b0),
    .code      (code),
    .code_frac (code_frac),
    .point     (point),
    .slope     (slope),
    .dv        (dv),
    .scaled    (scaled)
  );

  // operands and powers of two as free inputs held by assumptions, as in the Booth tree's proof
  always_comb begin
    operand: assume (code_wide == E'(code) && frac_wide == E'(code_frac) && point_wide == E'(point)
                     && slope_wide == E'($signed(slope)));
  end

  for (genvar n = 0; n < E; n++) begin : g_power
    always_comb begin
      operand: assume (power[n] == E'(64'd1 << n));
    end
  end

  // terms: code bit i times P, and code_frac bit j times K plus the 2^15 of the row's inverted sign
  logic [E-1:0] term [26];

  for (genvar i = 0; i < 10; i++) begin : g_point
    assign term[i] = E'(code[i]) * point_wide * power[F + i];
  end

  for (genvar j = 0; j < 16; j++) begin : g_slope
    assign term[10 + j] = (E'(code_frac[j]) * slope_wide + power[15]) * power[j];
  end

  logic [E-1:0] term_total;
  logic [E-1:0] operator_total;
  logic [E-1:0] row_total;

  always_comb begin
    term_total = term[0];
    row_total = E'(dut.g_level[0].row[0]);
    for (int k = 1; k < 26; k++) begin
      term_total += term[k];
      row_total += E'(dut.g_level[0].row[k]);
    end
  end

  assign operator_total = code_wide * point_wide * power[F] + frac_wide * slope_wide
                        + power[25 + F] - power[15];

  // each level's rows added in order
  logic [E-1:0] level_total [LEVELS+1];

  for (genvar level = 0; level <= LEVELS; level++) begin : g_total
    logic [E-1:0] partial [ROWS[level]];

    assign partial[0] = E'(dut.g_level[level].row[0]);
    for (genvar r = 1; r < ROWS[level]; r++) begin : g_add
      assign partial[r] = partial[r - 1] + E'(dut.g_level[level].row[r]);
    end
    assign level_total[level] = partial[ROWS[level] - 1];
  end

  // rows
  for (genvar k = 0; k < 26; k++) begin : g_row_check
    always_comb begin
      row_term: assert (E'(dut.g_level[0].row[k]) == term[k]);
    end
  end

  // algebra
  always_comb begin
    term_sum: assert (term_total == operator_total);
  end

  // Each level, exactly: each group of three rows against its two, and the level's sums in the same
  // groups. What a group drops is the carry out of bit 32.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level_check
    localparam int G = GROUPS[level];
    localparam int PASSED = ROWS[level - 1] - 3 * G;

    logic [E-1:0] inputs [G + PASSED + 1];
    logic [E-1:0] outputs [G + PASSED + 1];
    logic [E-1:0] dropped_total [G + 1];

    assign inputs[0] = '0;
    assign outputs[0] = '0;
    assign dropped_total[0] = '0;

    for (genvar t = 0; t < G; t++) begin : g_group
      logic [TOTAL_BITS-1:0] a;
      logic [TOTAL_BITS-1:0] b;
      logic [TOTAL_BITS-1:0] c;
      logic                  dropped;

      assign a = dut.g_level[level - 1].row[3 * t];
      assign b = dut.g_level[level - 1].row[3 * t + 1];
      assign c = dut.g_level[level - 1].row[3 * t + 2];
      assign dropped = (a[TOTAL_BITS-1] & b[TOTAL_BITS-1]) | (a[TOTAL_BITS-1] & c[TOTAL_BITS-1])
                     | (b[TOTAL_BITS-1] & c[TOTAL_BITS-1]);
      logic [E-1:0] group_in;
      logic [E-1:0] group_out;

      assign group_in = E'(a) + E'(b) + E'(c);
      assign group_out = E'(dut.g_level[level].row[2 * t]) + E'(dut.g_level[level].row[2 * t + 1])
                       + E'(dropped) * power[TOTAL_BITS];
      assign inputs[t + 1] = inputs[t] + group_in;
      assign outputs[t + 1] = outputs[t] + group_out;
      assign dropped_total[t + 1] = dropped_total[t] + E'(dropped) * power[TOTAL_BITS];

      always_comb begin
        group_sum: assert (group_out == group_in);
        no_carry_out: assert (!dropped);
      end
    end

    for (genvar t = 0; t < PASSED; t++) begin : g_pass
      assign inputs[G + t + 1] = inputs[G + t] + E'(dut.g_level[level - 1].row[3 * G + t]);
      assign outputs[G + t + 1] = outputs[G + t] + E'(dut.g_level[level].row[2 * G + t]);
    end

    always_comb begin
      level_sum: assert (outputs[G + PASSED] == inputs[G + PASSED]);
      regroup: assert (inputs[G + PASSED] == level_total[level - 1]
                       && outputs[G + PASSED] == level_total[level] + dropped_total[G]);
    end
  end

  // below LOW the two vectors never share a bit
  always_comb begin
    low_bits: assert ((dut.g_level[LEVELS].row[0][LOW-1:0] & dut.g_level[LEVELS].row[1][LOW-1:0]) == '0);
  end

  // the rows' widths bound the total, dither included, below 2^(27+F)
  always_comb begin
    bound: assert (row_total + power[15] + E'(15) * power[11 + F] < power[TOTAL_BITS]);
  end

  // what stage 10 registers, against the operator
  always_comb begin
    tree_total: assert (E'(dut.g_level[LEVELS].row[0][TOTAL_BITS-1:LOW]) + E'(dut.g_level[LEVELS].row[1][TOTAL_BITS-1:LOW])
                        == operator_total >> LOW
                        && operator_total + power[15] + E'(15) * power[11 + F] < power[TOTAL_BITS]);
  end

endmodule
