// Row gain fetch. In the blanking before each row, or just after frame start for row 0, we read the row's
// band word and its two zone rows (17 words) from the gain set in use, each read returning two clocks after
// its request. The band word gives the row's band gain bgr, and the zone words are interpolated one column
// a clock into the 16 zone gains zr, which shift into a clock-gated bank. The products are Booth products and
// the sums prefix adders.
module scaler_gain_fetch
  import morlaix_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [ROW_BITS-1:0]                   s1_row,
  input  logic [BAND_BITS-1:0]                  s1_band,
  input  logic [3:0]                            s1_zone_row,
  input  logic [PITCH_BITS-1:0]                 s1_zone_y,
  input  logic                                  s1_line_last,
  input  logic                                  s1_frame_start,
  input  logic [15:0]                           recip_y,
  input  logic [ROW_BITS-1:0]                   set_v_active,
  input  logic                                  gain_set,

  output logic                                  seta_rd_en,
  output logic                                  setb_rd_en,
  output logic [7:0]                            rd_item,
  input  logic [31:0]                           seta_rdata,
  input  logic [31:0]                           setb_rdata,

  output logic [GAIN_BITS-1:0]                  bgr,
  output logic [ZONE_COLUMNS-1:0][GAIN_BITS-1:0] zr
);

  localparam int G = GAIN_BITS;

  // Fetch steps. Step 1 requests the band word and steps 2 to 17 the zone words, alternating between zone
  // rows r and r2 word by word. Data come back two steps after each request is on the port.
  localparam logic [4:0] LAST_REQUEST = 5'd17;
  localparam logic [4:0] BAND_DATA = 5'd4;
  localparam logic [4:0] BAND_DONE = 5'd5;
  localparam logic [4:0] FIRST_NEAR = 5'd5;
  localparam logic [4:0] LAST_FAR = 5'd20;
  localparam logic [4:0] FIRST_COLUMN = 5'd7;
  localparam logic [4:0] LAST_STEP = 5'd22;
  localparam logic [7:0] ZONE_ITEM_BASE = 8'd135;

  logic [4:0] step;
  logic       last_row;
  logic       start;

  // No fetch follows the last row of the frame. Row 0 needs no reciprocal (its offset in the zone is 0),
  // so its fetch starts at frame start.
  assign last_row = s1_row == set_v_active - 1'b1;
  assign start = s1_frame_start | (s1_line_last & ~last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == LAST_STEP) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 1'b1;
    end
  end

  // requests
  logic       request;
  logic [3:0] zone_word;
  logic [3:0] far_row;
  logic [3:0] read_row;
  logic [7:0] item;

  assign request = (step != '0) && (step <= LAST_REQUEST);
  assign zone_word = 4'(step - 5'd2);
  assign far_row = (s1_zone_row == 4'(ZONE_ROWS - 1)) ? s1_zone_row : s1_zone_row + 1'b1;
  assign read_row = zone_word[0] ? far_row : s1_zone_row;
  assign item = (step == 5'd1) ? s1_band : ZONE_ITEM_BASE + {1'b0, read_row, zone_word[3:1]};

  logic [1:0] data_from_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seta_rd_en <= 1'b0;
      setb_rd_en <= 1'b0;
      rd_item <= '0;
      data_from_b <= '0;
    end else begin
      seta_rd_en <= request & ~gain_set;
      setb_rd_en <= request & gain_set;
      rd_item <= item;
      data_from_b <= {data_from_b[0], setb_rd_en};
    end
  end

  logic [31:0] word_data;

  assign word_data = data_from_b[1] ? setb_rdata : seta_rdata;

  // row weight wy, steady from the first step of the fetch to the next row
  logic [7:0]  wy;
  logic [23:0] weight_product;

  booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (PITCH_BITS)
  ) u_weight_product (
    .a       (recip_y),
    .b       (s1_zone_y),
    .product (weight_product)
  );

  always_ff @(posedge clk) begin
    wy <= weight_product[15:8];
  end

  // band gain of the row
  logic signed [18:0] band_product;
  logic [G-1:0]       band_base;
  logic signed [15:0] band_ramp;
  logic signed [16:0] band_sum;
  logic               band_data;
  logic               band_done;
  logic               band_clk;
  logic               bgr_clk;

  // The slope is sign-extended to the product's 19 bits, so the unsigned product's low 19 bits are the
  // signed one.
  logic [21:0] ramp_product;

  booth_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (3)
  ) u_ramp_product (
    .a       ({{3{word_data[31]}}, word_data[31:16]}),
    .b       (s1_row[2:0]),
    .product (ramp_product)
  );

  assign band_product = ramp_product[18:0];
  assign band_data = step == BAND_DATA;
  assign band_done = step == BAND_DONE;

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_data),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_base <= word_data[G-1:0];
    band_ramp <= 16'(band_product >>> 3);
  end

  prefix_adder #(
    .WIDTH (17)
  ) u_band_sum (
    .augend    ({(17 - G)'(0), band_base}),
    .addend    ({band_ramp[15], band_ramp}),
    .carry_in  (1'b0),
    .sum       (band_sum),
    .carry_out ()
  );

  clock_gate u_bgr_gate (
    .clk         (clk),
    .enable      (band_done),
    .test_enable (scan_en),
    .gated_clk   (bgr_clk)
  );

  always_ff @(posedge bgr_clk) begin
    if (band_sum[16]) begin
      bgr <= '0;
    end else if (|band_sum[15:G]) begin
      bgr <= '1;
    end else begin
      bgr <= band_sum[G-1:0];
    end
  end

  // zone words: a word of zone row r, then the same word of row r2
  logic              near_data;
  logic              far_data;
  logic [G-1:0]      near_word_low;
  logic [G-1:0]      near_word_high;
  logic [G-1:0]      gain_low;
  logic [G-1:0]      gain_high;
  logic signed [G:0] difference_low;
  logic signed [G:0] difference_high;
  logic              near_clk;
  logic              far_clk;

  assign near_data = step[0] && (step >= FIRST_NEAR) && (step < LAST_FAR);
  assign far_data = !step[0] && (step > FIRST_NEAR) && (step <= LAST_FAR);

  clock_gate u_near_gate (
    .clk         (clk),
    .enable      (near_data),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  clock_gate u_far_gate (
    .clk         (clk),
    .enable      (far_data),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge near_clk) begin
    near_word_low <= word_data[G-1:0];
    near_word_high <= word_data[16+G-1:16];
  end

  // far minus near as far + ~near + 1
  logic [G:0] far_minus_near_low;
  logic [G:0] far_minus_near_high;

  prefix_adder #(
    .WIDTH (G + 1)
  ) u_difference_low (
    .augend    ({1'b0, word_data[G-1:0]}),
    .addend    (~{1'b0, near_word_low}),
    .carry_in  (1'b1),
    .sum       (far_minus_near_low),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (G + 1)
  ) u_difference_high (
    .augend    ({1'b0, word_data[16+G-1:16]}),
    .addend    (~{1'b0, near_word_high}),
    .carry_in  (1'b1),
    .sum       (far_minus_near_high),
    .carry_out ()
  );

  always_ff @(posedge far_clk) begin
    gain_low <= near_word_low;
    gain_high <= near_word_high;
    difference_low <= far_minus_near_low;
    difference_high <= far_minus_near_high;
  end

  // one column a step, even columns on odd steps
  logic              column_step;
  logic [G-1:0]      column_gain_in;
  logic signed [G:0] column_difference;
  logic [G-1:0]      column_gain;

  assign column_step = step >= FIRST_COLUMN;
  assign column_gain_in = step[0] ? gain_low : gain_high;
  assign column_difference = step[0] ? difference_low : difference_high;

  scaler_lerp #(
    .G (G)
  ) u_column (
    .gain       (column_gain_in),
    .difference (column_difference),
    .weight     (wy),
    .result     (column_gain)
  );

  // One bank is enough. The last pair of a row reads zr in stage 2, one clock after s1_line_last, and the
  // first shift lands six clocks later. With 40 clocks of horizontal blanking the next row's first pair reads
  // it 20 clocks after the last shift. bgr is written at step 5, after the last pair's stage 4.
  logic zr_clk;

  clock_gate u_zr_gate (
    .clk         (clk),
    .enable      (column_step),
    .test_enable (scan_en),
    .gated_clk   (zr_clk)
  );

  always_ff @(posedge zr_clk) begin
    zr[ZONE_COLUMNS-1] <= column_gain;
    for (int c = 0; c < ZONE_COLUMNS - 1; c++) begin
      zr[c] <= zr[c + 1];
    end
  end

endmodule
