deliberate test bug: the decoder takes the Y threshold from the register, not
from the bank latched at the frame's start.

--- a/build/v1_1/src/rtl/apd_front_end.sv
+++ b/build/v1_1/src/rtl/apd_front_end.sv
@@ -211,7 +211,7 @@
   end
 
   assign frame_threshold   = frame_bank ? threshold_bank1 : threshold_bank0;
-  assign frame_threshold_y = frame_bank ? threshold_y_bank1 : threshold_y_bank0;
+  assign frame_threshold_y = threshold_y;
 
   // ----------------------------------------------------------------------------
   // Black-level subtract and pair stage
