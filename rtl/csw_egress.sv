// ============================================================================
// csw_egress.sv
// Egress lane with holding register and serializer
// ============================================================================

module csw_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [2:0]   phase,
  input  logic         load,
  input  logic [255:0] col_word,
  input  logic         stop,
  output logic         stop_q,
  output logic         out_valid,
  output logic         out_soc,
  output logic [31:0]  out_data
);

  // --------------------------------------------------------------------------
  // Stop capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    stop_q <= stop;
  end

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  logic         hold_clk;
  logic [255:0] hold_word;
  logic         pending;

  csw_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= col_word;
  end

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------

  // Beat 0 goes from the holding register straight to the port register at
  // the end of phase 4, so the serializer keeps only beats 1 to 7.
  logic              launch;
  logic              serial_clk;
  logic [7:1][31:0]  serial_word;
  logic [2:0]        next_beat;
  logic [31:0]       serial_beat;

  assign launch    = (phase == 3'd4) && pending;
  assign next_beat = phase + 3'd4;

  csw_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gclk        (serial_clk)
  );

  always_ff @(posedge serial_clk) begin
    serial_word <= hold_word[255:32];
  end

  always_comb begin
    serial_beat = '0;
    for (int beat = 1; beat < 8; beat++) begin
      if (next_beat == 3'(beat)) begin
        serial_beat = serial_word[beat];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      out_valid <= 1'b0;
      out_soc   <= 1'b0;
      out_data  <= '0;
    end else begin
      if (load) begin
        pending <= 1'b1;
      end else if (phase == 3'd4) begin
        pending <= 1'b0;
      end

      if (phase == 3'd4) begin
        out_valid <= pending;
        out_soc   <= pending;
        out_data  <= pending ? hold_word[31:0] : '0;
      end else begin
        out_soc  <= 1'b0;
        out_data <= out_valid ? serial_beat : '0;
      end
    end
  end

endmodule
