// Clock of one SRAM port. The macro registers its select, write enable and address on the rising
// edge and acts on them while the clock is low, so the port is clocked in each clock in which it is
// selected and in the clock after, where it samples a deselect. The delayed enable resets to one, so
// the port also samples a deselect after every reset.
module sram_port_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  output logic port_clk
);

  logic enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | enable_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

endmodule
