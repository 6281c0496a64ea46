// ============================================================================
// csw_ingress.sv
// Ingress lane with header decode and framing check
// ============================================================================

module csw_ingress #(
  parameter bit ODD     = 1'b0,
  parameter int CLASSES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [2:0]   phase,
  input  logic         run,
  input  logic         in_valid,
  input  logic         in_soc,
  input  logic [31:0]  in_data,
  output logic         start,
  output logic [2:0]   dest,
  output logic [2:0]   cls,
  output logic [255:0] word,
  output logic         fault,
  output logic         header_fault
);

  localparam logic [2:0] LAST_CLASS = 3'(CLASSES - 1);

  logic        lane_valid;
  logic        lane_soc;
  logic        lane_run;
  logic [31:0] lane_data;
  logic [2:0]  lane_phase;

  // --------------------------------------------------------------------------
  // Odd-lane delay line
  // --------------------------------------------------------------------------

  // Odd lanes see the port two cycles late, so their beat b lands at phase
  // b+2. The run flag is delayed with them to judge the frame by its own
  // phase 0.
  if (ODD) begin : g_delay
    logic [1:0]       valid_line;
    logic [1:0]       soc_line;
    logic [1:0]       run_line;
    logic [1:0][31:0] data_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_line <= '0;
        soc_line   <= '0;
        run_line   <= '0;
      end else begin
        valid_line <= {valid_line[0], in_valid};
        soc_line   <= {soc_line[0], in_soc};
        run_line   <= {run_line[0], run};
      end
    end

    always_ff @(posedge clk) begin
      data_line <= {data_line[0], in_data};
    end

    assign lane_valid = valid_line[1];
    assign lane_soc   = soc_line[1];
    assign lane_run   = run_line[1];
    assign lane_data  = data_line[1];
    assign lane_phase = phase - 3'd2;
  end else begin : g_direct
    assign lane_valid = in_valid;
    assign lane_soc   = in_soc;
    assign lane_run   = run;
    assign lane_data  = in_data;
    assign lane_phase = phase;
  end

  // --------------------------------------------------------------------------
  // Start and header
  // --------------------------------------------------------------------------

  logic       header_beat;
  logic       header_start;
  logic [2:0] header_class;

  assign header_beat  = (lane_phase == 3'd0);
  assign header_start = header_beat && lane_run && lane_valid && lane_soc;
  assign header_class = (lane_data[6:4] > LAST_CLASS) ? LAST_CLASS : lane_data[6:4];

  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start   <= 1'b0;
      started <= 1'b0;
      dest    <= '0;
      cls     <= '0;
    end else begin
      start <= header_start;
      if (header_beat) begin
        started <= header_start;
      end
      if (header_start) begin
        dest <= lane_data[2:0];
        cls  <= header_class;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  // One gate per beat, since each beat loads once a frame. The header beat
  // loads in every frame, the others only while a cell is received.
  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    logic        beat_enable;
    logic        beat_clk;
    logic [31:0] beat_data;

    if (beat == 0) begin : g_header
      assign beat_enable = header_beat;
    end else begin : g_body
      assign beat_enable = started && (lane_phase == 3'(beat));
    end

    csw_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable),
      .test_enable (test_enable),
      .gclk        (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= lane_data;
    end

    assign word[32*beat +: 32] = beat_data;
  end

  // --------------------------------------------------------------------------
  // Framing check
  // --------------------------------------------------------------------------

  // A body beat is wrong when in_soc is high or in_valid differs from the
  // frame's start. The fault is reported once, after the last beat.
  logic checking;
  logic frame_bad;
  logic beat_bad;

  assign beat_bad = header_beat ? (lane_valid ^ lane_soc)
                                : (lane_soc || (lane_valid ^ started));

  // A header fault is the part that another slice may have started
  // differently: a half header, or any activity in a frame without a start.
  logic frame_header_bad;
  logic beat_header_bad;

  assign beat_header_bad = header_beat ? (lane_valid ^ lane_soc)
                                       : (!started && (lane_valid || lane_soc));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking         <= 1'b0;
      frame_bad        <= 1'b0;
      frame_header_bad <= 1'b0;
      fault            <= 1'b0;
      header_fault     <= 1'b0;
    end else begin
      fault        <= checking && (frame_bad || beat_bad) && (lane_phase == 3'd7);
      header_fault <= checking && (frame_header_bad || beat_header_bad) && (lane_phase == 3'd7);
      if (header_beat) begin
        checking         <= lane_run;
        frame_bad        <= beat_bad;
        frame_header_bad <= beat_header_bad;
      end else begin
        frame_bad        <= frame_bad || beat_bad;
        frame_header_bad <= frame_header_bad || beat_header_bad;
      end
    end
  end

endmodule
