deliberate test bug: every frame takes the Y threshold latched for bank 0.

--- a/build/v1_1/src/rtl/apd_front_end.sv
+++ b/build/v1_1/src/rtl/apd_front_end.sv
@@ -211,7 +211,7 @@
   end
 
   assign frame_threshold   = frame_bank ? threshold_bank1 : threshold_bank0;
-  assign frame_threshold_y = frame_bank ? threshold_y_bank1 : threshold_y_bank0;
+  assign frame_threshold_y = threshold_y_bank0;
 
   // ----------------------------------------------------------------------------
   // Black-level subtract and pair stage
