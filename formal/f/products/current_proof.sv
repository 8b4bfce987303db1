// F's current_est against S-A1's at its ports, with registers paired: from any state in which every
// register of one equals its twin in the other, the outputs, the macros' inputs and the next state
// must agree. Each table's two macros read the same data, since their inputs are shown equal in
// every step. The arithmetic modules stand in as their operators.
module current_proof
  import morlaix_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 s1_valid,
  input logic [79:0]          s1_data,
  input logic [GAIN_BITS-1:0] s4_gain_a,
  input logic [GAIN_BITS-1:0] s4_gain_b,
  input logic                 tbl_valid,
  input logic                 tbl_write,
  input logic [13:0]          tbl_addr,
  input logic [7:0]           tbl_wdata
);

  logic                      s4_valid [2];
  logic [PAIR_LOAD_BITS-1:0] s4_load_raw [2];
  logic                      s5_valid [2];
  logic [PAIR_LOAD_BITS-1:0] s5_load [2];
  logic                      tbl_rvalid [2];
  logic [31:0]               tbl_rdata [2];

  current_est dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .s1_data     (s1_data),
    .s4_gain_a   (s4_gain_a),
    .s4_gain_b   (s4_gain_b),
    .s4_valid    (s4_valid[0]),
    .s4_load_raw (s4_load_raw[0]),
    .s5_valid    (s5_valid[0]),
    .s5_load     (s5_load[0]),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rvalid  (tbl_rvalid[0]),
    .tbl_rdata   (tbl_rdata[0])
  );

  sa1_current_est reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .s1_data     (s1_data),
    .s4_gain_a   (s4_gain_a),
    .s4_gain_b   (s4_gain_b),
    .s4_valid    (s4_valid[1]),
    .s4_load_raw (s4_load_raw[1]),
    .s5_valid    (s5_valid[1]),
    .s5_load     (s5_load[1]),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rvalid  (tbl_rvalid[1]),
    .tbl_rdata   (tbl_rdata[1])
  );

  // The step in which the state is chosen. The registers of both designs start free there.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic registers_equal;

  assign registers_equal = dut.s2_valid == reference.s2_valid
                        && dut.s3_valid == reference.s3_valid
                        && dut.s2_odd_a == reference.s2_odd_a
                        && dut.s2_odd_b == reference.s2_odd_b
                        && dut.s3_odd_a == reference.s3_odd_a
                        && dut.s3_odd_b == reference.s3_odd_b
                        && dut.s3_word_a == reference.s3_word_a
                        && dut.s3_word_b == reference.s3_word_b
                        && dut.s4_valid == reference.s4_valid
                        && dut.s4_load_raw == reference.s4_load_raw
                        && dut.s4_pixel_a == reference.s4_pixel_a
                        && dut.s4_pixel_b == reference.s4_pixel_b
                        && dut.s5_valid == reference.s5_valid
                        && dut.s5_load == reference.s5_load
                        && dut.tbl_read_wait == reference.tbl_read_wait
                        && dut.tbl_rvalid == reference.tbl_rvalid
                        && dut.tbl_table_wait == reference.tbl_table_wait
                        && dut.tbl_table == reference.tbl_table;

  // macros: twins read alike and are driven alike
  always_comb begin
    read_w: assume (dut.u_table_w.p0_rdata == reference.u_table_w.p0_rdata
                    && dut.u_table_w.p1_rdata == reference.u_table_w.p1_rdata);
    read_r: assume (dut.u_table_r.p0_rdata == reference.u_table_r.p0_rdata
                    && dut.u_table_r.p1_rdata == reference.u_table_r.p1_rdata);
    read_g: assume (dut.u_table_g.p0_rdata == reference.u_table_g.p0_rdata
                    && dut.u_table_g.p1_rdata == reference.u_table_g.p1_rdata);
    read_b: assume (dut.u_table_b.p0_rdata == reference.u_table_b.p0_rdata
                    && dut.u_table_b.p1_rdata == reference.u_table_b.p1_rdata);
  end

  logic [3:0] macro_inputs_equal;

  assign macro_inputs_equal[0] = {dut.u_table_w.p0_enable, dut.u_table_w.p0_write, dut.u_table_w.p0_byte_mask,
                                  dut.u_table_w.p0_addr, dut.u_table_w.p0_wdata, dut.u_table_w.p1_enable,
                                  dut.u_table_w.p1_addr}
                              == {reference.u_table_w.p0_enable, reference.u_table_w.p0_write,
                                  reference.u_table_w.p0_byte_mask, reference.u_table_w.p0_addr,
                                  reference.u_table_w.p0_wdata, reference.u_table_w.p1_enable,
                                  reference.u_table_w.p1_addr};
  assign macro_inputs_equal[1] = {dut.u_table_r.p0_enable, dut.u_table_r.p0_write, dut.u_table_r.p0_byte_mask,
                                  dut.u_table_r.p0_addr, dut.u_table_r.p0_wdata, dut.u_table_r.p1_enable,
                                  dut.u_table_r.p1_addr}
                              == {reference.u_table_r.p0_enable, reference.u_table_r.p0_write,
                                  reference.u_table_r.p0_byte_mask, reference.u_table_r.p0_addr,
                                  reference.u_table_r.p0_wdata, reference.u_table_r.p1_enable,
                                  reference.u_table_r.p1_addr};
  assign macro_inputs_equal[2] = {dut.u_table_g.p0_enable, dut.u_table_g.p0_write, dut.u_table_g.p0_byte_mask,
                                  dut.u_table_g.p0_addr, dut.u_table_g.p0_wdata, dut.u_table_g.p1_enable,
                                  dut.u_table_g.p1_addr}
                              == {reference.u_table_g.p0_enable, reference.u_table_g.p0_write,
                                  reference.u_table_g.p0_byte_mask, reference.u_table_g.p0_addr,
                                  reference.u_table_g.p0_wdata, reference.u_table_g.p1_enable,
                                  reference.u_table_g.p1_addr};
  assign macro_inputs_equal[3] = {dut.u_table_b.p0_enable, dut.u_table_b.p0_write, dut.u_table_b.p0_byte_mask,
                                  dut.u_table_b.p0_addr, dut.u_table_b.p0_wdata, dut.u_table_b.p1_enable,
                                  dut.u_table_b.p1_addr}
                              == {reference.u_table_b.p0_enable, reference.u_table_b.p0_write,
                                  reference.u_table_b.p0_byte_mask, reference.u_table_b.p0_addr,
                                  reference.u_table_b.p0_wdata, reference.u_table_b.p1_enable,
                                  reference.u_table_b.p1_addr};

  always_comb begin
    if (first) begin
      paired: assume (registers_equal);
    end
  end

  // Both designs multiply each pixel current by its gain alike, but from registers of their own.
  // The script cuts all four products free, and they are held equal wherever their operands are,
  // which is all that the same operator gives, so that the solver never multiplies.
  always_comb begin
    if (dut.s4_pixel_a == reference.s4_pixel_a) begin
      product_a: assume (dut.product_a == reference.product_a);
    end
    if (dut.s4_pixel_b == reference.s4_pixel_b) begin
      product_b: assume (dut.product_b == reference.product_b);
    end
  end

  always_comb begin
    registers: assert (registers_equal);
    macro_inputs: assert (&macro_inputs_equal);
    outputs: assert (s4_valid[0] == s4_valid[1] && s4_load_raw[0] == s4_load_raw[1]
                     && s5_valid[0] == s5_valid[1] && s5_load[0] == s5_load[1]
                     && tbl_rvalid[0] == tbl_rvalid[1] && tbl_rdata[0] == tbl_rdata[1]);
  end

endmodule
