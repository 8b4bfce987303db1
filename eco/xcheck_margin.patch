--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -177,6 +177,9 @@
     send('{8'h18, 8'h00, 8'h0C, 8'h00, 8'h01, 8'h02, 8'h00});
     send('{8'h18, 8'h00, 8'h10, 8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
     send('{8'h18, 8'h00, 8'h20, 8'h00, 8'h04, 8'h10, 8'h00});
+    // a legal raster and the guard without GUARD_MARGIN, as a host written for the base does
+    send('{8'h18, 8'h00, 8'h04, 8'hC0, 8'h03, 8'h38, 8'h04, 8'h3C, 8'h78, 8'h00});
+    send('{8'h18, 8'h00, 8'h20, 8'h01, 8'h04, 8'h10, 8'h00});
     send('{8'h18, 8'h00, 8'h01, 8'h01, 8'h00});
     send('{8'h18, 8'h00, 8'h02, 8'h00, 8'h00});
     while (!host_restart) begin
@@ -246,6 +249,24 @@
     end
   end
 
+  // margin applied by that commit
+  bit margin_loaded = 1'b0;
+  int margin_checked = 0;
+  int margin_wrong = 0;
+
+  always @(negedge pix_clk) begin
+    if (margin_loaded) begin
+      margin_checked++;
+      if (dut.u_guard.u_settings.margin_setting !== 4'd0) begin
+        margin_wrong++;
+        if (margin_wrong <= MAX_PRINTED)
+          $display("%0.1f ns: margin_setting is %b after the commit", $realtime,
+                   dut.u_guard.u_settings.margin_setting);
+      end
+    end
+    if (dut.u_guard.settings_load === 1'b1) margin_loaded = 1'b1;
+  end
+
 `ifdef CLOCK_PROBES
   // Clock gate outputs and SRAM clock pins, listed by the probe script. Each is sampled a quarter
   // period after both edges of its own clock, because an unknown enable shows only while the
@@ -329,6 +350,13 @@
 `else
     $display("clock probes: none included");
 `endif
+    if (margin_checked > 0 && margin_wrong == 0) begin
+      $display("margin_setting 0 in every clock after the commit (%0d)", margin_checked);
+      passed++;
+    end else begin
+      $error("margin_setting not 0 in %0d of %0d clocks after the commit", margin_wrong, margin_checked);
+      failed++;
+    end
     $display("checked %0d pixel and %0d ring clocks", pix_checked, ring_checked);
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
