// ============================================================================
// csw_row_write.sv
// Row write port of one SRAM row
// ============================================================================

module csw_row_write (
  input  logic [2:0]   phase,
  input  logic [255:0] even_word,
  input  logic [255:0] odd_word,
  input  logic         even_ok,
  input  logic [4:0]   even_slot,
  input  logic         even_col,
  input  logic         odd_ok,
  input  logic [4:0]   odd_slot,
  input  logic         odd_col,
  output logic [255:0] wr_data,
  output logic [5:0]   wr_addr,
  output logic [1:0]   wr_en
);

  logic even_turn;
  logic odd_turn;

  assign even_turn = (phase == 3'd0);
  assign odd_turn  = (phase == 3'd2);

  // The bus changes only when the odd lane takes it, to keep the 256 long
  // wires quiet in the other phases.
  assign wr_data = odd_turn ? odd_word : even_word;
  assign wr_addr = odd_turn ? {1'b1, odd_slot} : {1'b0, even_slot};

  // Column enables
  assign wr_en[0] = (even_turn && even_ok && !even_col) || (odd_turn && odd_ok && !odd_col);
  assign wr_en[1] = (even_turn && even_ok && even_col) || (odd_turn && odd_ok && odd_col);

endmodule
