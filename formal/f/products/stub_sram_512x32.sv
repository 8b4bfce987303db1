// sram_512x32 as a black box: the miter pairs each macro's read data with its twin's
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
endmodule
