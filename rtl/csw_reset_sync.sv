// ============================================================================
// csw_reset_sync.sv
// Reset synchronizer, both edges on the clock
// ============================================================================

module csw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  // Plain flops without a clear, so that the reset enters the domain at a
  // clock edge as well as leaving it. An asynchronous clear would reach the
  // domain's flops at different times within one cycle.
  always_ff @(posedge clk) begin
    stage     <= rst_n_in;
    rst_n_out <= stage;
  end

endmodule
