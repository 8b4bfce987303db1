// carry_save_tree as its operator: any split of the total whose carry word has bit 0 clear, which is
// all that its proof gives. The sum word's other bits come from an undriven wire that the script
// leaves free.
module carry_save_tree #(
  parameter int WIDTH = 19,
  parameter int TERMS = 8
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  logic [WIDTH-1:0] total;
  logic [WIDTH-1:0] free_split;

  always_comb begin
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      total = total + terms[term];
    end
  end

  assign sum = {free_split[WIDTH-1:1], total[0]};
  assign carry = total - sum;

endmodule
