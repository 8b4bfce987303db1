// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns/1ps
module xcheck_tb;

  localparam realtime PIX_PERIOD = 12.019;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_PHASE = 7.3;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int SETTLE_CLOCKS = 2;
  localparam int FRAMES = 2;
  localparam int MAX_PRINTED = 10;

  // small raster: 16 pairs by 8 rows
  localparam int LINE_PAIRS = 16;
  localparam int LINE_BLANK = 48;
  localparam int ROWS = 8;
  localparam int VS_CLOCKS = 4;
  localparam int TOP_BLANK = 120;
  localparam int BOTTOM_BLANK = 1200;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        vin_de;
  logic        vin_hs;
  logic        vin_vs;
  logic [79:0] vin_data;
  logic        vout_de;
  logic        vout_hs;
  logic        vout_vs;
  logic [79:0] vout_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  morlaix dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .vin_de         (vin_de),
    .vin_hs         (vin_hs),
    .vin_vs         (vin_vs),
    .vin_data       (vin_data),
    .vout_de        (vout_de),
    .vout_hs        (vout_hs),
    .vout_vs        (vout_vs),
    .vout_data      (vout_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clocks
  always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // both resets from time 0 for their minimum length, inputs known throughout
  initial begin
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    vin_de = 1'b0;
    vin_hs = 1'b0;
    vin_vs = 1'b0;
    vin_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #(RESET_LENGTH);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // video
  bit video_done = 1'b0;

  task automatic pix_wait(int clocks);
    repeat (clocks) @(posedge pix_clk);
  endtask

  initial begin
    @(posedge pix_rst_n);
    pix_wait(8);
    for (int frame = 0; frame < FRAMES; frame++) begin
      vin_vs <= 1'b1;
      pix_wait(VS_CLOCKS);
      vin_vs <= 1'b0;
      pix_wait(TOP_BLANK);
      for (int row = 0; row < ROWS; row++) begin
        for (int pair = 0; pair < LINE_PAIRS; pair++) begin
          vin_de <= 1'b1;
          vin_data <= {$urandom(), $urandom(), 16'($urandom())};
          pix_wait(1);
        end
        vin_de <= 1'b0;
        vin_data <= '0;
        vin_hs <= 1'b1;
        pix_wait(8);
        vin_hs <= 1'b0;
        pix_wait(LINE_BLANK - 8);
      end
      pix_wait(BOTTOM_BLANK);
    end
    video_done = 1'b1;
  end

  // ring packets: ID read, RUN and COMMIT writes, then table and status reads and writes to node 3
  task automatic send(input logic [7:0] bytes[]);
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    repeat (2 + $urandom_range(0, 6)) @(posedge ring_clk);
  endtask

  initial begin
    @(posedge ring_rst_n);
    repeat (3) @(posedge ring_clk);
    send('{8'h10, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h18, 8'h00, 8'h01, 8'h01, 8'h00});
    send('{8'h18, 8'h00, 8'h02, 8'h00, 8'h00});
    while (!video_done) begin
      send('{8'h10, 8'h40, 8'h00, 8'h00, 8'h00, 8'h00});
      send('{8'h10, 8'h00, 8'h40, 8'h00, 8'h00, 8'h00});
      send('{8'h38, 8'h12, 8'h34, 8'h56, 8'h00});
    end
  end

  // checks at the falling edge, from two clocks after each reset's release
  int pix_clocks = 0;
  int ring_clocks = 0;
  int unknown [4];
  int high [4];
  string names [4] = '{"vout_de", "vout_hs", "vout_vs", "ring_out_valid"};

  always @(posedge pix_clk) if (pix_rst_n) pix_clocks++;
  always @(posedge ring_clk) if (ring_rst_n) ring_clocks++;

  task automatic sample(int index, logic value, int clocks);
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= MAX_PRINTED) begin
        $display("%0.1f ns: %s is %b, %0d clocks after reset", $realtime, names[index], value, clocks);
      end
    end
    if (value === 1'b1) high[index]++;
  endtask

  always @(negedge pix_clk) begin
    if (pix_clocks >= SETTLE_CLOCKS) begin
      sample(0, vout_de, pix_clocks);
      sample(1, vout_hs, pix_clocks);
      sample(2, vout_vs, pix_clocks);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_clocks >= SETTLE_CLOCKS) sample(3, ring_out_valid, ring_clocks);
  end

  // verdict
  initial begin
    int passed;
    int failed;
    wait (video_done);
    repeat (20) @(posedge ring_clk);
    passed = 0;
    failed = 0;
    foreach (names[i]) begin
      if (unknown[i] == 0 && high[i] > 0) begin
        $display("%s known in every clock, high in %0d", names[i], high[i]);
        passed++;
      end else begin
        $error("%s unknown in %0d clocks, high in %0d", names[i], unknown[i], high[i]);
        failed++;
      end
    end
    $display("checked %0d pixel and %0d ring clocks", pix_clocks - SETTLE_CLOCKS, ring_clocks - SETTLE_CLOCKS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
