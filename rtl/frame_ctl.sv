// In each vertical blanking the frame controller turns the zone and band sums of the frame
// just ended into the next frame's gain set and frame gain. A sequencer issues one item a
// clock (144 zone sums, an APL slot, then two passes over the 135 band sums), and every item
// runs down the same pipeline of sum read, accumulate, multiply, curve index, curve read and
// result, so reads, lookups and gain-set writes stay in order. The run starts 16 clocks after
// frame end and completes exactly 1,024 clocks after it, unless a frame start cuts it short.
module frame_ctl
  import morlaix_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 s1_frame_start,
  input  logic                 s1_frame_end,
  input  logic [ZONES-1:0]     zone_started,

  input  logic                 set_run,
  input  logic                 pipeline_run,
  input  logic [ROW_BITS-1:0]  set_v_active,
  input  logic [15:0]          set_apl_scale,
  input  logic [2:0]           set_apl_shift,
  input  logic [15:0]          set_zone_scale,
  input  logic [15:0]          set_ir_scale,
  input  logic [31:0]          set_budget,

  output logic                 sum_rd_en,
  output logic                 sum_rd_band,
  output logic [8:0]           sum_rd_addr,
  input  logic [SUM_BITS-1:0]  sum_rdata,

  output logic                 setb_wr_en,
  output logic [7:0]           setb_wr_item,
  output logic [31:0]          setb_wdata,

  input  logic                 seta_rd_en,
  input  logic [7:0]           seta_rd_item,
  output logic [31:0]          seta_rdata,

  output logic [GAIN_BITS-1:0] frame_gain,
  output logic [31:0]          frame_slope,
  output logic                 gain_set,
  output logic                 table_window,
  output logic                 overrun,
  output logic [39:0]          frame_total,

  input  logic                 tbl_valid,
  input  logic                 tbl_write,
  input  logic [13:0]          tbl_addr,
  input  logic [7:0]           tbl_wdata,
  output logic                 tbl_rvalid,
  output logic [31:0]          tbl_rdata
);

  localparam int G = GAIN_BITS;
  localparam logic [9:0] FIRST_READ_TICK = 10'd15;
  localparam logic [9:0] LAST_TICK = 10'd1023;
  localparam logic [7:0] LAST_ZONE = 8'(ZONES - 1);
  localparam logic [7:0] LAST_BAND = 8'(BANDS - 1);
  localparam logic [7:0] ZONE_ITEM_BASE = 8'(BANDS);
  localparam logic [3:0] CURVE_TABLE = 4'hD;
  localparam logic [3:0] GAIN_TABLE = 4'hE;

  typedef enum logic [1:0] {
    KIND_ZONE      = 2'd0,
    KIND_APL       = 2'd1,
    KIND_BAND_SUM  = 2'd2,
    KIND_BAND_GAIN = 2'd3
  } kind_t;

  // Gates of registers with a reset also open while it is asserted. A simulator applies an
  // asynchronous reset only on an edge, and a reset that is already low at time zero has none.

  // run control; tick counts the clocks since frame end
  logic       busy;
  logic [9:0] tick;
  logic       start;
  logic       cut;
  logic       complete;

  assign start = s1_frame_end & set_run & ~busy;
  assign cut = busy & s1_frame_start;
  assign complete = busy & ~s1_frame_start & (tick == LAST_TICK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (cut | complete) begin
      busy <= 1'b0;
    end
  end

  logic tick_step;
  logic tick_clk;

  assign tick_step = start | (busy & ~cut & ~complete);

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= '0;
    end else if (start) begin
      tick <= 10'd1;
    end else begin
      tick <= tick + 10'd1;
    end
  end

  // The accumulators' write bank, 0 after reset and toggled at each frame start. We run
  // between frame end and the next frame start, so it still holds the frame just ended.
  logic sum_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_bank <= 1'b0;
    end else if (s1_frame_start) begin
      sum_bank <= ~sum_bank;
    end
  end

  // item sequencer: zones, APL slot, band sums, band gains
  logic       item_valid;
  kind_t      item_kind;
  logic [7:0] item_index;
  logic       item_last;
  logic       item_step;
  logic       item_clk;
  logic       band_live;

  assign item_last = (item_kind == KIND_APL) | (item_index == ((item_kind == KIND_ZONE) ? LAST_ZONE : LAST_BAND));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (cut | ~busy) begin
      item_valid <= 1'b0;
    end else if (tick == FIRST_READ_TICK) begin
      item_valid <= 1'b1;
    end else if (item_valid & item_last) begin
      item_valid <= (item_kind != KIND_BAND_GAIN);
    end
  end

  assign item_step = busy & ~cut & ((tick == FIRST_READ_TICK) | item_valid);

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_kind <= KIND_ZONE;
      item_index <= '0;
    end else if (tick == FIRST_READ_TICK) begin
      item_kind <= KIND_ZONE;
      item_index <= '0;
    end else if (item_last) begin
      item_kind <= kind_t'(item_kind + 2'd1);
      item_index <= '0;
    end else begin
      item_index <= item_index + 8'd1;
    end
  end

  // Band b is in the raster when 8b < V_ACTIVE, which is b < (V_ACTIVE + 7) >> 3. Bands
  // past it are not read and count as zero, because their words are stale.
  assign band_live = ({item_index, 3'b000} < set_v_active);

  assign sum_rd_en = item_valid & (((item_kind == KIND_ZONE) & zone_started[item_index]) | (item_kind[1] & band_live));
  assign sum_rd_band = item_kind[1];
  assign sum_rd_addr = {sum_bank, item_index};

  // item tags down the pipeline
  logic [8:1] stage_valid;
  kind_t      stage_kind [1:8];
  logic [7:0] stage_index [1:8];
  logic [2:1] stage_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_read <= '0;
    end else begin
      stage_valid <= cut ? '0 : {stage_valid[7:1], item_valid};
      stage_read <= {stage_read[1], sum_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1] <= item_kind;
    stage_index[1] <= item_index;
    for (int i = 2; i <= 8; i++) begin
      stage_kind[i] <= stage_kind[i-1];
      stage_index[i] <= stage_index[i-1];
    end
  end

  // sum capture
  logic [SUM_BITS-1:0] read_sum;

  always_ff @(posedge clk) begin
    read_sum <= stage_read[2] ? sum_rdata : '0;
  end

  // accumulate: T, the band current still to pass, IR drop
  logic [39:0] total;
  logic [39:0] remaining;
  logic [47:0] drop;
  logic [47:0] drop_next;
  logic        total_load;
  logic        remaining_load;
  logic        drop_load;
  logic        total_clk;
  logic        remaining_clk;
  logic        drop_clk;

  assign drop_next = drop + {8'd0, remaining};
  assign total_load = start | (stage_valid[3] & (stage_kind[3] == KIND_ZONE));
  assign remaining_load = start | (stage_valid[3] & ((stage_kind[3] == KIND_BAND_SUM) | (stage_kind[3] == KIND_BAND_GAIN)));
  assign drop_load = start | (stage_valid[3] & (stage_kind[3] == KIND_BAND_GAIN));

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_load),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_load),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge total_clk) begin
    if (start) begin
      total <= '0;
    end else begin
      total <= total + {8'd0, read_sum};
    end
  end

  always_ff @(posedge remaining_clk) begin
    if (start) begin
      remaining <= '0;
    end else if (stage_kind[3] == KIND_BAND_SUM) begin
      remaining <= remaining + {8'd0, read_sum};
    end else begin
      remaining <= remaining - {8'd0, read_sum};
    end
  end

  always_ff @(posedge drop_clk) begin
    if (start) begin
      drop <= '0;
    end else begin
      drop <= drop_next;
    end
  end

  // multiplier operands
  logic [15:0] operand;
  logic [15:0] scale;

  always_ff @(posedge clk) begin
    case (stage_kind[3])
      KIND_ZONE: begin
        operand <= read_sum[31:16];
        scale <= set_zone_scale;
      end
      KIND_APL: begin
        operand <= total[39:24];
        scale <= set_apl_scale;
      end
      default: begin
        operand <= drop_next[47:32];
        scale <= set_ir_scale;
      end
    endcase
  end

  // multiply, keeping the integer part
  logic [15:0] product;

  always_ff @(posedge clk) begin
    product <= 16'(({16'd0, operand} * {16'd0, scale}) >> 16);
  end

  // curve index; band gains use the compensation curve in the upper half
  logic [6:0] curve_index;
  logic       curve_upper;

  always_ff @(posedge clk) begin
    curve_index <= (|product[15:7]) ? 7'd127 : product[6:0];
    curve_upper <= (stage_kind[5] == KIND_BAND_GAIN);
  end

  // curve read
  logic lookup;

  assign lookup = stage_valid[6] & (stage_kind[6] != KIND_BAND_SUM);

  // results
  logic [31:0]         curve_word;
  logic [G-1:0]        curve_gain;
  logic                result_zone;
  logic                result_apl;
  logic                result_band;
  logic signed [G:0]   apl_gap;
  logic [G-1:0]        apl_step;
  logic signed [G:0]   band_slope;
  logic [G-1:0]        zone_gain_even;
  logic [G-1:0]        band_gain;
  logic                last_band;

  assign curve_gain = curve_word[G-1:0];
  assign result_zone = stage_valid[8] & (stage_kind[8] == KIND_ZONE);
  assign result_apl = stage_valid[8] & (stage_kind[8] == KIND_APL);
  assign result_band = stage_valid[8] & (stage_kind[8] == KIND_BAND_GAIN);
  assign apl_gap = {1'b0, curve_gain} - {1'b0, frame_gain};
  assign band_slope = {1'b0, curve_gain} - {1'b0, band_gain};

  logic zone_even_result;
  logic zone_gain_clk;
  logic band_gain_clk;
  logic apl_step_clk;

  assign zone_even_result = result_zone & ~stage_index[8][0];

  clock_gate u_zone_gain_gate (
    .clk         (clk),
    .enable      (zone_even_result),
    .test_enable (scan_en),
    .gated_clk   (zone_gain_clk)
  );

  clock_gate u_band_gain_gate (
    .clk         (clk),
    .enable      (result_band),
    .test_enable (scan_en),
    .gated_clk   (band_gain_clk)
  );

  clock_gate u_apl_step_gate (
    .clk         (clk),
    .enable      (result_apl),
    .test_enable (scan_en),
    .gated_clk   (apl_step_clk)
  );

  always_ff @(posedge zone_gain_clk) begin
    zone_gain_even <= curve_gain;
  end

  always_ff @(posedge band_gain_clk) begin
    band_gain <= curve_gain;
  end

  // added to the frame gain modulo 2^G; the sum always lies between the gain and the target
  always_ff @(posedge apl_step_clk) begin
    apl_step <= G'(apl_gap >>> set_apl_shift);
  end

  // gain-set writes: a zone word after its odd zone, a band word once the next band's gain is known
  logic        write_valid;
  logic [7:0]  write_item;
  logic [31:0] write_data;
  logic        write_load;
  logic        write_item_load;
  logic        write_item_clk;
  logic        write_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      last_band <= 1'b0;
    end else if (cut) begin
      write_valid <= 1'b0;
      last_band <= 1'b0;
    end else begin
      write_valid <= (result_zone & stage_index[8][0]) | (result_band & (stage_index[8] != 8'd0)) | last_band;
      last_band <= result_band & (stage_index[8] == LAST_BAND);
    end
  end

  // The item holds in the clock that cuts a run, while the data still load.
  assign write_load = result_zone | result_band | last_band;
  assign write_item_load = write_load & ~cut;

  clock_gate u_write_item_gate (
    .clk         (clk),
    .enable      (write_item_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_item_clk)
  );

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_item_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_item <= '0;
    end else if (result_zone) begin
      write_item <= ZONE_ITEM_BASE + {1'b0, stage_index[8][7:1]};
    end else if (result_band) begin
      write_item <= stage_index[8] - 8'd1;
    end else begin
      write_item <= LAST_BAND;
    end
  end

  always_ff @(posedge write_data_clk) begin
    if (result_zone) begin
      write_data <= {{(16-G){1'b0}}, curve_gain, {(16-G){1'b0}}, zone_gain_even};
    end else if (result_band) begin
      write_data <= {{(15-G){band_slope[G]}}, band_slope, {(16-G){1'b0}}, band_gain};
    end else begin
      write_data <= {16'd0, {(16-G){1'b0}}, band_gain};
    end
  end

  // No write is made in the frame-start clock that cuts a run.
  logic set_a_write;

  assign set_a_write = write_valid & gain_set & ~s1_frame_start;
  assign setb_wr_en = write_valid & ~gain_set & ~s1_frame_start;
  assign setb_wr_item = write_item;
  assign setb_wdata = write_data;

  // completion and overrun
  logic window_open;
  logic completion_clk;
  logic slope_load;
  logic slope_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      overrun <= 1'b0;
    end else if (complete) begin
      window_open <= 1'b1;
      overrun <= 1'b0;
    end else begin
      if (s1_frame_start) begin
        window_open <= 1'b0;
      end
      if (cut) begin
        overrun <= 1'b1;
      end
    end
  end

  clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_gain <= '1;
      gain_set <= 1'b0;
      frame_total <= '0;
    end else begin
      frame_gain <= frame_gain + apl_step;
      gain_set <= ~gain_set;
      frame_total <= total;
    end
  end

  // loads on every clock while RUN is low
  assign slope_load = ~set_run | complete;

  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slope <= '0;
    end else begin
      frame_slope <= set_budget;
    end
  end

  assign table_window = (~set_run & ~pipeline_run) | window_open;

  // ring table access, only while the controller is idle
  logic       table_access;
  logic       curve_access;
  logic       gain_access;
  logic [3:0] lane_mask;
  logic [31:0] table_wdata;

  assign table_access = tbl_valid & ~busy;
  assign curve_access = table_access & (tbl_addr[13:10] == CURVE_TABLE);
  assign gain_access = table_access & (tbl_addr[13:10] == GAIN_TABLE);
  assign lane_mask = 4'b0001 << tbl_addr[1:0];
  assign table_wdata = {4{tbl_wdata}};

  // curves
  logic [31:0] curve_rdata;

  sram_256x32 u_curve_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (lookup | curve_access),
    .p0_write     (curve_access & tbl_write),
    .p0_byte_mask (lane_mask),
    .p0_addr      (busy ? {curve_upper, curve_index} : tbl_addr[9:2]),
    .p0_wdata     (table_wdata),
    .p0_rdata     (curve_rdata),
    .p1_enable    (1'b0),
    .p1_addr      (8'd0),
    .p1_rdata     ()
  );

  // gain set A
  logic [31:0] gain_rdata;
  logic [31:0] seta_mem_rdata;
  logic [31:0] gain_word;

  sram_256x32 u_gain_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p0_enable    (set_a_write | gain_access),
    .p0_write     (busy | tbl_write),
    .p0_byte_mask (busy ? 4'hF : lane_mask),
    .p0_addr      (busy ? write_item : tbl_addr[9:2]),
    .p0_wdata     (busy ? write_data : table_wdata),
    .p0_rdata     (gain_rdata),
    .p1_enable    (seta_rd_en),
    .p1_addr      (seta_rd_item),
    .p1_rdata     (seta_mem_rdata)
  );

  // read data capture
  always_ff @(posedge clk) begin
    curve_word <= curve_rdata;
    gain_word <= gain_rdata;
    seta_rdata <= seta_mem_rdata;
  end

  // ring read return
  logic [2:1] table_read;
  logic [2:1] table_read_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= '0;
    end else begin
      table_read <= {table_read[1], (curve_access | gain_access) & ~tbl_write};
    end
  end

  always_ff @(posedge clk) begin
    table_read_gain <= {table_read_gain[1], gain_access};
  end

  assign tbl_rvalid = table_read[2];
  assign tbl_rdata = {32{table_read[2]}} & (table_read_gain[2] ? gain_word : curve_word);

endmodule
