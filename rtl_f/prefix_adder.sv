// Kogge-Stone adder. We form each bit's generate and propagate, combine them in log2(WIDTH) levels
// of prefix nodes, where level l joins every bit to the group 2^l bits below it, and take the sum
// bits from the group generates. The carry in joins bit 0's generate, so it reaches every bit
// through the same nodes.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 0;

  // The group words are kept. Without that, synthesis folds the network back into a carry chain
  // wherever its own estimate shows time to spare, and the depth is lost.
  logic [WIDTH-1:0] propagate;
  (* keep *) logic [WIDTH-1:0] group_generate [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH:0]   carries;

  assign propagate = augend ^ addend;

  assign group_generate[0] = (augend & addend) | WIDTH'(propagate[0] & carry_in);
  assign group_propagate[0] = propagate;

  // Each level is written as whole words: bit i takes its group and the group SPAN bits below
  // it, and the bits below SPAN pass unchanged.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    localparam logic [WIDTH-1:0] BELOW_SPAN = ~({WIDTH{1'b1}} << SPAN);

    assign group_generate[level+1] = group_generate[level]
                                   | (group_propagate[level] & (group_generate[level] << SPAN));
    assign group_propagate[level+1] = group_propagate[level]
                                    & ((group_propagate[level] << SPAN) | BELOW_SPAN);
  end

  assign carries = {group_generate[LEVELS], carry_in};
  assign sum = propagate ^ carries[WIDTH-1:0];
  assign carry_out = carries[WIDTH];

endmodule
