Registration after a realignment: grant and mem_full are also registered in
the cycle after an off-phase frame_sync (the cycle in which the SYNC event is
registered), so that frame F's allocations count for the adapters' choice of
their frame N+1 cells.

--- a/rtl/almach_csw.sv
+++ b/rtl/almach_csw.sv
@@ -401,6 +401,7 @@
     .rst_n       (rst_core_n),
     .phase       (phase_queue),
     .run         (run),
+    .realigned   (sync_error),
     .start       (start),
     .dest        (dest),
     .cls         (cls),
--- a/rtl/csw_queue.sv
+++ b/rtl/csw_queue.sv
@@ -10,6 +10,7 @@
   input  logic                    rst_n,
   input  logic [2:0]              phase,
   input  logic                    run,
+  input  logic                    realigned,
   input  logic [7:0]              start,
   input  logic [7:0][2:0]         dest,
   input  logic [7:0][2:0]         cls,
@@ -587,12 +588,16 @@
   // Grants and memory-full
   // --------------------------------------------------------------------------
 
+  // A realignment cuts frame F short of its phase 7, so the values are also
+  // registered in the cycle after an off-phase frame_sync. Otherwise frame
+  // F's allocations would count only from the end of phase 7 of frame N,
+  // after the adapters have chosen their cells of frame N+1.
   always_ff @(posedge clk) begin
     for (int n = 0; n < 8; n++) begin
       if (!rst_n) begin
         grant[n]    <= 1'b0;
         mem_full[n] <= 1'b1;
-      end else if (run && (phase == 3'd7)) begin
+      end else if ((run && (phase == 3'd7)) || realigned) begin
         grant[n]    <= (count[n] < threshold[n]);
         mem_full[n] <= !several(available[n]);
       end
