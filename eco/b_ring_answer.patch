Ring answer held across a clk reset: the acknowledge and the not-done flag
leave the clk reset, as the read data always was. An acknowledge that the
ring side may still be taking then holds through the reset, so no second
access and answer follow it, and the answer cannot change while it is taken.

--- a/rtl/csw_ring.sv
+++ b/rtl/csw_ring.sv
@@ -227,21 +227,26 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      armed           <= 1'b0;
-      accessing       <= 1'b0;
-      acknowledge     <= 1'b0;
-      answer_not_done <= 1'b1;
+      armed     <= 1'b0;
+      accessing <= 1'b0;
     end else begin
       if (!request_synced) begin
         armed <= 1'b1;
       end
       accessing <= request_synced && !acknowledge && !accessing;
-      if (accessing) begin
-        acknowledge     <= 1'b1;
-        answer_not_done <= !access_made;
-      end else if (!request_synced) begin
-        acknowledge <= 1'b0;
-      end
+    end
+  end
+
+  // The ring side can be taking an acknowledge through its synchronizer when
+  // the clk domain enters reset, so the acknowledge and the answer are left
+  // out of the reset. The acknowledge then holds until the request falls,
+  // and no second access rewrites the answer meanwhile.
+  always_ff @(posedge clk) begin
+    if (accessing) begin
+      acknowledge     <= 1'b1;
+      answer_not_done <= !access_made;
+    end else if (!request_synced) begin
+      acknowledge <= 1'b0;
     end
   end
 
