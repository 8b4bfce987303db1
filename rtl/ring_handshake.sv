// four-phase request/acknowledge between two clock domains
module ring_handshake (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_start,
  input  logic src_abort,
  output logic src_busy,
  output logic src_done,

  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_take,
  output logic dst_pending
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // source side
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_abort) begin
      request <= 1'b0;
    end else if (src_start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  assign src_busy = request | acknowledge_sync;
  assign src_done = request & acknowledge_sync;

  sync_2ff u_sync_request (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // destination side
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  assign dst_pending = request_sync & ~acknowledge;

  sync_2ff u_sync_acknowledge (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

endmodule
