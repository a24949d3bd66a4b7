deliberate test bug: the Y threshold is latched one cycle after the frame
start, so a write whose data word moves at edge t misses a start at t + 4.

--- a/build/v1_1/src/rtl/apd_front_end.sv
+++ b/build/v1_1/src/rtl/apd_front_end.sv
@@ -196,20 +196,25 @@
       fill_black_level  <= '0;
       threshold_bank0   <= '0;
       threshold_bank1   <= '0;
-      threshold_y_bank0 <= '0;
-      threshold_y_bank1 <= '0;
     end else if (start_accept) begin
       fill_black_level  <= black_level;
       if (start_bank) begin
         threshold_bank1   <= threshold;
-        threshold_y_bank1 <= threshold_y;
       end else begin
         threshold_bank0   <= threshold;
-        threshold_y_bank0 <= threshold_y;
       end
     end
   end
 
+  logic [0:0] late_start;
+  logic [0:0] late_bank;
+  always_ff @(posedge clk) begin
+    late_start <= {late_start, start_accept};
+    late_bank  <= {late_bank, start_bank};
+    if (late_start[0] & late_bank[0]) threshold_y_bank1 <= threshold_y;
+    if (late_start[0] & ~late_bank[0]) threshold_y_bank0 <= threshold_y;
+  end
+
   assign frame_threshold   = frame_bank ? threshold_bank1 : threshold_bank0;
   assign frame_threshold_y = frame_bank ? threshold_y_bank1 : threshold_y_bank0;
 
