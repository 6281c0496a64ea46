// ============================================================================
// powerup_tb.sv
// Ring node power-up state against the order of the two resets
// ============================================================================

// The ring node's flops start from a power-up state that holds a write to
// THRESHOLD of output 0 (0x10, data 0x155), one ring_clk edge before its
// request, and both flops of the ring reset synchronizer high. Neither reset
// has a value for a flop before it acts, so this is a state that silicon can
// power up in. The run then applies both resets and reads THRESHOLD 0x10 over
// the ring: it passes when no access is made before that read and the read
// answers the reset value 0x20.
//
// Plusargs:
//   +period_ns=P      clk period (1.25, or 1.0 for the 1 GHz grade)
//   +ring_start_ns=T  first rising edge of ring_clk (100 MHz from then on)
//   +release=early    rst_n rises in phase 2 of the first frame after four
//                     clk cycles, as the interface's minimum width allows
//   +release=after    rst_n rises in phase 2 of the first frame after
//                     ring_rst_n has been low for four ring_clk cycles with
//                     ring_clk running

`timescale 1ns/1ps

module powerup_tb;

  real   period_ns = 1.25;
  real   ring_start_ns = 5.3;
  string release_rule = "early";

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         frame_sync = 1'b0;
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
    .in_valid       (8'd0),
    .in_soc         (8'd0),
    .in_data        (256'd0),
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
  // Power-up state of the ring node
  // --------------------------------------------------------------------------

  // Forced at time 0 and released, so each flop keeps the value until its
  // next clock edge, as a deposit. RING_DECIDE is state 1; packet byte 0 is
  // a write with hop count 0 and neither done nor not done.
  initial begin
    force dut.u_reset_ring.stage     = 1'b1;
    force dut.u_reset_ring.rst_n_out = 1'b1;
    force dut.u_ring.ring_state      = dut.u_ring.RING_DECIDE;
    force dut.u_ring.ring_count      = 6'd0;
    force dut.u_ring.request         = 1'b0;
    force dut.u_ring.u_acknowledge_sync.meta = 1'b0;
    force dut.u_ring.u_acknowledge_sync.q    = 1'b0;
    force dut.u_ring.packet          = {8'h55, 8'h01, 8'h00, 8'h00, 8'h10, 8'h80};
    #0.01;
    release dut.u_reset_ring.stage;
    release dut.u_reset_ring.rst_n_out;
    release dut.u_ring.ring_state;
    release dut.u_ring.ring_count;
    release dut.u_ring.request;
    release dut.u_ring.u_acknowledge_sync.meta;
    release dut.u_ring.u_acknowledge_sync.q;
    release dut.u_ring.packet;
    if (dut.u_ring.ring_state !== dut.u_ring.RING_DECIDE || dut.u_ring.packet[1] !== 8'h10
        || dut.u_reset_ring.rst_n_out !== 1'b1)
      $error("POWERUP the power-up state did not take");
    else
      $display("POWERUP ring node in RING_DECIDE with a write of 0x155 to 0x10, ring reset synchronizer high");
  end

  // --------------------------------------------------------------------------
  // Clocks, frame and resets
  // --------------------------------------------------------------------------

  int cycle = 0;
  int ring_cycles_in_reset = 0;
  int release_cycle = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_start_ns=%f", ring_start_ns));
    void'($value$plusargs("release=%s", release_rule));
    if (release_rule != "early" && release_rule != "after")
      $fatal(1, "POWERUP +release=%s is neither early nor after", release_rule);
    $display("POWERUP clk %0.3f ns, ring_clk from %0.1f ns, rst_n released %s", period_ns, ring_start_ns,
             release_rule == "early" ? "after four clk cycles" : "after the ring interface's reset");
  end

  initial begin : clock_core
    #0.02;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : clock_ring
    #(ring_start_ns);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Inputs change at the falling edge of clk. frame_sync marks phase 0 every
  // eighth cycle.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    frame_sync <= ((cycle + 1) % 8) == 0;
    if (!rst_n && release_cycle < 0 && (cycle + 1) % 8 == 2 && cycle + 1 >= 4
        && (release_rule == "early" || ring_cycles_in_reset >= 4)) begin
      release_cycle = cycle + 1;
      rst_n <= 1'b1;
      $display("POWERUP rst_n rises at cycle %0d, %0.2f ns", cycle + 1, $realtime);
    end
  end

  // ring_rst_n falls at 0.2 ns and rises after four ring_clk cycles.
  initial begin : reset_ring
    #0.2;
    ring_rst_n = 1'b0;
    repeat (4) begin
      @(negedge ring_clk);
      ring_cycles_in_reset++;
    end
    ring_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Accesses and the read
  // --------------------------------------------------------------------------

  int accesses = 0;
  int failures = 0;

  // Accesses are counted from the release of rst_n on. One made before the
  // clk domain enters reset is undone by that reset.
  always @(posedge clk)
    if (release_cycle >= 0 && dut.u_ring.access_made !== 1'b0) begin
      accesses++;
      $display("POWERUP access at cycle %0d, %0.2f ns: address %02h write %b data %05h",
               cycle, $realtime, dut.u_ring.access_addr, dut.u_ring.access_write, dut.u_ring.access_data);
    end

  logic [47:0] answer;

  initial begin : ring_master
    int waited;
    wait (release_cycle >= 0);
    #400;
    if (accesses != 0) begin
      $display("MISMATCH %0d accesses made before the master's first packet, none expected", accesses);
      failures++;
    end
    // Read of THRESHOLD 0x10: write flag 0, hop 0
    @(negedge ring_clk);
    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_sop = (index == 0);
      ring_in = (index == 1) ? 8'h10 : 8'h00;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in = '0;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_sop === 1'b1) && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    for (int index = 0; index < 6; index++) begin
      answer[8 * index +: 8] = ring_out;
      @(negedge ring_clk);
    end
    if (waited >= 200) begin
      $display("MISMATCH no answer to the read of 0x10");
      failures++;
    end else if (answer[7:0] !== 8'h40 || answer[47:16] !== {8'h20, 8'h00, 8'h00, 8'h00}) begin
      $display("MISMATCH read of 0x10: flags %02h data %02h%02h%02h%02h, expected flags 40 data 00000020",
               answer[7:0], answer[23:16], answer[31:24], answer[39:32], answer[47:40]);
      failures++;
    end else begin
      $display("POWERUP read of 0x10 answers 0x00000020, the reset value");
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", failures);
    $finish;
  end

  initial begin : watchdog
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
