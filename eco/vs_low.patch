--- a/rtl/morlaix.sv
+++ b/rtl/morlaix.sv
@@ -54,6 +54,7 @@
   // active settings, pixel domain
   logic                  set_run;
   logic                  set_dither;
+  logic                  set_vs_low;
   logic [PAIR_BITS-1:0]  set_h_active;
   logic [ROW_BITS-1:0]   set_v_active;
   logic [PITCH_BITS-1:0] set_zone_w;
@@ -151,6 +152,7 @@
     .vin_hs           (vin_hs),
     .vin_vs           (vin_vs),
     .vin_data         (vin_data),
+    .set_vs_low       (set_vs_low),
     .set_h_active     (set_h_active),
     .set_v_active     (set_v_active),
     .set_zone_w       (set_zone_w),
@@ -357,6 +359,7 @@
     .settings_load    (settings_load),
     .set_run          (set_run),
     .set_dither       (set_dither),
+    .set_vs_low       (set_vs_low),
     .set_h_active     (set_h_active),
     .set_v_active     (set_v_active),
     .set_zone_w       (set_zone_w),
--- a/rtl/ring_active.sv
+++ b/rtl/ring_active.sv
@@ -11,6 +11,7 @@
 
   input  logic                  stage_run,
   input  logic                  stage_dither,
+  input  logic                  stage_vs_low,
   input  logic [PAIR_BITS-1:0]  stage_h_active,
   input  logic [ROW_BITS-1:0]   stage_v_active,
   input  logic [PITCH_BITS-1:0] stage_zone_w,
@@ -23,6 +24,7 @@
 
   output logic                  set_run,
   output logic                  set_dither,
+  output logic                  set_vs_low,
   output logic [PAIR_BITS-1:0]  set_h_active,
   output logic [ROW_BITS-1:0]   set_v_active,
   output logic [PITCH_BITS-1:0] set_zone_w,
@@ -76,4 +78,9 @@
     end
   end
 
+  // No asynchronous reset here, since the metal-only change puts VS_LOW on a spare flop, which
+  // has none. The gate runs while the reset is asserted, and the gated data input clears the flop
+  // at the first clock.
+  always_ff @(posedge settings_clk) set_vs_low <= stage_vs_low & rst_n;
+
 endmodule
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -24,6 +24,7 @@
   output logic                  settings_load,
   output logic                  set_run,
   output logic                  set_dither,
+  output logic                  set_vs_low,
   output logic [PAIR_BITS-1:0]  set_h_active,
   output logic [ROW_BITS-1:0]   set_v_active,
   output logic [PITCH_BITS-1:0] set_zone_w,
@@ -81,6 +82,7 @@
   // staging registers
   logic                  stage_run;
   logic                  stage_dither;
+  logic                  stage_vs_low;
   logic [PAIR_BITS-1:0]  stage_h_active;
   logic [ROW_BITS-1:0]   stage_v_active;
   logic [PITCH_BITS-1:0] stage_zone_w;
@@ -206,6 +208,7 @@
     .commit_busy        (commit_busy),
     .stage_run          (stage_run),
     .stage_dither       (stage_dither),
+    .stage_vs_low       (stage_vs_low),
     .stage_h_active     (stage_h_active),
     .stage_v_active     (stage_v_active),
     .stage_zone_w       (stage_zone_w),
@@ -247,6 +250,7 @@
     .settings_load    (settings_load),
     .stage_run        (stage_run),
     .stage_dither     (stage_dither),
+    .stage_vs_low     (stage_vs_low),
     .stage_h_active   (stage_h_active),
     .stage_v_active   (stage_v_active),
     .stage_zone_w     (stage_zone_w),
@@ -258,6 +262,7 @@
     .stage_budget     (stage_budget),
     .set_run          (set_run),
     .set_dither       (set_dither),
+    .set_vs_low       (set_vs_low),
     .set_h_active     (set_h_active),
     .set_v_active     (set_v_active),
     .set_zone_w       (set_zone_w),
--- a/rtl/ring_settings.sv
+++ b/rtl/ring_settings.sv
@@ -31,6 +31,7 @@
   // staging registers
   output logic                  stage_run,
   output logic                  stage_dither,
+  output logic                  stage_vs_low,
   output logic [PAIR_BITS-1:0]  stage_h_active,
   output logic [ROW_BITS-1:0]   stage_v_active,
   output logic [PITCH_BITS-1:0] stage_zone_w,
@@ -127,6 +128,7 @@
       8'h01: begin
         stage_run <= reg_wdata[0];
         stage_dither <= reg_wdata[1];
+        stage_vs_low <= reg_wdata[2];
       end
       8'h04: stage_h_active[7:0] <= reg_wdata;
       8'h05: stage_h_active[PAIR_BITS-1:8] <= reg_wdata[PAIR_BITS-9:0];
@@ -179,7 +181,7 @@
   always_comb begin
     case (reg_addr)
       8'h00: reg_rdata = ID_VALUE;
-      8'h01: reg_rdata = {6'b000000, stage_dither, stage_run};
+      8'h01: reg_rdata = {5'b00000, stage_vs_low, stage_dither, stage_run};
       8'h02: reg_rdata = {5'b00000, ~pix_ready, commit_refused, commit_busy};
       8'h04: reg_rdata = stage_h_active[7:0];
       8'h05: reg_rdata = 8'(stage_h_active[PAIR_BITS-1:8]);
--- a/rtl/video_in.sv
+++ b/rtl/video_in.sv
@@ -14,6 +14,7 @@
   input  logic                  vin_vs,
   input  logic [79:0]           vin_data,
 
+  input  logic                  set_vs_low,
   input  logic [PAIR_BITS-1:0]  set_h_active,
   input  logic [ROW_BITS-1:0]   set_v_active,
   input  logic [PITCH_BITS-1:0] set_zone_w,
@@ -102,7 +103,7 @@
       s1_de <= vin_de;
       s1_hs <= vin_hs;
       s1_vs <= vin_vs;
-      s1_frame_start <= vin_vs & ~s1_vs;
+      s1_frame_start <= set_vs_low ? (~vin_vs & s1_vs) : (vin_vs & ~s1_vs);
       line_open <= line_open_next;
       s1_valid <= valid_next;
       s1_pair <= pair_next;
