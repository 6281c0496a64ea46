Ring answer held across a clk reset: the not-done flag leaves the clk reset,
and no access starts after a clk reset until the request has been seen low,
so the answer cannot change while the ring side can still take an
acknowledge from before the reset.

--- a/rtl/csw_ring.sv
+++ b/rtl/csw_ring.sv
@@ -225,26 +225,35 @@
   assign access_made = accessing && armed && run;
   assign write_made  = access_made && access_write;
 
+  // A clk reset clears the acknowledge while the ring side may still take
+  // it through its synchronizer, so the answer is left out of the reset and
+  // no access starts until the request has been seen low. The ring side has
+  // then taken the answer or timed out, and the next answer is written with
+  // its own acknowledge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      armed           <= 1'b0;
-      accessing       <= 1'b0;
-      acknowledge     <= 1'b0;
-      answer_not_done <= 1'b1;
+      armed       <= 1'b0;
+      accessing   <= 1'b0;
+      acknowledge <= 1'b0;
     end else begin
       if (!request_synced) begin
         armed <= 1'b1;
       end
-      accessing <= request_synced && !acknowledge && !accessing;
+      accessing <= request_synced && armed && !acknowledge && !accessing;
       if (accessing) begin
-        acknowledge     <= 1'b1;
-        answer_not_done <= !access_made;
+        acknowledge <= 1'b1;
       end else if (!request_synced) begin
         acknowledge <= 1'b0;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (accessing) begin
+      answer_not_done <= !access_made;
+    end
+  end
+
   // Address and data are stable while the request is high.
   always_ff @(posedge clk) begin
     if (request_synced && !acknowledge && !accessing) begin
