// Four-state reset check: no control output, clock gate output or SRAM clock is unknown after a reset
`timescale 1ns/1ps
module xcheck_tb;

  localparam realtime PIX_PERIOD = 12.019;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_PHASE = 7.3;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int SETTLE_CLOCKS = 2;
  localparam int FRAMES = 2;
  localparam int MAX_PRINTED = 10;
`ifdef VS_LOW_CASE
  localparam int RESETS = 4;
`else
  localparam int RESETS = 3;
`endif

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

  // Both resets from time 0, then a pixel reset alone and a ring reset alone, each in the middle
  // of a frame with the ring busy, all at the minimum length. Inputs stay known throughout. S-A1
  // adds a pixel reset while VS_LOW is 1.
  int reset_index = 0;
  bit run_done = 1'b0;
  string reset_names [4] = '{"power-up", "the pixel reset", "the ring reset", "the pixel reset with VS_LOW at 1"};

  event frame_done;
  event row_start;
  int row = 0;

  task automatic mid_frame();
    do @(row_start); while (row != ROWS / 2);
    pix_wait(LINE_PAIRS / 2);
    #(PIX_PERIOD / 3.0);
  endtask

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
    repeat (FRAMES) @(frame_done);

    mid_frame();
    reset_index = 1;
    pix_rst_n = 1'b0;
    #(RESET_LENGTH);
    pix_rst_n = 1'b1;
    @(frame_done);
    repeat (FRAMES) @(frame_done);

    mid_frame();
    reset_index = 2;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    @(frame_done);
    repeat (FRAMES) @(frame_done);
`ifdef VS_LOW_CASE
    vs_low_case();
`endif
    run_done = 1'b1;
  end

  // video, frames without end from the first release; the source ignores later resets
  task automatic pix_wait(int clocks);
    repeat (clocks) @(posedge pix_clk);
  endtask

  initial begin
    @(posedge pix_rst_n);
    pix_wait(8);
    forever begin
      vin_vs <= 1'b1;
      pix_wait(VS_CLOCKS);
      vin_vs <= 1'b0;
      pix_wait(TOP_BLANK);
      for (row = 0; row < ROWS; row++) begin
        -> row_start;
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
      -> frame_done;
    end
  end

  // ring packets: ID read, settings, RUN and COMMIT, then table and status reads and writes to node 3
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

  // A ring reset cuts the packet on the wire. After a pixel reset the host ends its packets and
  // commits again, because the active settings are back at their reset values.
  bit host_restart = 1'b0;
`ifdef VS_LOW_CASE
  bit vs_low_write = 1'b0;
`endif

  always @(negedge pix_rst_n) host_restart = 1'b1;

  // Every staging register is written before the commit, the settings with their reset values.
  // Staging has no reset, and a commit of unknown staging leaves the netlist's active settings and
  // the clock enables behind them unknown, where the RTL's if statements hide it.
  task automatic ring_traffic();
    repeat (3) @(posedge ring_clk);
    send('{8'h10, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h18, 8'h00, 8'h04, 8'hC0, 8'h03, 8'h38, 8'h04, 8'h3C, 8'h78, 8'h00});
    send('{8'h18, 8'h00, 8'h0C, 8'h00, 8'h01, 8'h02, 8'h00});
    send('{8'h18, 8'h00, 8'h10, 8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h18, 8'h00, 8'h20, 8'h00, 8'h04, 8'h10, 8'h00});
    send('{8'h18, 8'h00, 8'h01, 8'h01, 8'h00});
    send('{8'h18, 8'h00, 8'h02, 8'h00, 8'h00});
    while (!host_restart) begin
`ifdef VS_LOW_CASE
      if (vs_low_write) begin
        send('{8'h18, 8'h00, 8'h01, 8'h05, 8'h00});
        send('{8'h18, 8'h00, 8'h02, 8'h00, 8'h00});
        vs_low_write = 1'b0;
      end
`endif
      send('{8'h10, 8'h40, 8'h00, 8'h00, 8'h00, 8'h00});
      send('{8'h10, 8'h00, 8'h40, 8'h00, 8'h00, 8'h00});
      send('{8'h38, 8'h12, 8'h34, 8'h56, 8'h00});
    end
  endtask

  initial begin
    forever begin
      wait (pix_rst_n && ring_rst_n);
      host_restart = 1'b0;
      fork
        ring_traffic();
        @(negedge ring_rst_n);
      join_any
      disable fork;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // checks at the falling edge, from two clocks after each reset's release
  int pix_clocks = 0;
  int ring_clocks = 0;
  int pix_checked = 0;
  int ring_checked = 0;
  int pix_cycles = 0;
  int ring_cycles = 0;
  int unknown [4];
  int high [4][RESETS];
  string names [4] = '{"vout_de", "vout_hs", "vout_vs", "ring_out_valid"};

  always @(posedge pix_clk or negedge pix_rst_n) pix_clocks = pix_rst_n ? pix_clocks + 1 : 0;
  always @(posedge ring_clk or negedge ring_rst_n) ring_clocks = ring_rst_n ? ring_clocks + 1 : 0;
  always @(posedge pix_clk) pix_cycles++;
  always @(posedge ring_clk) ring_cycles++;

  wire pix_settled = pix_rst_n && pix_clocks >= SETTLE_CLOCKS;
  wire ring_settled = ring_rst_n && ring_clocks >= SETTLE_CLOCKS;

  task automatic sample(int index, logic value, int clocks);
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= MAX_PRINTED) begin
        $display("%0.1f ns: %s is %b, %0d clocks after %s", $realtime, names[index], value, clocks,
                 reset_names[reset_index]);
      end
    end
    if (value === 1'b1) high[index][reset_index]++;
  endtask

  always @(negedge pix_clk) begin
    if (pix_settled) begin
      pix_checked++;
      sample(0, vout_de, pix_clocks);
      sample(1, vout_hs, pix_clocks);
      sample(2, vout_vs, pix_clocks);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_settled) begin
      ring_checked++;
      sample(3, ring_out_valid, ring_clocks);
    end
  end

`ifdef CLOCK_PROBES
  // Clock gate outputs and SRAM clock pins, listed by the probe script. Each is sampled a quarter
  // period after both edges of its own clock, because an unknown enable shows only while the
  // clock is high.
  `include "clock_probes.svh"

  int probe_unknown [PROBES][RESETS];
  int probe_high [PROBES];
  int probe_last [PROBES];
  int probe_printed = 0;

  initial foreach (probe_last[i]) probe_last[i] = -1;

  task automatic sample_probes(bit ring, int clock);
    foreach (probe_names[i]) begin
      if (ON_RING_CLK[i] != ring) continue;
      if ($isunknown(probe[i])) begin
        if (probe_last[i] != clock) begin
          probe_last[i] = clock;
          probe_unknown[i][reset_index]++;
          probe_printed++;
          if (probe_printed <= MAX_PRINTED) begin
            $display("%0.1f ns: %s is %b, %0d clocks after %s", $realtime, probe_names[i], probe[i],
                     ring ? ring_clocks : pix_clocks, reset_names[reset_index]);
          end
        end
      end else if (probe[i]) begin
        probe_high[i]++;
      end
    end
  endtask

  always @(pix_clk) begin
    #(PIX_PERIOD / 4.0);
    if (pix_settled) sample_probes(1'b0, pix_cycles);
  end

  always @(ring_clk) begin
    #(RING_PERIOD / 4.0);
    if (ring_settled) sample_probes(1'b1, ring_cycles);
  end

`ifdef VS_LOW_CASE
  // S-A1: the host writes CONTROL with RUN and VS_LOW and commits, and once the active bit reads 1
  // the pixel reset is asserted in mid-frame. The bit has no asynchronous reset, so it must have
  // cleared by the end of the reset.
  int vs_low_probe = -1;
  logic vs_low_at_reset = 1'bx;
  logic vs_low_at_release = 1'bx;

  initial foreach (probe_names[i]) if (probe_names[i] == "u_ring.u_active.set_vs_low") vs_low_probe = i;

  wire vs_low_active = vs_low_probe < 0 ? 1'bx : probe[vs_low_probe];

  task automatic vs_low_case();
    vs_low_write = 1'b1;
    fork
      wait (vs_low_active === 1'b1);
      repeat (FRAMES + 1) @(frame_done);
    join_any
    disable fork;
    mid_frame();
    reset_index = 3;
    vs_low_at_reset = vs_low_active;
    pix_rst_n = 1'b0;
    #(RESET_LENGTH);
    vs_low_at_release = vs_low_active;
    pix_rst_n = 1'b1;
    @(frame_done);
    repeat (FRAMES) @(frame_done);
  endtask
`endif
`endif

  // one count for each reset: "5, 6 and 7", or with the resets named
  function automatic string each_reset(int counts [RESETS], bit named);
    string text = "";
    foreach (counts[r]) begin
      text = {text, r == 0 ? "" : r == RESETS - 1 ? " and " : ", ", $sformatf("%0d", counts[r])};
      if (named) text = {text, r == 0 ? " clocks after " : " after ", reset_names[r]};
    end
    return text;
  endfunction

  function automatic bit high_after_each(int counts [RESETS]);
    foreach (counts[r]) if (counts[r] == 0) return 1'b0;
    return 1'b1;
  endfunction

  // verdict
  initial begin
    int passed;
    int failed;
    wait (run_done);
    repeat (20) @(posedge ring_clk);
    passed = 0;
    failed = 0;
    foreach (names[i]) begin
      if (unknown[i] == 0 && high_after_each(high[i])) begin
        $display("%s known in every clock, high in %s after each reset", names[i], each_reset(high[i], 1'b0));
        passed++;
      end else begin
        $error("%s unknown in %0d clocks, high in %s after each reset", names[i], unknown[i],
               each_reset(high[i], 1'b0));
        failed++;
      end
    end
`ifdef CLOCK_PROBES
    begin
      int known = 0;
      int idle = 0;
      foreach (probe_names[i]) begin
        if (probe_unknown[i].sum() == 0) begin
          known++;
          passed++;
        end else begin
          $error("%s unknown in %s", probe_names[i], each_reset(probe_unknown[i], 1'b1));
          failed++;
        end
        if (probe_high[i] == 0) idle++;
      end
      $display("clock probes: %0d gate outputs and %0d SRAM clock pins, %0d known in every clock, %0d never high",
               GATE_PROBES, PIN_PROBES, known, idle);
    end
`ifdef VS_LOW_CASE
    if (vs_low_probe < 0) begin
      $error("VS_LOW case: no probe of u_ring.u_active.set_vs_low");
      failed++;
    end else if (vs_low_at_reset === 1'b1 && vs_low_at_release === 1'b0) begin
      $display("VS_LOW 1 when the pixel reset was asserted and 0 when it was released");
      passed++;
    end else begin
      $error("VS_LOW %b when the pixel reset was asserted and %b when it was released, expected 1 and 0",
             vs_low_at_reset, vs_low_at_release);
      failed++;
    end
`endif
`else
    $display("clock probes: none included");
`endif
    $display("checked %0d pixel and %0d ring clocks", pix_checked, ring_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
