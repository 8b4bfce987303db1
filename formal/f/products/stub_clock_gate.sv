// clock_gate without its cell: the miter checks both designs' gates for equal enables, and every
// register then takes its next value in every step, so its data input is compared unconditionally
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
