// Ring packet engine: every byte passes a line of eight registers, and packets for node 1
// are decoded and performed on the way. A byte is known to be data only when the next
// clock still carries a byte, so data bytes are performed in the second register, where
// register reads are also filled in. Table read data and the status byte are filled in at
// the last register, which gives the table FIFO and the read handshake time to answer.
module ring_packet
  import morlaix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_ready,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // register space
  output logic [7:0]  reg_addr,
  output logic [7:0]  reg_wdata,
  output logic        reg_write,
  output logic        reg_block,
  input  logic [7:0]  reg_rdata,
  input  logic        reg_mapped,
  input  logic        reg_bad,
  input  logic        reg_retry,
  input  logic        reg_refused,
  output logic        read_hold,

  // table writes
  output logic        fifo_push,
  output logic [13:0] fifo_addr,
  output logic [7:0]  fifo_data,
  input  logic        fifo_full,
  input  logic        fifo_settled,
  input  logic        fifo_refusal,

  // table reads
  output logic        read_attempt,
  output logic        read_start,
  output logic [11:0] read_word,
  input  logic        read_busy,
  input  logic        read_word_ok,
  input  logic [31:0] read_data
);

  localparam int DEPTH = 8;
  localparam logic [2:0] POS_DATA = 3'd3;
  localparam logic [2:0] POS_MORE = 3'd4;

  // byte line; stage 0 is the input register
  logic              valid_0;
  logic [7:0]        data_0;
  logic              valid_1;
  logic [7:0]        data_1;
  logic              valid [2:DEPTH-1];
  logic [7:0]        data [2:DEPTH-2];
  logic [7:0]        out_byte;
  logic              tag_status [2:DEPTH-2];
  logic              tag_fill [2:DEPTH-2];
  logic [1:0]        tag_lane [2:DEPTH-2];

  // packet position and header, stages 0 and 1
  logic [2:0]        position_0;
  logic [2:0]        position_1;
  logic              header_ours;
  logic              header_write;
  logic [15:0]       address;
  logic              address_step;
  logic              address_clk;

  // byte in stage 1
  logic              ours;
  logic              is_data;
  logic              is_status;
  logic              in_registers;
  logic              in_tables;
  logic              table_readable;
  logic              table_writable;
  logic              crossing;
  logic              crossed;
  logic              write_byte;
  logic              read_byte;
  logic              fill_byte;
  logic              register_fill;
  logic              commit_byte;
  logic [7:0]        data_next;

  // read launch, stage 0
  logic              first_readable;

  // packet result, gathered in stage 1
  logic              packet_bad;
  logic              packet_retry;
  logic              packet_refused;
  logic              packet_pixel;
  logic              packet_pix_reset;
  logic              packet_table_write;

  // result of the packet whose status byte is on its way out
  logic              result_bad;
  logic              result_retry;
  logic              result_refused;
  logic              result_pixel;
  logic              result_pix_reset;
  logic              result_table_write;
  logic              table_refused;
  logic              read_failed;

  // output stage
  logic              status_out;
  logic              fill_out;
  logic              word_good;
  logic [7:0]        status_code;
  logic [7:0]        fill_data;

  // Stages 0 and 1 have no reset: they follow the pins through a ring reset, so a header
  // that arrives in the first clock after the reset pin rises is decoded although the
  // synchronized reset releases up to two clocks later. The position counts itself back
  // after any gap, and the reset header flags keep a packet cut by the reset from acting.
  always_ff @(posedge clk) begin
    valid_0 <= in_valid;
    data_0 <= in_data;
    valid_1 <= valid_0;
    data_1 <= data_0;
    position_0 <= !valid_0 ? 3'd0 : (position_0 == POS_MORE) ? POS_MORE : position_0 + 3'd1;
    position_1 <= position_0;
  end

  // header and address, captured in stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ours <= 1'b0;
      header_write <= 1'b0;
    end else if (valid_1 & (position_1 == 3'd0)) begin
      header_ours <= data_1[7:4] == 4'h1;
      header_write <= data_1[3];
    end
  end

  assign address_step = valid_1 & (position_1 != 3'd0) & (position_1 <= POS_MORE);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_step),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    case (position_1)
      3'd1: address[15:8] <= data_1;
      3'd2: address[7:0] <= data_1;
      default: address <= address + 16'd1;
    endcase
  end

  // stage 1: classify the byte
  assign ours = valid_1 & header_ours & (position_1 >= POS_DATA);
  assign is_data = ours & valid_0;
  assign is_status = ours & ~valid_0 & (position_1 == POS_MORE);

  assign in_registers = address[15:8] == 8'h00;
  assign in_tables = address[15:14] == 2'b01;
  assign table_readable = in_tables & (address[13:10] != 4'b1111);
  assign table_writable = table_readable & (address[13:12] != 2'b10);

  // a read packet stays within the word of its first data byte
  assign crossing = (position_1 == POS_MORE) & ((address[1:0] == 2'b00) | crossed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossed <= 1'b0;
    end else if (is_data) begin
      crossed <= crossing;
    end
  end

  assign write_byte = is_data & header_write;
  assign read_byte = is_data & ~header_write;
  assign fill_byte = read_byte & table_readable & ~crossing;
  assign register_fill = read_byte & in_registers & reg_mapped;

  // register access
  assign reg_addr = address[7:0];
  assign reg_wdata = data_1;
  assign reg_write = write_byte & in_registers;
  assign commit_byte = reg_write & (address[7:0] == 8'h02);
  assign read_hold = valid_1 & (position_1 != 3'd0) & header_ours & ~header_write;

  // table write
  assign fifo_push = write_byte & table_writable;
  assign fifo_addr = address[13:0];
  assign fifo_data = data_1;

  // Table reads start as soon as the first data byte is seen in stage 0, to leave the
  // handshake time before that byte leaves. The address low byte is still in stage 1 then.
  // That byte is data only if another follows it, so we look at in_valid on the pin, and a
  // four-byte packet starts no read.
  assign first_readable = (address[15:14] == 2'b01) & (address[13:10] != 4'b1111);
  assign read_attempt = valid_0 & in_valid & (position_0 == POS_DATA) & header_ours & ~header_write &
                        first_readable;
  assign read_start = read_attempt & ~read_busy & pix_ready;
  assign read_word = {address[13:8], data_1[7:2]};

  // packet result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_bad <= 1'b0;
      packet_retry <= 1'b0;
      packet_refused <= 1'b0;
      packet_pixel <= 1'b0;
      packet_pix_reset <= 1'b0;
      packet_table_write <= 1'b0;
    end else if (valid_1 & (position_1 == 3'd0)) begin
      packet_bad <= 1'b0;
      packet_retry <= 1'b0;
      packet_refused <= 1'b0;
      packet_pixel <= 1'b0;
      packet_pix_reset <= ~pix_ready;
      packet_table_write <= 1'b0;
    end else begin
      packet_bad <= packet_bad | reg_bad | (write_byte & ~in_registers & ~table_writable) | (read_byte & ~register_fill & ~fill_byte);
      packet_retry <= packet_retry | reg_retry | (fifo_push & fifo_full) | (read_attempt & read_busy);
      packet_refused <= packet_refused | reg_refused;
      packet_pixel <= packet_pixel | fifo_push | fill_byte | commit_byte;
      packet_pix_reset <= packet_pix_reset | ~pix_ready;
      packet_table_write <= packet_table_write | fifo_push;
    end
  end

  // once one register write of a packet gets "retry", none after it is performed
  assign reg_block = packet_retry;

  // stage 1 to 2: register read data
  always_comb begin
    if (register_fill) begin
      data_next = reg_rdata;
    end else if (read_byte & ~fill_byte) begin
      data_next = 8'h00;
    end else begin
      data_next = data_1;
    end
  end

  // byte line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 2; i < DEPTH; i++) begin
        valid[i] <= 1'b0;
      end
      for (int i = 2; i < DEPTH - 1; i++) begin
        tag_status[i] <= 1'b0;
        tag_fill[i] <= 1'b0;
        tag_lane[i] <= 2'b00;
      end
    end else begin
      valid[2] <= valid_1;
      for (int i = 3; i < DEPTH; i++) begin
        valid[i] <= valid[i-1];
      end
      tag_status[2] <= is_status;
      tag_fill[2] <= fill_byte;
      tag_lane[2] <= address[1:0];
      for (int i = 3; i < DEPTH - 1; i++) begin
        tag_status[i] <= tag_status[i-1];
        tag_fill[i] <= tag_fill[i-1];
        tag_lane[i] <= tag_lane[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data[2] <= data_next;
    for (int i = 3; i < DEPTH - 1; i++) begin
      data[i] <= data[i-1];
    end
  end

  // Freeze the result when the status byte is in stage 1: the next packet's header can
  // reach stage 1 before this status byte leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_bad <= 1'b0;
      result_retry <= 1'b0;
      result_refused <= 1'b0;
      result_pixel <= 1'b0;
      result_pix_reset <= 1'b0;
      result_table_write <= 1'b0;
    end else if (is_status) begin
      result_bad <= packet_bad;
      result_retry <= packet_retry;
      result_refused <= packet_refused;
      result_pixel <= packet_pixel;
      result_pix_reset <= packet_pix_reset | ~pix_ready;
      result_table_write <= packet_table_write;
    end else begin
      result_pix_reset <= result_pix_reset | ~pix_ready;
    end
  end

  // output stage
  assign status_out = valid[DEPTH-2] & tag_status[DEPTH-2];
  assign fill_out = valid[DEPTH-2] & tag_fill[DEPTH-2];
  assign word_good = read_word_ok & ~read_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_refused <= 1'b0;
      read_failed <= 1'b0;
    end else if (status_out) begin
      table_refused <= 1'b0;
      read_failed <= 1'b0;
    end else begin
      table_refused <= table_refused | fifo_refusal;
      read_failed <= read_failed | (fill_out & ~read_word_ok);
    end
  end

  always_comb begin
    if (result_bad) begin
      status_code = STATUS_BAD_ADDRESS;
    end else if (result_pixel & (result_pix_reset | ~pix_ready)) begin
      status_code = STATUS_NOT_READY;
    end else if (result_retry | read_failed | (result_table_write & (~fifo_settled | table_refused | fifo_refusal))) begin
      status_code = STATUS_RETRY;
    end else if (result_refused) begin
      status_code = STATUS_REFUSED;
    end else begin
      status_code = STATUS_DONE;
    end
  end

  assign fill_data = word_good ? read_data[8*tag_lane[DEPTH-2] +: 8] : 8'h00;

  always_ff @(posedge clk) begin
    if (status_out) begin
      out_byte <= status_code;
    end else if (fill_out) begin
      out_byte <= fill_data;
    end else begin
      out_byte <= data[DEPTH-2];
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data = out_byte;

endmodule
