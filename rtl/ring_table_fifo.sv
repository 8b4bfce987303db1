// eight-entry asynchronous FIFO of table write bytes, ring to pixel domain
module ring_table_fifo (
  input  logic        scan_en,

  // ring side, write
  input  logic        ring_clk,
  input  logic        ring_fifo_rst_n,
  input  logic        push,
  input  logic [13:0] push_addr,
  input  logic [7:0]  push_data,
  output logic        full,
  output logic        settled,
  output logic        refusal,

  // pixel side, read
  input  logic        pix_clk,
  input  logic        pix_fifo_rst_n,
  input  logic        pop,
  input  logic        refuse,
  output logic        not_empty,
  output logic [13:0] entry_addr,
  output logic [7:0]  entry_data
);

  logic [21:0] entry [8];

  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_sync;
  logic        drained;
  logic        drained_last;

  logic [2:0]  refusal_bin;
  logic [2:0]  refusal_bin_next;
  logic [2:0]  refusal_gray;
  logic [2:0]  refusal_gray_sync;
  logic [2:0]  refusal_seen;

  logic        push_taken;
  logic        write_pointer_clk;
  logic        entry_clk;
  logic        read_pointer_clk;

  // write pointer and entries
  assign write_bin_next = write_bin + 4'd1;
  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push_taken = push & ~full;

  // The pointer gates also open while their reset is asserted. A simulator applies an
  // asynchronous reset only on an edge, and a reset that is already low at time zero has none.
  clock_gate u_write_pointer_gate (
    .clk         (ring_clk),
    .enable      (push_taken | ~ring_fifo_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  clock_gate u_entry_gate (
    .clk         (ring_clk),
    .enable      (push_taken),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge ring_fifo_rst_n) begin
    if (!ring_fifo_rst_n) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge entry_clk) begin
    entry[write_bin[2:0]] <= {push_addr, push_data};
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_read_pointer (
    .clk      (ring_clk),
    .rst_n    (ring_fifo_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // A refusal count crosses on its own synchronizer and can arrive one ring clock after the
  // read pointer of the same entry, so a packet's result is complete only once the FIFO has
  // been seen empty for two clocks in a row. The FIFO reset reaches the write pointer and the
  // read pointer's synchronizer with skew, and between them the FIFO can look drained. The
  // second flag clears with that reset, so settled never reads high in that skew.
  assign drained = write_gray == read_gray_sync;
  assign settled = drained & drained_last;

  always_ff @(posedge ring_clk or negedge ring_fifo_rst_n) begin
    if (!ring_fifo_rst_n) begin
      drained_last <= 1'b0;
    end else begin
      drained_last <= drained;
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_sync_refusal (
    .clk      (ring_clk),
    .rst_n    (ring_fifo_rst_n),
    .async_in (refusal_gray),
    .sync_out (refusal_gray_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_fifo_rst_n) begin
    if (!ring_fifo_rst_n) begin
      refusal_seen <= 3'd0;
    end else begin
      refusal_seen <= refusal_gray_sync;
    end
  end

  assign refusal = refusal_gray_sync != refusal_seen;

  // read pointer
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk      (pix_clk),
    .rst_n    (pix_fifo_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign not_empty = read_gray != write_gray_sync;
  assign entry_addr = entry[read_bin[2:0]][21:8];
  assign entry_data = entry[read_bin[2:0]][7:0];
  assign read_bin_next = read_bin + 4'd1;

  clock_gate u_read_pointer_gate (
    .clk         (pix_clk),
    .enable      (pop | ~pix_fifo_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge pix_fifo_rst_n) begin
    if (!pix_fifo_rst_n) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // A refused entry counts on the same edge as its pop. With at most five pixel clocks in a
  // ring clock, a three-bit count cannot wrap between two ring samples.
  assign refusal_bin_next = refusal_bin + 3'd1;

  always_ff @(posedge pix_clk or negedge pix_fifo_rst_n) begin
    if (!pix_fifo_rst_n) begin
      refusal_bin <= 3'd0;
      refusal_gray <= 3'd0;
    end else if (pop & refuse) begin
      refusal_bin <= refusal_bin_next;
      refusal_gray <= refusal_bin_next ^ (refusal_bin_next >> 1);
    end
  end

endmodule
