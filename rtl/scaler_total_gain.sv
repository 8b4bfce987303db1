// Stage 8's total gain: the top G bits of level * gain. Synthesis keeps it a module of its own, so that
// every level maps the product alike and a stepping's netlist keeps the structure of its layout's.
module scaler_total_gain #(
  parameter int G = 12
) (
  input  logic [G-1:0] level,
  input  logic [G-1:0] gain,
  output logic [G-1:0] total
);

  assign total = G'(((2 * G)'(level) * gain) >> G);

endmodule
