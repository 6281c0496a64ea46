// =============================================================================
// csw_reset_sync_check.sv  --  reset synchronizer output moves on its clock only
// =============================================================================

module csw_reset_sync_check (
  input logic clk,
  input logic rst_n_out
);

  realtime last_edge;
  int      changes;

  initial begin
    last_edge = -1.0;
    changes = 0;
  end

  always @(posedge clk)
    last_edge = $realtime;

  // The flop updates in the NBA region of the edge's time step, after the
  // edge has been recorded above, so a change at any other time is an
  // asynchronous path from the reset pin. Time 0 holds only the simulator's
  // own start values.
  always @(rst_n_out) begin
    changes++;
    reset_output_on_clock_edge : assert ($realtime == 0.0 || $realtime == last_edge)
      else $error("RESET EDGE FAIL %m: rst_n_out changed to %b at %0.3f ns, last clock edge %0.3f ns",
                  rst_n_out, $realtime, last_edge);
  end

  final
    $display("RESET EDGES %m: %0d changes of rst_n_out", changes);

endmodule

bind csw_reset_sync csw_reset_sync_check u_edge_check (
  .clk       (clk),
  .rst_n_out (rst_n_out)
);
