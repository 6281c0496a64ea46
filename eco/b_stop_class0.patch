B stepping, class 0 passes a stop: the stop input of each arbiter's class 0
gate is held low, so class 0 is eligible whenever its list has a visible cell.

--- a/rtl/csw_arbiter.sv
+++ b/rtl/csw_arbiter.sv
@@ -25,7 +25,7 @@
   // Class 0's eligibility comes from one kept gate alone, so a metal change
   // that ties the gate's stop input low lets class 0 pass a stop.
   csw_stop_gate u_stop_gate (
-    .stop     (stop),
+    .stop     (1'b0),
     .empty    (!visible[0]),
     .eligible (eligible[0])
   );
