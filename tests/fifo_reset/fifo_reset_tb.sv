// Table FIFO and table port under a ring reset alone, with skew on the pixel side's pointer reset
`timescale 1ns/1ps
module fifo_reset_tb;

  localparam realtime PIX_HALF = 6.009;
  localparam realtime RING_HALF = 25.0;
  localparam realtime RING_PHASE = 3.7;
  localparam realtime RESET_LENGTH = 300.0;
  localparam realtime WATCH_AFTER = 1000.0;
  localparam realtime SKEW = 0.3;
  localparam int SETTLE_CLOCKS = 40;

  // The skew sits on the reset pin of the write pointer's synchronizer (fifo_reset.sdf).
  localparam string SDF_FILE = "tests/fifo_reset/fifo_reset.sdf";

  // time from the ring reset's fall to the next rising edge of pix_clk
  localparam realtime LEADS [8] = '{0.05, 0.1, 0.2, 0.25, 0.3, 0.35, 0.5, 1.0};

  // code-curve word 0 (byte address 0x7000), as the FIFO carries it
  localparam logic [13:0] WORD_ADDR = 14'h3000;
  localparam logic [7:0] FIRST_WORD [4] = '{8'hA0, 8'hA1, 8'hA2, 8'hA3};
  localparam logic [7:0] SECOND_BYTE = 8'hB0;

  // pins and resets
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pix_rst_pin_n;
  logic ring_rst_pin_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic fifo_rst_async_n;
  logic pix_rst_n;
  logic ring_fifo_rst_n;
  logic pix_fifo_rst_n;

  // ring side of the FIFO
  logic        push;
  logic [13:0] push_addr;
  logic [7:0]  push_data;
  logic        full;
  logic        settled;
  logic        refusal;

  // pixel side
  logic        pop;
  logic        refuse;
  logic        not_empty;
  logic [13:0] entry_addr;
  logic [7:0]  entry_data;
  logic        table_window;
  logic        read_pending;
  logic        read_wait;
  logic [11:0] read_word;
  logic        read_issue;
  logic        read_closed;
  logic        tbl_valid;
  logic        tbl_write;
  logic [13:0] tbl_addr;
  logic [7:0]  tbl_wdata;

  always #(PIX_HALF) pix_clk = ~pix_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // resets as the ring node takes them
  assign fifo_rst_async_n = pix_rst_pin_n & ring_rst_pin_n;

  reset_sync u_pix_rst_sync (
    .clk         (pix_clk),
    .async_rst_n (pix_rst_pin_n),
    .test_mode   (test_mode),
    .rst_n       (pix_rst_n)
  );

  reset_sync u_sync_fifo_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (fifo_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (ring_fifo_rst_n)
  );

  reset_sync u_sync_fifo_pix_reset (
    .clk         (pix_clk),
    .async_rst_n (fifo_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (pix_fifo_rst_n)
  );

  // Ports connect by name, so the bench follows the port lists as they are.
  ring_table_fifo u_table_fifo (.*);

  ring_table_port u_table_port (
    .clk            (pix_clk),
    .rst_n          (pix_rst_n),
    .fifo_not_empty (not_empty),
    .fifo_addr      (entry_addr),
    .fifo_data      (entry_data),
    .fifo_pop       (pop),
    .fifo_refuse    (refuse),
    .*
  );

  // Stand-in for the table read's pixel side: a request seen in the pixel domain, and a word
  // two clocks after the read goes out.
  logic request_seen;
  logic [1:0] read_return;

  assign read_pending = request_seen & ~read_wait;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_wait <= 1'b0;
      read_return <= 2'b00;
    end else begin
      read_return <= {read_return[0], tbl_valid & ~tbl_write};
      if (read_issue) begin
        read_wait <= 1'b1;
      end else if (read_return[1]) begin
        read_wait <= 1'b0;
      end
    end
  end

  // code-curve bytes written by the port
  logic [7:0] table_bytes [4];

  always @(posedge pix_clk) begin
    if (tbl_valid === 1'b1 && tbl_write === 1'b1 && tbl_addr[13:2] == WORD_ADDR[13:2])
      table_bytes[tbl_addr[1:0]] <= tbl_wdata;
  end

  // commands, pops and read hand-offs from the reset on
  bit      watching;
  int      leaks;
  string   first_leak;

  always @(posedge pix_clk) begin
    if (watching) begin
      if (tbl_valid !== 1'b0 || pop !== 1'b0 || read_issue !== 1'b0 || read_closed !== 1'b0) begin
        if (leaks == 0)
          first_leak = $sformatf("at %0.3f ns: tbl_valid %b tbl_write %b tbl_addr %h tbl_wdata %h pop %b read_issue %b read_closed %b",
                                 $realtime, tbl_valid, tbl_write, tbl_addr, tbl_wdata, pop, read_issue,
                                 read_closed);
        leaks++;
      end
    end
  end

  // arrival of the pointer reset at the read pointer and at the write pointer's synchronizer
  realtime pointer_reset_time;
  realtime sync_reset_time;

  always @(negedge pix_fifo_rst_n) pointer_reset_time = $realtime;
  always @(negedge u_table_fifo.u_sync_write_pointer.rst_n) sync_reset_time = $realtime;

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
    request_seen = 1'b0;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    #(17.0);
    pix_rst_pin_n = 1'b1;
    ring_clocks(4);
  endtask

  // one packet's bytes into the FIFO, then wait until it has drained as its status byte would
  task automatic packet(logic [13:0] address, logic [7:0] bytes [$], output bit done);
    bit refused = 0;
    int wait_clocks = 0;
    foreach (bytes[i]) begin
      push = 1'b1;
      push_addr = address + 14'(i);
      push_data = bytes[i];
      @(posedge ring_clk);
      refused |= refusal;
      @(negedge ring_clk);
    end
    push = 1'b0;
    do begin
      @(posedge ring_clk);
      refused |= refusal;
      wait_clocks++;
    end while (!settled && wait_clocks < 50);
    done = settled && !refused;
  endtask

  // Load word 0 and then byte 0, drain, and let ring_rst_n fall alone lead ns before a rising
  // edge of pix_clk. With a read, a request reaches the pixel side just before the reset.
  task automatic trial(realtime lead, bit with_read, output bit pass, output string why);
    bit first_done;
    bit second_done;
    realtime rise_time;
    logic [7:0] expected [4];
    logic [7:0] word [$];

    power_up();
    foreach (table_bytes[i]) table_bytes[i] = 8'h00;
    word = '{FIRST_WORD[0], FIRST_WORD[1], FIRST_WORD[2], FIRST_WORD[3]};
    packet(WORD_ADDR, word, first_done);
    word = '{SECOND_BYTE};
    packet(WORD_ADDR, word, second_done);
    pix_clocks(SETTLE_CLOCKS);
    expected = '{SECOND_BYTE, FIRST_WORD[1], FIRST_WORD[2], FIRST_WORD[3]};

    pass = 0;
    if (!first_done || !second_done) begin
      why = $sformatf("packets not done (%b, %b)", first_done, second_done);
      return;
    end
    if (u_table_fifo.write_bin != 4'd5 || u_table_fifo.read_bin != 4'd5) begin
      why = $sformatf("pointers at %0d and %0d, not 5", u_table_fifo.write_bin, u_table_fifo.read_bin);
      return;
    end
    if (table_bytes != expected) begin
      why = $sformatf("word 0 holds %h %h %h %h before the reset", table_bytes[0], table_bytes[1],
                      table_bytes[2], table_bytes[3]);
      return;
    end

    // the reset, placed against the pixel clock
    @(posedge pix_clk);
    if (with_read) request_seen <= 1'b1;
    rise_time = $realtime + 2.0 * PIX_HALF;
    #(rise_time - lead - $realtime);
    leaks = 0;
    watching = 1;
    ring_rst_pin_n = 1'b0;
    if (with_read) begin
      repeat (3) @(posedge pix_clk);
      request_seen <= 1'b0;
    end
    #(RESET_LENGTH);
    ring_rst_pin_n = 1'b1;
    #(WATCH_AFTER);
    watching = 0;

    if (sync_reset_time - pointer_reset_time < SKEW - 0.001 || sync_reset_time - pointer_reset_time > SKEW + 0.001) begin
      why = $sformatf("the synchronizer's reset came %0.3f ns after the read pointer's, not %0.1f",
                      sync_reset_time - pointer_reset_time, SKEW);
    end else if (leaks != 0) begin
      why = $sformatf("%0d commands left the pixel side, the first %s; word 0 then holds %h %h %h %h",
                      leaks, first_leak, table_bytes[0], table_bytes[1], table_bytes[2], table_bytes[3]);
    end else if (table_bytes != expected) begin
      why = $sformatf("word 0 holds %h %h %h %h after the reset", table_bytes[0], table_bytes[1],
                      table_bytes[2], table_bytes[3]);
    end else begin
      why = $sformatf("reset skew %0.3f ns, no command", sync_reset_time - pointer_reset_time);
      pass = 1;
    end
  endtask

  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    $sdf_annotate(SDF_FILE, fifo_reset_tb);
    watching = 0;
    table_window = 1'b1;
    read_word = 12'h000;
    for (int with_read = 0; with_read < 2; with_read++) begin
      foreach (LEADS[i]) begin
        bit pass;
        string why;
        string name;
        name = $sformatf("ring reset %0.2f ns before pix_clk%s", LEADS[i],
                         with_read ? ", read requested" : "");
        trial(LEADS[i], with_read, pass, why);
        if (pass) begin
          $display("%s: %s", name, why);
          passed++;
        end else begin
          $error("%s: %s", name, why);
          failed++;
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
