deliberate test bug: a dropped start latches its settings into the bank of
the frame that waits for the correlator.

--- a/build/v1_1/src/rtl/apd_front_end.sv
+++ b/build/v1_1/src/rtl/apd_front_end.sv
@@ -198,9 +198,9 @@
       threshold_bank1   <= '0;
       threshold_y_bank0 <= '0;
       threshold_y_bank1 <= '0;
-    end else if (start_accept) begin
+    end else if (start_accept | drop) begin
       fill_black_level  <= black_level;
-      if (start_bank) begin
+      if (drop ? running_bank : start_bank) begin
         threshold_bank1   <= threshold;
         threshold_y_bank1 <= threshold_y;
       end else begin
