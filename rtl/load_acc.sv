// Load accumulators. A zone sum is built a segment at a time: port 1 reads the zone's old sum
// while the segment's first pair is in stage 2, the word seeds a running sum at stage 4, and
// the new total is written back on port 0 in the clock after the segment's last pair, so a
// segment of any length overlaps its neighbours. A band sum runs in a register over the whole
// band and is written once at the band's last pair. Both memories keep two banks that swap when
// the frame start reaches stage 7, behind the last pairs of the ending frame, and port 1 also
// serves the frame controller, gain set B and ring reads.
module load_acc
  import morlaix_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      s1_valid,
  input  logic [3:0]                s1_zone_col,
  input  logic [3:0]                s1_zone_row,
  input  logic [PITCH_BITS-1:0]     s1_zone_y,
  input  logic [BAND_BITS-1:0]      s1_band,
  input  logic                      s1_segment_first,
  input  logic                      s1_segment_last,
  input  logic                      s1_band_last,
  input  logic                      s1_frame_start,

  input  logic                      s4_valid,
  input  logic [PAIR_LOAD_BITS-1:0] s4_load_raw,
  input  logic                      s7_valid,
  input  logic [PAIR_LOAD_BITS-1:0] s7_band_load,

  input  logic                      ctl_rd_en,
  input  logic                      ctl_rd_band,
  input  logic [8:0]                ctl_rd_addr,
  output logic [SUM_BITS-1:0]       sum_rdata,

  input  logic                      setb_wr_en,
  input  logic [7:0]                setb_wr_item,
  input  logic [31:0]               setb_wdata,
  input  logic                      setb_rd_en,
  input  logic [7:0]                setb_rd_item,
  output logic [31:0]               setb_rdata,

  input  logic                      tbl_valid,
  input  logic                      tbl_write,
  input  logic [13:0]               tbl_addr,
  output logic                      tbl_rvalid,
  output logic [31:0]               tbl_rdata,
  output logic [ZONES-1:0]          zone_started
);

  // gain set B items 0-120 at words 135-255, items 121-206 at words 391-476
  function automatic logic [8:0] setb_word(input logic [7:0] item);
    return (item < 8'd121) ? 9'(item) + 9'd135 : 9'(item) + 9'd270;
  endfunction

  // frame start down to stage 7
  logic [7:2] frame_start_pipe;
  logic       s7_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_pipe <= '0;
    end else begin
      frame_start_pipe <= {frame_start_pipe[6:2], s1_frame_start};
    end
  end

  assign s7_frame_start = frame_start_pipe[7];

  // write bank
  logic write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (s7_frame_start) begin
      write_bank <= ~write_bank;
    end
  end

  // segment flags and zone index down to stage 4
  logic       zone_read;
  logic       s3_zone_read;
  logic       s4_zone_read;
  logic       s2_first;
  logic       s3_first;
  logic       s4_first;
  logic       s2_last;
  logic       s3_last;
  logic       s4_last;
  logic       zone_write;
  logic [7:0] s2_zone;
  logic [7:0] s3_zone;
  logic [7:0] s4_zone;
  logic [8:0] zone_write_addr;

  // The first segment of a zone in a frame (row offset 0) is not read, which clears the
  // word left from two frames ago.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_read <= 1'b0;
      s3_zone_read <= 1'b0;
      s4_zone_read <= 1'b0;
      s2_first <= 1'b0;
      s3_first <= 1'b0;
      s4_first <= 1'b0;
      s2_last <= 1'b0;
      s3_last <= 1'b0;
      s4_last <= 1'b0;
      zone_write <= 1'b0;
    end else begin
      zone_read <= s1_valid & s1_segment_first & zone_started[{s1_zone_row, s1_zone_col}];
      s3_zone_read <= zone_read;
      s4_zone_read <= s3_zone_read;
      s2_first <= s1_segment_first;
      s3_first <= s2_first;
      s4_first <= s3_first;
      s2_last <= s1_segment_last;
      s3_last <= s2_last;
      s4_last <= s3_last;
      zone_write <= s4_valid & s4_last;
    end
  end

  // Gates of registers with a reset also open while it is asserted. A simulator applies an
  // asynchronous reset only on an edge, and a reset that is already low at time zero has none.

  // zones that have had a segment in this frame
  logic zone_started_load;
  logic zone_started_clk;

  assign zone_started_load = s1_frame_start | (s1_valid & s1_segment_first);

  clock_gate u_zone_started_gate (
    .clk         (clk),
    .enable      (zone_started_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (zone_started_clk)
  );

  always_ff @(posedge zone_started_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_started <= '0;
    end else if (s1_frame_start) begin
      zone_started <= '0;
    end else begin
      zone_started[{s1_zone_row, s1_zone_col}] <= 1'b1;
    end
  end

  // zone z = 16 r + c
  always_ff @(posedge clk) begin
    s2_zone <= {s1_zone_row, s1_zone_col};
    s3_zone <= s2_zone;
    s4_zone <= s3_zone;
    zone_write_addr <= {write_bank, s4_zone};
  end

  // port 1 read data, captured straight from the macros
  logic [31:0] zone_dout;
  logic [31:0] band_dout;
  logic [31:0] zone_word;
  logic [31:0] band_word;

  always_ff @(posedge clk) begin
    zone_word <= zone_dout;
    band_word <= band_dout;
  end

  // Zone word read for this segment arrives in the clock its first pair is at stage 4.
  logic [SUM_BITS-1:0] zone_base;
  logic [SUM_BITS-1:0] zone_sum;

  assign zone_base = s4_first ? (s4_zone_read ? zone_word : '0) : zone_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_sum <= '0;
    end else if (s4_valid) begin
      zone_sum <= zone_base + SUM_BITS'(s4_load_raw);
    end
  end

  // Band of the last pair, held until that pair reaches stage 7. The next band's last pair
  // is at least a line later.
  logic [7:2]           band_last_pipe;
  logic [BAND_BITS-1:0] band_index;
  logic                 band_write;
  logic [SUM_BITS-1:0]  band_sum;
  logic                 band_index_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_last_pipe <= '0;
      band_write <= 1'b0;
    end else begin
      band_last_pipe <= {band_last_pipe[6:2], s1_band_last};
      band_write <= s7_valid & band_last_pipe[7];
    end
  end

  clock_gate u_band_index_gate (
    .clk         (clk),
    .enable      (s1_band_last | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_index_clk)
  );

  always_ff @(posedge band_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_index <= '0;
    end else begin
      band_index <= s1_band;
    end
  end

  // band sum, cleared once written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_sum <= '0;
    end else if (band_write | s7_frame_start) begin
      band_sum <= '0;
    end else if (s7_valid) begin
      band_sum <= band_sum + SUM_BITS'(s7_band_load);
    end
  end

  // Ring reads of the sums wait for a clock when port 1 of their memory is free, because
  // the pixel, controller and scaler reads have a fixed latency.
  logic       ring_request;
  logic       ring_wait;
  logic       ring_band;
  logic [8:0] ring_word;
  logic       ring_issue;
  logic       ring_return;
  logic       ctl_zone;
  logic       ctl_band;
  logic       zone_port_busy;
  logic       band_port_busy;
  logic       ring_read_clk;

  assign ring_request = tbl_valid & ~tbl_write & (tbl_addr[13:12] == 2'b10);
  assign ctl_zone = ctl_rd_en & ~ctl_rd_band;
  assign ctl_band = ctl_rd_en & ctl_rd_band;
  assign zone_port_busy = zone_read | ctl_zone;
  assign band_port_busy = setb_rd_en | ctl_band;
  assign ring_issue = ring_wait & (ring_band ? ~band_port_busy : ~zone_port_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wait <= 1'b0;
      ring_return <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      ring_wait <= ring_request | (ring_wait & ~ring_issue);
      ring_return <= ring_issue;
      tbl_rvalid <= ring_return;
    end
  end

  clock_gate u_ring_read_gate (
    .clk         (clk),
    .enable      (ring_request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_read_clk)
  );

  always_ff @(posedge ring_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_band <= 1'b0;
      ring_word <= '0;
    end else begin
      ring_band <= tbl_addr[11];
      ring_word <= tbl_addr[10:2];
    end
  end

  assign tbl_rdata = tbl_rvalid ? (ring_band ? band_word : zone_word) : '0;

  // controller and scaler read data, two clocks after the request
  logic ctl_band_wait;
  logic ctl_band_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_band_wait <= 1'b0;
      ctl_band_return <= 1'b0;
    end else begin
      ctl_band_wait <= ctl_rd_band;
      ctl_band_return <= ctl_band_wait;
    end
  end

  assign sum_rdata = ctl_band_return ? band_word : zone_word;
  assign setb_rdata = band_word;

  // zone sums: port 0 write-back, port 1 segment, controller and ring reads
  logic       zone_p1_enable;
  logic [8:0] zone_p1_addr;

  assign zone_p1_enable = zone_read | ctl_zone | (ring_issue & ~ring_band);

  always_comb begin
    if (zone_read) begin
      zone_p1_addr = {write_bank, s2_zone};
    end else if (ctl_zone) begin
      zone_p1_addr = ctl_rd_addr;
    end else begin
      zone_p1_addr = ring_word;
    end
  end

  sram_512x32 u_zone_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (zone_write),
    .p0_write     (1'b1),
    .p0_byte_mask (4'hF),
    .p0_addr      (zone_write_addr),
    .p0_wdata     (zone_sum),
    .p0_rdata     (),
    .p1_enable    (zone_p1_enable),
    .p1_addr      (zone_p1_addr),
    .p1_rdata     (zone_dout)
  );

  // band sums and gain set B: port 0 band and set B writes, port 1 scaler, controller and ring reads
  logic        band_p0_enable;
  logic [8:0]  band_p0_addr;
  logic [31:0] band_p0_wdata;
  logic        band_p1_enable;
  logic [8:0]  band_p1_addr;

  assign band_p0_enable = band_write | setb_wr_en;
  assign band_p0_addr = band_write ? {write_bank, band_index} : setb_word(setb_wr_item);
  assign band_p0_wdata = band_write ? band_sum : setb_wdata;
  assign band_p1_enable = setb_rd_en | ctl_band | (ring_issue & ring_band);

  always_comb begin
    if (setb_rd_en) begin
      band_p1_addr = setb_word(setb_rd_item);
    end else if (ctl_band) begin
      band_p1_addr = ctl_rd_addr;
    end else begin
      band_p1_addr = ring_word;
    end
  end

  sram_512x32 u_band_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (band_p0_enable),
    .p0_write     (1'b1),
    .p0_byte_mask (4'hF),
    .p0_addr      (band_p0_addr),
    .p0_wdata     (band_p0_wdata),
    .p0_rdata     (),
    .p1_enable    (band_p1_enable),
    .p1_addr      (band_p1_addr),
    .p1_rdata     (band_dout)
  );

endmodule
