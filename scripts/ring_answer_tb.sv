// =============================================================================
// ring_answer_tb.sv  --  ring answer across a clk reset, ring node alone
// =============================================================================

module ring_answer_tb;

  localparam int CLASSES = 8;

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  logic                         clk;
  logic                         ring_clk;
  logic                         rst_n;
  logic                         ring_rst_pin;
  logic                         ring_rst_n;
  logic [7:0]                   ring_in;
  logic                         ring_in_valid;
  logic                         ring_in_sop;
  logic [7:0]                   ring_out;
  logic                         ring_out_valid;
  logic                         ring_out_sop;
  logic                         run;
  logic [7:0][8:0]              occupancy;
  logic [7:0][8:0]              threshold;
  logic [7:0][CLASSES-1:0][3:0] weight;

  csw_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin),
    .rst_n_out (ring_rst_n)
  );

  // The port list follows the level: C and later add ring_rst_pin_n
  // (RING_ARM_PIN), B and later link_deep (DEPTH_FLAG).
  csw_ring #(
    .CLASSES (CLASSES)
  ) dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
`ifdef RING_ARM_PIN
    .ring_rst_pin_n (ring_rst_pin),
`endif
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .apply          (1'b0),
    .ev_link        (8'd0),
    .ev_take        (8'd0),
    .ev_drop        (8'd0),
    .ev_fault       (8'd0),
    .ev_header      (8'd0),
    .ev_parity      (1'b0),
    .ev_sync        (1'b0),
`ifdef DEPTH_FLAG
    .link_deep      (1'b0),
`endif
    .occupancy      (occupancy),
    .threshold      (threshold),
    .weight         (weight)
  );

  assign occupancy = '0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // ring_clk is 10 ns, and each trial block moves its edges later by
  // ring_shift against clk.
  real period;
  real ring_shift;

  initial begin
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    clk = 0;
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    ring_shift = 0.0;
    ring_clk = 0;
    #5.3;
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #(5.0 + ring_shift);
      ring_shift = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int    errors;
  string trial_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ANSWER MISMATCH at %0t ps: %s", $time, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Answer held while the ring side takes it
  // ---------------------------------------------------------------------------

  // From the ring_clk edge at which the acknowledge synchronizer's first flop
  // takes a high acknowledge until the edge at which the ring side loads the
  // answer, the not-done flag and read data must not change.
  localparam logic [1:0] RING_ACCESS = 2'd2;

  bit          window;
  logic        held_not_done;
  logic [31:0] held_data;
  int          windows;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      if (!window && dut.u_acknowledge_sync.meta === 1'b0 && dut.acknowledge === 1'b1) begin
        window = 1;
        windows++;
        held_not_done = dut.answer_not_done;
        held_data = dut.answer_data;
      end else if (window && dut.ring_state == RING_ACCESS && dut.request === 1'b1
                   && dut.acknowledge_synced === 1'b1) begin
        window = 0;
        if (dut.answer_not_done !== held_not_done || dut.answer_data !== held_data)
          fail($sformatf("%s: answer loaded as not done %b data %08h, taken from not done %b data %08h",
                         trial_name, dut.answer_not_done, dut.answer_data, held_not_done, held_data));
      end else if (window && dut.ring_state != RING_ACCESS) begin
        window = 0;
      end
    end
  end

  always @(dut.answer_not_done or dut.answer_data) begin
    if (window) begin
      fail($sformatf("%s: answer changed to not done %b data %08h while the ring side takes it",
                     trial_name, dut.answer_not_done, dut.answer_data));
    end
  end

  // ---------------------------------------------------------------------------
  // Reset driver
  // ---------------------------------------------------------------------------

  // The node's rst_n is the slice's synchronized reset. The logic enters
  // reset at the clk edge ENTRY edges after the acknowledge would rise (three
  // edges after the request synchronizer's first flop takes the request)
  // and leaves it LENGTH edges later. run is high from the cycle after, the
  // earliest that a frame_sync allows.
  int  entry;
  int  length;
  bit  armed_trial;
  bit  reset_done;

  initial begin : reset_driver
    int edges;
    rst_n = 0;
    run = 0;
    reset_done = 0;
    forever begin
      wait (armed_trial);
      @(posedge clk);
      while (!(dut.u_request_sync.meta === 1'b0 && dut.request === 1'b1))
        @(posedge clk);

      // this edge R takes the request, the acknowledge would rise at R+3
      edges = 0;
      while (edges < 2 + entry) begin
        @(posedge clk);
        edges++;
      end
      @(negedge clk);
      rst_n = 0;
      run = 0;
      repeat (length) @(posedge clk);
      @(negedge clk);
      rst_n = 1;
      @(posedge clk);
      @(negedge clk);
      run = 1;
      reset_done = 1;
      armed_trial = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  task automatic ring_packet(input logic [7:0] command, input logic [7:0] address, input logic [31:0] value,
                             output logic [7:0] answer [6], output bit answered);
    logic [7:0] packet [6];
    int         got;
    bit         framed;
    packet[0] = command;
    packet[1] = address;
    packet[2] = value[31:24];
    packet[3] = value[23:16];
    packet[4] = value[15:8];
    packet[5] = value[7:0];
    for (int k = 0; k < 6; k++) begin
      @(negedge ring_clk);
      ring_in = packet[k];
      ring_in_valid = 1;
      ring_in_sop = (k == 0);
    end
    @(negedge ring_clk);
    ring_in = '0;
    ring_in_valid = 0;
    ring_in_sop = 0;
    got = 0;
    framed = 1;
    for (int wait_edges = 0; wait_edges < 100 && got < 6; wait_edges++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        if (ring_out_sop !== (got == 0))
          framed = 0;
        answer[got] = ring_out;
        got++;
      end
    end
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0)
      framed = 0;
    answered = got == 6 && framed;
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------

  logic [31:0] id_value;
  int          phase_ps;
  int          trials;
  int          done_count   [2];
  int          undone_count [2];

  // One access, a write of THRESHOLD 0 or a read of ID, with a clk reset
  // timed against its acknowledge; a write is read back after it.
  task automatic trial(bit write, int entry_edge, int reset_length);
    logic [7:0]  answer [6];
    logic [7:0]  back [6];
    logic [7:0]  command;
    logic [31:0] value;
    bit          answered;
    bit          done;
    bit          not_done;
    string       name;

    command = write ? 8'h80 : 8'h00;
    value = write ? 32'h0000_0155 : 32'h5A3C_0F96;
    name = $sformatf("%s, reset entering %0d clk edges after the acknowledge for %0d cycles, ring_clk shifted %0d ps",
                     write ? "write" : "read", entry_edge, reset_length, phase_ps);
    trial_name = name;
    entry = entry_edge;
    length = reset_length;
    reset_done = 0;
    armed_trial = 1;
    ring_packet(command, 8'h10 & {8{write}}, value, answer, answered);
    trials++;
    fork
      wait (reset_done);
      #5000;
    join_any
    disable fork;
    if (!reset_done) begin
      fail({name, ": the clk side never took the request"});
      $display("ANSWER FAIL %0d mismatches", errors);
      $finish;
    end

    if (!answered) begin
      fail({name, ": no single answer of six bytes"});
      return;
    end
    done = answer[0][6];
    not_done = answer[0][5];
    if (done == not_done)
      fail($sformatf("%s: done %b and not done %b", name, done, not_done));
    if (answer[0][7] !== write || answer[0][4:0] !== 5'd0 || answer[1] !== (8'h10 & {8{write}}))
      fail($sformatf("%s: answer %02h %02h", name, answer[0], answer[1]));
    if (done && !write && {answer[2], answer[3], answer[4], answer[5]} !== id_value)
      fail($sformatf("%s: done read of ID returned %02h%02h%02h%02h", name, answer[2], answer[3], answer[4], answer[5]));
    if ((not_done || write) && {answer[2], answer[3], answer[4], answer[5]} !== value)
      fail($sformatf("%s: data bytes changed to %02h%02h%02h%02h", name, answer[2], answer[3], answer[4], answer[5]));
    if (done)
      done_count[write]++;
    else
      undone_count[write]++;

    // the write is never made after the reset, so THRESHOLD 0 reads 32
    if (write) begin
      ring_packet(8'h00, 8'h10, 32'd0, back, answered);
      if (!answered || back[0] !== 8'h40 || {back[2], back[3], back[4], back[5]} !== 32'd32)
        fail($sformatf("%s: THRESHOLD 0 read back as %02h %02h%02h%02h%02h", name, back[0],
                       back[2], back[3], back[4], back[5]));
    end
  endtask

  initial begin : master
    int first_entry;
    int last_entry;
    int phase_step_ps;
    int phase_span_ps;
    int lengths [$];
    int length_value;
    string length_text;

    errors = 0;
    trials = 0;
    windows = 0;
    window = 0;
    armed_trial = 0;
    done_count = '{0, 0};
    undone_count = '{0, 0};
    // The ring side loads an answer at most three ring_clk cycles after the
    // acknowledge rises, so the entries run two edges past that.
    first_entry = -2;
    last_entry = 2 + 3 * int'(10.0 / period);
    phase_step_ps = 1;
    phase_span_ps = -1;
    id_value = 32'h4353_0180;
    void'($value$plusargs("first=%d", first_entry));
    void'($value$plusargs("last=%d", last_entry));
    void'($value$plusargs("step_ps=%d", phase_step_ps));
    void'($value$plusargs("span_ps=%d", phase_span_ps));
    void'($value$plusargs("id=%h", id_value));
    if (!$value$plusargs("lengths=%s", length_text))
      length_text = "4";
    for (int start = 0, position = 0; position <= length_text.len(); position++)
      if (position == length_text.len() || length_text[position] == ",") begin
        length_value = length_text.substr(start, position - 1).atoi();
        if (length_value < 4) begin
          $display("ANSWER FAIL reset length %0d under the four cycles allowed", length_value);
          $finish;
        end
        lengths.push_back(length_value);
        start = position + 1;
      end
    if (phase_span_ps < 0)
      phase_span_ps = int'(period * 1000.0);

    ring_in = '0;
    ring_in_valid = 0;
    ring_in_sop = 0;
    ring_rst_pin = 0;
    rst_n = 0;

    // both resets from power-up, ring_rst_n first
    repeat (6) @(negedge ring_clk);
    ring_rst_pin = 1;
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    run = 1;
    repeat (3) @(negedge ring_clk);

    phase_ps = 0;
    while (phase_ps < phase_span_ps) begin
      foreach (lengths[n])
        for (int edge_number = first_entry; edge_number <= last_entry; edge_number++) begin
          trial(1, edge_number, lengths[n]);
          trial(0, edge_number, lengths[n]);
        end
      phase_ps += phase_step_ps;
      @(posedge ring_clk);
      ring_shift = 0.001 * phase_step_ps;
      @(posedge ring_clk);
    end

    $display("ANSWER %0d trials: writes %0d done %0d not done, reads %0d done %0d not done; %0d answers held through the synchronizer",
             trials, done_count[1], undone_count[1], done_count[0], undone_count[0], windows);
    $display("ANSWER entries %0d to %0d clk edges after the acknowledge, lengths %s, ring_clk over %0d ps in %0d ps steps at clk %.3f ns, %.1f us",
             first_entry, last_entry, length_text, phase_span_ps, phase_step_ps, period, $realtime / 1000.0);
    if (done_count[0] == 0 || undone_count[0] == 0 || done_count[1] == 0 || undone_count[1] == 0)
      fail("the trials did not give both answers for both kinds");
    if (errors == 0)
      $display("ANSWER PASS");
    else
      $display("ANSWER FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
