// frame statistics: captured at frame start, copied into the ring's status registers
module ring_snapshot
  import morlaix_pkg::*;
(
  input  logic          pix_clk,
  input  logic          pix_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,

  // pixel domain
  input  logic          s1_frame_start,
  input  logic [15:0]   frame_count,
  input  logic [GAIN_BITS-1:0]  frame_gain,
  input  logic [39:0]   frame_total,
  input  logic [GAIN_BITS-1:0]  guard_min_gain,
  input  logic          overrun,
  input  logic          gain_set,

  // ring domain
  input  logic          read_hold,
  output logic          status_valid,
  output logic [15:0]   status_frame_count,
  output logic [GAIN_BITS-1:0]  status_frame_gain,
  output logic [39:0]   status_frame_total,
  output logic [GAIN_BITS-1:0]  status_min_gain,
  output logic          status_overrun,
  output logic          status_gain_set
);

  logic          capture;
  logic          capture_start;
  logic [5:2]    min_gain_wait;
  logic          min_gain_take;
  logic          min_gain_clk;
  logic          snapshot_start;
  logic          snapshot_busy;
  logic          snapshot_pending;
  logic          snapshot_take;
  logic          capture_clk;
  logic          copy_clk;

  logic [15:0]   snap_frame_count;
  logic [GAIN_BITS-1:0]  snap_frame_gain;
  logic [39:0]   snap_frame_total;
  logic [GAIN_BITS-1:0]  snap_min_gain;
  logic          snap_overrun;
  logic          snap_gain_set;

  // Most of the snapshot is taken one clock after the frame start, when the frame count and
  // the overrun of a run cut short by it have been updated. The minimum gain is taken when the
  // frame start reaches stage 6, as the guard clears it behind the last pair of the ending
  // frame, and only then is the snapshot sent. A frame start in between finds it busy.
  assign capture_start = s1_frame_start & ~snapshot_busy & ~capture & ~(|min_gain_wait);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      capture <= 1'b0;
      min_gain_wait <= '0;
    end else begin
      capture <= capture_start;
      min_gain_wait <= {min_gain_wait[4:2], capture};
    end
  end

  assign min_gain_take = min_gain_wait[5];

  clock_gate u_min_gain_gate (
    .clk         (pix_clk),
    .enable      (min_gain_take),
    .test_enable (scan_en),
    .gated_clk   (min_gain_clk)
  );

  always_ff @(posedge min_gain_clk) begin
    snap_min_gain <= guard_min_gain;
  end

  clock_gate u_capture_gate (
    .clk         (pix_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    snap_frame_count <= frame_count;
    snap_frame_gain <= frame_gain;
    snap_frame_total <= frame_total;
    snap_overrun <= overrun;
    snap_gain_set <= gain_set;
  end

  assign snapshot_start = min_gain_take;

  ring_handshake u_handshake (
    .src_clk     (pix_clk),
    .src_rst_n   (pix_rst_n),
    .src_start   (snapshot_start),
    .src_abort   (1'b0),
    .src_busy    (snapshot_busy),
    .src_done    (),
    .dst_clk     (ring_clk),
    .dst_rst_n   (ring_rst_n),
    .dst_take    (snapshot_take),
    .dst_pending (snapshot_pending)
  );

  // ring copy, held off while a read packet for us is passing
  assign snapshot_take = snapshot_pending & ~read_hold;

  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    status_frame_count <= snap_frame_count;
    status_frame_gain <= snap_frame_gain;
    status_frame_total <= snap_frame_total;
    status_min_gain <= snap_min_gain;
    status_overrun <= snap_overrun;
    status_gain_set <= snap_gain_set;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_valid <= 1'b0;
    end else if (snapshot_take) begin
      status_valid <= 1'b1;
    end
  end

endmodule
