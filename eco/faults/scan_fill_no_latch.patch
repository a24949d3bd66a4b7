deliberate test bug: a frame filled with scan_mode high latches no
thresholds, so it keeps those of the frame whose profiles its bank holds.

diff -ru a/rtl/apd_front_end.sv b/rtl/apd_front_end.sv
--- a/build/v1_1/src/rtl/apd_front_end.sv
+++ b/build/v1_1/src/rtl/apd_front_end.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        reset_n,
   input  logic        scan_en,
+  input  logic        scan_mode,
 
   // Pixel port
   input  logic        pix_valid,
@@ -200,7 +201,8 @@
       threshold_y_bank1 <= '0;
     end else if (start_accept) begin
       fill_black_level  <= black_level;
-      if (start_bank) begin
+      if (scan_mode) begin
+      end else if (start_bank) begin
         threshold_bank1   <= threshold;
         threshold_y_bank1 <= threshold_y;
       end else begin
diff -ru a/rtl/nefyn_apd.sv b/rtl/nefyn_apd.sv
--- a/build/v1_1/src/rtl/nefyn_apd.sv
+++ b/build/v1_1/src/rtl/nefyn_apd.sv
@@ -164,6 +164,7 @@
     .clk                 (clk),
     .reset_n             (reset_n),
     .scan_en             (gate_test_enable),
+    .scan_mode           (scan_mode),
     .pix_valid           (pix_valid),
     .pix_sof             (pix_sof),
     .pix_data            (pix_data),
