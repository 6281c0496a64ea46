// ============================================================================
// e_macro_clock_check.sv
// Cell SRAM clock edges judged at the macro pins
// ============================================================================

// Bound into every cell SRAM macro, so that it reaches the same pins in E's
// RTL and in its flat netlist, where the wrapper's own checks are gone. The
// block's clk, rst_n and scan_en are found upward by the top module's name.

module e_macro_clock_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic macro_clk,
  input logic ce
);

  // --------------------------------------------------------------------------
  // Logic reset as the ports give it
  // --------------------------------------------------------------------------

  // Two flops of clk sample rst_n, and the logic is in reset at every edge
  // at which the second one holds 0.
  logic sampled;
  logic synced;
  int   known_edges = 0;
  bit   shifted = 1'b0;

  always @(posedge clk) begin
    sampled <= rst_n;
    synced  <= sampled;
  end

  // --------------------------------------------------------------------------
  // Edge counts
  // --------------------------------------------------------------------------

  // The macro clock's edges in each clk cycle are judged against ce and
  // scan_en as they stood at the clk edge that opens the cycle. Judging
  // starts once the logic has been in reset for two edges, so that ce is
  // known, and covers reset cycles as well: without an access the macro gets
  // no edge in mode func. After a cycle with scan_en high the flops of a
  // netlist hold shifted values, so mode func is judged again only after the
  // next reset.
  int unsigned edges = 0;
  int unsigned edges_before = 0;
  logic        due_ce;
  logic        due_test;
  bit          judge_func = 1'b0;
  bit          judge_test = 1'b0;
  int          failures = 0;
  int          func_edges = 0;
  int          test_edges = 0;

  always @(posedge macro_clk) begin
    edges <= edges + 1;
  end

  always @(posedge clk) begin
    int unsigned seen;
    seen = edges - edges_before;

    if (judge_test && due_test === 1'b1) begin
      test_edges += seen;
      if (seen != 1) begin
        failures++;
        $error("MACRO CLOCK FAIL %m: %0d edges in a cycle with scan_en high", seen);
      end
    end else if (judge_func) begin
      func_edges += seen;
      if ($isunknown(due_ce) || seen != 32'(due_ce)) begin
        failures++;
        $error("MACRO CLOCK FAIL %m: %0d edges in a cycle with ce %b", seen, due_ce);
      end
    end

    // The reset edge that clears a shifted state is itself judged no more,
    // since ce before it still comes from the shifted flops.
    edges_before <= edges;
    due_ce       <= ce;
    due_test     <= scan_en;
    judge_test   <= known_edges >= 2;
    judge_func   <= known_edges >= 2 && !shifted && scan_en === 1'b0;

    if (synced === 1'b0) begin
      known_edges++;
    end
    if (scan_en !== 1'b0) begin
      shifted = 1'b1;
    end else if (synced === 1'b0 && known_edges >= 2) begin
      shifted = 1'b0;
    end
  end

  final
    $display("MACRO CLOCK %m: %0d edges in func, %0d in test, %0d failures",
             func_edges, test_edges, failures);

endmodule

bind fakeram7_64x256 e_macro_clock_check u_clock_check (
  .clk       (almach_csw.clk),
  .rst_n     (almach_csw.rst_n),
  .scan_en   (almach_csw.scan_en),
  .macro_clk (clk),
  .ce        (ce_in)
);
