B stepping, sticky depth flag: ERROR bit 18 (DEPTH) is set at the end of a
link cycle in which link_valid is high and link_count, the count of the
linked cell's output before this link, is 48 or more, so a link onto 47 cells
leaves it and a link onto 48 sets it. A write of 1 to bit 18 of ERROR clears
it, and a link that sets it in the cycle of that write leaves it set, as for
the other ERROR bits. The clk-domain reset clears it and the ring reset does
not. Bit 18 of the write data is captured with bits 17 to 0.

--- a/rtl/almach_csw.sv
+++ b/rtl/almach_csw.sv
@@ -391,6 +391,7 @@
   logic [7:0]                   ev_take;
   logic [7:0]                   ev_drop;
   logic                         ev_parity;
+  logic                         link_deep;
 
   csw_queue #(
     .CLASSES (CLASSES)
@@ -418,7 +419,8 @@
     .ev_link     (ev_link),
     .ev_take     (ev_take),
     .ev_drop     (ev_drop),
-    .ev_parity   (ev_parity)
+    .ev_parity   (ev_parity),
+    .link_deep   (link_deep)
   );
 
   // --------------------------------------------------------------------------
@@ -705,6 +707,7 @@
     .ev_header      (header_fault),
     .ev_parity      (ev_parity),
     .ev_sync        (sync_error),
+    .link_deep      (link_deep),
     .occupancy      (occupancy),
     .threshold      (threshold),
     .weight         (weight)
--- a/rtl/csw_queue.sv
+++ b/rtl/csw_queue.sv
@@ -29,7 +29,8 @@
   output logic [7:0]              ev_link,
   output logic [7:0]              ev_take,
   output logic [7:0]              ev_drop,
-  output logic                    ev_parity
+  output logic                    ev_parity,
+  output logic                    link_deep
 );
 
   localparam int LISTS = 8 * CLASSES;
@@ -281,6 +282,9 @@
 
   assign link_sum = link_count + 9'd1;
 
+  // Depth flag, from the count before this link
+  assign link_deep = link_valid && (link_count >= 9'd48);
+
   // Next-pointer write behind the old tail
   logic        pointer_wen;
   logic [5:0]  pointer_waddr;
--- a/rtl/csw_ring.sv
+++ b/rtl/csw_ring.sv
@@ -25,6 +25,7 @@
   input  logic [7:0]                    ev_header,
   input  logic                          ev_parity,
   input  logic                          ev_sync,
+  input  logic                          link_deep,
   input  logic [7:0][8:0]               occupancy,
   output logic [7:0][8:0]               threshold,
   output logic [7:0][CLASSES-1:0][3:0]  weight
@@ -215,7 +216,7 @@
   logic        accessing;
   logic [7:0]  access_addr;
   logic        access_write;
-  logic [17:0] access_data;
+  logic [18:0] access_data;
   logic [7:0]  access_data_high;
   logic        access_made;
   logic        write_made;
@@ -249,7 +250,7 @@
     if (request_synced && !acknowledge && !accessing) begin
       access_addr      <= packet[1];
       access_write     <= flag_write;
-      access_data      <= {packet[3][1:0], packet[4], packet[5]};
+      access_data      <= {packet[3][2:0], packet[4], packet[5]};
       access_data_high <= packet[2];
     end
     if (access_made) begin
@@ -261,9 +262,11 @@
   // Error status
   // --------------------------------------------------------------------------
 
-  // Header bits 31 to 24 kept apart, bits 23 to 18 read 0
-  logic [17:0] error;
-  logic [17:0] error_clear;
+  // Header bits 31 to 24 kept apart, bits 23 to 19 read 0. Bit 18 takes the
+  // link stage's own strobe rather than a registered event, so it is set at
+  // the end of the link cycle, a cycle ahead of the other bits' events.
+  logic [18:0] error;
+  logic [18:0] error_clear;
   logic [7:0]  error_header;
   logic [7:0]  error_header_clear;
   logic        error_write;
@@ -277,7 +280,7 @@
       error        <= '0;
       error_header <= '0;
     end else begin
-      error        <= (error & ~error_clear) | {ev_sync, ev_parity, ev_drop, ev_fault};
+      error        <= (error & ~error_clear) | {link_deep, ev_sync, ev_parity, ev_drop, ev_fault};
       error_header <= (error_header & ~error_header_clear) | ev_header;
     end
   end
@@ -408,7 +411,7 @@
     read_value = '0;
     case (access_addr) inside
       8'h00:          read_value = ID_VALUE;
-      8'h01:          read_value = {error_header, 6'd0, error};
+      8'h01:          read_value = {error_header, 5'd0, error};
       [8'h10:8'h17]:  read_value = 32'(threshold_shadow[index_low]);
       [8'h18:8'h1F]:  read_value = 32'(occupancy[index_low]);
       [8'h20:8'h5F]:  if (32'(index_low) < CLASSES) read_value = 32'(weight_shadow[index_high][index_low]);
