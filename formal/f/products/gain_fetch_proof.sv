// F's scaler_gain_fetch against S-A1's at its ports, with registers paired: from any state in which
// every register of one equals its twin in the other, the outputs, the clock gates' inputs and the
// next state must agree. The gain sets' read data are inputs of both. The arithmetic modules stand
// in as their operators, and S-A1's scaler_lerp for F's.
module gain_fetch_proof
  import morlaix_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic [ROW_BITS-1:0]   s1_row,
  input logic [BAND_BITS-1:0]  s1_band,
  input logic [3:0]            s1_zone_row,
  input logic [PITCH_BITS-1:0] s1_zone_y,
  input logic                  s1_line_last,
  input logic                  s1_frame_start,
  input logic [15:0]           recip_y,
  input logic [ROW_BITS-1:0]   set_v_active,
  input logic                  gain_set,
  input logic [31:0]           seta_rdata,
  input logic [31:0]           setb_rdata
);

  logic                                  seta_rd_en [2];
  logic                                  setb_rd_en [2];
  logic [7:0]                            rd_item [2];
  logic [GAIN_BITS-1:0]                  bgr [2];
  logic [ZONE_COLUMNS-1:0][GAIN_BITS-1:0] zr [2];

  scaler_gain_fetch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s1_row         (s1_row),
    .s1_band        (s1_band),
    .s1_zone_row    (s1_zone_row),
    .s1_zone_y      (s1_zone_y),
    .s1_line_last   (s1_line_last),
    .s1_frame_start (s1_frame_start),
    .recip_y        (recip_y),
    .set_v_active   (set_v_active),
    .gain_set       (gain_set),
    .seta_rd_en     (seta_rd_en[0]),
    .setb_rd_en     (setb_rd_en[0]),
    .rd_item        (rd_item[0]),
    .seta_rdata     (seta_rdata),
    .setb_rdata     (setb_rdata),
    .bgr            (bgr[0]),
    .zr             (zr[0])
  );

  sa1_scaler_gain_fetch reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s1_row         (s1_row),
    .s1_band        (s1_band),
    .s1_zone_row    (s1_zone_row),
    .s1_zone_y      (s1_zone_y),
    .s1_line_last   (s1_line_last),
    .s1_frame_start (s1_frame_start),
    .recip_y        (recip_y),
    .set_v_active   (set_v_active),
    .gain_set       (gain_set),
    .seta_rd_en     (seta_rd_en[1]),
    .setb_rd_en     (setb_rd_en[1]),
    .rd_item        (rd_item[1]),
    .seta_rdata     (seta_rdata),
    .setb_rdata     (setb_rdata),
    .bgr            (bgr[1]),
    .zr             (zr[1])
  );

  // The step in which the state is chosen. The registers of both designs start free there.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic registers_equal;
  logic gates_equal;

  assign registers_equal = dut.step == reference.step
                        && dut.seta_rd_en == reference.seta_rd_en
                        && dut.setb_rd_en == reference.setb_rd_en
                        && dut.rd_item == reference.rd_item
                        && dut.data_from_b == reference.data_from_b
                        && dut.wy == reference.wy
                        && dut.band_base == reference.band_base
                        && dut.band_ramp == reference.band_ramp
                        && dut.bgr == reference.bgr
                        && dut.near_word_low == reference.near_word_low
                        && dut.near_word_high == reference.near_word_high
                        && dut.gain_low == reference.gain_low
                        && dut.gain_high == reference.gain_high
                        && dut.difference_low == reference.difference_low
                        && dut.difference_high == reference.difference_high
                        && dut.zr == reference.zr;

  assign gates_equal = {dut.u_band_gate.enable, dut.u_bgr_gate.enable, dut.u_near_gate.enable,
                        dut.u_far_gate.enable, dut.u_zr_gate.enable, dut.u_band_gate.test_enable,
                        dut.u_bgr_gate.test_enable, dut.u_near_gate.test_enable, dut.u_far_gate.test_enable,
                        dut.u_zr_gate.test_enable}
                    == {reference.u_band_gate.enable, reference.u_bgr_gate.enable, reference.u_near_gate.enable,
                        reference.u_far_gate.enable, reference.u_zr_gate.enable, reference.u_band_gate.test_enable,
                        reference.u_bgr_gate.test_enable, reference.u_near_gate.test_enable,
                        reference.u_far_gate.test_enable, reference.u_zr_gate.test_enable};

  always_comb begin
    if (first) begin
      paired: assume (registers_equal);
    end
  end

  // Both designs interpolate a column with S-A1's scaler_lerp. The script cuts both results free,
  // and they are held equal wherever the inputs are, so that the solver never multiplies.
  always_comb begin
    if (dut.u_column.gain == reference.u_column.gain && dut.u_column.difference == reference.u_column.difference
        && dut.u_column.weight == reference.u_column.weight) begin
      column: assume (dut.u_column.result == reference.u_column.result);
    end
  end

  always_comb begin
    registers: assert (registers_equal);
    gates: assert (gates_equal);
    outputs: assert (seta_rd_en[0] == seta_rd_en[1] && setb_rd_en[0] == setb_rd_en[1]
                     && rd_item[0] == rd_item[1] && bgr[0] == bgr[1] && zr[0] == zr[1]);
  end

endmodule
