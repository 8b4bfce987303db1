// booth_multiplier as *, standing in for it where it has been proved
module booth_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  assign product = (A_WIDTH+B_WIDTH)'(a) * (A_WIDTH+B_WIDTH)'(b);

endmodule
