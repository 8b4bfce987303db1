// Input register and raster position. Every pair is registered here, and counters beside it
// give its pair, row, band and zone position, stepping the zone offsets by comparison instead
// of division. The row side advances as each line ends, so between lines it already shows the
// next line. After every frame start a serial divider forms the two zone reciprocals.
module video_in
  import morlaix_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  vin_de,
  input  logic                  vin_hs,
  input  logic                  vin_vs,
  input  logic [79:0]           vin_data,

  input  logic [PAIR_BITS-1:0]  set_h_active,
  input  logic [ROW_BITS-1:0]   set_v_active,
  input  logic [PITCH_BITS-1:0] set_zone_w,
  input  logic [PITCH_BITS-1:0] set_zone_h,

  output logic                  s1_de,
  output logic                  s1_hs,
  output logic                  s1_vs,
  output logic                  s1_valid,
  output logic [79:0]           s1_data,
  output logic [ROW_BITS-1:0]   s1_row,
  output logic [PAIR_BITS-1:0]  s1_pair,
  output logic [BAND_BITS-1:0]  s1_band,
  output logic [3:0]            s1_zone_col,
  output logic [3:0]            s1_zone_row,
  output logic [PITCH_BITS-1:0] s1_zone_x,
  output logic [PITCH_BITS-1:0] s1_zone_y,
  output logic                  s1_segment_first,
  output logic                  s1_segment_last,
  output logic                  s1_band_last,
  output logic                  s1_line_last,
  output logic                  s1_frame_start,
  output logic                  s1_frame_end,
  output logic [15:0]           frame_count,
  output logic [15:0]           recip_x,
  output logic [15:0]           recip_y
);

  // last index of each count
  logic [PAIR_BITS-1:0]  pair_last;
  logic [ROW_BITS-1:0]   row_last;
  logic [PITCH_BITS-1:0] zone_x_last;
  logic [PITCH_BITS-1:0] zone_y_last;

  assign pair_last = set_h_active - PAIR_BITS'(1);
  assign row_last = set_v_active - ROW_BITS'(1);
  assign zone_x_last = set_zone_w - PITCH_BITS'(1);
  assign zone_y_last = set_zone_h - PITCH_BITS'(1);

  // position of the next pair in its line
  logic                  de_run;
  logic                  zone_wrap;
  logic [PAIR_BITS-1:0]  pair_next;
  logic [PITCH_BITS-1:0] zone_x_next;
  logic [3:0]            zone_col_next;

  assign de_run = vin_de & s1_de;
  assign zone_wrap = s1_zone_x == zone_x_last;
  assign pair_next = de_run ? s1_pair + PAIR_BITS'(1) : '0;
  assign zone_x_next = (de_run & ~zone_wrap) ? s1_zone_x + PITCH_BITS'(1) : '0;
  assign zone_col_next = de_run ? s1_zone_col + 4'(zone_wrap) : '0;

  // Pairs past H_ACTIVE are kept out of the raster by line_open rather than by a compare
  // on the pair count, so an overlong line can never wrap the count back into the raster.
  logic line_open;
  logic line_open_next;
  logic line_end;
  logic line_end_next;
  logic row_step;
  logic valid_next;
  logic segment_full;

  assign line_end = s1_pair == pair_last;
  assign line_end_next = pair_next == pair_last;
  assign line_open_next = vin_de & (~s1_de | (line_open & ~line_end));
  assign valid_next = line_open_next & (s1_row < set_v_active);

  // The row side steps once a line, after its last pair or where a short line ends.
  assign row_step = line_open & (line_end | ~vin_de);

  // input register and line flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_de <= 1'b0;
      s1_hs <= 1'b0;
      s1_vs <= 1'b0;
      s1_frame_start <= 1'b0;
      line_open <= 1'b0;
      s1_valid <= 1'b0;
      s1_pair <= '0;
      s1_zone_x <= '0;
      s1_zone_col <= '0;
      s1_segment_first <= 1'b0;
      segment_full <= 1'b0;
    end else begin
      s1_de <= vin_de;
      s1_hs <= vin_hs;
      s1_vs <= vin_vs;
      s1_frame_start <= vin_vs & ~s1_vs;
      line_open <= line_open_next;
      s1_valid <= valid_next;
      s1_pair <= pair_next;
      s1_zone_x <= zone_x_next;
      s1_zone_col <= zone_col_next;
      s1_segment_first <= valid_next & (zone_x_next == '0);
      segment_full <= zone_x_next == zone_x_last;
    end
  end

  // A line that ends before H_ACTIVE pairs ends where vin_de falls, so the markers of the
  // last pair look at the input one clock ahead.
  logic line_done;

  assign line_done = s1_valid & (line_end | ~vin_de);
  assign s1_line_last = line_done;
  assign s1_segment_last = line_done | (s1_valid & segment_full);
  assign s1_band_last = line_done & ((s1_row[2:0] == 3'd7) | (s1_row == row_last));
  assign s1_frame_end = line_done & (s1_row == row_last);

  always_ff @(posedge clk) begin
    s1_data <= vin_data;
  end

  // Gates of registers with a reset also open while it is asserted. A simulator applies an
  // asynchronous reset only on an edge, and a reset that is already low at time zero has none.

  // row, zone row and row offset
  logic row_load;
  logic row_clk;

  assign row_load = s1_frame_start | row_step;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_row <= '0;
      s1_zone_row <= '0;
      s1_zone_y <= '0;
    end else if (s1_frame_start) begin
      s1_row <= '0;
      s1_zone_row <= '0;
      s1_zone_y <= '0;
    end else begin
      s1_row <= s1_row + ROW_BITS'(1);
      if (s1_zone_y == zone_y_last) begin
        s1_zone_row <= s1_zone_row + 4'd1;
        s1_zone_y <= '0;
      end else begin
        s1_zone_y <= s1_zone_y + PITCH_BITS'(1);
      end
    end
  end

  assign s1_band = s1_row[ROW_BITS-1:3];

  // frame count
  logic frame_count_clk;

  clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (s1_frame_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Both reciprocals are 65536 / d with the remainder started at one, which also gives the
  // clamp to 65535 for d = 1. Sixteen steps take 2 * ZONE_W, then sixteen take ZONE_H.
  logic       divide_busy;
  logic [4:0] divide_step;
  logic [8:0] remainder;
  logic [8:0] divisor;
  logic [9:0] remainder_twice;
  logic [8:0] remainder_less;
  logic       quotient_bit;
  logic       divide_load;
  logic       recip_x_load;
  logic       recip_y_load;
  logic       divide_clk;
  logic       recip_x_clk;
  logic       recip_y_clk;

  assign divisor = divide_step[4] ? {1'b0, set_zone_h} : {set_zone_w, 1'b0};
  assign remainder_twice = {remainder, 1'b0};
  assign remainder_less = 9'(remainder_twice - {1'b0, divisor});
  assign quotient_bit = remainder_twice >= {1'b0, divisor};

  assign divide_load = s1_frame_start | divide_busy;
  assign recip_x_load = divide_busy & ~s1_frame_start & ~divide_step[4];
  assign recip_y_load = divide_busy & ~s1_frame_start & divide_step[4];

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  clock_gate u_recip_x_gate (
    .clk         (clk),
    .enable      (recip_x_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (recip_x_clk)
  );

  clock_gate u_recip_y_gate (
    .clk         (clk),
    .enable      (recip_y_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (recip_y_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_step <= '0;
      remainder <= 9'd1;
    end else if (s1_frame_start) begin
      divide_busy <= 1'b1;
      divide_step <= '0;
      remainder <= 9'd1;
    end else begin
      divide_busy <= divide_step != 5'd31;
      divide_step <= divide_step + 5'd1;
      if (divide_step[3:0] == 4'd15) begin
        remainder <= 9'd1;
      end else if (quotient_bit) begin
        remainder <= remainder_less;
      end else begin
        remainder <= remainder_twice[8:0];
      end
    end
  end

  // reciprocals, reset to those of the reset zone pitch (60 x 120)
  always_ff @(posedge recip_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_x <= 16'd546;
    end else begin
      recip_x <= {recip_x[14:0], quotient_bit};
    end
  end

  always_ff @(posedge recip_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_y <= 16'd546;
    end else begin
      recip_y <= {recip_y[14:0], quotient_bit};
    end
  end

endmodule
