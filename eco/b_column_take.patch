Column 1 take spacing: an output of column 1 makes no decision in the cycle
after its take, whose dequeue and head load come one and two cycles later.
A frame_sync at phase 2 otherwise has output 4 take in cycles S and S+2, and
the second take reads the list head before the first take's update.

--- a/rtl/almach_csw.sv
+++ b/rtl/almach_csw.sv
@@ -392,6 +392,7 @@
   logic [7:0]                   ev_drop;
   logic                         ev_parity;
   logic                         link_deep;
+  logic [7:0]                   take_late;
 
   csw_queue #(
     .CLASSES (CLASSES)
@@ -420,7 +421,8 @@
     .ev_take     (ev_take),
     .ev_drop     (ev_drop),
     .ev_parity   (ev_parity),
-    .link_deep   (link_deep)
+    .link_deep   (link_deep),
+    .take_late   (take_late)
   );
 
   // --------------------------------------------------------------------------
@@ -439,9 +441,16 @@
 
   assign next_phase = frame_sync ? 3'd1 : phase_queue + 3'd1;
 
+  // Column 1 dequeues a cycle after its take and loads the list head a cycle
+  // after that, so its outputs make no decision in the cycle after a take,
+  // which would read the old head. Only a frame_sync at phase 2 brings two
+  // decisions of one output that close.
   always_comb begin
     for (int o = 0; o < 8; o++) begin
       decide[o] = (run || frame_sync) && (next_phase == 3'(2 + 2 * (o % 4)));
+      if (o >= 4 && take_late[o]) begin
+        decide[o] = 1'b0;
+      end
     end
   end
 
--- a/rtl/csw_queue.sv
+++ b/rtl/csw_queue.sv
@@ -30,7 +30,8 @@
   output logic [7:0]              ev_take,
   output logic [7:0]              ev_drop,
   output logic                    ev_parity,
-  output logic                    link_deep
+  output logic                    link_deep,
+  output logic [7:0]              take_late
 );
 
   localparam int LISTS = 8 * CLASSES;
@@ -303,7 +304,6 @@
   // Column 0's outputs read their next pointer in the decision cycle, and
   // column 1's in the cycle after, through take_late.
   logic [LISTS-1:0] take_list;
-  logic [7:0]       take_late;
   logic [HALF-1:0]  late_list;
   logic [1:0][7:0]  take_loc;
   logic [1:0][7:0]  read_loc;
@@ -652,6 +652,11 @@
   one_dequeue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(dequeue_early && dequeue_late));
 
+  for (genvar o = 4; o < 8; o++) begin : g_check_late
+    late_take_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      !(take[o] && take_second[o]));
+  end
+
   for (genvar i = 0; i < 8; i++) begin : g_check_input
     free_flag_matches : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
       free_any[i] == (free[i] != 32'd0));
