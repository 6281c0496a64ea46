// ============================================================================
// csw_sram_pointer.sv
// Next-pointer register file, 64 x 64, one read, one write
// ============================================================================

module csw_sram_pointer (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
