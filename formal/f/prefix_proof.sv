// prefix_adder of WIDTH bits against +
module prefix_proof #(
  parameter int WIDTH = 32
) (
  input logic [WIDTH-1:0] augend,
  input logic [WIDTH-1:0] addend,
  input logic             carry_in
);

  logic [WIDTH-1:0] sum;
  logic             carry_out;

  prefix_adder #(
    .WIDTH (WIDTH)
  ) dut (
    .augend    (augend),
    .addend    (addend),
    .carry_in  (carry_in),
    .sum       (sum),
    .carry_out (carry_out)
  );

  always_comb begin
    adder: assert ({carry_out, sum} == (WIDTH+1)'(augend) + (WIDTH+1)'(addend) + (WIDTH+1)'(carry_in));
  end

endmodule
