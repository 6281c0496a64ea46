// ============================================================================
// csw_column.sv
// Cell column of four SRAMs with read mux
// ============================================================================

module csw_column (
  input  logic                clk,
  input  logic                test_enable,
  input  logic [2:0]          phase,
  input  logic [3:0][255:0]   wr_data,
  input  logic [3:0][5:0]     wr_addr,
  input  logic [3:0]          wr_en,
  input  logic                rd_valid,
  input  logic [1:0]          rd_row,
  input  logic [5:0]          rd_addr,
  output logic [255:0]        rd_word
);

  logic write_cycle;
  logic read_cycle;

  assign write_cycle = !phase[0];
  assign read_cycle  = phase[0] && rd_valid;

  // --------------------------------------------------------------------------
  // Cell SRAMs
  // --------------------------------------------------------------------------

  // Each SRAM takes its own row's write address in even cycles, so the four
  // rows can write at different addresses at once.
  logic [3:0][255:0] row_word;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic       sram_ce;
    logic [5:0] sram_addr;

    assign sram_ce   = write_cycle ? wr_en[row] : (read_cycle && (rd_row == 2'(row)));
    assign sram_addr = write_cycle ? wr_addr[row] : rd_addr;

    csw_sram_cell u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (write_cycle),
      .addr  (sram_addr),
      .wdata (wr_data[row]),
      .rdata (row_word[row])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // The row and valid of a read follow it by one cycle to steer the mux.
  // They need no reset because rd_valid resets in the queue manager and
  // clears them on the first edge.
  logic       read_done;
  logic [1:0] read_row;

  always_ff @(posedge clk) begin
    read_done <= read_cycle;
    if (read_cycle) begin
      read_row <= rd_row;
    end
  end

  logic read_clk;

  csw_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_word <= row_word[read_row];
  end

endmodule
