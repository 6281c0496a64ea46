// ============================================================================
// csw_legal_reset.sv
// Slice with rst_n held low for four cycles
// ============================================================================

module csw_legal_reset (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         frame_sync,
  input  logic         cfg_apply,
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_soc,
  input  logic [255:0] in_data,
  output logic [7:0]   grant,
  output logic [7:0]   mem_full,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_soc,
  output logic [255:0] out_data,
  input  logic [7:0]   stop,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  output logic         ring_out_sop
);

  // A low rst_n is held for the three cycles after it, so that every reset
  // the slice sees lasts the four cycles that the interface requires. Reset
  // sequences that keep the rule pass unchanged.
  logic [1:0] hold;
  logic [3:0] power_up;
  logic       rst_legal_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 2'd3;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  // The prover starts every flop at 0, so the first eight cycles are a
  // reset whatever rst_n does, and both copies leave it in one state.
  always_ff @(posedge clk) begin
    if (!power_up[3]) begin
      power_up <= power_up + 4'd1;
    end
  end

  assign rst_legal_n = rst_n && (hold == 2'd0) && power_up[3];

  almach_csw u_slice (
    .clk            (clk),
    .rst_n          (rst_legal_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frame_sync     (frame_sync),
    .cfg_apply      (cfg_apply),
    .in_valid       (in_valid),
    .in_soc         (in_soc),
    .in_data        (in_data),
    .grant          (grant),
    .mem_full       (mem_full),
    .out_valid      (out_valid),
    .out_soc        (out_soc),
    .out_data       (out_data),
    .stop           (stop),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop)
  );

endmodule
