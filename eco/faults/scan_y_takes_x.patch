deliberate test bug: with scan_mode high the Y threshold register reads as
the X threshold, so a frame filled in scan mode slices Y with X.

--- a/build/v1_1/src/rtl/nefyn_apd.sv
+++ b/build/v1_1/src/rtl/nefyn_apd.sv
@@ -169,7 +169,7 @@
     .pix_data            (pix_data),
     .black_level         (black_level),
     .threshold           (threshold),
-    .threshold_y         (threshold_y),
+    .threshold_y         (scan_mode ? threshold : threshold_y),
     .frame_ready         (frame_ready),
     .frame_bank          (frame_bank),
     .frame_mean          (frame_mean),
