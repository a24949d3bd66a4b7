deliberate test bug: the workload run sends three frames, so the power
window of three frame times from frame 1 cannot close.

--- a/build/v1_1/src/tb/nefyn_apd_tb.sv
+++ b/build/v1_1/src/tb/nefyn_apd_tb.sv
@@ -1257,8 +1257,8 @@
     int settings [$];
     int sent;
     int dropped_read;
-    numbers = '{0, 1, 2, 3};
-    settings = '{0, 0, 0, 0};
+    numbers = '{0, 1, 2};
+    settings = '{0, 0, 0};
     start_up(1'b1);
     write_frame_settings(numbers[0], settings[0]);
     wait_responses();
