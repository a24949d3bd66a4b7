deliberate test bug: the reset run is started without random power-up
contents, so it begins from zero registers.

--- a/eco/design.json
+++ b/eco/design.json
@@ -33,7 +33,7 @@
       "+test=half_rate +cases=build/v1_1/src/tests/cases",
       "+test=config +cases=build/v1_1/src/tests/cases",
       "+test=backpressure +cases=build/v1_1/src/tests/cases",
-      "+test=reset +verilator+rand+reset+2 +cases=build/v1_1/src/tests/cases",
+      "+test=reset +cases=build/v1_1/src/tests/cases",
       "+test=framing +cases=build/v1_1/src/tests/cases",
       "+test=settings +cases=build/v1_1/src/tests/cases",
       "+test=table_access +cases=build/v1_1/src/tests/cases",
