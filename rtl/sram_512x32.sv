// 512 x 32 two-port SRAM: port 0 read/write, port 1 read, each port on its own gated clock
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_byte_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic clk0;
  logic clk1;

  // each port's own gated clock
  sram_port_gate u_gate0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (p0_enable),
    .port_clk (clk0)
  );

  sram_port_gate u_gate1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (p1_enable),
    .port_clk (clk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (p0_byte_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk1),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
