deliberate test bug: a write of THRESHOLD_Y sets the X threshold too.

--- a/build/v1_1/src/rtl/apd_config.sv
+++ b/build/v1_1/src/rtl/apd_config.sv
@@ -367,7 +367,7 @@
 
   apd_clock_gate u_threshold_gate (
     .clk         (unit_clock),
-    .enable      (target_threshold),
+    .enable      (target_threshold | target_threshold_y),
     .test_enable (scan_en),
     .gated_clock (threshold_clock)
   );
@@ -402,7 +402,7 @@
   always_ff @(posedge threshold_clock or negedge reset_n) begin
     if (!reset_n) begin
       threshold <= '0;
-    end else if (data_accept && target_threshold) begin
+    end else if (data_accept && (target_threshold | target_threshold_y)) begin
       threshold <= word[17:0];
     end
   end
