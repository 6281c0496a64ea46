// ============================================================================
// csw_stop_gate.sv
// Class 0 stop mask as one kept kit gate
// ============================================================================

module csw_stop_gate (
  input  logic stop,
  input  logic empty,
  output logic eligible
);

  NOR2x1_ASAP7_75t_R u_nor (
    .A (stop),
    .B (empty),
    .Y (eligible)
  );

endmodule
