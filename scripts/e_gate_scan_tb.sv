// ============================================================================
// e_gate_scan_tb.sv
// Cell SRAM clocks under traffic and test enable
// ============================================================================

`timescale 1ns/1ps

module e_gate_scan_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int  CYCLES    = 640;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         frame_sync = 1'b0;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_soc = '0;
  logic [255:0] in_data = '0;
  logic [11:0]  scan_out;
  logic [7:0]   grant;
  logic [7:0]   mem_full;
  logic [7:0]   out_valid;
  logic [7:0]   out_soc;
  logic [255:0] out_data;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         ring_out_sop;

  almach_csw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .frame_sync     (frame_sync),
    .cfg_apply      (1'b0),
    .in_valid       (in_valid),
    .in_soc         (in_soc),
    .in_data        (in_data),
    .grant          (grant),
    .mem_full       (mem_full),
    .out_valid      (out_valid),
    .out_soc        (out_soc),
    .out_data       (out_data),
    .stop           (8'd0),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #5.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Test enable is raised for 24 cycles of traffic, for one and for two
  // cycles, and for 4 cycles of a second reset.
  function automatic bit test_cycle(int cycle);
    return (cycle >= 200 && cycle < 224) || cycle == 300 || (cycle >= 333 && cycle < 335)
        || (cycle >= 424 && cycle < 428);
  endfunction

  function automatic bit reset_cycle(int cycle);
    return cycle < 16 || (cycle >= 420 && cycle < 436);
  endfunction

  // Every lane starts a cell in every frame, to a different output in each
  // lane and frame, so that each output takes one cell a frame.
  int cycle = 0;

  always @(negedge clk) begin
    int frame;
    int beat;
    cycle++;
    frame = cycle / 8;
    beat = cycle % 8;
    ring_rst_n <= cycle >= 6;
    rst_n <= !reset_cycle(cycle);
    scan_en <= test_cycle(cycle);
    frame_sync <= (beat == 0);
    for (int lane = 0; lane < 8; lane++) begin
      in_valid[lane] <= cycle >= 32 && cycle < CYCLES - 64;
      in_soc[lane] <= cycle >= 32 && cycle < CYCLES - 64 && beat == 0;
      in_data[32 * lane +: 32] <= (beat == 0)
          ? {16'(cycle), 8'(lane), 1'b0, 3'(lane % 4), 1'b0, 3'((lane + frame) % 8)}
          : {16'(cycle), 8'(lane), 8'(beat)};
    end
  end

  // --------------------------------------------------------------------------
  // Macro clock edges
  // --------------------------------------------------------------------------

  // Counted at each macro's clock pin, as a sign that the design's own checks
  // had accesses and test cycles to judge
  int func_edges [8];
  int test_edges [8];
  int test_cycles = 0;

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      test_cycles++;
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_count
    always @(posedge dut.u_column_0.g_row[row].u_sram.u_ram.clk) begin
      if (scan_en === 1'b1) begin
        test_edges[row]++;
      end else begin
        func_edges[row]++;
      end
    end

    always @(posedge dut.u_column_1.g_row[row].u_sram.u_ram.clk) begin
      if (scan_en === 1'b1) begin
        test_edges[4 + row]++;
      end else begin
        func_edges[4 + row]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    int failed;
    #(CYCLES * PERIOD_NS);
    failed = 0;
    for (int sram = 0; sram < 8; sram++) begin
      $display("GATE CHECK column %0d row %0d: %0d edges in func, %0d of %0d in test",
               sram / 4, sram % 4, func_edges[sram], test_edges[sram], test_cycles);
      if (func_edges[sram] == 0 || test_edges[sram] != test_cycles) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d SRAMs without accesses or test edges", failed);
    end
    $finish;
  end

endmodule
