// booth_carry_save as its operator: a * b + addend, split as carry_save_tree's operator splits it
module booth_carry_save #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int PRODUCT = A_WIDTH + B_WIDTH;

  logic [PRODUCT-1:0] product;
  logic [WIDTH-1:0]   total;
  logic [WIDTH-1:0]   free_split;

  assign product = PRODUCT'(a) * PRODUCT'(b);
  assign total = WIDTH'(product) + addend;
  assign sum = {free_split[WIDTH-1:1], total[0]};
  assign carry = total - sum;

endmodule
