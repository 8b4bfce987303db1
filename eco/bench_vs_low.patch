--- a/tb/morlaix_tb.sv
+++ b/tb/morlaix_tb.sv
@@ -26,6 +26,12 @@
   localparam int PATTERN_PATCHES = 3;
   localparam int PATTERN_GRILLE = 4;
 
+  // sync pulse widths. The wide pulse ends in the blanking after row 2 of the small raster,
+  // where a frame started on the other edge would begin.
+  localparam int SYNC_NARROW = 6;
+  localparam int SYNC_WIDE = 436;
+  localparam int SYNC_SINGLE = 1;
+
   // ports
   logic        pix_clk;
   logic        pix_rst_n;
@@ -176,6 +182,7 @@
   int          pixel_reset_changes;
   realtime     last_frame_start_time;
   int          frame_starts;
+  int          close_frame_starts;
   realtime     snapshot_due;
   realtime     commit_window_end;
   int          unknown_reports;
@@ -206,7 +213,7 @@
   // pixel side: model, expected pairs and output checks
   always @(posedge pix_clk) begin
     bit in_reset;
-    bit vs_rise;
+    bit frame_edge;
     logic [79:0] expected;
     logic [79:0] other;
     bit ok;
@@ -233,8 +240,8 @@
 
     // model
     if (!in_reset && pix_live >= 3 && model != null) begin
-      vs_rise = vin_vs && !model.vs_last;
-      if (vs_rise) begin
+      frame_edge = model.frame_edge(vin_vs);
+      if (frame_edge) begin
         if (model.commit_pending && $realtime < commit_window_end && alternative == null) begin
           alternative = model.clone();
           alternative.hold_commit = 1;
@@ -243,9 +250,11 @@
           alternative_other_ok = 1;
           note("commit close to frame start: both outcomes followed");
         end
+        if ($realtime - last_frame_start_time < 100.0 * pix_period) close_frame_starts++;
         last_frame_start_time = $realtime;
         frame_starts++;
-        snapshot_due = $realtime + 1000.0;
+        // a snapshot taken while the last one is crossing is dropped
+        if (!model.snapshot_busy) snapshot_due = $realtime + 1000.0;
       end
       expected = model.pixel_clock(vin_de, vin_vs, vin_data, ok);
       other = expected;
@@ -284,6 +293,7 @@
     end
     if (snapshot_due != 0 && $realtime >= snapshot_due && model != null) begin
       model.snapshot_crossed();
+      if (alternative != null) alternative.snapshot_crossed();
       snapshot_due = 0;
     end
 
@@ -400,6 +410,10 @@
   int          video_hblank;
   int          video_front;
   int          video_back;
+  int          video_vs_width;
+  int          frame_vs_width;
+  int          video_sync_left;
+  bit          video_vs_low;
   int          video_pattern;
   int          video_code_min;
   int          video_code_max;
@@ -412,11 +426,15 @@
   int          frames_ended;
   int          lines_ended;
 
-  task automatic video_clock(bit de, bit hs, bit vs, logic [79:0] data);
+  // The sync pulse lasts frame_vs_width clocks from the first of the frame, into the lines if
+  // it is that wide. A change of video_vs_low shows at the next clock.
+  task automatic video_clock(bit de, bit hs, bit first, logic [79:0] data);
     @(negedge pix_clk);
+    if (first) video_sync_left = frame_vs_width;
     vin_de = de;
     vin_hs = hs;
-    vin_vs = vs;
+    vin_vs = (video_sync_left > 0) ^ video_vs_low;
+    if (video_sync_left > 0) video_sync_left--;
     vin_data = data;
   endtask
 
@@ -466,13 +484,14 @@
     frame_short_phase = video_short_phase;
     frame_cut_row = video_cut_row;
     frame_cut_pairs = video_cut_pairs;
+    frame_vs_width = video_vs_width;
     video_running = 1;
     for (int row = 0; row < frame_rows; row++) clocks += row_pairs(row) + video_hblank;
     next_frame_start_time = $realtime + pix_period;
     next_frame_end_time = $realtime + real'(clocks) * pix_period;
     video_clock(0, 0, 1, blank_data());
     frames_begun++;
-    for (int i = 1; i < video_front; i++) video_clock(0, 0, i < 6, blank_data());
+    for (int i = 1; i < video_front; i++) video_clock(0, 0, 0, blank_data());
     for (int row = 0; row < frame_rows; row++) begin
       int pairs = row_pairs(row);
       video_in_line = 1;
@@ -930,7 +949,7 @@
 
     task write_settings(settings_t s, input bit margin = 1);
       byte_queue q;
-      reg_write_byte(REG_CONTROL, {6'd0, s.dither, s.run});
+      reg_write_byte(REG_CONTROL, {5'd0, s.vs_low, s.dither, s.run});
       q = field_bytes(s.h_active, 2);
       q = {q, field_bytes(s.v_active, 2)};
       q.push_back(s.zone_w);
@@ -1210,10 +1229,10 @@
 
     // Reset, load the tables with RUN low and the video running, commit the settings with
     // RUN still low so that the guard slope is settled, then commit RUN.
-    task bring_up(settings_t s, int code_max);
+    task bring_up(settings_t s, int code_max, input realtime reset_width = 300.0);
       settings_t idle = s;
       idle.run = 0;
-      power_up(300.0);
+      power_up(reset_width);
       check_register(REG_ID, 1);
       start_video(s.h_active, s.v_active, 48, 120, 1300, PATTERN_PATCHES, code_max);
       load_tables(code_max);
@@ -2577,6 +2596,8 @@
       measure = 0;
       test_mode = 0;
       host.idle_gap = 1;
+      video_vs_low = 0;
+      video_vs_width = SYNC_NARROW;
       video_pattern = PATTERN_RANDOM;
       video_code_min = 0;
       video_short_pairs = 0;
@@ -3116,6 +3137,370 @@
       end
     endtask
 
+    // ------------------------------------------------------------------
+    // S-A1: the sync polarity (VS_LOW)
+
+    function settings_t polarity_settings(bit low);
+      settings_t s = small_raster();
+      s.run = 1;
+      s.dither = 1;
+      s.guard_enable = 1;
+      s.budget = gain_scaled(600_000_000);
+      s.vs_low = low;
+      return s;
+    endfunction
+
+    // The source switches in the vertical blanking after the controller has completed, so that
+    // a switch that starts a frame cuts no run short.
+    task switch_source(bit low);
+      wait_frame_end();
+      #(real'(CONTROLLER_LENGTH + 100) * pix_period);
+      video_vs_low = low;
+    endtask
+
+    // the host's order: RUN low, the source, VS_LOW, then RUN
+    task change_polarity(settings_t s, bit low);
+      settings_t idle = s;
+      idle.run = 0;
+      commit_settings(idle);
+      wait_applied();
+      switch_source(low);
+      idle.vs_low = low;
+      s.vs_low = low;
+      commit_settings(idle);
+      wait_applied();
+      commit_settings(s);
+      wait_applied();
+    endtask
+
+    // frame starts on the falling edge from power-up, then on the rising edge
+    task test_vs_low_edges();
+      settings_t s = polarity_settings(1);
+      video_vs_low = 1;
+      video_vs_width = SYNC_WIDE;
+      bring_up(s, 255);
+      wait_frames(2);
+      check_snapshot();
+      check_register(REG_CONTROL, 1);
+      change_polarity(s, 0);
+      wait_frames(2);
+      check_snapshot();
+      check_register(REG_CONTROL, 1);
+    endtask
+
+    // VS_LOW changed both ways with RUN low, committed before the source switches and after.
+    // A commit made first is applied at the start of a wide pulse, and its frame is cut at the
+    // end of the pulse among the lines. RUN is set after each change to show the edge in use.
+    task test_vs_low_change_idle();
+      settings_t s = polarity_settings(0);
+      settings_t idle;
+      video_vs_width = SYNC_WIDE;
+      bring_up(s, 255);
+      idle = s;
+      idle.run = 0;
+      commit_settings(idle);
+      wait_applied();
+      for (int change = 0; change < 4; change++) begin
+        bit source_first = change >= 2;
+        idle.vs_low = !idle.vs_low;
+        s.vs_low = idle.vs_low;
+        if (source_first) switch_source(idle.vs_low);
+        commit_settings(idle);
+        wait_applied();
+        if (!source_first) switch_source(idle.vs_low);
+        wait_frames(1);
+        check_snapshot();
+        check_register(REG_CONTROL, 1);
+        commit_settings(s);
+        wait_applied();
+        wait_frames(1);
+        check_snapshot();
+        commit_settings(idle);
+        wait_applied();
+      end
+    endtask
+
+    // VS_LOW changed both ways with RUN high and the narrow pulse. A commit made before the
+    // source switches is followed by a second frame start at the end of the same pulse, and the
+    // snapshot of that empty frame is dropped. A switch made first starts a frame itself.
+    task test_vs_low_change_run();
+      settings_t s = polarity_settings(0);
+      int close;
+      bring_up(s, 255);
+      wait_frames(1);
+      check_snapshot();
+      for (int change = 0; change < 4; change++) begin
+        bit source_first = change >= 2;
+        s.vs_low = !s.vs_low;
+        close = close_frame_starts;
+        if (source_first) switch_source(s.vs_low);
+        commit_settings(s);
+        wait_applied();
+        check_snapshot();
+        if (!source_first) begin
+          if (close_frame_starts != close + 1)
+            error("testbench: no second frame start at the end of the pulse that applied VS_LOW");
+          switch_source(s.vs_low);
+        end
+        wait_frames(2);
+        check_snapshot();
+      end
+    endtask
+
+    // VS_LOW changed both ways with RUN high on a sync pulse one clock wide, committed while the
+    // source still has the old polarity, so that the pulse's leading edge is the frame start that
+    // applies it. The trailing edge comes in the next clock, when the input stage still reads the
+    // old polarity, so it starts no frame, and until the source switches each frame starts a clock
+    // after its pulse.
+    task test_vs_low_one_clock();
+      settings_t s = polarity_settings(0);
+      int close;
+      video_vs_width = SYNC_SINGLE;
+      bring_up(s, 255);
+      wait_frames(1);
+      check_snapshot();
+      for (int change = 0; change < 2; change++) begin
+        s.vs_low = !s.vs_low;
+        close = close_frame_starts;
+        commit_settings(s);
+        wait_applied();
+        if (close_frame_starts != close)
+          error("testbench: the one-clock pulse that applied VS_LOW started a second frame");
+        check_snapshot();
+        wait_frames(2);
+        check_snapshot();
+        switch_source(s.vs_low);
+        wait_frames(2);
+        check_snapshot();
+        check_register(REG_CONTROL, 1);
+      end
+    endtask
+
+    // CONTROL bit 2 reads back, bits 7 to 3 read 0. With RUN low and no tables the edge in use
+    // shows in the frame count: FC commits VS_LOW at a rising edge, and the falling edge of the
+    // same pulse starts another frame.
+    task test_vs_low_readback();
+      settings_t s = small_raster();
+      logic [7:0] patterns [8] = '{8'h04, 8'hFF, 8'hF8, 8'hFB, 8'h07, 8'h00, 8'hFC, 8'h03};
+      int close;
+      power_up(RESET_MIN);
+      check_register(REG_ID, 1);
+      // read-back
+      foreach (patterns[k]) begin
+        reg_write_byte(REG_CONTROL, patterns[k]);
+        check_register(REG_CONTROL, 1);
+        check_register(REG_ID, 3);
+      end
+
+      // committed with bits 7 to 3 set
+      start_video(s.h_active, s.v_active, 48, 120, 1300, PATTERN_RANDOM, 1023);
+      wait_frames(1);
+      write_settings(s);
+      reg_write_byte(REG_CONTROL, 8'hFC);
+      wait_quiet(3000.0);
+      close = close_frame_starts;
+      commit();
+      wait_applied();
+      check_snapshot();
+      if (close_frame_starts != close + 1)
+        error("testbench: no second frame start at the end of the pulse that applied VS_LOW");
+      wait_frames(2);
+      check_snapshot();
+
+      reg_write_byte(REG_CONTROL, 8'hF8);
+      check_register(REG_ID, 3);
+      wait_quiet(3000.0);
+      commit();
+      wait_applied();
+      wait_frames(2);
+      check_snapshot();
+    endtask
+
+    // VS_LOW staged alone and in refused commits, on the wide pulse: the polarity stays
+    task test_vs_low_refused();
+      settings_t s = polarity_settings(0);
+      settings_t bad;
+      video_vs_width = SYNC_WIDE;
+      bring_up(s, 255);
+
+      // staged alone
+      wait_quiet(8000.0);
+      reg_write_byte(REG_CONTROL, {5'd0, 1'b1, s.dither, s.run});
+      check_register(REG_CONTROL, 1);
+      wait_frames(2);
+      check_snapshot();
+
+      // refused commits
+      for (int k = 0; k < 2; k++) begin
+        bad = s;
+        bad.vs_low = 1;
+        if (k == 0) bad.h_active = 0;
+        else bad.v_active = 19;
+        wait_quiet(4000.0);
+        write_settings(bad);
+        commit(ACCEPT_REFUSED);
+        check_register(REG_COMMIT, 1);
+        check_register(REG_CONTROL, 1);
+        wait_frames(2);
+        check_snapshot();
+      end
+
+      wait_quiet(4000.0);
+      write_settings(s);
+      commit();
+      wait_applied();
+      wait_frames(1);
+      check_snapshot();
+    endtask
+
+    // Pixel resets with VS_LOW in use, alone and in mid-traffic. Frames start on the rising
+    // edge until the restart commits VS_LOW again, and the staged bit is kept.
+    task test_vs_low_reset_pixel();
+      settings_t s = polarity_settings(1);
+      byte_queue values;
+      byte_queue packet;
+      byte_queue back;
+      logic [7:0] status;
+      logic [7:0] expected;
+      bit complete;
+      bit ok;
+      video_vs_low = 1;
+      video_vs_width = SYNC_WIDE;
+      bring_up(s, 255);
+      wait_frames(1);
+      check_snapshot();
+
+      // alone, CONTROL read at edge 0
+      wait_frame_end();
+      #(300.0 * pix_period);
+      expected = model.register_byte(REG_CONTROL, ok);
+      packet = '{8'h10, 8'h00, 8'(REG_CONTROL), 8'h00, 8'h00};
+      release_packet(0, 0, packet, back, complete);
+      if (!complete || back[4] !== STATUS_DONE || back[3] !== expected)
+        error($sformatf("CONTROL read at edge 0 after a pixel reset: %s, %02h, expected %02h",
+                        complete ? status_name(back[4]) : "lost", back[3], expected));
+      wait_frames(2);
+      check_snapshot();
+      restart(s);
+      wait_frames(1);
+      check_snapshot();
+
+      // mid-traffic, table read at once
+      fork
+        pixel_reset_mid_line(5000.0);
+      join_none
+      wait (!pix_rst_n);
+      table_read('h7000, 4, values, status, ACCEPT_NOT_READY);
+      commit(ACCEPT_NOT_READY);
+      check_register(REG_CONTROL, 1);
+      wait (pix_rst_n);
+      @(negedge ring_clk);
+      table_read('h7000, 4, values, status, ACCEPT_DONE, 1);
+      check_register(REG_CONTROL, 1);
+      check_register(REG_COMMIT, 1);
+      wait_frames(2);
+      check_snapshot();
+      restart(s);
+      wait_frames(1);
+      check_snapshot();
+    endtask
+
+    // ring resets with a VS_LOW commit pending
+    task test_vs_low_reset_ring();
+      settings_t s = polarity_settings(0);
+      settings_t idle;
+      video_vs_width = SYNC_WIDE;
+      bring_up(s, 255);
+
+      // request up: withdrawn, the polarity stays
+      s.vs_low = 1;
+      wait_quiet(8000.0);
+      write_settings(s);
+      wait_quiet(6000.0);
+      commit();
+      check_register(REG_COMMIT, 1);
+      #(real'(random_range(0, 1500)));
+      ring_reset_pulse(RESET_MIN);
+      #(200.0);
+      check_register(REG_COMMIT, 1);
+      check_register(REG_CONTROL, 1);
+      wait_frames(2);
+      check_snapshot();
+
+      // acknowledge up: applied
+      idle = s;
+      idle.run = 0;
+      idle.vs_low = 0;
+      commit_settings(idle);
+      wait_applied();
+      idle.vs_low = 1;
+      commit_settings(idle);
+      wait_frame_start();
+      #(real'(random_range(1, 8)) * pix_period);
+      ring_reset_pulse(RESET_MIN);
+      #(1000.0);
+      check_register(REG_COMMIT, 1);
+      check_register(REG_CONTROL, 1);
+      if (!model.active.vs_low) error("testbench: VS_LOW was not applied before the ring reset");
+      switch_source(1);
+      commit_settings(s);
+      wait_applied();
+      wait_frames(1);
+      check_snapshot();
+    endtask
+
+    // Both resets at their minimum length with VS_LOW in use. The active bit has no
+    // asynchronous reset and clears at the first pix_clk edge of the reset.
+    task test_vs_low_resets_min();
+      settings_t s = polarity_settings(1);
+      byte_queue values;
+      logic [7:0] status;
+      video_vs_low = 1;
+      video_vs_width = SYNC_WIDE;
+      bring_up(s, 255, RESET_MIN);
+      wait_frames(1);
+      check_snapshot();
+
+      // together, in mid-traffic
+      wait_line_end();
+      wait (video_in_line);
+      #(real'(video_pairs - 8) * pix_period);
+      @(negedge ring_clk);
+      ring_reset_assert();
+      pixel_reset_assert();
+      #(RESET_MIN);
+      ring_reset_release();
+      pixel_reset_release();
+      reg_read(REG_CONTROL, 1, values, ACCEPT_DONE, 1);
+      table_read('h7000, 4, values, status, ACCEPT_DONE, 1);
+      check_register(REG_COMMIT, 1);
+      wait_frames(2);
+      check_snapshot();
+      restart(s);
+      wait_frames(1);
+      check_snapshot();
+
+      // the pixel reset alone
+      pixel_reset_mid_line(RESET_MIN);
+      @(negedge ring_clk);
+      table_read('h7000 + 4, 4, values, status, ACCEPT_DONE, 1);
+      check_register(REG_CONTROL, 1);
+      wait_frames(2);
+      check_snapshot();
+      restart(s);
+      wait_frames(1);
+      check_snapshot();
+
+      // the ring reset alone
+      wait_frame_start();
+      #(3000.0);
+      @(negedge ring_clk);
+      ring_reset_pulse(RESET_MIN);
+      reg_read(REG_CONTROL, 1, values, ACCEPT_DONE, 1);
+      wait_frames(2);
+      check_snapshot();
+    endtask
+
   endclass
 
   // ------------------------------------------------------------------
@@ -3124,6 +3509,8 @@
   initial begin
     realtime watchdog_ns;
     bench tests;
+    string test_names [$];
+    int from;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     rng_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) << 20) ^ longint'(seed);
@@ -3157,6 +3544,7 @@
     pixel_reset_change_time = 0;
     last_frame_start_time = 0;
     frame_starts = 0;
+    close_frame_starts = 0;
     output_checksum = 64'hCBF2_9CE4_8422_2325;
     output_pairs = 0;
     snapshot_due = 0;
@@ -3189,6 +3577,10 @@
     video_hblank = 48;
     video_front = 120;
     video_back = 1300;
+    video_vs_width = SYNC_NARROW;
+    frame_vs_width = SYNC_NARROW;
+    video_sync_left = 0;
+    video_vs_low = 0;
     next_frame_start_time = 0;
     next_frame_end_time = 0;
     foreach (control_history[i]) control_history[i] = '0;
@@ -3197,7 +3589,15 @@
     $display("test %s seed %0d pix_clk %0.3f ns ring phase %0.2f ns", test_name, seed, pix_period,
              ring_phase);
 
-    watchdog_ns = 6.0e6;
+    // +test=A,B runs A, then B from a power-up
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i < test_name.len() && test_name[i] != ",") continue;
+      test_names.push_back(test_name.substr(from, i - 1));
+      from = i + 1;
+    end
+
+    watchdog_ns = 6.0e6 * test_names.size();
     fork
       video_loop();
       begin
@@ -3207,48 +3607,60 @@
       end
     join_none
 
-    case (test_name)
-      "workload": tests.test_workload();
-      "guard": begin
-        tests.test_guard();
-        tests.start_over();
-        tests.test_early_frame_start_guard();
-      end
-      "window": begin
-        tests.test_window();
-        tests.start_over();
-        tests.test_table_write_behind_run_low();
-      end
-      "controller": tests.test_controller();
-      "raster": begin
-        tests.test_raster();
-        tests.start_over();
-        tests.test_short_packet_before_table_read();
-      end
-      "reset_ring": begin
-        tests.test_reset_ring();
-        tests.start_over();
-        tests.test_ring_reset_after_table_writes();
-      end
-      "reset_pixel": tests.test_reset_pixel();
-      "resets": tests.test_resets();
-      "powerup": tests.test_powerup();
-      "commit": begin
-        tests.test_commit();
-        tests.start_over();
-        tests.test_early_frame_start_settings();
-      end
-      "xcheck": tests.test_xcheck();
-      "hysteresis": tests.test_hysteresis();
-      "legacy": tests.test_legacy();
-      "short_rows": tests.test_short_rows();
-      "early_frame_start_guard": tests.test_early_frame_start_guard();
-      "early_frame_start_settings": tests.test_early_frame_start_settings();
-      "short_packet_before_table_read": tests.test_short_packet_before_table_read();
-      "ring_reset_after_table_writes": tests.test_ring_reset_after_table_writes();
-      "table_write_behind_run_low": tests.test_table_write_behind_run_low();
-      default: error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_names[t]) begin
+      if (t > 0) tests.start_over();
+      case (test_names[t])
+        "workload": tests.test_workload();
+        "guard": begin
+          tests.test_guard();
+          tests.start_over();
+          tests.test_early_frame_start_guard();
+        end
+        "window": begin
+          tests.test_window();
+          tests.start_over();
+          tests.test_table_write_behind_run_low();
+        end
+        "controller": tests.test_controller();
+        "raster": begin
+          tests.test_raster();
+          tests.start_over();
+          tests.test_short_packet_before_table_read();
+        end
+        "reset_ring": begin
+          tests.test_reset_ring();
+          tests.start_over();
+          tests.test_ring_reset_after_table_writes();
+        end
+        "reset_pixel": tests.test_reset_pixel();
+        "resets": tests.test_resets();
+        "powerup": tests.test_powerup();
+        "commit": begin
+          tests.test_commit();
+          tests.start_over();
+          tests.test_early_frame_start_settings();
+        end
+        "xcheck": tests.test_xcheck();
+        "hysteresis": tests.test_hysteresis();
+        "legacy": tests.test_legacy();
+        "short_rows": tests.test_short_rows();
+        "early_frame_start_guard": tests.test_early_frame_start_guard();
+        "early_frame_start_settings": tests.test_early_frame_start_settings();
+        "short_packet_before_table_read": tests.test_short_packet_before_table_read();
+        "ring_reset_after_table_writes": tests.test_ring_reset_after_table_writes();
+        "table_write_behind_run_low": tests.test_table_write_behind_run_low();
+        "vs_low_edges": tests.test_vs_low_edges();
+        "vs_low_change_idle": tests.test_vs_low_change_idle();
+        "vs_low_change_run": tests.test_vs_low_change_run();
+        "vs_low_one_clock": tests.test_vs_low_one_clock();
+        "vs_low_readback": tests.test_vs_low_readback();
+        "vs_low_refused": tests.test_vs_low_refused();
+        "vs_low_reset_pixel": tests.test_vs_low_reset_pixel();
+        "vs_low_reset_ring": tests.test_vs_low_reset_ring();
+        "vs_low_resets_min": tests.test_vs_low_resets_min();
+        default: error($sformatf("unknown test %s", test_names[t]));
+      endcase
+    end
     finish_run();
   end
 
