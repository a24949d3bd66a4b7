deliberate test bug: a write of THRESHOLD leaves the Y threshold unchanged.

--- a/build/v1_1/src/rtl/apd_config.sv
+++ b/build/v1_1/src/rtl/apd_config.sv
@@ -374,7 +374,7 @@
 
   // A THRESHOLD write sets the Y threshold too, so that software that
   // writes one threshold for both axes needs no change.
-  assign threshold_y_enable = target_threshold | target_threshold_y;
+  assign threshold_y_enable = target_threshold_y;
 
   apd_clock_gate u_threshold_y_gate (
     .clk         (unit_clock),
