// ============================================================================
// scan_flush_tb.sv
// Scan flush through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD_NS = 10.0;

  logic         clock = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic [7:0]   grant;
  logic [7:0]   mem_full;
  logic [7:0]   out_valid;
  logic [7:0]   out_soc;
  logic [255:0] out_data;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         ring_out_sop;

  int length [CHAINS];
  bit invert [CHAINS];
  int misses [CHAINS];
  int first_miss [CHAINS];
  int cycles;

  // Both clocks shift at 100 MHz, and the resets are held inactive
  almach_csw dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frame_sync     (1'b0),
    .cfg_apply      (1'b0),
    .in_valid       (8'd0),
    .in_soc         (8'd0),
    .in_data        (256'd0),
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
  // Pattern
  // --------------------------------------------------------------------------

  // Ones for a chain length, zeros for a length, a single one walking
  // through zeros, a single zero walking through ones, then zeros.
  function automatic logic pattern(int index, int size);
    if (index < size)
      return 1'b1;
    if (index < 2 * size)
      return 1'b0;
    if (index < 3 * size)
      return index == 2 * size;
    if (index < 4 * size)
      return index != 3 * size;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  initial begin
    int longest;
    int passed;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert_value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert_value)) begin
        $display("SCAN FLUSH FAIL: no length or inversion for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = invert_value[0];
      misses[chain] = 0;
      first_miss[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 5 * longest;

    // Inputs change on the falling edge. The output read there was clocked
    // out by the rising edge before it, so after edge n it holds the bit
    // applied before edge n - length + 1.
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      #(PERIOD_NS / 2);
      clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count - length[chain] < 4 * length[chain]) begin
          expected = pattern(edge_count - length[chain], length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = edge_count;
          end
        end
        scan_in[chain] = pattern(edge_count, length[chain]);
      end
      #(PERIOD_NS / 2);
      clock = 1'b1;
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0) begin
        passed++;
        $display("scan chain %2d: PASS, %0d flops, %0d bits compared", chain, length[chain], 4 * length[chain]);
      end else begin
        $display("scan chain %2d: FAIL, %0d flops, %0d of %0d bits wrong, first after edge %0d", chain,
                 length[chain], misses[chain], 4 * length[chain], first_miss[chain]);
      end
    end
    $display("FIGURE scan_chains_passed %0d", passed);
    if (passed == CHAINS) begin
      $display("SCAN FLUSH PASS: %0d of %0d chains in %0d shift cycles", passed, CHAINS, cycles);
      $finish;
    end
    $display("SCAN FLUSH FAIL: %0d of %0d chains", passed, CHAINS);
    $fatal(1);
  end

endmodule
