// The pixel scaler gives every pixel its band-zone gain and then scales its codes through the code curve.
// Between rows a fetch unit prepares the row's band gain and 16 zone gains. Stages 2 to 4 interpolate across
// the zone and apply the band gain, stage 8 multiplies in the guard gain to address the code curve, and
// stages 9 to 11 form x * (P * 2^F + K * frac) for every subpixel, add the dither and clamp.
module pixel_scaler
  import morlaix_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   s1_de,
  input  logic                   s1_hs,
  input  logic                   s1_vs,
  input  logic [79:0]            s1_data,
  input  logic [ROW_BITS-1:0]    s1_row,
  input  logic [PAIR_BITS-1:0]   s1_pair,
  input  logic [BAND_BITS-1:0]   s1_band,
  input  logic [3:0]             s1_zone_col,
  input  logic [3:0]             s1_zone_row,
  input  logic [PITCH_BITS-1:0]  s1_zone_x,
  input  logic [PITCH_BITS-1:0]  s1_zone_y,
  input  logic                   s1_line_last,
  input  logic                   s1_frame_start,
  input  logic [15:0]            frame_count,
  input  logic [15:0]            recip_x,
  input  logic [15:0]            recip_y,

  input  logic                   set_run,
  input  logic                   set_dither,
  output logic                   pipeline_run,
  input  logic [ROW_BITS-1:0]    set_v_active,
  input  logic                   gain_set,

  output logic                   seta_rd_en,
  output logic [7:0]             seta_rd_item,
  input  logic [31:0]            seta_rdata,
  output logic                   setb_rd_en,
  output logic [7:0]             setb_rd_item,
  input  logic [31:0]            setb_rdata,

  output logic [GAIN_BITS-1:0]   s4_gain_a,
  output logic [GAIN_BITS-1:0]   s4_gain_b,
  input  logic                   s7_valid,
  input  logic [GAIN_BITS-1:0]   s7_guard_gain,

  output logic                   vout_de,
  output logic                   vout_hs,
  output logic                   vout_vs,
  output logic [79:0]            vout_data,

  input  logic                   tbl_valid,
  input  logic                   tbl_write,
  input  logic [13:0]            tbl_addr,
  input  logic [7:0]             tbl_wdata,
  output logic                   tbl_rvalid,
  output logic [31:0]            tbl_rdata
);

  localparam int G = GAIN_BITS;
  localparam int F = G - 8;
  localparam int SUBPIXELS = 8;
  localparam logic [3:0] CODE_TABLE = 4'hC;

  // row gains
  logic [7:0]                           rd_item;
  logic [G-1:0]                         bgr;
  logic [ZONE_COLUMNS-1:0][G-1:0]       zr;

  scaler_gain_fetch u_gain_fetch (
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
    .seta_rd_en     (seta_rd_en),
    .setb_rd_en     (setb_rd_en),
    .rd_item        (rd_item),
    .seta_rdata     (seta_rdata),
    .setb_rdata     (setb_rdata),
    .bgr            (bgr),
    .zr             (zr)
  );

  assign seta_rd_item = rd_item;
  assign setb_rd_item = rd_item;

  // stage 2: zone column pick and horizontal weights
  logic [3:0]        far_column;
  logic [G-1:0]      s2_gain;
  logic signed [G:0] s2_difference;
  logic [7:0]        s2_wx_a;
  logic [7:0]        s2_wx_b;

  assign far_column = (s1_zone_col == 4'(ZONE_COLUMNS - 1)) ? s1_zone_col : s1_zone_col + 1'b1;

  // xo * recip_x stays below 2^16 for every offset in the zone, so 16 bits of product are exact
  always_ff @(posedge clk) begin
    s2_gain <= zr[s1_zone_col];
    s2_difference <= $signed({1'b0, zr[far_column]}) - $signed({1'b0, zr[s1_zone_col]});
    s2_wx_a <= 8'(({s1_zone_x, 1'b0} * recip_x) >> 8);
    s2_wx_b <= 8'(({s1_zone_x, 1'b1} * recip_x) >> 8);
  end

  // stage 3: zone gain zg of each pixel
  logic [G-1:0] zg_a;
  logic [G-1:0] zg_b;
  logic [G-1:0] s3_zg_a;
  logic [G-1:0] s3_zg_b;

  scaler_lerp #(
    .G (G)
  ) u_lerp_a (
    .gain       (s2_gain),
    .difference (s2_difference),
    .weight     (s2_wx_a),
    .result     (zg_a)
  );

  scaler_lerp #(
    .G (G)
  ) u_lerp_b (
    .gain       (s2_gain),
    .difference (s2_difference),
    .weight     (s2_wx_b),
    .result     (zg_b)
  );

  always_ff @(posedge clk) begin
    s3_zg_a <= zg_a;
    s3_zg_b <= zg_b;
  end

  // stage 4: band-zone gain gbz, then carried to stage 7
  logic [G-1:0] gbz_a [5:7];
  logic [G-1:0] gbz_b [5:7];

  always_ff @(posedge clk) begin
    s4_gain_a <= G'(((2 * G)'(bgr) * s3_zg_a) >> G);
    s4_gain_b <= G'(((2 * G)'(bgr) * s3_zg_b) >> G);
    gbz_a[5] <= s4_gain_a;
    gbz_b[5] <= s4_gain_b;
    for (int n = 6; n <= 7; n++) begin
      gbz_a[n] <= gbz_a[n - 1];
      gbz_b[n] <= gbz_b[n - 1];
    end
  end

  // codes to stage 9, dither position to stage 10
  logic [79:0] stage_code [2:9];
  logic [1:0]  dither_row [2:10];
  logic [1:0]  dither_column [2:10];

  always_ff @(posedge clk) begin
    stage_code[2] <= s1_data;
    dither_row[2] <= s1_row[1:0] + frame_count[1:0];
    dither_column[2] <= {s1_pair[0], 1'b0} + frame_count[1:0];
    for (int n = 3; n <= 9; n++) begin
      stage_code[n] <= stage_code[n - 1];
    end
    for (int n = 3; n <= 10; n++) begin
      dither_row[n] <= dither_row[n - 1];
      dither_column[n] <= dither_column[n - 1];
    end
  end

  // RUN and DITHER of each pair's own frame, so that a frame start close behind it changes
  // neither. Packed, so that every tool names bit n of stage n alike.
  logic [10:2] stage_run;
  logic [10:2] stage_dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_run <= '0;
      stage_dither <= '0;
    end else begin
      stage_run <= {stage_run[9:2], set_run};
      stage_dither <= {stage_dither[9:2], set_dither};
    end
  end

  // The table window stays shut while a pair with RUN high is still in stages 2 to 9.
  assign pipeline_run = |stage_run[9:2];

  // stage 8: total gain tg addresses the code curve, pixel A on port 0 and pixel B on port 1
  logic [G-1:0]  tg_a;
  logic [G-1:0]  tg_b;
  logic          pixel_read;
  logic          tbl_hit;
  logic [31:0]   code_word_a;
  logic [31:0]   code_word_b;
  logic [F-1:0]  s8_frac_a;
  logic [F-1:0]  s8_frac_b;

  scaler_total_gain #(
    .G (G)
  ) u_total_gain_a (
    .level (gbz_a[7]),
    .gain  (s7_guard_gain),
    .total (tg_a)
  );

  scaler_total_gain #(
    .G (G)
  ) u_total_gain_b (
    .level (gbz_b[7]),
    .gain  (s7_guard_gain),
    .total (tg_b)
  );

  assign pixel_read = s7_valid & stage_run[7];
  assign tbl_hit = tbl_valid & (tbl_addr[13:10] == CODE_TABLE);

  // Ring accesses win port 0. They come only in the table window, where pairs are either absent or,
  // with RUN low, black at the output.
  sram_256x32 u_code_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (tbl_hit | pixel_read),
    .p0_write     (tbl_hit & tbl_write),
    .p0_byte_mask (4'b0001 << tbl_addr[1:0]),
    .p0_addr      (tbl_hit ? tbl_addr[9:2] : tg_a[G-1:F]),
    .p0_wdata     ({4{tbl_wdata}}),
    .p0_rdata     (code_word_a),
    .p1_enable    (pixel_read),
    .p1_addr      (tg_b[G-1:F]),
    .p1_rdata     (code_word_b)
  );

  always_ff @(posedge clk) begin
    s8_frac_a <= tg_a[F-1:0];
    s8_frac_b <= tg_b[F-1:0];
  end

  // stage 9: point and slope straight from the macro, code times fraction
  logic [31:0]    s9_word_a;
  logic [31:0]    s9_word_b;
  logic [9+F:0]   s9_code_frac [SUBPIXELS];

  always_ff @(posedge clk) begin
    s9_word_a <= code_word_a;
    s9_word_b <= code_word_b;
  end

  for (genvar s = 0; s < SUBPIXELS; s++) begin : g_code_frac
    logic [F-1:0] frac;

    assign frac = (s < SUBPIXELS / 2) ? s8_frac_a : s8_frac_b;

    always_ff @(posedge clk) begin
      s9_code_frac[s] <= (10 + F)'(stage_code[8][10 * s +: 10]) * frac;
    end
  end

  // stages 10 and 11 of each subpixel, with the dither of its pixel
  localparam logic [3:0] DITHER_MATRIX [4][4] = '{
    '{4'd0,  4'd8,  4'd2,  4'd10},
    '{4'd12, 4'd4,  4'd14, 4'd6},
    '{4'd3,  4'd11, 4'd1,  4'd9},
    '{4'd15, 4'd7,  4'd13, 4'd5}
  };

  logic [3:0]  dv_a;
  logic [3:0]  dv_b;
  logic [79:0] scaled;

  assign dv_a = stage_dither[10] ? DITHER_MATRIX[dither_row[10]][dither_column[10]] : 4'd8;
  assign dv_b = stage_dither[10] ? DITHER_MATRIX[dither_row[10]][dither_column[10] + 1'b1] : 4'd8;

  for (genvar s = 0; s < SUBPIXELS; s++) begin : g_subpixel
    logic [31:0] word;

    assign word = (s < SUBPIXELS / 2) ? s9_word_a : s9_word_b;

    scaler_subpixel #(
      .F (F)
    ) u_subpixel (
      .clk       (clk),
      .code      (stage_code[9][10 * s +: 10]),
      .code_frac (s9_code_frac[s]),
      .point     (word[15:0]),
      .slope     (word[31:16]),
      .dv        ((s < SUBPIXELS / 2) ? dv_a : dv_b),
      .scaled    (scaled[10 * s +: 10])
    );
  end

  // valid, syncs and output register
  logic       s8_valid;
  logic       s9_valid;
  logic       s10_valid;
  logic [2:0] stage_sync [2:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      s10_valid <= 1'b0;
      for (int n = 2; n <= 10; n++) begin
        stage_sync[n] <= '0;
      end
      vout_de <= 1'b0;
      vout_hs <= 1'b0;
      vout_vs <= 1'b0;
      vout_data <= '0;
    end else begin
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      s10_valid <= s9_valid;
      stage_sync[2] <= {s1_de, s1_hs, s1_vs};
      for (int n = 3; n <= 10; n++) begin
        stage_sync[n] <= stage_sync[n - 1];
      end
      vout_de <= stage_sync[10][2];
      vout_hs <= stage_sync[10][1];
      vout_vs <= stage_sync[10][0];
      vout_data <= (s10_valid & stage_run[10]) ? scaled : '0;
    end
  end

  // ring reads of the code curve return the captured port 0 word two clocks later
  logic tbl_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_read <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_read <= tbl_hit & ~tbl_write;
      tbl_rvalid <= tbl_read;
    end
  end

  assign tbl_rdata = tbl_rvalid ? s9_word_a : '0;

endmodule
