deliberate test bug: the X threshold reaches the latch through three extra
register stages, so a start 1 to 3 edges after a write gives neither the
old nor the new record.

--- a/build/v1_1/src/rtl/apd_front_end.sv
+++ b/build/v1_1/src/rtl/apd_front_end.sv
@@ -191,6 +191,13 @@
     .gated_clock (settings_clock)
   );
 
+  logic [17:0] threshold_stage [3];
+  always_ff @(posedge clk) begin
+    threshold_stage[0] <= threshold;
+    threshold_stage[1] <= threshold_stage[0];
+    threshold_stage[2] <= threshold_stage[1];
+  end
+
   always_ff @(posedge settings_clock or negedge reset_n) begin
     if (!reset_n) begin
       fill_black_level  <= '0;
@@ -201,10 +208,10 @@
     end else if (start_accept) begin
       fill_black_level  <= black_level;
       if (start_bank) begin
-        threshold_bank1   <= threshold;
+        threshold_bank1   <= threshold_stage[2];
         threshold_y_bank1 <= threshold_y;
       end else begin
-        threshold_bank0   <= threshold;
+        threshold_bank0   <= threshold_stage[2];
         threshold_y_bank0 <= threshold_y;
       end
     end
