// Behavioural two-port SRAM of 32-bit words for simulation, behind the kit macros' pin names
`timescale 1ns/1ps
module sram_model #(
  parameter ADDR_BITS = 8
) (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [ADDR_BITS-1:0] addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [ADDR_BITS-1:0] addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:(1 << ADDR_BITS) - 1];

  // port 0 request
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [ADDR_BITS-1:0] addr0_q;
  reg [31:0] din0_q;

  // port 1 request
  reg        csb1_q;
  reg [ADDR_BITS-1:0] addr1_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // write and read at the falling edge
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      if (wmask0_q[0]) mem[addr0_q][7:0] = din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8] = din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] = din0_q[31:24];
    end
    if (csb0_q === 1'b0 && web0_q === 1'b1)
      dout0 <= mem[addr0_q];
  end

  // A read on port 1 of the word that port 0 writes in the same cycle gives
  // unknown data, as the macro does not define it.
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      if (csb0_q === 1'b0 && web0_q === 1'b0 && addr0_q == addr1_q)
        dout1 <= 32'bx;
      else
        dout1 <= mem[addr1_q];
    end
  end

endmodule
