// carry_save_tree against + in word steps: each triple's two words against its three, each level's
// words against the level before, and the last two words against the terms. The carry word's bit 0
// is checked too, since the operator that stands in for the tree elsewhere keeps it clear.
module tree_proof #(
  parameter int WIDTH = 19,
  parameter int TERMS = 4
) (
  input logic [TERMS-1:0][WIDTH-1:0] terms
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  carry_save_tree #(
    .WIDTH (WIDTH),
    .TERMS (TERMS)
  ) dut (
    .terms (terms),
    .sum   (sum),
    .carry (carry)
  );

  function automatic int words_after(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (words_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // each level's words summed in slot order
  logic [WIDTH-1:0] level_sum [LEVELS+1];

  for (genvar level = 0; level <= LEVELS; level++) begin : g_sum
    always_comb begin
      level_sum[level] = '0;
      for (int slot = 0; slot < words_after(level); slot++) begin
        level_sum[level] = level_sum[level] + dut.words[level][slot];
      end
    end
  end

  // Each level summed twice more: its inputs by triples and its outputs by the pairs the triples
  // become, with the words that move on closing both sums.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = words_after(level);
    localparam int TRIPLES = INPUTS / 3;

    logic [WIDTH-1:0] triple_sum [TRIPLES];
    logic [WIDTH-1:0] pair_sum [TRIPLES];
    logic [WIDTH-1:0] inputs_by_triple;
    logic [WIDTH-1:0] outputs_by_pair;

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      assign triple_sum[triple] = (dut.words[level][3*triple] + dut.words[level][3*triple+1])
                                + dut.words[level][3*triple+2];
      assign pair_sum[triple] = dut.words[level+1][2*triple] + dut.words[level+1][2*triple+1];

      always_comb begin
        compress: assert (pair_sum[triple] == triple_sum[triple]);
      end
    end

    always_comb begin
      inputs_by_triple = '0;
      outputs_by_pair = '0;
      for (int triple = 0; triple < TRIPLES; triple++) begin
        inputs_by_triple = inputs_by_triple + triple_sum[triple];
        outputs_by_pair = outputs_by_pair + pair_sum[triple];
      end
      for (int slot = 3 * TRIPLES; slot < INPUTS; slot++) begin
        inputs_by_triple = inputs_by_triple + dut.words[level][slot];
        outputs_by_pair = outputs_by_pair + dut.words[level+1][slot - TRIPLES];
      end
    end

    always_comb begin
      level_words: assert (outputs_by_pair == inputs_by_triple);
      regroup_inputs: assert (inputs_by_triple == level_sum[level]);
      regroup_outputs: assert (outputs_by_pair == level_sum[level+1]);
    end
  end

  logic [WIDTH-1:0] term_sum;

  always_comb begin
    term_sum = '0;
    for (int term = 0; term < TERMS; term++) begin
      term_sum = term_sum + terms[term];
    end
  end

  always_comb begin
    first_level: assert (level_sum[0] == term_sum);
    last_level: assert (level_sum[LEVELS] == sum + carry);
    whole: assert (sum + carry == term_sum);
    carry_bit: assert (carry[0] == 1'b0);
  end

endmodule
