// table read: one word at a time through a handshake into the pixel domain
module ring_table_read (
  input  logic        scan_en,

  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_ready,
  input  logic        attempt,
  input  logic        start,
  input  logic [11:0] start_word,
  output logic        busy,
  output logic        word_ok,
  output logic [31:0] word,

  // pixel side
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_fifo_rst_n,
  input  logic        issue,
  input  logic        closed,
  input  logic        tbl_rvalid,
  input  logic [31:0] tbl_rdata,
  output logic        read_pending,
  output logic        read_wait,
  output logic [11:0] read_word
);

  logic current;
  logic arrived;
  logic done;
  logic pending;
  logic take;
  logic word_closed;
  logic read_word_clk;
  logic word_clk;

  // request address, held while the request is up
  clock_gate u_read_word_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= start_word;
  end

  ring_handshake u_handshake (
    .src_clk     (ring_clk),
    .src_rst_n   (ring_rst_n),
    .src_start   (start),
    .src_abort   (~pix_ready),
    .src_busy    (busy),
    .src_done    (done),
    .dst_clk     (pix_clk),
    .dst_rst_n   (pix_rst_n),
    .dst_take    (take),
    .dst_pending (pending)
  );

  // A packet that found the handshake busy must not pick up the late answer of an earlier one.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      current <= 1'b0;
      arrived <= 1'b0;
    end else if (attempt) begin
      current <= start;
      arrived <= 1'b0;
    end else if (done) begin
      arrived <= current;
    end
  end

  // the word holds until the next request, so the ring reads it in place
  assign word_ok = arrived & ~word_closed;

  // pixel side
  assign read_pending = pending & ~read_wait;
  assign take = closed | (read_wait & tbl_rvalid);

  // on the FIFO reset, as the table port's command flop
  always_ff @(posedge pix_clk or negedge pix_fifo_rst_n) begin
    if (!pix_fifo_rst_n) begin
      read_wait <= 1'b0;
    end else if (issue) begin
      read_wait <= 1'b1;
    end else if (tbl_rvalid) begin
      read_wait <= 1'b0;
    end
  end

  clock_gate u_word_gate (
    .clk         (pix_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= tbl_rdata;
    word_closed <= closed;
  end

endmodule
