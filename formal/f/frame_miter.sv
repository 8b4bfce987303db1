// F's frame controller against S-A1's, cycle for cycle at the ports, with induction. Registers that
// both keep are paired, F's Booth digits with S-A1's scale, and the accumulators only during a run
// once F has cleared them, a clock after S-A1. The operand, product and curve index follow them a
// clock apart each, and the order of the item pipeline against tick shows that no lookup comes
// before those pairs hold.
module frame_miter
  import morlaix_pkg::*;
(
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 s1_frame_start,
  input logic                 s1_frame_end,
  input logic [ZONES-1:0]     zone_started,
  input logic                 set_run,
  input logic                 pipeline_run,
  input logic [ROW_BITS-1:0]  set_v_active,
  input logic [15:0]          set_apl_scale,
  input logic [2:0]           set_apl_shift,
  input logic [15:0]          set_zone_scale,
  input logic [15:0]          set_ir_scale,
  input logic [31:0]          set_budget,
  input logic [SUM_BITS-1:0]  sum_rdata,
  input logic                 seta_rd_en,
  input logic [7:0]           seta_rd_item,
  input logic                 tbl_valid,
  input logic                 tbl_write,
  input logic [13:0]          tbl_addr,
  input logic [7:0]           tbl_wdata
);

  localparam int G = GAIN_BITS;

  logic clk;
  logic first;

  frame_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // each copy's outputs
  logic                 f_sum_rd_en,     s_sum_rd_en;
  logic                 f_sum_rd_band,   s_sum_rd_band;
  logic [8:0]           f_sum_rd_addr,   s_sum_rd_addr;
  logic                 f_setb_wr_en,    s_setb_wr_en;
  logic [7:0]           f_setb_wr_item,  s_setb_wr_item;
  logic [31:0]          f_setb_wdata,    s_setb_wdata;
  logic [31:0]          f_seta_rdata,    s_seta_rdata;
  logic [G-1:0]         f_frame_gain,    s_frame_gain;
  logic [31:0]          f_frame_slope,   s_frame_slope;
  logic                 f_gain_set,      s_gain_set;
  logic                 f_table_window,  s_table_window;
  logic                 f_overrun,       s_overrun;
  logic [39:0]          f_frame_total,   s_frame_total;
  logic                 f_tbl_rvalid,    s_tbl_rvalid;
  logic [31:0]          f_tbl_rdata,     s_tbl_rdata;

  frame_ctl f (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s1_frame_start  (s1_frame_start),
    .s1_frame_end    (s1_frame_end),
    .zone_started    (zone_started),
    .set_run         (set_run),
    .pipeline_run    (pipeline_run),
    .set_v_active    (set_v_active),
    .set_apl_scale   (set_apl_scale),
    .set_apl_shift   (set_apl_shift),
    .set_zone_scale  (set_zone_scale),
    .set_ir_scale    (set_ir_scale),
    .set_budget      (set_budget),
    .sum_rd_en       (f_sum_rd_en),
    .sum_rd_band     (f_sum_rd_band),
    .sum_rd_addr     (f_sum_rd_addr),
    .sum_rdata       (sum_rdata),
    .setb_wr_en      (f_setb_wr_en),
    .setb_wr_item    (f_setb_wr_item),
    .setb_wdata      (f_setb_wdata),
    .seta_rd_en      (seta_rd_en),
    .seta_rd_item    (seta_rd_item),
    .seta_rdata      (f_seta_rdata),
    .frame_gain      (f_frame_gain),
    .frame_slope     (f_frame_slope),
    .gain_set        (f_gain_set),
    .table_window    (f_table_window),
    .overrun         (f_overrun),
    .frame_total     (f_frame_total),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rvalid      (f_tbl_rvalid),
    .tbl_rdata       (f_tbl_rdata)
  );

  frame_ctl_sa1 s (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s1_frame_start  (s1_frame_start),
    .s1_frame_end    (s1_frame_end),
    .zone_started    (zone_started),
    .set_run         (set_run),
    .pipeline_run    (pipeline_run),
    .set_v_active    (set_v_active),
    .set_apl_scale   (set_apl_scale),
    .set_apl_shift   (set_apl_shift),
    .set_zone_scale  (set_zone_scale),
    .set_ir_scale    (set_ir_scale),
    .set_budget      (set_budget),
    .sum_rd_en       (s_sum_rd_en),
    .sum_rd_band     (s_sum_rd_band),
    .sum_rd_addr     (s_sum_rd_addr),
    .sum_rdata       (sum_rdata),
    .setb_wr_en      (s_setb_wr_en),
    .setb_wr_item    (s_setb_wr_item),
    .setb_wdata      (s_setb_wdata),
    .seta_rd_en      (seta_rd_en),
    .seta_rd_item    (seta_rd_item),
    .seta_rdata      (s_seta_rdata),
    .frame_gain      (s_frame_gain),
    .frame_slope     (s_frame_slope),
    .gain_set        (s_gain_set),
    .table_window    (s_table_window),
    .overrun         (s_overrun),
    .frame_total     (s_frame_total),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rvalid      (s_tbl_rvalid),
    .tbl_rdata       (s_tbl_rdata)
  );

  // The RTL's registers mean nothing in scan shift, where the netlist shifts its chains.
  always_comb begin
    functional: assume (!scan_en);
  end

  // Both copies' memories see the same accesses (checked below), so they read alike.
  always_comb begin
    curve_read: assume (f.curve_rdata == s.curve_rdata);
    gain_read: assume (f.gain_rdata == s.gain_rdata);
    seta_read: assume (f.seta_mem_rdata == s.seta_mem_rdata);
  end

  // Both products are one function of their operands, so equal operands give equal products.
  // The proof cuts both multipliers and keeps only this; the multiplier proof shows that
  // booth_product is that function of a and the value of its digits.
  always_comb begin
    if (f.operand == s.operand && f.u_multiplier.b == s.scale) begin
      product_function: assume (f.product_full == s.product_full);
    end
  end

  // The accumulators of the two copies agree during a run once F has cleared them; outside a run
  // they may not, since S-A1 clears them at a start that comes during a reset and F does not. The
  // operand, the product and the curve index agree one, two and three clocks after them.
  logic accumulators_paired;
  logic operand_paired;
  logic product_paired;
  logic index_paired;

  assign accumulators_paired = s.busy && !f.clear;

  always_ff @(posedge clk) begin
    operand_paired <= accumulators_paired;
    product_paired <= operand_paired;
    index_paired <= product_paired;
  end

  // position of an item in the run: 144 zones, the APL slot, then two passes of 135 bands
  function automatic logic [9:0] place(input logic [1:0] kind, input logic [7:0] index);
    case (kind)
      2'd0: place = 10'(index);
      2'd1: place = 10'd144;
      2'd2: place = 10'd145 + 10'(index);
      default: place = 10'd280 + 10'(index);
    endcase
  endfunction

  // whether an index lies inside its pass
  function automatic logic in_pass(input logic [1:0] kind, input logic [7:0] index);
    case (kind)
      2'd0: in_pass = index < 8'(ZONES);
      2'd1: in_pass = index == 8'd0;
      default: in_pass = index < 8'(BANDS);
    endcase
  endfunction

  // the scale's Booth digits, as F registers them
  logic [8:0] scale_one;
  logic [8:0] scale_two;
  logic [8:0] scale_negative;

  booth_digits #(
    .WIDTH (16)
  ) u_scale_digits (
    .value    (s.scale),
    .one      (scale_one),
    .two      (scale_two),
    .negative (scale_negative)
  );

  logic pairs_control;
  logic pairs_pipeline;
  logic pairs_results;
  logic pairs_scale;
  logic pairs_clear;
  logic pairs_after_clear;
  logic run_order;
  logic ports_equal;
  logic memories_equal;

  always_comb begin
    pairs_control = f.busy == s.busy
                 && f.tick == s.tick
                 && f.sum_bank == s.sum_bank
                 && f.item_valid == s.item_valid
                 && f.item_kind == s.item_kind
                 && f.item_index == s.item_index
                 && f.window_open == s.window_open
                 && f.overrun == s.overrun
                 && f.table_read == s.table_read
                 && f.table_read_gain == s.table_read_gain;

    pairs_pipeline = f.stage_valid == s.stage_valid
                  && f.stage_read == s.stage_read
                  && f.read_sum == s.read_sum
                  && f.curve_upper == s.curve_upper;
    for (int stage = 1; stage <= 8; stage++) begin
      pairs_pipeline = pairs_pipeline
                    && f.stage_kind[stage] == s.stage_kind[stage]
                    && f.stage_index[stage] == s.stage_index[stage];
    end

    pairs_results = f.curve_word == s.curve_word
                 && f.gain_word == s.gain_word
                 && f.seta_rdata == s.seta_rdata
                 && f.zone_gain_even == s.zone_gain_even
                 && f.band_gain == s.band_gain
                 && f.apl_step == s.apl_step
                 && f.last_band == s.last_band
                 && f.write_valid == s.write_valid
                 && f.write_item == s.write_item
                 && f.write_data == s.write_data
                 && f.frame_gain == s.frame_gain
                 && f.gain_set == s.gain_set
                 && f.frame_total == s.frame_total
                 && f.frame_slope == s.frame_slope;

    // F holds S-A1's scale as its Booth digits
    pairs_scale = f.digit_one == scale_one
               && f.digit_two == scale_two
               && f.digit_negative == scale_negative
               && f.u_multiplier.b == s.scale;

    // S-A1 has cleared the accumulators in the clock where F's clear is set
    pairs_clear = (!f.clear || (s.total == '0 && s.remaining == '0 && s.drop == '0 && s.busy && s.tick == 10'd1))
               && (!accumulators_paired || (f.total == s.total && f.remaining == s.remaining && f.drop == s.drop));

    // a run that is three clocks past its clear has had all three pairs for three clocks
    pairs_after_clear = (!operand_paired || f.operand == s.operand)
                     && (!product_paired || f.product == s.product)
                     && (!index_paired || f.curve_index == s.curve_index)
                     && (!s.busy || s.tick < 10'd3 || operand_paired)
                     && (!s.busy || s.tick < 10'd4 || product_paired)
                     && (!s.busy || s.tick < 10'd5 || index_paired);

    // items run in order, one a clock from tick 16, so the pipeline is empty at both ends of a run
    run_order = !s.busy || s.tick != '0;
    run_order = run_order && (!s.item_valid
                              || (s.busy && in_pass(s.item_kind, s.item_index)
                                  && s.tick == 10'd16 + place(s.item_kind, s.item_index)));
    for (int stage = 1; stage <= 8; stage++) begin
      run_order = run_order && (!s.stage_valid[stage]
                                || (s.busy && in_pass(s.stage_kind[stage], s.stage_index[stage])
                                    && s.tick == 10'(16 + stage) + place(s.stage_kind[stage], s.stage_index[stage])));
    end

    ports_equal = f_sum_rd_en == s_sum_rd_en
               && f_sum_rd_band == s_sum_rd_band
               && f_sum_rd_addr == s_sum_rd_addr
               && f_setb_wr_en == s_setb_wr_en
               && f_setb_wr_item == s_setb_wr_item
               && f_setb_wdata == s_setb_wdata
               && f_seta_rdata == s_seta_rdata
               && f_frame_gain == s_frame_gain
               && f_frame_slope == s_frame_slope
               && f_gain_set == s_gain_set
               && f_table_window == s_table_window
               && f_overrun == s_overrun
               && f_frame_total == s_frame_total
               && f_tbl_rvalid == s_tbl_rvalid
               && f_tbl_rdata == s_tbl_rdata;

    // each memory port: its select, and what it takes while selected
    memories_equal = (f.lookup | f.curve_access) == (s.lookup | s.curve_access)
                  && (!(s.lookup | s.curve_access)
                      || ((f.curve_access & f.tbl_write) == (s.curve_access & s.tbl_write)
                          && (f.busy ? {f.curve_upper, f.curve_index} : f.tbl_addr[9:2])
                             == (s.busy ? {s.curve_upper, s.curve_index} : s.tbl_addr[9:2])
                          && f.lane_mask == s.lane_mask
                          && f.table_wdata == s.table_wdata))
                  && (f.set_a_write | f.gain_access) == (s.set_a_write | s.gain_access)
                  && (!(s.set_a_write | s.gain_access)
                      || ((f.busy | f.tbl_write) == (s.busy | s.tbl_write)
                          && (f.busy ? 4'hF : f.lane_mask) == (s.busy ? 4'hF : s.lane_mask)
                          && (f.busy ? f.write_item : f.tbl_addr[9:2]) == (s.busy ? s.write_item : s.tbl_addr[9:2])
                          && (f.busy ? f.write_data : f.table_wdata) == (s.busy ? s.write_data : s.table_wdata)));
  end

  // The copies start from any state, but from one in which the pairs hold.
  always_comb begin
    if (first) begin
      initial_pairs: assume (pairs_control && pairs_pipeline && pairs_results && pairs_scale && pairs_clear
                             && pairs_after_clear && run_order);
    end
    control: assert (pairs_control);
    pipeline: assert (pairs_pipeline);
    results: assert (pairs_results);
    scale: assert (pairs_scale);
    clear: assert (pairs_clear);
    after_clear_pairs: assert (pairs_after_clear);
    order: assert (run_order);
    ports: assert (ports_equal);
    memories: assert (memories_equal);
  end

endmodule
