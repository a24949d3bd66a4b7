deliberate test bug: the decoder takes the Y threshold of a frame only when
the table is loaded, so a frame after a not-loaded one keeps its Y value.

--- a/build/v1_1/src/rtl/apd_decoder.sv
+++ b/build/v1_1/src/rtl/apd_decoder.sv
@@ -330,7 +330,7 @@
       truncated   <= 1'b0;
     end else if (frame_take) begin
       threshold   <= frame_threshold;
-      threshold_y <= frame_threshold_y;
+      threshold_y <= table_loaded ? frame_threshold_y : threshold_y;
       dropped     <= frame_dropped;
       truncated   <= frame_truncated;
     end
