// =============================================================================
// mend_grant_tb.sv  --  memory-full after a realignment, compliant odd input
// =============================================================================

module mend_grant_tb;

  localparam int OUTPUT = 4;
  localparam int CELLS  = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [7:0]   in_valid;
  logic [7:0]   in_soc;
  logic [255:0] in_data;
  logic [7:0]   grant;
  logic [7:0]   mem_full;
  logic [7:0]   out_valid;
  logic [7:0]   out_soc;
  logic [255:0] out_data;
  logic [7:0]   stop;
  logic         frame_sync;
  logic         cfg_apply;
  logic [7:0]   ring_in;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  almach_csw dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_soc         (in_soc),
    .in_data        (in_data),
    .grant          (grant),
    .mem_full       (mem_full),
    .out_valid      (out_valid),
    .out_soc        (out_soc),
    .out_data       (out_data),
    .stop           (stop),
    .frame_sync     (frame_sync),
    .cfg_apply      (cfg_apply),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real half_period = 0.0;

  initial begin
    real period;
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    half_period = period / 2.0;
    clk = 0;
    forever #(half_period) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #5.3;
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors;
  int cycle;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("GRANT MISMATCH cycle %0d %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Chip frame and the adapter of one input
  // ---------------------------------------------------------------------------

  // Every beat carries the case, the cell and the beat, so an output beat
  // names its source.
  function automatic logic [31:0] beat_word(int case_number, int cell_number, int beat);
    if (beat == 0)
      return {8'(case_number), 8'(cell_number), 8'hA5, 4'h1, 1'b0, 3'(OUTPUT)};
    return {8'(case_number), 8'(cell_number), 8'h5A, 5'd0, 3'(beat)};
  endfunction

  int  case_number;
  int  source;
  int  origin;
  int  realign_at;
  int  sent;
  bit  sending;
  int  send_begin;
  int  cell_start  [CELLS];
  int  cell_seen   [CELLS];
  bit  may_send;
  bit  full_seen;
  bit  grant_seen;
  bit  traffic_end;
  bit  draining;
  bit  occupancy_done;

  // The adapter keeps the values of the last cycle of each of its frames,
  // which is phase 7, or for frame F the cycle before the realignment.
  task automatic drive_inputs(bit frame_start, bit last_cycle);
    int beat;

    frame_sync = frame_start;
    in_valid = '0;
    in_soc = '0;
    in_data = '1;

    if (frame_start) begin
      sending = 0;
      if (may_send && sent < CELLS) begin
        sending = 1;
        send_begin = cycle;
        cell_start[sent] = cycle;
        cell_seen[sent] = 0;
        sent++;
      end
    end

    if (sending) begin
      beat = cycle - send_begin;
      if (beat < 8) begin
        in_valid[source] = 1;
        in_soc[source] = (beat == 0);
        in_data[32 * source +: 32] = beat_word(case_number, sent - 1, beat);
      end
    end

    if (last_cycle) begin
      may_send = (mem_full[source] === 1'b0) && (grant[OUTPUT] === 1'b1) && !traffic_end;
      full_seen = mem_full[source];
      grant_seen = grant[OUTPUT];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output 4
  // ---------------------------------------------------------------------------

  logic [31:0] seen_beat [8];
  int          seen_count;
  bit          seen_open;
  int          seen_last;

  task automatic close_cell();
    int  cell_number;
    bit  whole;
    seen_open = 0;
    cell_number = int'(seen_beat[0][23:16]);
    whole = seen_count == 8 && seen_beat[0][31:24] == 8'(case_number) && cell_number < sent;
    for (int b = 0; b < 8 && whole; b++)
      if (seen_beat[b] !== beat_word(case_number, cell_number, b))
        whole = 0;
    if (!whole) begin
      $display("GRANT case %0d: output %0d sent %0d beats, head %08h, not a whole cell",
               case_number, OUTPUT, seen_count, seen_beat[0]);
      seen_last = -2;
      return;
    end
    cell_seen[cell_number]++;
    if (cell_number <= seen_last)
      fail($sformatf("case %0d: cell %0d after cell %0d", case_number, cell_number, seen_last));
    seen_last = cell_number;
  endtask

  task automatic check_output();
    for (int o = 0; o < 8; o++)
      if (o != OUTPUT && out_valid[o] !== 1'b0)
        fail($sformatf("output %0d valid", o));
    if (out_valid[OUTPUT] !== 1'b1) begin
      if (seen_open)
        close_cell();
      return;
    end
    if (out_soc[OUTPUT] === 1'b1) begin
      if (seen_open)
        close_cell();
      seen_open = 1;
      seen_count = 0;
    end
    if (seen_open && seen_count < 8)
      seen_beat[seen_count] = out_data[32 * OUTPUT +: 32];
    if (seen_open)
      seen_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] packet [6];
    logic [7:0] answer [6];
    int         got;
    packet[0] = 8'h00;
    packet[1] = address;
    for (int k = 2; k < 6; k++)
      packet[k] = 8'h00;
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
    for (int wait_edges = 0; wait_edges < 200 && got < 6; wait_edges++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        answer[got] = ring_out;
        got++;
      end
    end
    data = {answer[2], answer[3], answer[4], answer[5]};
    if (got != 6 || answer[0] !== 8'h40)
      fail($sformatf("ring: no done answer for address %02h", address));
  endtask

  // ---------------------------------------------------------------------------
  // One case: input SOURCE, frame_sync at phase K of frame F
  // ---------------------------------------------------------------------------

  int  phase_k;
  int  chip_phase;
  bit  reading;
  bit  read_done;
  logic [31:0] error_value;
  logic [31:0] drops_value;
  logic [31:0] occupancy_value;

  task automatic run_case(int input_number);
    int  filled_frame;
    int  stop_release;
    int  case_end;
    bit  frame_start;
    bit  last_cycle;

    source = input_number;
    case_number++;
    traffic_end = 0;
    draining = 1;
    read_done = 0;
    occupancy_done = 0;
    sent = 0;
    sending = 0;
    may_send = 0;
    seen_open = 0;
    seen_last = -1;
    realign_at = -1;
    filled_frame = -1;
    stop_release = 1 << 30;
    case_end = 1 << 30;
    stop = 8'(1 << OUTPUT);

    // reset, released in phase 2 of a chip frame, start at the next frame
    rst_n = 0;
    repeat (8) begin
      @(negedge clk);
      cycle++;
      drive_inputs((cycle - origin) % 8 == 0, 0);
    end
    while ((cycle - origin) % 8 != 2) begin
      @(negedge clk);
      cycle++;
      drive_inputs((cycle - origin) % 8 == 0, 0);
    end
    rst_n = 1;

    forever begin
      @(negedge clk);
      cycle++;
      chip_phase = (cycle - origin) % 8;

      // 30 cells sent by the end of frame F-1 leave two free locations, and
      // the frame_sync comes at phase k of frame F
      if (filled_frame < 0 && sent == 30 && chip_phase == 0)
        filled_frame = cycle;
      if (filled_frame >= 0 && realign_at < 0 && cycle == filled_frame + phase_k) begin
        realign_at = cycle;
        origin = cycle;
        chip_phase = 0;
        full_two_check();
        $display("GRANT case %0d: input %0d, frame_sync at cycle %0d in phase %0d, %0d cells sent",
                 case_number, source, cycle, phase_k, sent);
      end
      // ERROR and DROPS are read with output 4 still stopped, then it
      // drains and OCCUPANCY is read
      if (realign_at >= 0 && cycle == realign_at + 5 * 8) begin
        traffic_end = 1;
        reading = 1;
      end
      if (read_done && stop_release > cycle) begin
        stop_release = cycle;
        stop = '0;
      end
      if (cycle == stop_release + 45 * 8)
        draining = 0;
      if (occupancy_done && case_end == 1 << 30)
        case_end = cycle + 8;

      check_output();

      frame_start = chip_phase == 0;
      last_cycle = chip_phase == 7 || (filled_frame >= 0 && realign_at < 0 && cycle == filled_frame + phase_k - 1);
      drive_inputs(frame_start, last_cycle);
      if (cycle >= case_end)
        break;
    end

    if (!read_done)
      fail($sformatf("case %0d: ring reads did not finish", case_number));
    check_case();
  endtask

  // mem_full of the input is low in frame F, so frame F-1 registered two free
  // locations or more, and the bench's 30 cells say exactly two
  task automatic full_two_check();
    if (full_seen !== 1'b0 || grant_seen !== 1'b1)
      fail($sformatf("case %0d: mem_full %b grant %b before the realignment", case_number,
                     full_seen, grant_seen));
  endtask

  task automatic check_case();
    int lost;
    lost = 0;
    for (int n = 0; n < sent; n++) begin
      if (cell_seen[n] > 1)
        fail($sformatf("case %0d: cell %0d sent %0d times", case_number, n, cell_seen[n]));
      if (cell_seen[n] == 0) begin
        // the cell of frame F, and for k of 1 or 2 that of frame F-1, may be
        // lost or sent with other beats
        if (cell_start[n] == realign_at - phase_k
            || (phase_k <= 2 && cell_start[n] == realign_at - phase_k - 8)) begin
          lost++;
          continue;
        end
        fail($sformatf("case %0d: cell %0d of input %0d from cycle %0d (%0d after the realignment) never sent whole",
                       case_number, n, source, cell_start[n], cell_start[n] - realign_at));
      end
    end
    if (error_value[15:8] !== 8'd0)
      fail($sformatf("case %0d: ERROR %08h sets DROP", case_number, error_value));
    if (error_value[17] !== 1'b1)
      fail($sformatf("case %0d: ERROR %08h without SYNC", case_number, error_value));
    if (drops_value !== 32'd0)
      fail($sformatf("case %0d: DROPS %0d", case_number, drops_value));
    if (occupancy_value !== 32'd0)
      fail($sformatf("case %0d: OCCUPANCY %0d after the drain", case_number, occupancy_value));
    $display("GRANT case %0d: input %0d phase %0d, %0d cells sent, %0d in frames F-1 and F not whole, ERROR %08h, DROPS %0d",
             case_number, source, phase_k, sent, lost, error_value, drops_value);
  endtask

  // Reads after the realignment and, once output 4 has drained, OCCUPANCY
  initial begin : ring_side
    ring_in = '0;
    ring_in_valid = 0;
    ring_in_sop = 0;
    reading = 0;
    read_done = 0;
    forever begin
      wait (reading);
      ring_read(8'h01, error_value);
      ring_read(8'h78, drops_value);
      read_done = 1;
      reading = 0;
      wait (!draining);
      ring_read(8'h18 + 8'(OUTPUT), occupancy_value);
      occupancy_done = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : core_side
    errors = 0;
    cycle = 0;
    case_number = 0;
    phase_k = 3;
    void'($value$plusargs("phase=%d", phase_k));
    if (phase_k < 1 || phase_k > 7) begin
      $display("GRANT FAIL phase %0d out of range", phase_k);
      $finish;
    end
    origin = 0;
    rst_n = 0;
    ring_rst_n = 0;
    frame_sync = 0;
    cfg_apply = 0;
    stop = 8'(1 << OUTPUT);
    in_valid = '0;
    in_soc = '0;
    in_data = '0;
    scan_en = 0;
    scan_in = '0;

    wait (half_period > 0.0);
    #(half_period / 2.0);
    repeat (60) @(negedge clk);
    ring_rst_n = 1;
    repeat (40) @(negedge clk);

    for (int input_number = 1; input_number < 8; input_number += 2)
      run_case(input_number);

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && case_number == 4)
      $display("GRANT PASS");
    else
      $display("GRANT FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
