// ============================================================================
// powerup_gates_tb.sv
// Ring node power-up on a final netlist
// ============================================================================

// The netlist has no RTL names to force, so the flops are reached through
// powerup_gates_registers.svh, which scripts/powerup_gates.py writes for each
// netlist. A register's value is the complement of its flop's QN.

`timescale 1ns/1ps

module powerup_gates_tb;

  real   period_ns = 1.25;
  real   ring_start_ns = 15.3;
  string release_rule = "early";
  string start = "deposit";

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

  `include "powerup_gates_registers.svh"

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  localparam logic [1:0]  RING_DECIDE  = 2'd1;
  localparam logic [47:0] WRITE_PACKET = {8'h55, 8'h01, 8'h00, 8'h00, 8'h10, 8'h80};

  function automatic logic [60:0] ring_node();
    ring_node = {value_u_reset_ring_stage(), value_u_reset_ring_rst_n_out(), value_u_ring_ring_state(),
                 value_u_ring_ring_count(), value_u_ring_request(), value_u_ring_u_acknowledge_sync_meta(),
                 value_u_ring_u_acknowledge_sync_q(), value_u_ring_packet()};
  endfunction

  // +start=deposit writes the failing power-up state into the ring node's
  // flops. A random start comes from the simulator's two-state option and an
  // unknown one is its four-state default, so for these the bench only checks
  // that the ring node's flops start as claimed.
  initial begin
    void'($value$plusargs("start=%s", start));
    if (start == "deposit") begin
      deposit_u_reset_ring_stage(1'b1);
      deposit_u_reset_ring_rst_n_out(1'b1);
      deposit_u_ring_ring_state(RING_DECIDE);
      deposit_u_ring_ring_count(6'd0);
      deposit_u_ring_request(1'b0);
      deposit_u_ring_u_acknowledge_sync_meta(1'b0);
      deposit_u_ring_u_acknowledge_sync_q(1'b0);
      deposit_u_ring_packet(WRITE_PACKET);
    end
    #0.01;
    case (start)
      "deposit":
        if (ring_node() !== {2'b11, RING_DECIDE, 6'd0, 3'b000, WRITE_PACKET})
          $error("POWERUP the power-up state did not take: ring node flops %h", ring_node());
        else
          $display("POWERUP ring node in RING_DECIDE with a write of 0x155 to 0x10, ring reset synchronizer high");
      "random":
        if ($isunknown(ring_node()))
          $error("POWERUP ring node flops %h are not two-state", ring_node());
        else
          $display("POWERUP random two-state start, ring node flops %h", ring_node());
      "unknown":
        if (ring_node() !== 'x)
          $error("POWERUP ring node flops %h are not all unknown", ring_node());
        else
          $display("POWERUP every flop unknown");
      default:
        $fatal(1, "POWERUP +start=%s is none of deposit, random and unknown", start);
    endcase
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

  initial begin : reset_ring
    #0.2;
    ring_rst_n = 1'b0;
    repeat (4) begin
      @(negedge ring_clk);
      ring_cycles_in_reset++;
    end
    ring_rst_n = 1'b1;
    $display("POWERUP ring_rst_n rises at %0.2f ns", $realtime);
  end

  // --------------------------------------------------------------------------
  // Accesses and the read
  // --------------------------------------------------------------------------

  int accesses = 0;
  int failures = 0;

  // An access is made while accessing, armed and run are all high. They are
  // sampled at the falling edge of clk, away from the flops' updates.
  always @(negedge clk)
    if (release_cycle >= 0
        && (value_u_ring_accessing() & value_u_ring_armed() & value_u_frame_run()) !== 1'b0) begin
      accesses++;
      $display("POWERUP access at cycle %0d, %0.2f ns: address %02h write %b data %05h",
               cycle, $realtime, value_u_ring_access_addr(), value_u_ring_access_write(),
               value_u_ring_access_data());
    end

  // A request that the ring node raises before ring_rst_n rises comes from
  // its power-up state, since the master has sent nothing yet.
  bit power_up_request = 1'b0;

  always @(negedge clk)
    if (!power_up_request && ring_cycles_in_reset < 4 && value_u_ring_request() === 1'b1) begin
      power_up_request = 1'b1;
      $display("POWERUP power-up request at %0.2f ns", $realtime);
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
