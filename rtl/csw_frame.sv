// ============================================================================
// csw_frame.sv
// Frame phase timer, run state and apply strobe
// ============================================================================

module csw_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_sync,
  input  logic       cfg_apply,
  output logic [2:0] phase,
  output logic       run,
  output logic       apply,
  output logic       sync_error
);

  // Phase counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (frame_sync) begin
      phase <= 3'd1;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Run from the first frame after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (frame_sync) begin
      run <= 1'b1;
    end
  end

  // Realignment error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_error <= 1'b0;
    end else begin
      sync_error <= run && frame_sync && (phase != 3'd0);
    end
  end

  // Phase 0 of a running frame, known a cycle ahead
  logic frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= run && !frame_sync && (phase == 3'd7);
    end
  end

  // The active registers load at the end of this cycle, so the strobe is
  // left combinational from the port to keep the apply in phase 0.
  assign apply = frame_start && cfg_apply;

endmodule
