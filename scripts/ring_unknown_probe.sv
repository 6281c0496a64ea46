// ============================================================================
// ring_unknown_probe.sv
// Unknowns of the ring node's write decode under the slice bench
// ============================================================================

// Runs as a second top beside the locked slice bench, which cannot be
// changed. The netlist's flops are read through the include that
// scripts/powerup_gates.py writes with --root almach_csw_tb.dut.

`timescale 1ns/1ps

module ring_unknown_probe;

  `include "powerup_gates_registers.svh"

  int   decode_cycles = 0;
  int   decode_first = -1;
  int   armed_cycles = 0;
  int   accessing_cycles = 0;
  int   shadow_first = -1;
  bit   reset_seen = 1'b0;
  logic access_made;
  logic write_made;

  // Counted at the falling edge of clk while rst_n is high after its first
  // low phase
  always @(negedge almach_csw_tb.clk)
    if (almach_csw_tb.rst_n === 1'b0)
      reset_seen = 1'b1;
    else if (reset_seen && almach_csw_tb.rst_n === 1'b1) begin
      access_made = value_u_ring_accessing() & value_u_ring_armed() & value_u_frame_run();
      write_made = access_made & value_u_ring_access_write();
      if ($isunknown(write_made)) begin
        decode_cycles++;
        if (decode_first < 0)
          decode_first = almach_csw_tb.cycle;
      end
      if ($isunknown(value_u_ring_armed()))
        armed_cycles++;
      if ($isunknown(value_u_ring_accessing()))
        accessing_cycles++;
      if (shadow_first < 0 && $isunknown(value_u_ring_threshold_shadow()))
        shadow_first = almach_csw_tb.cycle;
    end

  final begin
    $display("PROBE write decode unknown in %0d clk cycles after reset, first at cycle %0d",
             decode_cycles, decode_first);
    $display("PROBE armed unknown in %0d, accessing unknown in %0d clk cycles after reset",
             armed_cycles, accessing_cycles);
    $display("PROBE threshold shadow first unknown at cycle %0d, %0d of 72 bits unknown at the end",
             shadow_first, $countbits(value_u_ring_threshold_shadow(), 1'bx, 1'bz));
  end

endmodule
