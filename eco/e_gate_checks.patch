--- a/rtl/csw_sram_cell.sv
+++ b/rtl/csw_sram_cell.sv
@@ -42,6 +42,39 @@
   access_is_ce : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) access == ce);
 
   // --------------------------------------------------------------------------
+  // Gated clock checks
+  // --------------------------------------------------------------------------
+
+  // Rising edges of the macro's clock are counted at the gate's output. At
+  // each rising edge of clk, the edges since the one before are judged against
+  // ce and test_enable as they stood then, so these checks never read the
+  // enable flop. The counts are two-state and only their difference is used.
+  int unsigned macro_edges;
+  int unsigned macro_edges_before;
+  logic        judge_access;
+  logic        due_access;
+  logic        due_test;
+
+  always_ff @(posedge sram_clk) begin
+    macro_edges <= macro_edges + 1;
+  end
+
+  always_ff @(posedge clk) begin
+    macro_edges_before <= macro_edges;
+    judge_access       <= (rst_n === 1'b1);
+    due_access         <= ce;
+    due_test           <= test_enable;
+  end
+
+  // Mode func: one edge in a cycle with an access, none without.
+  // Test enable high: one edge in every cycle, in reset as well.
+  always @(posedge clk) begin
+    macro_clock_func : assert (judge_access !== 1'b1 || due_test === 1'b1
+                               || macro_edges - macro_edges_before == 32'(due_access));
+    macro_clock_test : assert (due_test !== 1'b1 || macro_edges - macro_edges_before == 32'd1);
+  end
+
+  // --------------------------------------------------------------------------
   // Macro
   // --------------------------------------------------------------------------
 
