deliberate test bug: the Y pass slices with the X threshold.

--- a/build/v1_1/src/rtl/apd_decoder.sv
+++ b/build/v1_1/src/rtl/apd_decoder.sv
@@ -394,7 +394,7 @@
       sample_axis   <= tap_axis;
       sample_last   <= tap_index == 8'd255;
       sample_same   <= ~tap_first & (line_base[25:21] == sample_line);
-      sample_excess <= {1'b0, tap_profile} - {1'b0, tap_axis ? threshold_y : threshold};
+      sample_excess <= {1'b0, tap_profile} - {1'b0, tap_axis ? threshold : threshold};
       if (tap_valid) begin
         sample_line <= line_base[25:21];
         line_turn   <= line_base + {5'd0, tap_increment, 1'b0};
