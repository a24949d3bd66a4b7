deliberate test bug: a read of THRESHOLD_Y returns the X threshold.

--- a/build/v1_1/src/rtl/apd_config.sv
+++ b/build/v1_1/src/rtl/apd_config.sv
@@ -552,7 +552,7 @@
       4'h6:    read_value = {16'd0, dropped};
       4'h7:    read_value = {16'd0, truncated};
       4'h8:    read_value = {23'd0, table_pointer};
-      4'ha:    read_value = {14'd0, threshold_y};
+      4'ha:    read_value = {14'd0, threshold};
       default: read_value = {16'd0, table_memory_read_data};
     endcase
   end
