// ============================================================================
// csw_sram_cell.sv
// Cell SRAM, 64 x 256, single port
// ============================================================================

module csw_sram_cell (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // --------------------------------------------------------------------------
  // Write-before-read check
  // --------------------------------------------------------------------------

  // Every word is written once and read once per cell, so a read must find
  // its word written since the previous read. The flags start unknown, which
  // fails the assertion on a word never written. They drive no output and
  // are removed by synthesis.
  logic [63:0] written;

  always_ff @(posedge clk) begin
    if (ce && we) begin
      written[addr] <= 1'b1;
    end
    if (ce && !we) begin
      written[addr] <= 1'b0;
      read_after_write : assert (written[addr]);
    end
  end

endmodule
