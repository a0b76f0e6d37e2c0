--- a/rtl/pec_lane_apply.sv
+++ b/rtl/pec_lane_apply.sv
@@ -30,10 +30,11 @@
   // ---------------------------------------------------------------------------
   // Shift and clamp
   // ---------------------------------------------------------------------------
-  // The three fraction bits of the shift are dropped, which truncates it
-  // towards minus infinity.
+  // Bit 2 of the shift enters as a carry, which rounds half up. The shift
+  // is not added to 4 first, because that sum wraps in eight bits for 124 to
+  // 127.
   for (genvar i = 0; i < 8; i++) begin : g_pixel
-    assign adjusted[i] = {2'd0, pixel[i]} + {{2{shift[i][7]}}, shift[i][7:3]};
+    assign adjusted[i] = {2'd0, pixel[i]} + {{2{shift[i][7]}}, shift[i][7:3]} + {6'd0, shift[i][2]};
 
     assign corrected[i] = !is_edge[i]     ? pixel[i]
                         : adjusted[i][6] ? 5'd0
