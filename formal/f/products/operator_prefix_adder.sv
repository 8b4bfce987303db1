// prefix_adder as +, standing in for it where it has been proved
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  assign {carry_out, sum} = (WIDTH+1)'(augend) + (WIDTH+1)'(addend) + (WIDTH+1)'(carry_in);

endmodule
