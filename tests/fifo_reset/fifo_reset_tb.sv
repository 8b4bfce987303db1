// Table FIFO, port and read under a ring reset alone and a pixel reset alone, with the FIFO
// reset skewed at one flop group at a time
`timescale 1ns/1ps
module fifo_reset_tb;

  import fifo_reset_skew::*;

  localparam realtime PIX_HALF = 6.009;
  localparam realtime RING_HALF = 25.0;
  localparam realtime RING_PHASE = 3.7;
  localparam realtime RESET_LENGTH = 300.0;
  localparam realtime WATCH_AFTER = 1000.0;
  localparam int SETTLE_CLOCKS = 40;
  localparam int RELEASE_CLOCKS = 6;
  localparam int READ_CLOCKS = 20;
  localparam realtime TIME_LIMIT = 1.0e6;

  // The packet engine puts out the status byte six ring clocks after the clock that took the
  // packet's last data byte.
  localparam int STATUS_EDGE = 6;

  // Every case instance gets its skew from this file, at the reset pins of its flop groups.
  localparam string SDF_FILE = "tests/fifo_reset/fifo_reset.sdf";

  // time from the reset's fall to the next rising edge of the clock it is placed against
  localparam realtime LEADS [8] = '{0.05, 0.1, 0.2, 0.25, 0.3, 0.35, 0.5, 1.0};

  // code-curve words 0 and 1 as the FIFO carries them (byte addresses 0x7000 and 0x7004)
  localparam logic [13:0] WORD_0 = 14'h3000;
  localparam logic [13:0] WORD_1 = 14'h3004;
  localparam logic [11:0] WORD_0_INDEX = 12'hC00;

  // pins, and the ring side as the packet engine drives it
  logic        pix_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        pix_rst_pin_n;
  logic        ring_rst_pin_n;
  logic        push;
  logic [13:0] push_addr;
  logic [7:0]  push_data;
  logic        read_attempt;
  logic [11:0] read_start_word;

  // trial control, shared by every case
  logic        trial_clear;
  logic        hold_pops;
  logic        packet_start;
  logic        status_take;
  logic        status_watch;
  logic        command_watch;

  always #(PIX_HALF) pix_clk = ~pix_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  realtime last_pix_rise;
  int      ring_edges = 0;

  always @(posedge pix_clk) last_pix_rise = $realtime;
  always @(posedge ring_clk) ring_edges++;

  // judgement, case by case
  event    judge;
  bit      judged [CASES];
  string   problems [CASES];
  bit      pixel_reset;
  realtime pin_fall;
  logic [7:0]  expected_table [16];
  string       expected_statuses;
  bit          read_back;
  logic [31:0] expected_word;

  for (genvar i = 0; i < CASES; i++) begin : g_case
    fifo_reset_case #(
      .CASE_INDEX (i)
    ) u_case (.*);

    always @(judge) begin
      problems[i] = u_case.problems(pixel_reset, pin_fall, expected_table, expected_statuses, read_back,
                                    expected_word);
      judged[i] = 1'b1;
    end
  end

  // sequence
  task automatic ring_clocks(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic pix_clocks(int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic power_up();
    pix_rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    push = 1'b0;
    read_attempt = 1'b0;
    read_start_word = 12'h000;
    hold_pops = 1'b0;
    packet_start = 1'b0;
    status_take = 1'b0;
    status_watch = 1'b0;
    command_watch = 1'b0;
    trial_clear = 1'b1;
    #(RESET_LENGTH);
    trial_clear = 1'b0;
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    #(17.0);
    pix_rst_pin_n = 1'b1;
    ring_clocks(4);
  endtask

  // a table write packet's header and data bytes; last_edge is the ring edge that took the last byte
  task automatic send(logic [13:0] address, logic [7:0] bytes [$], output int last_edge);
    @(negedge ring_clk);
    packet_start = 1'b1;
    @(negedge ring_clk);
    packet_start = 1'b0;
    foreach (bytes[i]) begin
      push = 1'b1;
      push_addr = address + 14'(i);
      push_data = bytes[i];
      @(negedge ring_clk);
    end
    push = 1'b0;
    last_edge = ring_edges;
  endtask

  task automatic take_status(int last_edge);
    while (ring_edges < last_edge + STATUS_EDGE - 1) @(negedge ring_clk);
    status_take = 1'b1;
    @(negedge ring_clk);
    status_take = 1'b0;
  endtask

  task automatic packet(logic [13:0] address, logic [7:0] bytes [$]);
    int last_edge;
    send(address, bytes, last_edge);
    take_status(last_edge);
  endtask

  task automatic read(logic [11:0] word);
    @(negedge ring_clk);
    read_attempt = 1'b1;
    read_start_word = word;
    @(negedge ring_clk);
    read_attempt = 1'b0;
  endtask

  // Ring reset alone. Word 0 gets A0 A1 A2 A3 and then B0 in its byte 0, the FIFO drains, and
  // ring_rst_n falls lead ns before a rising edge of pix_clk. With a read, the request reaches
  // the pixel side at the edge before, so the table port issues the read at the edge that the
  // reset reaches with skew. After the reset a byte goes to word 1 and word 0 is read back.
  task automatic ring_reset_trial(realtime lead, bit with_read);
    realtime rise_time;
    power_up();
    packet(WORD_0, '{8'hA0, 8'hA1, 8'hA2, 8'hA3});
    packet(WORD_0, '{8'hB0});
    pix_clocks(SETTLE_CLOCKS);

    // No skew reaches the handshake, so every case sees the request at the same pixel edge. The
    // attempt drops at the next falling ring edge, which may come after the reset.
    if (with_read) begin
      @(negedge ring_clk);
      read_attempt = 1'b1;
      read_start_word = WORD_0_INDEX;
      fork
        begin
          @(negedge ring_clk);
          read_attempt = 1'b0;
        end
      join_none
      @(posedge g_case[0].u_case.read_pending);
      rise_time = last_pix_rise + 2.0 * PIX_HALF;
    end else begin
      @(posedge pix_clk);
      rise_time = $realtime + 2.0 * PIX_HALF;
    end
    #(rise_time - lead - $realtime);
    command_watch = 1'b1;
    pin_fall = $realtime;
    ring_rst_pin_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_pin_n = 1'b1;
    #(WATCH_AFTER);
    command_watch = 1'b0;

    packet(WORD_1, '{8'hD0});
    if (with_read) begin
      read(WORD_0_INDEX);
      ring_clocks(READ_CLOCKS);
    end
    pix_clocks(SETTLE_CLOCKS);

    pixel_reset = 1'b0;
    expected_table = '{8'hB0, 8'hA1, 8'hA2, 8'hA3, 8'hD0, 8'h00, 8'h00, 8'h00,
                       8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    expected_statuses = "done, done, done";
    read_back = with_read;
    expected_word = 32'hA3A2A1B0;
  endtask

  // Pixel reset alone. With popped, word 0 first gets A0 A1 A2 A3 through the FIFO. The table
  // port then stops popping, C0 C1 C2 C3 for word 0 stay queued, and pix_rst_n falls lead ns
  // before the second ring edge after the packet's last byte. The packet result is watched at
  // every ring edge after that byte until the FIFO is out of reset. After the reset B0 goes to
  // word 0.
  task automatic pixel_reset_trial(realtime lead, bit popped);
    int last_edge;
    power_up();
    if (popped) packet(WORD_0, '{8'hA0, 8'hA1, 8'hA2, 8'hA3});
    hold_pops = 1'b1;

    send(WORD_0, '{8'hC0, 8'hC1, 8'hC2, 8'hC3}, last_edge);
    status_watch = 1'b1;
    @(posedge ring_clk);
    #(2.0 * RING_HALF - lead);
    pin_fall = $realtime;
    pix_rst_pin_n = 1'b0;
    take_status(last_edge);
    #(RESET_LENGTH - ($realtime - pin_fall));
    pix_rst_pin_n = 1'b1;
    ring_clocks(RELEASE_CLOCKS);
    status_watch = 1'b0;
    hold_pops = 1'b0;

    packet(WORD_0, '{8'hB0});
    pix_clocks(SETTLE_CLOCKS);

    pixel_reset = 1'b1;
    expected_table = '{8'hB0, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                       8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    if (popped) begin
      expected_table[1] = 8'hA1;
      expected_table[2] = 8'hA2;
      expected_table[3] = 8'hA3;
    end
    expected_statuses = popped ? "done, not ready, done" : "not ready, done";
    read_back = 1'b0;
  endtask

  int passed = 0;
  int failed = 0;

  task automatic report(string trial_name, string pass_text);
    foreach (judged[i]) judged[i] = 1'b0;
    -> judge;
    wait (judged.and() == 1'b1);
    // a ring reset is judged in the cases skewed on the pixel side, a pixel reset in the others
    for (int i = 0; i < CASES; i++) begin
      string name;
      if (i != 0 && pixel_side(skewed_group(i)) == pixel_reset) continue;
      name = $sformatf("%s, %s", trial_name, case_name(i));
      if (problems[i] == "") begin
        $display("%s: %s", name, pass_text);
        passed++;
      end else begin
        $error("%s: %s", name, problems[i]);
        failed++;
      end
    end
  endtask

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "the trials did not end within %0.0f ns", TIME_LIMIT);
  end

  initial begin
    $sdf_annotate(SDF_FILE, fifo_reset_tb);

    for (int with_read = 0; with_read < 2; with_read++) begin
      foreach (LEADS[i]) begin
        ring_reset_trial(LEADS[i], with_read);
        report($sformatf("ring reset %0.2f ns before pix_clk%s", LEADS[i], with_read ? ", read requested" : ""),
               with_read ? "no command, word 0 kept, new byte done, read returned" :
                           "no command, word 0 kept, new byte done");
      end
    end

    for (int popped = 0; popped < 2; popped++) begin
      foreach (LEADS[i]) begin
        pixel_reset_trial(LEADS[i], popped);
        report($sformatf("pixel reset %0.2f ns before ring_clk, %s", LEADS[i],
                         popped ? "after a written packet" : "nothing popped"),
               "queued packet never done, new byte done");
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
