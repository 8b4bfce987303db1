--- a/rtl/inframe_guard.sv
+++ b/rtl/inframe_guard.sv
@@ -1,10 +1,11 @@
 // Every pair in the raster adds L * g to the running load D and takes the
 // slope S off it, and the sign of the new D steps the next pair's gain down,
-// or back up toward the frame gain. The multiply stays out of the loop because
-// stage 6 forms L * gd with the gain of two clocks earlier, and stage 7 makes
-// it exactly L * g by adding zero, one or two shifted copies of L as the last
-// two steps say. The guard's own settings block (ring-domain staging, active
-// copies loaded at frame start, read-back) is kept in this module as well.
+// or back up toward the frame gain once D has fallen below the ramp by the
+// margin. The multiply stays out of the loop because stage 6 forms L * gd with
+// the gain of two clocks earlier, and stage 7 makes it exactly L * g by adding
+// zero, one or two shifted copies of L as the last two steps say. The guard's
+// own settings block (ring-domain staging, active copies loaded at frame
+// start, read-back) is kept in this module as well.
 module inframe_guard
   import morlaix_pkg::*;
 (
@@ -42,6 +43,8 @@
   localparam logic [7:0] ADDR_ENABLE = 8'h20;
   localparam logic [7:0] ADDR_STEP = 8'h21;
   localparam logic [7:0] ADDR_FLOOR = 8'h22;
+  localparam logic [7:0] ADDR_MARGIN = 8'h23;
+  localparam int MARGIN_SHIFT = 24;
 
   localparam logic [1:0] STEP_HOLD = 2'b00;
   localparam logic [1:0] STEP_UP = 2'b01;
@@ -51,6 +54,7 @@
   logic       staged_enable;
   logic [3:0] staged_step;
   logic [7:0] staged_floor;
+  logic [3:0] staged_margin;
 
   always_ff @(posedge ring_clk) begin
     if (cfg_write && cfg_addr == ADDR_ENABLE) begin
@@ -62,6 +66,9 @@
     if (cfg_write && cfg_addr == ADDR_FLOOR) begin
       staged_floor <= cfg_wdata;
     end
+    if (cfg_write && cfg_addr == ADDR_MARGIN) begin
+      staged_margin <= cfg_wdata[3:0];
+    end
   end
 
   // settings read-back
@@ -70,6 +77,7 @@
       ADDR_ENABLE: cfg_rdata = {7'd0, staged_enable};
       ADDR_STEP:   cfg_rdata = {4'd0, staged_step};
       ADDR_FLOOR:  cfg_rdata = staged_floor;
+      ADDR_MARGIN: cfg_rdata = {4'd0, staged_margin};
       default:     cfg_rdata = 8'd0;
     endcase
   end
@@ -78,16 +86,19 @@
   logic       guard_enable;
   logic [3:0] step_setting;
   logic [7:0] floor_steps;
+  logic [3:0] margin_setting;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       guard_enable <= 1'b0;
       step_setting <= 4'd4;
       floor_steps <= 8'd16;
+      margin_setting <= 4'd0;
     end else if (settings_load) begin
       guard_enable <= staged_enable;
       step_setting <= staged_step;
       floor_steps <= staged_floor;
+      margin_setting <= staged_margin;
     end
   end
 
@@ -174,6 +185,18 @@
   assign running_sum = running_load + SUM_WIDTH'(s6_product) + correction_wide + slope_negated;
   assign load_high = !running_sum[SUM_WIDTH-1] && running_sum != '0;
 
+  // stage 7: margin test
+  // D(n+1) + margin is formed beside the running sum, not from it, so the
+  // test adds an adder but no delay. The sum can only wrap when D(n+1) is far
+  // above zero, and there the down step decides.
+  logic [SUM_WIDTH-1:0] margin_offset;
+  logic [SUM_WIDTH-1:0] margin_sum;
+  logic                 load_low;
+
+  assign margin_offset = SUM_WIDTH'(margin_setting) << MARGIN_SHIFT;
+  assign margin_sum = running_load + SUM_WIDTH'(s6_product) + correction_wide + slope_negated + margin_offset;
+  assign load_low = margin_sum[SUM_WIDTH-1] || margin_sum == '0;
+
   // stage 7: next gain
   logic [G:0]   gain_down;
   logic [G:0]   gain_up;
@@ -192,7 +215,7 @@
     if (s6_valid && guard_enable) begin
       if (load_high && down_allowed) begin
         step_taken = STEP_DOWN;
-      end else if (!load_high && up_allowed) begin
+      end else if (!load_high && load_low && up_allowed) begin
         step_taken = STEP_UP;
       end
     end
