diff -ruN a/rtl/almach_csw.sv b/rtl/almach_csw.sv
--- a/rtl/almach_csw.sv
+++ b/rtl/almach_csw.sv
@@ -700,6 +700,7 @@
   ) u_ring (
     .ring_clk       (ring_clk),
     .ring_rst_n     (rst_ring_n),
+    .ring_rst_pin_n (ring_rst_n),
     .ring_in        (ring_in),
     .ring_in_valid  (ring_in_valid),
     .ring_in_sop    (ring_in_sop),
diff -ruN a/rtl/csw_ring.sv b/rtl/csw_ring.sv
--- a/rtl/csw_ring.sv
+++ b/rtl/csw_ring.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                          ring_clk,
   input  logic                          ring_rst_n,
+  input  logic                          ring_rst_pin_n,
   input  logic [7:0]                    ring_in,
   input  logic                          ring_in_valid,
   input  logic                          ring_in_sop,
@@ -208,6 +209,17 @@
     .q     (request_synced)
   );
 
+  // The ring_rst_n port itself, not the ring interface's synchronized reset,
+  // so that the clk side sees the ring reset before the ring flops enter it.
+  logic ring_reset_synced_n;
+
+  csw_sync u_ring_reset_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (ring_rst_pin_n),
+    .q     (ring_reset_synced_n)
+  );
+
   // --------------------------------------------------------------------------
   // Handshake
   // --------------------------------------------------------------------------
@@ -230,7 +242,11 @@
       armed     <= 1'b0;
       accessing <= 1'b0;
     end else begin
-      if (!request_synced) begin
+      // No arming while ring_rst_n is low. At power-up the ring node can
+      // raise a request from its power-up state before its own reset acts,
+      // and ring_rst_n is low through that time. A later ring reset alone
+      // leaves an armed clk side as it is.
+      if (!request_synced && ring_reset_synced_n) begin
         armed <= 1'b1;
       end
       accessing <= request_synced && !acknowledge && !accessing;
