deliberate test bug: the bench holds back configuration words at random in
the latch-edge stage, so a threshold write no longer moves at its edge.

--- a/build/v1_1/src/tb/nefyn_apd_tb.sv
+++ b/build/v1_1/src/tb/nefyn_apd_tb.sv
@@ -2323,6 +2323,7 @@
     starts[0] = cycle + 600;
     for (int index = 1; index < 8; index++) starts[index] = starts[index - 1] + FRAME_PAIRS;
     latch_either = 1'b1;
+    cfg_gap_percent = 50;
     fork
       begin
         foreach (starts[index]) begin
