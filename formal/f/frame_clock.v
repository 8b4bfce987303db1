// The miter's clock: it toggles at every step of the solver, low at the first, and first marks
// that step. Written for Yosys's Verilog reader, which has the global clock that slang lacks.
module frame_clock (
  output reg clk,
  output reg first
);

  initial clk = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

endmodule
