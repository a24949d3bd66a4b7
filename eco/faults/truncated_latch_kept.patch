deliberate test bug: a start that truncates the running frame does not
latch the settings, so the new frame keeps the cut frame's thresholds.

--- a/build/v1_1/src/rtl/apd_front_end.sv
+++ b/build/v1_1/src/rtl/apd_front_end.sv
@@ -198,7 +198,7 @@
       threshold_bank1   <= '0;
       threshold_y_bank0 <= '0;
       threshold_y_bank1 <= '0;
-    end else if (start_accept) begin
+    end else if (begin_fill) begin
       fill_black_level  <= black_level;
       if (start_bank) begin
         threshold_bank1   <= threshold;
