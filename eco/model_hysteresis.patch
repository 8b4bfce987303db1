--- a/model/morlaix_model.sv
+++ b/model/morlaix_model.sv
@@ -9,6 +9,7 @@
   localparam int CONTROLLER_LENGTH = 1024;
   localparam int GAIN_ITEMS = 207;
   localparam int SET_B_SPLIT = 121;
+  localparam int MARGIN_SHIFT = 30;
 
   // memories
   localparam int MEM_TABLE_W = 0;
@@ -69,6 +70,7 @@
     logic        guard_enable;
     logic [3:0]  guard_step;
     logic [7:0]  guard_floor;
+    logic [3:0]  guard_margin;
   } settings_t;
 
   typedef struct packed {
@@ -119,7 +121,7 @@
       REG_APL_SHIFT: return 8'h07;
       REG_GUARD_ENABLE: return 8'h01;
       REG_GUARD_STEP: return 8'h0F;
-      REG_GUARD_MARGIN: return 8'h00;
+      REG_GUARD_MARGIN: return 8'h0F;
       default: return 8'hFF;
     endcase
   endfunction
@@ -266,6 +268,8 @@
     longint      guard_steps_down;
     longint      guard_steps_up;
     longint      guard_floor_holds;
+    longint      guard_reversals;
+    int          guard_last_step;
     bit          guard_range_error;
 
     // sums of the frame
@@ -287,6 +291,7 @@
         unsure[m][w] = '0;
       end
       foreach (staging_known[a]) staging_known[a] = 0;
+      staging[REG_GUARD_MARGIN] = 0;
       commit_pending = 0;
       commit_refused = 0;
       commit_started = 0;
@@ -441,6 +446,7 @@
       s.guard_enable = staging[REG_GUARD_ENABLE][0];
       s.guard_step = staging[REG_GUARD_STEP][3:0];
       s.guard_floor = staging[REG_GUARD_FLOOR];
+      s.guard_margin = staging[REG_GUARD_MARGIN][3:0];
       return s;
     endfunction
 
@@ -534,6 +540,7 @@
 
     function void ring_reset();
       commit_pending = 0;
+      staging[REG_GUARD_MARGIN] = 0;
       ring_snapshot = '0;
       ring_snapshot_valid = 0;
       ring_total_known = 1;
@@ -578,6 +585,8 @@
       guard_steps_down = 0;
       guard_steps_up = 0;
       guard_floor_holds = 0;
+      guard_reversals = 0;
+      guard_last_step = 0;
       guard_range_error = 0;
       zone_known = 0;
       frame_complete = 0;
@@ -637,6 +646,7 @@
       guard_slope = controller_budget;
       running_load = 0;
       guard_gain = frame_gain;
+      guard_last_step = 0;
       min_gain = frame_gain;
       // A slope changed at this very frame start with RUN low may or may not reach the
       // guard in this frame; the frame's guard results are left unchecked.
@@ -806,13 +816,17 @@
           if (guard_gain - guard_step >= guard_floor) begin
             guard_gain = guard_gain - guard_step;
             guard_steps_down++;
+            if (guard_last_step > 0) guard_reversals++;
+            guard_last_step = -1;
           end else begin
             guard_floor_holds++;
           end
-        end else begin
+        end else if (next_load <= -(longint'(active.guard_margin) <<< MARGIN_SHIFT)) begin
           if (guard_gain + guard_step <= frame_gain) begin
             guard_gain = guard_gain + guard_step;
             guard_steps_up++;
+            if (guard_last_step < 0) guard_reversals++;
+            guard_last_step = 1;
           end
         end
       end
