--- a/model/morlaix_model.sv
+++ b/model/morlaix_model.sv
@@ -58,6 +58,7 @@
   typedef struct packed {
     logic        run;
     logic        dither;
+    logic        vs_low;
     logic [9:0]  h_active;
     logic [10:0] v_active;
     logic [7:0]  zone_w;
@@ -115,7 +116,7 @@
   // Bits of each staging byte that hold a field; the rest is not defined.
   function automatic byte unsigned register_mask(int address);
     case (address)
-      REG_CONTROL: return 8'h03;
+      REG_CONTROL: return 8'h07;
       REG_H_ACTIVE + 1: return 8'h03;
       REG_V_ACTIVE + 1: return 8'h07;
       REG_APL_SHIFT: return 8'h07;
@@ -243,6 +244,7 @@
     int          completions;
     int          overruns;
     snapshot_t   snapshot;
+    bit          snapshot_busy;
     bit          snapshot_min_known;
     bit          snapshot_total_known;
     bit          check_unknown;
@@ -250,6 +252,7 @@
 
     // stage 1 counters
     bit          vs_last;
+    bit          vs_low_in_use;
     bit          de_last;
     int          row;
     int          pair;
@@ -305,6 +308,7 @@
       pixel_reset();
       pixel_in_reset = 0;
       snapshot = '0;
+      snapshot_busy = 0;
     endfunction
 
     function morlaix_model clone();
@@ -433,6 +437,7 @@
       settings_t s;
       s.run = staging[REG_CONTROL][0];
       s.dither = staging[REG_CONTROL][1];
+      s.vs_low = staging[REG_CONTROL][2];
       s.h_active = {staging[REG_H_ACTIVE + 1][1:0], staging[REG_H_ACTIVE]};
       s.v_active = {staging[REG_V_ACTIVE + 1][2:0], staging[REG_V_ACTIVE]};
       s.zone_w = staging[REG_ZONE_W];
@@ -532,6 +537,7 @@
 
     // The ring domain has copied the latest snapshot.
     function void snapshot_crossed();
+      snapshot_busy = 0;
       ring_snapshot = snapshot;
       ring_snapshot_valid = 1;
       ring_total_known = snapshot_total_known;
@@ -569,6 +575,8 @@
       completions = 0;
       overruns = 0;
       vs_last = 0;
+      vs_low_in_use = 0;
+      snapshot_busy = 0;
       de_last = 0;
       row = 0;
       pair = 0;
@@ -609,6 +617,7 @@
 
     function void frame_start();
       bit apply = commit_pending && !hold_commit;
+      bit take = !snapshot_busy;
       longint slope_before;
       hold_commit = 0;
 
@@ -621,9 +630,11 @@
         overruns++;
       end
 
-      // the just ended frame
-      snapshot.min_gain = min_gain;
-      snapshot_min_known = guard_known && frame_open;
+      // the just ended frame, unless the last snapshot is still crossing
+      if (take) begin
+        snapshot.min_gain = min_gain;
+        snapshot_min_known = guard_known && frame_open;
+      end
 
       if (apply) begin
         active = commit_value;
@@ -659,12 +670,15 @@
       row_cached = -1;
       lines = 0;
 
-      snapshot.frame_count = frame_count;
-      snapshot.frame_gain = frame_gain;
-      snapshot.frame_total = last_total;
-      snapshot.overrun = last_overrun;
-      snapshot.gain_set = gain_set;
-      snapshot_total_known = total_known;
+      if (take) begin
+        snapshot.frame_count = frame_count;
+        snapshot.frame_gain = frame_gain;
+        snapshot.frame_total = last_total;
+        snapshot.overrun = last_overrun;
+        snapshot.gain_set = gain_set;
+        snapshot_total_known = total_known;
+        snapshot_busy = 1;
+      end
     endfunction
 
     function void load_row_gains(int y);
@@ -739,10 +753,16 @@
       return result;
     endfunction
 
+    // Whether the sample vs of vin_vs makes a frame start.
+    function bit frame_edge(bit vs);
+      return vs_low_in_use ? !vs && vs_last : vs && !vs_last;
+    endfunction
+
     // One pixel clock as stage 1 sees it; returns the expected output pair.
     // ok is low when the output depends on a table entry that is not known.
     function logic [79:0] pixel_clock(bit de, bit vs, logic [79:0] data, output bit ok);
       logic [79:0] result = '0;
+      bit start;
       ok = 1;
 
       // A last row shorter than H_ACTIVE ends the frame at its last pair, which is known
@@ -751,7 +771,11 @@
       if (frame_end_due && !de) frame_end();
       frame_end_due = 0;
 
-      if (vs && !vs_last) frame_start();
+      // The input stage takes a polarity that a frame start applies one clock later, since
+      // the active copy is loaded in the clock after that frame start.
+      start = frame_edge(vs);
+      vs_low_in_use = active.vs_low;
+      if (start) frame_start();
       vs_last = vs;
 
       if (running) run_clock++;
