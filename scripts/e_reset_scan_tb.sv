// ============================================================================
// e_reset_scan_tb.sv
// Test enable raised just after each reset ends
// ============================================================================

`timescale 1ns/1ps

module e_reset_scan_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int  EPISODE   = 192;

  // Cycles after the release at which scan_en is raised for one cycle. For
  // rst_n, 0 is the first cycle with the port high and 2 the first with the
  // logic out of reset. For ring_rst_n the ring interface leaves reset two
  // or three ring_clk cycles (16 to 24 clk cycles) after the rise.
  localparam int CORE_OFFSETS [4] = '{0, 1, 2, 3};
  localparam int RING_OFFSETS [4] = '{0, 1, 16, 24};
  localparam int EPISODES = 8;
  localparam int CYCLES = 64 + EPISODES * EPISODE + 96;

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

  // Episodes 0 to 3 hold rst_n low alone for 12 cycles, episodes 4 to 7
  // ring_rst_n alone for 40 cycles (five ring_clk cycles). A scan shift
  // leaves the flops of a netlist in the pattern's state, so each episode
  // ends with both resets for 40 cycles, as at power-up, before traffic
  // resumes.
  int cycle = 0;
  int test_cycles = 0;

  function automatic bit core_low(int at);
    int episode;
    int base;
    if (at < 16) return 1'b1;
    if (at < 64) return 1'b0;
    episode = (at - 64) / EPISODE;
    base = 64 + episode * EPISODE;
    if (episode >= EPISODES) return 1'b0;
    if (episode < 4 && at >= base + 16 && at < base + 28) return 1'b1;
    return at >= base + 96 && at < base + 136;
  endfunction

  function automatic bit ring_low(int at);
    int episode;
    int base;
    if (at < 40) return 1'b1;
    if (at < 64) return 1'b0;
    episode = (at - 64) / EPISODE;
    base = 64 + episode * EPISODE;
    if (episode >= EPISODES) return 1'b0;
    if (episode >= 4 && at >= base + 16 && at < base + 56) return 1'b1;
    return at >= base + 96 && at < base + 136;
  endfunction

  function automatic bit test_cycle(int at);
    int episode;
    int base;
    if (at < 64) return 1'b0;
    episode = (at - 64) / EPISODE;
    base = 64 + episode * EPISODE;
    if (episode >= EPISODES) return 1'b0;
    if (episode < 4) return at == base + 28 + CORE_OFFSETS[episode];
    return at == base + 56 + RING_OFFSETS[episode - 4];
  endfunction

  // Every lane starts a cell in every frame, each to another output, so that
  // every SRAM is written and read in each frame outside the resets.
  always @(negedge clk) begin
    int frame;
    int beat;
    cycle++;
    frame = cycle / 8;
    beat = cycle % 8;
    rst_n <= !core_low(cycle);
    ring_rst_n <= !ring_low(cycle);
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

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      test_cycles++;
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  // The edges themselves are judged by the checks bound to each macro and
  // inside the SRAM wrappers; the make target compares their counts with
  // the test cycles printed here.
  initial begin
    #(CYCLES * PERIOD_NS);
    $display("SCAN AFTER RESET %0d test cycles", test_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
