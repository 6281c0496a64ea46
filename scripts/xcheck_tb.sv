// ============================================================================
// xcheck_tb.sv
// Control outputs known from reset on, four states
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_NS  = 1.25;
  localparam int  RING_DIVIDE = 8;
  localparam int  RESET_CYCLES = 40;
  localparam int  TRAFFIC_FRAME = 12;
  localparam int  CELL_FRAMES = 2;
  localparam int  RING_CYCLE = 160;
  localparam int  END_CYCLE = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         frame_sync = 1'b0;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_soc = '0;
  logic [255:0] in_data = '0;
  logic [7:0]   ring_in = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop = 1'b0;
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
    .scan_en        (1'b0),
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
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  int cycle = 0;
  int ring_edges_in_reset = 0;
  int clk_edges_in_reset = 0;

  always #(CLK_NS / 2) clk = ~clk;
  always #(CLK_NS * RING_DIVIDE / 2) ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      clk_edges_in_reset <= clk_edges_in_reset + 1;
  end

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_edges_in_reset <= ring_edges_in_reset + 1;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Both resets fall at time 0, before the first clock edge, as at power-up.
  // Inputs change on the falling edge, frame phase 0 is every eighth cycle,
  // and rst_n rises in phase 2.
  int cells_sent = 0;
  int ring_byte = -1;

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  always @(negedge clk) begin
    int phase;
    phase = cycle % 8;
    frame_sync <= phase == 0;

    if (cycle == RESET_CYCLES + 2) begin
      rst_n      <= 1'b1;
      ring_rst_n <= 1'b1;
    end

    // Every lane sends one cell a frame, to the next output, all classes
    in_valid <= '0;
    in_soc   <= '0;
    if (cycle >= TRAFFIC_FRAME * 8 && cycle < (TRAFFIC_FRAME + CELL_FRAMES) * 8) begin
      for (int lane = 0; lane < 8; lane++) begin
        in_valid[lane] <= 1'b1;
        in_soc[lane]   <= phase == 0;
        if (phase == 0) begin
          in_data[32 * lane +: 32] <= {16'hCE11, 8'(cycle / 8), 1'b0, 3'(lane), 1'b0, 3'(lane + 1)};
        end else begin
          in_data[32 * lane +: 32] <= {8'(lane), 8'(phase), 16'(cycle)};
        end
      end
      if (phase == 0)
        cells_sent <= cells_sent + 8;
    end
  end

  // A read of the identity register, hop count 0
  always @(negedge ring_clk) begin
    ring_in_valid <= 1'b0;
    ring_in_sop   <= 1'b0;
    ring_in       <= '0;
    if (ring_byte < 0 && cycle >= RING_CYCLE)
      ring_byte <= 0;
    if (ring_byte >= 0 && ring_byte < 6) begin
      ring_in_valid <= 1'b1;
      ring_in_sop   <= ring_byte == 0;
      ring_in       <= '0;
      ring_byte     <= ring_byte + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int unknown = 0;
  int checked = 0;
  int cells_out = 0;
  int packets_out = 0;
  int first_cycle = -1;
  string first_name;

  task automatic note_unknown(string name);
    unknown++;
    if (first_cycle < 0) begin
      first_cycle = cycle;
      first_name  = name;
    end
  endtask

  // The synchronizers have no clear, so the logic enters reset at the third
  // edge with the pin low. From there on every control output is 0 or 1 in
  // every clk cycle.
  always @(negedge clk) begin
    if (clk_edges_in_reset >= 3) begin
      checked++;
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(grant[lane]))
          note_unknown($sformatf("grant[%0d]", lane));
        if ($isunknown(mem_full[lane]))
          note_unknown($sformatf("mem_full[%0d]", lane));
        if ($isunknown(out_valid[lane]))
          note_unknown($sformatf("out_valid[%0d]", lane));
        if ($isunknown(out_soc[lane]))
          note_unknown($sformatf("out_soc[%0d]", lane));
      end
      cells_out += $countones(out_soc);
    end
    if (ring_edges_in_reset >= 3) begin
      if ($isunknown(ring_out_valid))
        note_unknown("ring_out_valid");
      if ($isunknown(ring_out_sop))
        note_unknown("ring_out_sop");
    end
  end

  always @(negedge ring_clk)
    if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1)
      packets_out++;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // The cells and the ring packet must come out, so that the check is not
  // passed by a block that never left reset.
  initial begin
    wait (cycle == END_CYCLE);
    $display("xcheck: %0d cycles checked, %0d of %0d cells out, %0d of 1 ring packets back", checked,
             cells_out, cells_sent, packets_out);
    $display("FIGURE xcheck_unknown_outputs %0d", unknown);
    if (unknown != 0) begin
      $display("XCHECK FAIL: %0d unknown control output values, first %s in cycle %0d", unknown, first_name,
               first_cycle);
      $fatal(1);
    end
    if (cells_out != cells_sent || packets_out != 1) begin
      $display("XCHECK FAIL: traffic did not pass");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
