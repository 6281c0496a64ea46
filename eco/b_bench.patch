B stepping testbench: the twelve sign-off runs read the B vectors, which the
cycle model makes with its B switch (tests/cases/b_cases.py). Runs b_stop and
b_ring carry the B meeting points: class 0 in rounds where stop rises or
falls, and the DEPTH flag at 47 and 48 cells, with a dequeue, against a
clear, a drop and both resets. The testbench itself is unchanged.

--- a/design.json
+++ b/design.json
@@ -34,14 +34,14 @@
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=weights",
-      "+test=stop",
-      "+test=memfull",
-      "+test=framing",
-      "+test=ring",
-      "+test=reset",
-      "+test=ring_reset",
-      "+test=column",
-      "+test=stream",
-      "+test=model_check"
+      "+test=b_workload",
+      "+test=b_latency",
+      "+test=b_weights",
+      "+test=b_stop",
+      "+test=b_memfull",
+      "+test=b_framing",
+      "+test=b_ring",
+      "+test=b_reset",
+      "+test=b_ring_reset",
+      "+test=b_column",
+      "+test=b_stream",
+      "+test=b_model_check"
     ]
