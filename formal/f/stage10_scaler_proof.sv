// pixel_scaler against S-A1's, cycle for cycle at every port, by induction. Registers that both have are
// paired, the digit delay line is paired with S-A1's codes through their digits, and the word copies with
// the words they copy.
module stage10_scaler_proof
  import morlaix_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   s1_de,
  input logic                   s1_hs,
  input logic                   s1_vs,
  input logic [79:0]            s1_data,
  input logic [ROW_BITS-1:0]    s1_row,
  input logic [PAIR_BITS-1:0]   s1_pair,
  input logic [BAND_BITS-1:0]   s1_band,
  input logic [3:0]             s1_zone_col,
  input logic [3:0]             s1_zone_row,
  input logic [PITCH_BITS-1:0]  s1_zone_x,
  input logic [PITCH_BITS-1:0]  s1_zone_y,
  input logic                   s1_line_last,
  input logic                   s1_frame_start,
  input logic [15:0]            frame_count,
  input logic [15:0]            recip_x,
  input logic [15:0]            recip_y,
  input logic                   set_run,
  input logic                   set_dither,
  input logic [ROW_BITS-1:0]    set_v_active,
  input logic                   gain_set,
  input logic [31:0]            seta_rdata,
  input logic [31:0]            setb_rdata,
  input logic                   s7_valid,
  input logic [GAIN_BITS-1:0]   s7_guard_gain,
  input logic                   tbl_valid,
  input logic                   tbl_write,
  input logic [13:0]            tbl_addr,
  input logic [7:0]             tbl_wdata
);

  localparam int SUBPIXELS = 8;

  // the two scalers on the same inputs
  logic                 seta_rd_en [2];
  logic [7:0]           seta_rd_item [2];
  logic                 setb_rd_en [2];
  logic [7:0]           setb_rd_item [2];
  logic [GAIN_BITS-1:0] s4_gain_a [2];
  logic [GAIN_BITS-1:0] s4_gain_b [2];
  logic                 vout_de [2];
  logic                 vout_hs [2];
  logic                 vout_vs [2];
  logic [79:0]          vout_data [2];
  logic                 tbl_rvalid [2];
  logic [31:0]          tbl_rdata [2];

  pixel_scaler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s1_de          (s1_de),
    .s1_hs          (s1_hs),
    .s1_vs          (s1_vs),
    .s1_data        (s1_data),
    .s1_row         (s1_row),
    .s1_pair        (s1_pair),
    .s1_band        (s1_band),
    .s1_zone_col    (s1_zone_col),
    .s1_zone_row    (s1_zone_row),
    .s1_zone_x      (s1_zone_x),
    .s1_zone_y      (s1_zone_y),
    .s1_line_last   (s1_line_last),
    .s1_frame_start (s1_frame_start),
    .frame_count    (frame_count),
    .recip_x        (recip_x),
    .recip_y        (recip_y),
    .set_run        (set_run),
    .set_dither     (set_dither),
    .set_v_active   (set_v_active),
    .gain_set       (gain_set),
    .seta_rd_en     (seta_rd_en[0]),
    .seta_rd_item   (seta_rd_item[0]),
    .seta_rdata     (seta_rdata),
    .setb_rd_en     (setb_rd_en[0]),
    .setb_rd_item   (setb_rd_item[0]),
    .setb_rdata     (setb_rdata),
    .s4_gain_a      (s4_gain_a[0]),
    .s4_gain_b      (s4_gain_b[0]),
    .s7_valid       (s7_valid),
    .s7_guard_gain  (s7_guard_gain),
    .vout_de        (vout_de[0]),
    .vout_hs        (vout_hs[0]),
    .vout_vs        (vout_vs[0]),
    .vout_data      (vout_data[0]),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rvalid     (tbl_rvalid[0]),
    .tbl_rdata      (tbl_rdata[0])
  );

  sa1_pixel_scaler reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s1_de          (s1_de),
    .s1_hs          (s1_hs),
    .s1_vs          (s1_vs),
    .s1_data        (s1_data),
    .s1_row         (s1_row),
    .s1_pair        (s1_pair),
    .s1_band        (s1_band),
    .s1_zone_col    (s1_zone_col),
    .s1_zone_row    (s1_zone_row),
    .s1_zone_x      (s1_zone_x),
    .s1_zone_y      (s1_zone_y),
    .s1_line_last   (s1_line_last),
    .s1_frame_start (s1_frame_start),
    .frame_count    (frame_count),
    .recip_x        (recip_x),
    .recip_y        (recip_y),
    .set_run        (set_run),
    .set_dither     (set_dither),
    .set_v_active   (set_v_active),
    .gain_set       (gain_set),
    .seta_rd_en     (seta_rd_en[1]),
    .seta_rd_item   (seta_rd_item[1]),
    .seta_rdata     (seta_rdata),
    .setb_rd_en     (setb_rd_en[1]),
    .setb_rd_item   (setb_rd_item[1]),
    .setb_rdata     (setb_rdata),
    .s4_gain_a      (s4_gain_a[1]),
    .s4_gain_b      (s4_gain_b[1]),
    .s7_valid       (s7_valid),
    .s7_guard_gain  (s7_guard_gain),
    .vout_de        (vout_de[1]),
    .vout_hs        (vout_hs[1]),
    .vout_vs        (vout_vs[1]),
    .vout_data      (vout_data[1]),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rvalid     (tbl_rvalid[1]),
    .tbl_rdata      (tbl_rdata[1])
  );

  // The gain fetch has the scaler's inputs alone, so its two copies agree. The code memories agree
  // while their commands do, which is asserted below.
  always_comb begin
    tied: assume (dut.bgr == reference.bgr && dut.zr == reference.zr && dut.rd_item == reference.rd_item
                  && dut.seta_rd_en == reference.seta_rd_en && dut.setb_rd_en == reference.setb_rd_en
                  && dut.code_word_a == reference.code_word_a && dut.code_word_b == reference.code_word_b);
  end

  // the digits of S-A1's codes at stages 8 and 9
  logic [SUBPIXELS*15-1:0] reference_digits [8:9];

  for (genvar stage = 8; stage <= 9; stage++) begin : g_stage
    for (genvar s = 0; s < SUBPIXELS; s++) begin : g_subpixel
      logic [5:0] one;
      logic [5:0] two;
      logic [5:0] negative;

      booth_digits #(
        .WIDTH (10)
      ) u_digits (
        .value    (reference.stage_code[stage][10 * s +: 10]),
        .one      (one),
        .two      (two),
        .negative (negative)
      );

      assign reference_digits[stage][15 * s +: 15] = {negative[4:0], two[4:0], one[4:0]};
    end
  end

  // pairs of registers
  logic paired;
  logic shared_stages;
  logic moved;
  logic kept;

  always_comb begin
    shared_stages = 1'b1;
    for (int n = 2; n <= 8; n++) begin
      shared_stages &= dut.stage_code[n] == reference.stage_code[n];
    end
    for (int n = 2; n <= 10; n++) begin
      shared_stages &= dut.dither_row[n] == reference.dither_row[n] && dut.dither_column[n] == reference.dither_column[n]
                       && dut.stage_sync[n] == reference.stage_sync[n];
    end
    for (int n = 5; n <= 7; n++) begin
      shared_stages &= dut.gbz_a[n] == reference.gbz_a[n] && dut.gbz_b[n] == reference.gbz_b[n];
    end
    for (int s = 0; s < SUBPIXELS; s++) begin
      shared_stages &= dut.s9_code_frac[s] == reference.s9_code_frac[s];
    end
  end

  always_comb begin
    kept = dut.g_subpixel[0].u_subpixel.kept == reference.g_subpixel[0].u_subpixel.kept
           && dut.g_subpixel[1].u_subpixel.kept == reference.g_subpixel[1].u_subpixel.kept
           && dut.g_subpixel[2].u_subpixel.kept == reference.g_subpixel[2].u_subpixel.kept
           && dut.g_subpixel[3].u_subpixel.kept == reference.g_subpixel[3].u_subpixel.kept
           && dut.g_subpixel[4].u_subpixel.kept == reference.g_subpixel[4].u_subpixel.kept
           && dut.g_subpixel[5].u_subpixel.kept == reference.g_subpixel[5].u_subpixel.kept
           && dut.g_subpixel[6].u_subpixel.kept == reference.g_subpixel[6].u_subpixel.kept
           && dut.g_subpixel[7].u_subpixel.kept == reference.g_subpixel[7].u_subpixel.kept;
  end

  assign moved = dut.code_digits[8] == reference_digits[8] && dut.code_digits[9] == reference_digits[9]
                 && dut.s9_word_a == reference.s9_word_a && dut.s9_word_a_copy == reference.s9_word_a
                 && dut.s9_word_b == reference.s9_word_b && dut.s9_word_b_copy == reference.s9_word_b;

  assign paired = shared_stages && kept && moved
                  && dut.s2_gain == reference.s2_gain && dut.s2_difference == reference.s2_difference
                  && dut.s2_wx_a == reference.s2_wx_a && dut.s2_wx_b == reference.s2_wx_b
                  && dut.s3_zg_a == reference.s3_zg_a && dut.s3_zg_b == reference.s3_zg_b
                  && dut.s4_gain_a == reference.s4_gain_a && dut.s4_gain_b == reference.s4_gain_b
                  && dut.s8_frac_a == reference.s8_frac_a && dut.s8_frac_b == reference.s8_frac_b
                  && dut.s8_valid == reference.s8_valid && dut.s9_valid == reference.s9_valid
                  && dut.s10_valid == reference.s10_valid
                  && dut.stage_run == reference.stage_run && dut.stage_dither == reference.stage_dither
                  && dut.vout_de == reference.vout_de && dut.vout_hs == reference.vout_hs
                  && dut.vout_vs == reference.vout_vs && dut.vout_data == reference.vout_data
                  && dut.pipeline_run == reference.pipeline_run
                  && dut.tbl_read == reference.tbl_read && dut.tbl_rvalid == reference.tbl_rvalid;

  // both start from the same state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      same_start: assume (paired);
    end
  end

  always_comb begin
    registers: assert (paired);
    memory_commands: assert (dut.u_code_mem.p0_enable == reference.u_code_mem.p0_enable
                             && dut.u_code_mem.p0_write == reference.u_code_mem.p0_write
                             && dut.u_code_mem.p0_byte_mask == reference.u_code_mem.p0_byte_mask
                             && dut.u_code_mem.p0_addr == reference.u_code_mem.p0_addr
                             && dut.u_code_mem.p0_wdata == reference.u_code_mem.p0_wdata
                             && dut.u_code_mem.p1_enable == reference.u_code_mem.p1_enable
                             && dut.u_code_mem.p1_addr == reference.u_code_mem.p1_addr);
    ports: assert (seta_rd_en[0] == seta_rd_en[1] && seta_rd_item[0] == seta_rd_item[1]
                   && setb_rd_en[0] == setb_rd_en[1] && setb_rd_item[0] == setb_rd_item[1]
                   && s4_gain_a[0] == s4_gain_a[1] && s4_gain_b[0] == s4_gain_b[1]
                   && vout_de[0] == vout_de[1] && vout_hs[0] == vout_hs[1] && vout_vs[0] == vout_vs[1]
                   && vout_data[0] == vout_data[1] && tbl_rvalid[0] == tbl_rvalid[1] && tbl_rdata[0] == tbl_rdata[1]);
  end

endmodule
