// table command port in the pixel domain: FIFO writes first, one read at a time
module ring_table_port (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        table_window,

  // write FIFO
  input  logic        pix_fifo_rst_n,
  input  logic        fifo_not_empty,
  input  logic [13:0] fifo_addr,
  input  logic [7:0]  fifo_data,
  output logic        fifo_pop,
  output logic        fifo_refuse,

  // read handshake
  input  logic        read_pending,
  input  logic        read_wait,
  input  logic [11:0] read_word,
  output logic        read_issue,
  output logic        read_closed,

  // table command
  output logic        tbl_valid,
  output logic        tbl_write,
  output logic [13:0] tbl_addr,
  output logic [7:0]  tbl_wdata
);

  logic read_turn;
  logic command_load;
  logic tbl_addr_clk;
  logic tbl_wdata_clk;

  // No write goes out while a read is waiting for its word.
  assign fifo_pop = fifo_not_empty & ~read_wait;
  assign fifo_refuse = ~table_window;

  assign read_turn = read_pending & ~fifo_not_empty;
  assign read_issue = read_turn & table_window;
  assign read_closed = read_turn & ~table_window;

  // The FIFO reset reaches the read pointer, the write pointer's synchronizer and this command
  // flop with skew, and between them the FIFO can show a stale entry. The command flop and the
  // read's wait flag take the same reset, so a command taken at an edge inside that skew is
  // cleared again before the next edge, whatever the order of arrival.
  always_ff @(posedge clk or negedge pix_fifo_rst_n) begin
    if (!pix_fifo_rst_n) begin
      tbl_valid <= 1'b0;
      tbl_write <= 1'b0;
    end else begin
      tbl_valid <= (fifo_pop | read_issue) & table_window;
      tbl_write <= fifo_pop;
    end
  end

  assign command_load = fifo_pop | read_issue;

  clock_gate u_tbl_addr_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (tbl_addr_clk)
  );

  clock_gate u_tbl_wdata_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (tbl_wdata_clk)
  );

  always_ff @(posedge tbl_addr_clk) begin
    if (fifo_pop) begin
      tbl_addr <= fifo_addr;
    end else begin
      tbl_addr <= {read_word, 2'b00};
    end
  end

  always_ff @(posedge tbl_wdata_clk) begin
    tbl_wdata <= fifo_data;
  end

endmodule
