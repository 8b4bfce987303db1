--- a/rtl/pixel_scaler.sv
+++ b/rtl/pixel_scaler.sv
@@ -254,8 +254,9 @@
   logic [3:0]  dv_b;
   logic [79:0] scaled;
 
-  assign dv_a = stage_dither[10] ? DITHER_MATRIX[dither_row[10]][dither_column[10]] : 4'd8;
-  assign dv_b = stage_dither[10] ? DITHER_MATRIX[dither_row[10]][dither_column[10] + 1'b1] : 4'd8;
+  // matrix read transposed, column first
+  assign dv_a = stage_dither[10] ? DITHER_MATRIX[dither_column[10]][dither_row[10]] : 4'd8;
+  assign dv_b = stage_dither[10] ? DITHER_MATRIX[dither_column[10] + 1'b1][dither_row[10]] : 4'd8;
 
   for (genvar s = 0; s < SUBPIXELS; s++) begin : g_subpixel
     logic [31:0] word;
