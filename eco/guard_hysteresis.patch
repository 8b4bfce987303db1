--- a/rtl/guard_settings.sv
+++ b/rtl/guard_settings.sv
@@ -1,9 +1,10 @@
 // Guard settings: ring-domain staging, copies taken at frame start and applied with the loop, and
-// read-back. GUARD_MARGIN (0x23) is reserved here and reads as zero.
+// read-back
 module guard_settings (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       ring_clk,
+  input  logic       ring_rst_n,
 
   input  logic       cfg_write,
   input  logic [7:0] cfg_addr,
@@ -14,7 +15,8 @@
   input  logic       settings_apply,
   output logic       guard_enable,
   output logic [3:0] step_setting,
-  output logic [7:0] floor_steps
+  output logic [7:0] floor_steps,
+  output logic [3:0] margin_setting
 );
 
   localparam logic [7:0] ADDR_ENABLE = 8'h20;
@@ -26,8 +28,15 @@
   logic       staged_enable;
   logic [3:0] staged_step;
   logic [7:0] staged_floor;
+  logic [3:0] staged_margin;
+  logic       ring_reset_last;
 
+  // The margin is the one staged setting that a ring reset clears, so that a host that never
+  // writes it commits zero. It clears in the first ring clock after the reset ends, not when the
+  // reset is asserted: a frame start may still copy a withdrawn commit in the few pixel clocks
+  // that its request takes to fall, and must find the margin as written.
   always_ff @(posedge ring_clk) begin
+    ring_reset_last <= !ring_rst_n;
     if (cfg_write && cfg_addr == ADDR_ENABLE) begin
       staged_enable <= cfg_wdata[0];
     end
@@ -37,6 +46,11 @@
     if (cfg_write && cfg_addr == ADDR_FLOOR) begin
       staged_floor <= cfg_wdata;
     end
+    if (ring_reset_last && ring_rst_n) begin
+      staged_margin <= 4'd0;
+    end else if (cfg_write && cfg_addr == ADDR_MARGIN) begin
+      staged_margin <= cfg_wdata[3:0];
+    end
   end
 
   // read-back
@@ -45,7 +59,7 @@
       ADDR_ENABLE: cfg_rdata = {7'd0, staged_enable};
       ADDR_STEP:   cfg_rdata = {4'd0, staged_step};
       ADDR_FLOOR:  cfg_rdata = staged_floor;
-      ADDR_MARGIN: cfg_rdata = 8'd0;
+      ADDR_MARGIN: cfg_rdata = {4'd0, staged_margin};
       default:     cfg_rdata = 8'd0;
     endcase
   end
@@ -54,16 +68,19 @@
   logic       taken_enable;
   logic [3:0] taken_step;
   logic [7:0] taken_floor;
+  logic [3:0] taken_margin;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       taken_enable <= 1'b0;
       taken_step <= 4'd4;
       taken_floor <= 8'd16;
+      taken_margin <= 4'd0;
     end else if (settings_load) begin
       taken_enable <= staged_enable;
       taken_step <= staged_step;
       taken_floor <= staged_floor;
+      taken_margin <= staged_margin;
     end
   end
 
@@ -74,10 +91,12 @@
       guard_enable <= 1'b0;
       step_setting <= 4'd4;
       floor_steps <= 8'd16;
+      margin_setting <= 4'd0;
     end else if (settings_apply) begin
       guard_enable <= taken_enable;
       step_setting <= taken_step;
       floor_steps <= taken_floor;
+      margin_setting <= taken_margin;
     end
   end
 
--- a/rtl/guard_step.sv
+++ b/rtl/guard_step.sv
@@ -1,4 +1,5 @@
-// Step decision of the guard from the sign of the new running load
+// Step decision of the guard from the new running load D: down while D is above zero, and up once
+// D is at or below -(margin << 30)
 module guard_step
   import morlaix_pkg::*;
 (
@@ -7,14 +8,46 @@
   input  logic [RUNNING_LOAD_BITS-1:0] running_sum,
   input  logic                         down_allowed,
   input  logic                         up_allowed,
+  input  logic [3:0]                   margin,
   output logic                         step_down,
   output logic                         step_up
 );
 
-  logic load_high;
+  localparam int TOP = RUNNING_LOAD_BITS - 1;
+  localparam int MARGIN_SHIFT = 30;
+  localparam int NIBBLE_TOP = MARGIN_SHIFT + 3;
+
+  logic       negative;
+  logic       low_zero;
+  logic       high_zero;
+  logic       load_high;
+  logic       near_zero;
+  logic [4:0] nibble_sum;
+  logic       below_margin;
+
+  assign negative = running_sum[TOP];
+  assign low_zero = running_sum[MARGIN_SHIFT-1:0] == '0;
+  assign high_zero = running_sum[TOP:MARGIN_SHIFT] == '0;
+  assign load_high = !negative && !(high_zero && low_zero);
+
+  // The margin test follows the 54-bit add in the loop, so it is built from reductions and a
+  // 4-bit add instead of a wide compare. Only a D within 16 units below zero (all ones above
+  // NIBBLE_TOP) needs the margin added. Any other negative D is below, and a D of zero or more is
+  // below only when D and the margin are both zero.
+  assign near_zero = &running_sum[TOP:NIBBLE_TOP+1];
+  assign nibble_sum = {1'b0, running_sum[NIBBLE_TOP:MARGIN_SHIFT]} + {1'b0, margin};
+
+  always_comb begin
+    if (near_zero) begin
+      below_margin = !nibble_sum[4] || (nibble_sum == 5'b10000 && low_zero);
+    end else if (negative) begin
+      below_margin = 1'b1;
+    end else begin
+      below_margin = high_zero && low_zero && margin == 4'd0;
+    end
+  end
 
-  assign load_high = !running_sum[RUNNING_LOAD_BITS-1] && running_sum != '0;
   assign step_down = valid && enable && load_high && down_allowed;
-  assign step_up = valid && enable && !load_high && up_allowed;
+  assign step_up = valid && enable && below_margin && up_allowed;
 
 endmodule
--- a/rtl/inframe_guard.sv
+++ b/rtl/inframe_guard.sv
@@ -1,18 +1,19 @@
 // Every pair in the raster adds L * g to the running load D and takes the
 // slope S off it, and the sign of the new D steps the next pair's gain down,
-// or back up toward the frame gain. The multiply stays out of the loop because
-// stage 6 forms L * gd with the gain of two clocks earlier, and stage 7 makes
-// it exactly L * g by adding zero, one or two shifted copies of L as the last
-// two steps say. A frame start acts on the loop when it reaches stage 6, after
-// the last pairs of the ending frame. The settings and the step decision are
-// kept submodules, so that a change to either replaces whole instances in the
-// netlist.
+// or back up toward the frame gain once D has fallen below the ramp by the
+// margin. The multiply stays out of the loop because stage 6 forms L * gd with
+// the gain of two clocks earlier, and stage 7 makes it exactly L * g by adding
+// zero, one or two shifted copies of L as the last two steps say. A frame
+// start acts on the loop when it reaches stage 6, after the last pairs of the
+// ending frame. The settings and the step decision are kept submodules, so
+// that a change to either replaces whole instances in the netlist.
 module inframe_guard
   import morlaix_pkg::*;
 (
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      ring_clk,
+  input  logic                      ring_rst_n,
 
   input  logic                      s5_valid,
   input  logic [PAIR_LOAD_BITS-1:0] s5_load,
@@ -63,11 +64,13 @@
   logic       guard_enable;
   logic [3:0] step_setting;
   logic [7:0] floor_steps;
+  logic [3:0] margin_setting;
 
   guard_settings u_settings (
     .clk            (clk),
     .rst_n          (rst_n),
     .ring_clk       (ring_clk),
+    .ring_rst_n     (ring_rst_n),
     .cfg_write      (cfg_write),
     .cfg_addr       (cfg_addr),
     .cfg_wdata      (cfg_wdata),
@@ -76,7 +79,8 @@
     .settings_apply (s6_frame_start),
     .guard_enable   (guard_enable),
     .step_setting   (step_setting),
-    .floor_steps    (floor_steps)
+    .floor_steps    (floor_steps),
+    .margin_setting (margin_setting)
   );
 
   // S is taken in the frame-start clock, before a commit there reaches the slope. The
@@ -192,6 +196,7 @@
     .running_sum  (running_sum),
     .down_allowed (down_allowed),
     .up_allowed   (up_allowed),
+    .margin       (margin_setting),
     .step_down    (step_down),
     .step_up      (step_up)
   );
--- a/rtl/morlaix.sv
+++ b/rtl/morlaix.sv
@@ -239,6 +239,7 @@
     .clk             (pix_clk),
     .rst_n           (pix_rst_sync_n),
     .ring_clk        (ring_clk),
+    .ring_rst_n      (ring_rst_sync_n),
     .s5_valid        (s5_valid),
     .s5_load         (s5_load),
     .s1_frame_start  (s1_frame_start),
