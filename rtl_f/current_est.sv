// Current estimator. Each color's table holds two 16-bit currents a word and is read by both
// pixels of the pair in one clock, pixel A on port 0 and pixel B on port 1. The words are
// captured whole at the end of stage 3, stage 4 picks each half-word by the code's low bit and
// forms the raw pair load, and stage 5 scales each pixel's current by its band-zone gain.
module current_est
  import morlaix_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      s1_valid,
  input  logic [79:0]               s1_data,

  input  logic [GAIN_BITS-1:0]      s4_gain_a,
  input  logic [GAIN_BITS-1:0]      s4_gain_b,

  output logic                      s4_valid,
  output logic [PAIR_LOAD_BITS-1:0] s4_load_raw,
  output logic                      s5_valid,
  output logic [PAIR_LOAD_BITS-1:0] s5_load,

  input  logic                      tbl_valid,
  input  logic                      tbl_write,
  input  logic [13:0]               tbl_addr,
  input  logic [7:0]                tbl_wdata,
  output logic                      tbl_rvalid,
  output logic [31:0]               tbl_rdata
);

  localparam int G = GAIN_BITS;
  localparam int PRODUCT_BITS = PIXEL_LOAD_BITS + GAIN_BITS;

  // Ring table accesses (tables W, R, G, B at 0x0000-0x1FFF) take port 0 ahead of pixel A.
  logic       tbl_current;
  logic       tbl_read;
  logic [3:0] tbl_select;
  logic [3:0] lane_mask;
  logic [3:0] table_enable;
  logic [3:0] table_write;

  assign tbl_current = tbl_valid & ~tbl_addr[13];
  assign tbl_read = tbl_current & ~tbl_write;
  assign lane_mask = 4'b0001 << tbl_addr[1:0];

  // table addresses, color c of each pixel
  logic [3:0][8:0]  address_a;
  logic [3:0][8:0]  address_b;
  logic [3:0][31:0] word_a;
  logic [3:0][31:0] word_b;

  for (genvar c = 0; c < 4; c++) begin : g_color
    assign tbl_select[c] = tbl_current & (tbl_addr[12:11] == 2'(c));
    assign table_enable[c] = s1_valid | tbl_select[c];
    assign table_write[c] = tbl_select[c] & tbl_write;
    assign address_a[c] = tbl_current ? tbl_addr[10:2] : s1_data[10*c+9 -: 9];
    assign address_b[c] = s1_data[40+10*c+9 -: 9];
  end

  sram_512x32 u_table_w (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (table_enable[0]),
    .p0_write     (table_write[0]),
    .p0_byte_mask (lane_mask),
    .p0_addr      (address_a[0]),
    .p0_wdata     ({4{tbl_wdata}}),
    .p0_rdata     (word_a[0]),
    .p1_enable    (s1_valid),
    .p1_addr      (address_b[0]),
    .p1_rdata     (word_b[0])
  );

  sram_512x32 u_table_r (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (table_enable[1]),
    .p0_write     (table_write[1]),
    .p0_byte_mask (lane_mask),
    .p0_addr      (address_a[1]),
    .p0_wdata     ({4{tbl_wdata}}),
    .p0_rdata     (word_a[1]),
    .p1_enable    (s1_valid),
    .p1_addr      (address_b[1]),
    .p1_rdata     (word_b[1])
  );

  sram_512x32 u_table_g (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (table_enable[2]),
    .p0_write     (table_write[2]),
    .p0_byte_mask (lane_mask),
    .p0_addr      (address_a[2]),
    .p0_wdata     ({4{tbl_wdata}}),
    .p0_rdata     (word_a[2]),
    .p1_enable    (s1_valid),
    .p1_addr      (address_b[2]),
    .p1_rdata     (word_b[2])
  );

  sram_512x32 u_table_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (table_enable[3]),
    .p0_write     (table_write[3]),
    .p0_byte_mask (lane_mask),
    .p0_addr      (address_a[3]),
    .p0_wdata     ({4{tbl_wdata}}),
    .p0_rdata     (word_a[3]),
    .p1_enable    (s1_valid),
    .p1_addr      (address_b[3]),
    .p1_rdata     (word_b[3])
  );

  // stages 2 and 3: code low bits wait for the words
  logic       s2_valid;
  logic       s3_valid;
  logic [3:0] s2_odd_a;
  logic [3:0] s2_odd_b;
  logic [3:0] s3_odd_a;
  logic [3:0] s3_odd_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      s2_odd_a[c] <= s1_data[10*c];
      s2_odd_b[c] <= s1_data[40+10*c];
    end
    s3_odd_a <= s2_odd_a;
    s3_odd_b <= s2_odd_b;
  end

  // Read data go straight into these flops so that they can sit next to the macros.
  logic [3:0][31:0] s3_word_a;
  logic [3:0][31:0] s3_word_b;

  always_ff @(posedge clk) begin
    s3_word_a <= word_a;
    s3_word_b <= word_b;
  end

  // stage 4: subpixel currents, pixel currents, raw pair load
  logic [3:0][CURRENT_BITS-1:0] current_a;
  logic [3:0][CURRENT_BITS-1:0] current_b;
  logic [PIXEL_LOAD_BITS-1:0]   pixel_a;
  logic [PIXEL_LOAD_BITS-1:0]   pixel_b;
  logic [PAIR_LOAD_BITS-1:0]    pair_raw;

  for (genvar c = 0; c < 4; c++) begin : g_half
    assign current_a[c] = s3_odd_a[c] ? s3_word_a[c][31:16] : s3_word_a[c][15:0];
    assign current_b[c] = s3_odd_b[c] ? s3_word_b[c][31:16] : s3_word_b[c][15:0];
  end

  // Each pixel's four currents are compressed to two words, and the pair load compresses
  // those four words again rather than adding the pixel currents, so that every path of the
  // stage ends in one prefix adder. The words have the pair load's width, so every sum is
  // taken modulo 2^19, and the pixel currents are their low 18 bits.
  logic [3:0][PAIR_LOAD_BITS-1:0] terms_a;
  logic [3:0][PAIR_LOAD_BITS-1:0] terms_b;
  logic [PAIR_LOAD_BITS-1:0]      sum_a;
  logic [PAIR_LOAD_BITS-1:0]      carry_a;
  logic [PAIR_LOAD_BITS-1:0]      sum_b;
  logic [PAIR_LOAD_BITS-1:0]      carry_b;
  logic [PAIR_LOAD_BITS-1:0]      sum_pair;
  logic [PAIR_LOAD_BITS-1:0]      carry_pair;

  for (genvar c = 0; c < 4; c++) begin : g_term
    assign terms_a[c] = PAIR_LOAD_BITS'(current_a[c]);
    assign terms_b[c] = PAIR_LOAD_BITS'(current_b[c]);
  end

  carry_save_tree #(
    .WIDTH (PAIR_LOAD_BITS),
    .TERMS (4)
  ) u_tree_a (
    .terms (terms_a),
    .sum   (sum_a),
    .carry (carry_a)
  );

  carry_save_tree #(
    .WIDTH (PAIR_LOAD_BITS),
    .TERMS (4)
  ) u_tree_b (
    .terms (terms_b),
    .sum   (sum_b),
    .carry (carry_b)
  );

  carry_save_tree #(
    .WIDTH (PAIR_LOAD_BITS),
    .TERMS (4)
  ) u_tree_pair (
    .terms ({carry_b, sum_b, carry_a, sum_a}),
    .sum   (sum_pair),
    .carry (carry_pair)
  );

  prefix_adder #(
    .WIDTH (PIXEL_LOAD_BITS)
  ) u_pixel_a (
    .augend    (sum_a[PIXEL_LOAD_BITS-1:0]),
    .addend    (carry_a[PIXEL_LOAD_BITS-1:0]),
    .carry_in  (1'b0),
    .sum       (pixel_a),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (PIXEL_LOAD_BITS)
  ) u_pixel_b (
    .augend    (sum_b[PIXEL_LOAD_BITS-1:0]),
    .addend    (carry_b[PIXEL_LOAD_BITS-1:0]),
    .carry_in  (1'b0),
    .sum       (pixel_b),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (PAIR_LOAD_BITS)
  ) u_pair_raw (
    .augend    (sum_pair),
    .addend    (carry_pair),
    .carry_in  (1'b0),
    .sum       (pair_raw),
    .carry_out ()
  );

  logic [PIXEL_LOAD_BITS-1:0] s4_pixel_a;
  logic [PIXEL_LOAD_BITS-1:0] s4_pixel_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_load_raw <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_load_raw <= s3_valid ? pair_raw : '0;
    end
  end

  always_ff @(posedge clk) begin
    s4_pixel_a <= pixel_a;
    s4_pixel_b <= pixel_b;
  end

  // stage 5: gained pair load
  logic [PRODUCT_BITS-1:0]   product_a;
  logic [PRODUCT_BITS-1:0]   product_b;
  logic [PAIR_LOAD_BITS-1:0] pair_gained;

  assign product_a = PRODUCT_BITS'(s4_pixel_a) * PRODUCT_BITS'(s4_gain_a);
  assign product_b = PRODUCT_BITS'(s4_pixel_b) * PRODUCT_BITS'(s4_gain_b);
  assign pair_gained = PAIR_LOAD_BITS'(product_a >> G) + PAIR_LOAD_BITS'(product_b >> G);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_load <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_load <= s4_valid ? pair_gained : '0;
    end
  end

  // ring read return, two clocks after the request
  logic       tbl_read_wait;
  logic [1:0] tbl_table_wait;
  logic [1:0] tbl_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_read_wait <= 1'b0;
      tbl_rvalid <= 1'b0;
      tbl_table_wait <= '0;
      tbl_table <= '0;
    end else begin
      tbl_read_wait <= tbl_read;
      tbl_rvalid <= tbl_read_wait;
      tbl_table_wait <= tbl_addr[12:11];
      tbl_table <= tbl_table_wait;
    end
  end

  assign tbl_rdata = tbl_rvalid ? s3_word_a[tbl_table] : '0;

endmodule
