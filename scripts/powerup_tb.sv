// ============================================================================
// powerup_tb.sv
// Ring node power-up state against the order of the two resets
// ============================================================================

// The ring node's flops start from a power-up state that holds a write to
// THRESHOLD of output 0 (0x10, data 0x155), one ring_clk edge before its
// request, and both flops of the ring reset synchronizer high. Neither reset
// has a value for a flop before it acts, so this is a state that silicon can
// power up in. The run then applies both resets and reads THRESHOLD 0x10 over
// the ring: it passes when no access is made before the master's first
// packet and the read answers the reset value 0x20.

`timescale 1ns/1ps

module powerup_tb;

  real   period_ns = 1.25;
  real   ring_start_ns = 5.3;
  string release_rule = "early";
  bit    first_packet = 1'b0;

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

  // Plusargs
  //   +release=early  rst_n rises in phase 2 of the first frame after four clk
  //                   cycles, as the interface's minimum width allows
  //   +release=after  rst_n rises in phase 2 of the first frame after
  //                   ring_rst_n has been low for four ring_clk cycles
  //   +release=none   rst_n rises as for early, and ring_rst_n stays high,
  //                   as after a scan shift with the ring reset held off
  //   +first_packet   the master's first packet, a write of 0x0AB to 0x11,
  //                   has its first byte sampled at the third ring_clk edge
  //                   after ring_rst_n rises, the first that may take it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_start_ns=%f", ring_start_ns));
    void'($value$plusargs("release=%s", release_rule));
    first_packet = $test$plusargs("first_packet");
    if (release_rule != "early" && release_rule != "after" && release_rule != "none")
      $fatal(1, "POWERUP +release=%s is not early, after or none", release_rule);
    if (first_packet && release_rule != "early")
      $fatal(1, "POWERUP +first_packet needs rst_n released before ring_rst_n rises");
    $display("POWERUP clk %0.3f ns, ring_clk from %0.1f ns, rst_n released %s%s", period_ns, ring_start_ns,
             release_rule == "after" ? "after the ring interface's reset" :
             release_rule == "none" ? "after four clk cycles, ring_rst_n held high" : "after four clk cycles",
             first_packet ? ", first packet at the third ring_clk edge after ring_rst_n rises" : "");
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
        && (release_rule != "after" || ring_cycles_in_reset >= 4)) begin
      release_cycle = cycle + 1;
      rst_n <= 1'b1;
      $display("POWERUP rst_n rises at cycle %0d, %0.2f ns", cycle + 1, $realtime);
    end
  end

  // ring_rst_n falls at 0.2 ns and rises after four ring_clk cycles.
  real ring_rise_ns = -1.0;

  initial begin : reset_ring
    #0.2;
    if (release_rule == "none")
      disable reset_ring;
    ring_rst_n = 1'b0;
    repeat (4) begin
      @(negedge ring_clk);
      ring_cycles_in_reset++;
    end
    ring_rst_n = 1'b1;
    ring_rise_ns = $realtime;
    $display("POWERUP ring_rst_n rises at %0.2f ns", $realtime);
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

  // The power-up request must rise before the ring interface's reset acts,
  // or the run shows nothing.
  real request_ns = -1.0;

  always @(posedge dut.u_ring.request)
    if (request_ns < 0.0 && ring_rise_ns < 0.0) begin
      request_ns = $realtime;
      $display("POWERUP power-up request rises at %0.2f ns, %s", $realtime,
               release_cycle < 0 ? "rst_n still low" : "after rst_n has risen");
    end

  always @(posedge dut.u_ring.armed)
    if (release_cycle >= 0)
      $display("POWERUP clk side armed at cycle %0d, %0.2f ns", cycle, $realtime);

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  // Bytes change at the falling edge of ring_clk.
  task automatic send(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    logic [47:0] bytes;
    bytes = {data[7:0], data[15:8], data[23:16], data[31:24], address, command};
    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_sop = (index == 0);
      ring_in = bytes[8 * index +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in = '0;
  endtask

  task automatic answer(input string what, input logic [7:0] flags, input logic [31:0] data);
    logic [47:0] bytes;
    logic [31:0] answered;
    int waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_sop === 1'b1) && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    for (int index = 0; index < 6; index++) begin
      bytes[8 * index +: 8] = ring_out;
      @(negedge ring_clk);
    end
    answered = {bytes[23:16], bytes[31:24], bytes[39:32], bytes[47:40]};
    if (waited >= 200) begin
      $display("MISMATCH no answer to the %s", what);
      failures++;
    end else if (bytes[7:0] !== flags || answered !== data) begin
      $display("MISMATCH %s: flags %02h data %08h, expected flags %02h data %08h",
               what, bytes[7:0], answered, flags, data);
      failures++;
    end else begin
      $display("POWERUP %s answers flags %02h data %08h", what, flags, data);
    end
  endtask

  task automatic check_no_access();
    if (accesses != 0) begin
      $display("MISMATCH %0d accesses made before the master's first packet, none expected", accesses);
      failures++;
    end
  endtask

  initial begin : ring_master
    wait (release_cycle >= 0);

    // Write of 0x0AB to THRESHOLD 0x11, first byte at the third edge
    if (first_packet) begin
      wait (ring_rst_n === 1'b1);
      @(posedge ring_clk);
      @(posedge ring_clk);
      @(negedge ring_clk);
      check_no_access();
      send(8'h80, 8'h11, 32'h0000_00AB);
      answer("write of 0x11", 8'hC0, 32'h0000_00AB);
      #400;
    end else begin
      #400;
      check_no_access();
    end

    // Read of THRESHOLD 0x10, and of 0x11 after the write
    @(negedge ring_clk);
    send(8'h00, 8'h10, 32'h0);
    answer("read of 0x10", 8'h40, 32'h0000_0020);
    if (first_packet) begin
      @(negedge ring_clk);
      send(8'h00, 8'h11, 32'h0);
      answer("read of 0x11", 8'h40, 32'h0000_00AB);
    end

    if (request_ns < 0.0) begin
      $display("MISMATCH the power-up request never rose before ring_rst_n rose");
      failures++;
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
