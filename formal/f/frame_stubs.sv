// Stand-ins for the frame controller miter: the clock gate cell as a latch and an AND, the SRAM
// as a box whose read data the miter gives both copies alike, and booth_product as the product of
// a and the value of its digits, which the multiplier proof shows it to be

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule

(* blackbox *)
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_byte_mask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);
endmodule

module booth_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH/2:0]         digit_one,
  input  logic [B_WIDTH/2:0]         digit_two,
  input  logic [B_WIDTH/2:0]         digit_negative,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  logic [B_WIDTH-1:0] b;

  always_comb begin
    b = '0;
    for (int digit = 0; digit <= B_WIDTH / 2; digit++) begin
      if (digit_negative[digit]) begin
        b = b - (B_WIDTH'(digit_two[digit] ? 2 : digit_one[digit] ? 1 : 0) << (2 * digit));
      end else begin
        b = b + (B_WIDTH'(digit_two[digit] ? 2 : digit_one[digit] ? 1 : 0) << (2 * digit));
      end
    end
  end

  assign product = {{B_WIDTH{1'b0}}, a} * {{A_WIDTH{1'b0}}, b};

endmodule
