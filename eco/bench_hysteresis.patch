--- a/tb/morlaix_tb.sv
+++ b/tb/morlaix_tb.sv
@@ -24,6 +24,7 @@
   localparam int PATTERN_WHITE = 1;
   localparam int PATTERN_HALF = 2;
   localparam int PATTERN_PATCHES = 3;
+  localparam int PATTERN_GRILLE = 4;
 
   // ports
   logic        pix_clk;
@@ -182,6 +183,18 @@
 
   always @(negedge pix_rst_n) pix_reset_since_edge = 1;
 
+  // checksum of every output pair, to compare runs on two designs
+  longint unsigned output_checksum;
+  int          output_pairs;
+
+  always @(posedge pix_clk) begin
+    if (vout_de === 1'b1) begin
+      output_checksum = (output_checksum ^ 64'(vout_data) ^ (64'(vout_data >> 64) << 48)) *
+                        64'h0000_0100_0000_01B3;
+      output_pairs++;
+    end
+  end
+
   function automatic void flush_expected();
     expect_cycle = {};
     expect_data = {};
@@ -412,6 +425,7 @@
     case (video_pattern)
       PATTERN_WHITE: return video_code_max;
       PATTERN_HALF: return row < video_rows / 2 ? 10'd0 : 10'(video_code_max);
+      PATTERN_GRILLE: return pair % 2 == 0 ? 10'(video_code_max) : 10'd0;
       PATTERN_PATCHES: begin
         int level = ((pair / 3) * 97 + (row / 2) * 61 + color * 13) % limit;
         return 10'((level + random_range(0, 63)) % limit);
@@ -694,6 +708,7 @@
 
   function automatic settings_t small_raster();
     settings_t s = reset_settings();
+    int margin;
     s.h_active = 64;
     s.v_active = 18;
     s.zone_w = 4;
@@ -706,6 +721,7 @@
     s.guard_enable = 0;
     s.guard_step = step_scaled(4);
     s.guard_floor = 16;
+    if ($value$plusargs("margin=%d", margin)) s.guard_margin = 4'(margin);
     return s;
   endfunction
 
@@ -912,7 +928,7 @@
         error($sformatf("ID read back to back reads %02h", second_back[3]));
     endtask
 
-    task write_settings(settings_t s);
+    task write_settings(settings_t s, input bit margin = 1);
       byte_queue q;
       reg_write_byte(REG_CONTROL, {6'd0, s.dither, s.run});
       q = field_bytes(s.h_active, 2);
@@ -931,7 +947,7 @@
       q.push_back({7'd0, s.guard_enable});
       q.push_back({4'd0, s.guard_step});
       q.push_back(s.guard_floor);
-      q.push_back(8'h00);
+      if (margin) q.push_back({4'd0, s.guard_margin});
       reg_write(REG_GUARD_ENABLE, q);
     endtask
 
@@ -2311,6 +2327,230 @@
       wait_frames(1);
     endtask
 
+    // One-pair grille: even pairs at code 1023 draw 65535 + 65535 + 525 + 0 of current, odd pairs
+    // at code 0 none. With every band gain at 16383, the limit curve (and so the zone gains and
+    // the frame gain) at 16320 and APL_SHIFT 0, an even pair's load is exactly 262,144. The code
+    // curve is a straight line below unity, so that every guard step and the dither show in the
+    // output of code 1023.
+    task load_run(int base, int first, int count, logic [31:0] word,
+                  input logic [31:0] increment = 0);
+      byte_queue q;
+      logic [7:0] status;
+      for (int w = first; w < first + count; w++) begin
+        q = {q, word_bytes(word + increment * (w - first))};
+        if (q.size() >= 256 || w == first + count - 1) begin
+          int address = base + 4 * (w + 1) - q.size();
+          table_write(address, q, status);
+          if (status != STATUS_DONE) error($sformatf("table load at %04h: %s", address,
+                                                     status_name(status)));
+          q = {};
+        end
+      end
+    endtask
+
+    task grille_bring_up(settings_t s, bit margin, realtime reset_width);
+      settings_t idle = s;
+      int white [4] = '{65535, 65535, 525, 0};
+      idle.run = 0;
+      power_up(reset_width);
+      check_register(REG_ID, 1);
+      check_register(REG_GUARD_ENABLE, 4);
+      start_video(s.h_active, s.v_active, 48, 120, 1300, PATTERN_GRILLE, 1023);
+      load_tables(1023);
+      for (int color = 0; color < 4; color++)
+        load_run('h4000 + 'h800 * color, 511, 1,
+                 {16'(white[color]), 16'(current_entry(color, 1022, 0))});
+      load_run('h7000, 0, 256, {16'd128, 16'd0}, 32'd128);
+      load_run('h7400, 0, 128, 32'd16320);
+      load_run('h7400, 128, 128, 32'(GAIN_MAX));
+      load_run('h7800, 0, 135, 32'(GAIN_MAX));
+      load_run('h7800, 135, 72, {16'd16320, 16'd16320});
+      write_settings(idle, margin);
+      wait_quiet(2000.0);
+      commit();
+      wait_applied();
+      wait_quiet(8000.0);
+      write_settings(s, margin);
+      wait_quiet(3000.0);
+      commit();
+      wait_applied();
+      wait_frames(1);
+    endtask
+
+    function settings_t grille_settings();
+      settings_t s = small_raster();
+      s.run = 1;
+      s.guard_enable = 1;
+      s.guard_step = 4;
+      s.guard_floor = 16;
+      s.apl_shift = 0;
+      s.budget = 2_123_366_400;
+      s.guard_margin = 0;
+      return s;
+    endfunction
+
+    // Steps and reversals of the guard step over the next whole frame
+    task grille_frame(string what, output longint reversals);
+      longint steps;
+      int pairs = video_pairs * video_rows;
+      wait_frame_start();
+      #(100.0);
+      steps = model.guard_steps_down + model.guard_steps_up;
+      reversals = model.guard_reversals;
+      wait_frame_end();
+      #(100.0);
+      steps = model.guard_steps_down + model.guard_steps_up - steps;
+      reversals = model.guard_reversals - reversals;
+      note($sformatf("grille, %s: %0d steps and %0d reversals in %0d pairs", what, steps,
+                     reversals, pairs));
+    endtask
+
+    // B stepping: the hysteresis margin on the grille from a random start with GUARD_MARGIN never
+    // written, committed in mid-frame, through both resets, and a ring reset against the frame
+    // start that would apply a commit
+    task test_hysteresis();
+      settings_t s = grille_settings();
+      settings_t idle;
+      longint reversals;
+      int pairs = s.h_active * s.v_active;
+      int applied = 0;
+      grille_bring_up(s, 0, RESET_MIN);
+
+      // margin 0, never written, steps the gain down and up on alternate pairs
+      grille_frame("margin 0", reversals);
+      if (reversals < pairs / 2) error("grille at margin 0: the gain did not reverse on most pairs");
+
+      // margin 2 committed in mid-frame, applied from the next frame start
+      wait_frame_start();
+      #(real'(random_range(400, 1200)) * pix_period);
+      reg_write_byte(REG_GUARD_MARGIN, 8'h02);
+      commit();
+      if ($realtime > next_frame_end_time) error("testbench: the margin commit missed the frame");
+      check_register(REG_GUARD_ENABLE, 4);
+      grille_frame("margin 2", reversals);
+      if (reversals > pairs / 16) error("grille at margin 2: the gain still reverses often");
+
+      // widest margin
+      s.guard_margin = 15;
+      commit_settings(s);
+      wait_applied();
+      grille_frame("margin 15", reversals);
+
+      // A ring reset leaves the margin in use alone and clears the staged one, and a commit
+      // after it without a GUARD_MARGIN write applies 0.
+      s.guard_margin = 2;
+      commit_settings(s);
+      wait_applied();
+      fork
+        begin
+          wait_frame_start();
+          #(5000.0);
+          ring_reset_pulse(RESET_MIN);
+        end
+      join_none
+      grille_frame("margin 2 through a ring reset", reversals);
+      if (reversals > pairs / 16) error("grille: a ring reset changed the margin in use");
+      check_register(REG_GUARD_ENABLE, 4);
+      s.dither = !s.dither;
+      wait_quiet(8000.0);
+      write_settings(s, 0);
+      wait_quiet(3000.0);
+      commit();
+      wait_applied();
+      grille_frame("margin left at 0 by a ring reset", reversals);
+      if (reversals < pairs / 2) error("grille: the staged margin outlived a ring reset");
+
+      // A pixel reset clears the margin in use and keeps the staged one, which the restart
+      // commits without writing it again.
+      s.guard_margin = 2;
+      commit_settings(s);
+      wait_applied();
+      pixel_reset_pulse(RESET_MIN);
+      idle = s;
+      idle.run = 0;
+      load_run('h7800, 0, 135, 32'(GAIN_MAX));
+      load_run('h7800, 135, 72, {16'd16320, 16'd16320});
+      wait_quiet(8000.0);
+      write_settings(idle, 0);
+      wait_quiet(3000.0);
+      commit();
+      wait_applied();
+      wait_quiet(8000.0);
+      write_settings(s, 0);
+      wait_quiet(3000.0);
+      commit();
+      wait_applied();
+      wait_frames(1);
+      grille_frame("margin 2 kept through a pixel reset", reversals);
+      if (reversals > pairs / 16) error("grille: a pixel reset cleared the staged margin");
+
+      // Ring reset a few ns either side of the frame start that applies a commit, all before
+      // the clock that copies it: the commit takes effect whole or not at all, and the staged
+      // margin then reads 0.
+      for (int trial = 0; trial < 6; trial++) begin
+        realtime offset = real'(6 * trial - 22) - 0.3;
+        int mark;
+        s.dither = !model.active.dither;
+        s.guard_margin = model.active.guard_margin == 4'd3 ? 4'd6 : 4'd3;
+        wait_frame_start();
+        #(1500.0);
+        write_settings(s);
+        commit();
+        wait_frame_end();
+        mark = frames_begun;
+        commit_window_end = next_frame_start_time + 1000.0;
+        #(next_frame_start_time + offset - $realtime);
+        ring_rst_n = 0;
+        wait (frames_begun != mark);
+        #(300.0);
+        if (alternative != null) alternative.ring_reset();
+        model.ring_reset();
+        @(negedge ring_clk);
+        ring_rst_n = 1;
+        if (snapshot_due != 0) snapshot_due = $realtime + 600.0;
+        check_register(REG_GUARD_ENABLE, 4);
+        wait (alternative == null);
+        if (model.active.dither == s.dither) begin
+          note($sformatf("ring reset %0.1f ns from the frame start: the commit took effect whole",
+                         offset));
+          applied++;
+        end else begin
+          note($sformatf("ring reset %0.1f ns from the frame start: the commit was withdrawn",
+                         offset));
+        end
+        wait_frames(1);
+      end
+      if (applied == 0 || applied == 6) error("testbench: the ring resets did not meet both outcomes");
+      check_snapshot();
+    endtask
+
+    // B stepping: a host written for the base never writes GUARD_MARGIN, from a random start
+    task test_legacy();
+      settings_t s = grille_settings();
+      longint reversals;
+      int pairs = s.h_active * s.v_active;
+      grille_bring_up(s, 0, RESET_MIN);
+      grille_frame("legacy", reversals);
+      if (reversals < pairs / 2) error("grille without a margin write: a margin acted");
+
+      // a margin written, then a ring reset, then a commit of other settings alone
+      wait_quiet(8000.0);
+      reg_write_byte(REG_GUARD_MARGIN, 8'h07);
+      check_register(REG_GUARD_ENABLE, 4);
+      wait_quiet(8000.0);
+      ring_reset_pulse(RESET_MIN);
+      check_register(REG_GUARD_ENABLE, 4);
+      s.dither = 1;
+      wait_quiet(8000.0);
+      write_settings(s, 0);
+      wait_quiet(3000.0);
+      commit();
+      wait_applied();
+      grille_frame("after a ring reset", reversals);
+      if (reversals < pairs / 2) error("grille after a ring reset: the margin written before it acted");
+      check_snapshot();
+    endtask
+
     // short run for unknown control outputs after reset
     task test_xcheck();
       settings_t s = small_raster();
@@ -2683,6 +2923,8 @@
     pixel_reset_change_time = 0;
     last_frame_start_time = 0;
     frame_starts = 0;
+    output_checksum = 64'hCBF2_9CE4_8422_2325;
+    output_pairs = 0;
     snapshot_due = 0;
     commit_window_end = 0;
     unknown_reports = 0;
@@ -2759,6 +3001,8 @@
         tests.test_early_frame_start_settings();
       end
       "xcheck": tests.test_xcheck();
+      "hysteresis": tests.test_hysteresis();
+      "legacy": tests.test_legacy();
       "short_rows": tests.test_short_rows();
       "early_frame_start_guard": tests.test_early_frame_start_guard();
       "early_frame_start_settings": tests.test_early_frame_start_settings();
@@ -2775,6 +3019,7 @@
     #(200.0);
     errors += host.errors;
     if (first_latency >= 0) $display("FIGURE latency_clocks %0d", first_latency);
+    $display("output checksum %016h over %0d pairs", output_checksum, output_pairs);
     $display("pairs in %0d out %0d, frames %0d, controller runs %0d, overruns %0d, ring packets %0d",
              pairs_in, pairs_out, frame_starts, model.completions, model.overruns, host.packets);
     if (errors == 0) $display("BENCH PASS");
