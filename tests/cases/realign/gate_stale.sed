# write enables of the SRAM clock gates from a phase copy that is never realigned
/^  phase_copies_agree : assert/i\
  logic [2:0] phase_gate;\
\
  always_ff @(posedge clk) begin\
    if (!rst_core_n) begin\
      phase_gate <= 3'd0;\
    end else if (frame_sync && (!run || phase_gate == 3'd0)) begin\
      phase_gate <= 3'd1;\
    end else begin\
      phase_gate <= phase_gate + 3'd1;\
    end\
  end\

s/^    \.sync       (frame_sync),$/&\n    .gate_phase (phase_gate),/
s/^  input  logic         sync,$/&\n  input  logic [2:0]   gate_phase,/
s/assign even_next = !sync && (phase == 3'd7);/assign even_next = (gate_phase == 3'd7);/
s/assign odd_next  = !sync && (phase == 3'd1);/assign odd_next  = (gate_phase == 3'd1);/
