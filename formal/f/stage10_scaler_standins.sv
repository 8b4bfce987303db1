// Stand-ins for the scaler's proof. The subpixels keep their inputs for a clock, the code decoded from
// its digits on F's side, and give a fixed function of them; their equality is proved on its own. The
// gain fetch and the code memory give what an unconnected input holds, which the proof leaves free and
// ties between the two sides. Unconnected outputs would not do, because a hierarchical name then sees a
// free value of its own.
module scaler_subpixel #(
  parameter int F = 4
) (
  input  logic         clk,
  input  logic [14:0]  code_digits,
  input  logic [9+F:0] code_frac,
  input  logic [15:0]  point,
  input  logic [15:0]  slope,
  input  logic [3:0]   dv,
  output logic [9:0]   scaled
);

  logic [9:0]       code;
  logic [51+F:0]    kept;

  // x[2k+1] is digit k's sign, and x[2k] its one bit taken back through x[2k-1]
  for (genvar k = 0; k < 5; k++) begin : g_decode
    assign code[2 * k + 1] = code_digits[10 + k];
    if (k == 0) begin : g_first
      assign code[0] = code_digits[0];
    end else begin : g_next
      assign code[2 * k] = code_digits[k] ^ code[2 * k - 1];
    end
  end

  always_ff @(posedge clk) begin
    kept <= {code, code_frac, point, slope};
  end

  assign scaled = kept[51+F:42+F] ^ kept[41:32] ^ kept[25:16] ^ kept[9:0] ^ {6'b000000, dv};

endmodule

module sa1_scaler_subpixel #(
  parameter int F = 4
) (
  input  logic         clk,
  input  logic [9:0]   code,
  input  logic [9+F:0] code_frac,
  input  logic [15:0]  point,
  input  logic [15:0]  slope,
  input  logic [3:0]   dv,
  output logic [9:0]   scaled
);

  logic [51+F:0] kept;

  always_ff @(posedge clk) begin
    kept <= {code, code_frac, point, slope};
  end

  assign scaled = kept[51+F:42+F] ^ kept[41:32] ^ kept[25:16] ^ kept[9:0] ^ {6'b000000, dv};

endmodule

module scaler_gain_fetch
  import morlaix_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [ROW_BITS-1:0]                    s1_row,
  input  logic [BAND_BITS-1:0]                   s1_band,
  input  logic [3:0]                             s1_zone_row,
  input  logic [PITCH_BITS-1:0]                  s1_zone_y,
  input  logic                                   s1_line_last,
  input  logic                                   s1_frame_start,
  input  logic [15:0]                            recip_y,
  input  logic [ROW_BITS-1:0]                    set_v_active,
  input  logic                                   gain_set,
  output logic                                   seta_rd_en,
  output logic                                   setb_rd_en,
  output logic [7:0]                             rd_item,
  input  logic [31:0]                            seta_rdata,
  input  logic [31:0]                            setb_rdata,
  output logic [GAIN_BITS-1:0]                   bgr,
  output logic [ZONE_COLUMNS-1:0][GAIN_BITS-1:0] zr,
  input  logic [(ZONE_COLUMNS+1)*GAIN_BITS+9:0]  free
);

  assign {seta_rd_en, setb_rd_en, rd_item, bgr, zr} = free;

endmodule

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
  output logic [31:0] p1_rdata,
  input  logic [63:0] free
);

  assign {p0_rdata, p1_rdata} = free;

endmodule
