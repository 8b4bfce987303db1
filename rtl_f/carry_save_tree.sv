// Carry-save reduction of TERMS words to a sum word and a carry word whose total is that of the terms
// modulo 2^WIDTH. Each level takes the words three at a time to a sum and a carry word, and words
// that do not fill a triple move on to the next level. The caller adds the two words it gets. The
// last level always takes three words to two, so the carry word's bit 0 is 0 wherever TERMS is 3 or
// more.
module carry_save_tree #(
  parameter int WIDTH = 19,
  parameter int TERMS = 8
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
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

  logic [WIDTH-1:0] words [LEVELS+1][TERMS];

  for (genvar slot = 0; slot < TERMS; slot++) begin : g_terms
    assign words[0][slot] = terms[slot];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = words_after(level);
    localparam int TRIPLES = INPUTS / 3;
    localparam int OUTPUTS = words_after(level + 1);

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = words[level][3*triple];
      assign second = words[level][3*triple+1];
      assign third = words[level][3*triple+2];
      assign words[level+1][2*triple] = first ^ second ^ third;
      assign words[level+1][2*triple+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar slot = 2 * TRIPLES; slot < TERMS; slot++) begin : g_pass
      if (slot < OUTPUTS) begin : g_moved
        assign words[level+1][slot] = words[level][slot + TRIPLES];
      end else begin : g_empty
        assign words[level+1][slot] = '0;
      end
    end
  end

  assign sum = words[LEVELS][0];
  assign carry = words[LEVELS][1];

endmodule
