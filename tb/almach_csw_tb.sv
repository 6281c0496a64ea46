// =============================================================================
// almach_csw_tb.sv  --  self-checking top-level testbench
// =============================================================================

module almach_csw_tb;

  // ---------------------------------------------------------------------------
  // Record codes, shared with model/gen_cases.py
  // ---------------------------------------------------------------------------

  localparam logic [7:0] OP_FRAME      = 8'h01;
  localparam logic [7:0] OP_LANE       = 8'h02;
  localparam logic [7:0] OP_STOP       = 8'h03;
  localparam logic [7:0] OP_APPLY      = 8'h04;
  localparam logic [7:0] OP_RESET      = 8'h05;
  localparam logic [7:0] OP_SYNC       = 8'h06;
  localparam logic [7:0] OP_GRANT      = 8'h07;
  localparam logic [7:0] OP_OUT        = 8'h08;
  localparam logic [7:0] OP_CUT        = 8'h09;
  localparam logic [7:0] OP_WINDOW     = 8'h0A;
  localparam logic [7:0] OP_LATENCY    = 8'h0B;
  localparam logic [7:0] OP_END        = 8'h0C;
  localparam logic [7:0] OP_SEED       = 8'h0D;
  localparam logic [7:0] OP_GROUP      = 8'h10;
  localparam logic [7:0] OP_PACKET     = 8'h11;
  localparam logic [7:0] OP_RING_RESET = 8'h12;
  localparam logic [7:0] OP_CHECK      = 8'h13;
  localparam logic [7:0] OP_LAST       = 8'hFF;

  localparam int SEND_NORMAL = 0;
  localparam int SEND_GAP    = 1;
  localparam int SEND_NOSOP  = 2;
  localparam int SEND_B2B    = 3;
  localparam int SEND_RESTART = 4;

  localparam int EXPECT_NONE  = 0;
  localparam int EXPECT_EXACT = 1;
  localparam int EXPECT_RANGE = 2;
  localparam int EXPECT_MASK  = 3;
  localparam int EXPECT_EITHER = 4;

  localparam int MAX_RECORDS = 16384;
  localparam int HISTORY     = 16384;
  localparam int LATENCY_SEARCH = 600;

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
  // Test state
  // ---------------------------------------------------------------------------

  logic [191:0] vectors [MAX_RECORDS];
  string        test_name;
  real          period_ns;
  bit           loaded = 1'b0;
  int           errors;
  int           reports;
  int           max_reports;
  int           cycle;
  int           end_min;
  int           end_max;
  int           check_from;
  int           first_ring;
  bit           ring_done = 1'b0;
  logic [31:0]  seed;

  // lane programs
  int           program_start  [8];
  logic [7:0]   program_valid  [8];
  logic [7:0]   program_soc    [8];
  logic [7:0]   program_header [8];
  int           origin;
  bit           sync_off;
  int           reset_until;
  logic [7:0]   stop_value;
  bit           apply_now;

  // what was driven, for the payload scoreboard
  logic [31:0]  history_data  [8][HISTORY];
  bit           history_valid [8][HISTORY];
  bit           history_start [8][HISTORY];

  // expected outputs
  logic [7:0]   expect_grant;
  logic [7:0]   expect_full;
  bit           expect_active [8];
  int           expect_beat   [8];
  int           expect_lane   [8];
  int           expect_source [8];

  // figures
  int           window_start;
  int           window_end;
  int           window_count [8];
  bit           want_latency;
  int           worst_latency;
  int           cells_out;
  int           packets;

  function automatic void fail(string text);
    errors++;
    if (reports < max_reports) begin
      $display("MISMATCH %0.2f ns cycle %0d %s", $realtime, cycle, text);
      reports++;
    end
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] filler(int at, int lane);
    return mix(seed ^ ((at << 3) | lane));
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  initial begin : load
    string path;
    period_ns = 1.25;
    max_reports = 40;
    void'($value$plusargs("reports=%d", max_reports));
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE no +period_ns, using %0.3f", period_ns);
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      $display("BENCH FAIL no +test=NAME");
    for (int k = 0; k < MAX_RECORDS; k++)
      vectors[k] = '0;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, vectors);
    end_max = 0;
    first_ring = -1;
    for (int k = 0; k < MAX_RECORDS; k++) begin
      if (vectors[k][7:0] == OP_END)
        end_max = int'(vectors[k][63:32]);
      if (first_ring < 0 && (vectors[k][7:0] == OP_GROUP || vectors[k][7:0] == OP_RING_RESET
                             || vectors[k][7:0] == OP_LAST))
        first_ring = k;
      if (vectors[k][7:0] == OP_LAST)
        break;
    end
    if (vectors[0][7:0] != OP_SEED || end_max == 0 || first_ring < 0) begin
      $display("BENCH FAIL cannot read %s", path);
      $finish;
    end
    $display("RUN %s from %s, %0d cycles at %0.3f ns", test_name, path, end_max, period_ns);
    loaded = 1;
  end

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  initial begin : clock_core
    clk = 0;
    wait (loaded);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk runs at 10 ns and is offset from every clk edge
  initial begin : clock_ring
    ring_clk = 0;
    #5.3;
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  initial begin : watchdog
    wait (loaded);
    #((end_max + 2000) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Core clock side
  // ---------------------------------------------------------------------------

  int clock_pointer;

  task automatic take_records();
    logic [191:0] word;
    logic [159:0] payload;
    logic [7:0]   op;
    int           at;
    while (clock_pointer < first_ring) begin
      word = vectors[clock_pointer];
      op = word[7:0];
      at = int'(word[31:8]);
      if (at > cycle)
        break;
      if (at < cycle)
        fail($sformatf("record %0d for cycle %0d is late", clock_pointer, at));
      payload = word[191:32];
      clock_pointer++;
      case (op)
        OP_SEED: seed = payload[31:0];
        OP_FRAME:
          for (int i = 0; i < 8; i++)
            if (payload[8*i+7]) begin
              program_start[i] = cycle;
              program_valid[i] = 8'hFF;
              program_soc[i] = 8'h01;
              program_header[i] = payload[8*i +: 8] & 8'h77;
            end
        OP_LANE: begin
          program_start[payload[2:0]] = cycle;
          program_valid[payload[2:0]] = payload[15:8];
          program_soc[payload[2:0]] = payload[23:16];
          program_header[payload[2:0]] = payload[31:24] & 8'h77;
        end
        OP_STOP: stop_value = payload[7:0];
        OP_APPLY: apply_now = 1;
        OP_RESET: reset_until = cycle + int'(payload[31:0]);
        OP_SYNC: begin
          origin = cycle;
          sync_off = payload[0];
        end
        OP_GRANT: begin
          expect_grant = payload[7:0];
          expect_full = payload[15:8];
        end
        OP_OUT:
          for (int o = 0; o < 8; o++)
            if (payload[20*o+19]) begin
              if (expect_active[o])
                fail($sformatf("output %0d: expected cell overlaps the last", o));
              expect_active[o] = 1;
              expect_beat[o] = 0;
              expect_lane[o] = int'(payload[20*o+16 +: 3]);
              expect_source[o] = cycle - int'(payload[20*o +: 16]);
            end
        OP_CUT:
          for (int o = 0; o < 8; o++)
            expect_active[o] = 0;
        OP_WINDOW: begin
          window_start = cycle;
          window_end = int'(payload[31:0]);
        end
        OP_LATENCY: want_latency = 1;
        OP_END: end_min = cycle;
        OP_CHECK: check_from = cycle;
        default: fail($sformatf("unknown record %02h", op));
      endcase
    end
  endtask

  task automatic drive_inputs();
    int          beat;
    int          slot;
    logic [31:0] word;
    logic        valid;
    logic        soc;
    frame_sync = !sync_off && ((cycle - origin) % 8) == 0;
    cfg_apply = apply_now;
    apply_now = 0;
    rst_n = (cycle < reset_until) ? 1'b0 : 1'b1;
    stop = stop_value;
    scan_en = 0;
    scan_in = '0;
    slot = cycle % HISTORY;
    for (int i = 0; i < 8; i++) begin
      beat = cycle - program_start[i];
      word = filler(cycle, i);
      valid = 0;
      soc = 0;
      if (program_start[i] >= 0 && beat >= 0 && beat < 8) begin
        valid = program_valid[i][beat];
        soc = program_soc[i][beat];
        if (beat == 0)
          word = {word[31:8], word[7], program_header[i][6:4], word[3], program_header[i][2:0]};
      end
      in_valid[i] = valid;
      in_soc[i] = soc;
      in_data[32*i +: 32] = word;
      history_data[i][slot] = word;
      history_valid[i][slot] = valid;
      history_start[i][slot] = valid && soc;
    end
  endtask

  task automatic check_outputs();
    logic [31:0] want;
    bit          known;
    int          slot;
    int          latency;

    if (cycle < check_from)
      return;
    if (grant !== expect_grant)
      fail($sformatf("grant expected %02h seen %02h", expect_grant, grant));
    if (mem_full !== expect_full)
      fail($sformatf("mem_full expected %02h seen %02h", expect_full, mem_full));

    for (int o = 0; o < 8; o++) begin
      want = '0;
      known = 1;
      if (expect_active[o]) begin
        slot = (expect_source[o] + expect_beat[o]) % HISTORY;
        known = history_valid[expect_lane[o]][slot];
        want = history_data[expect_lane[o]][slot];
      end
      if (out_valid[o] !== expect_active[o])
        fail($sformatf("out_valid[%0d] expected %0d seen %b", o, expect_active[o], out_valid[o]));
      if (out_soc[o] !== (expect_active[o] && expect_beat[o] == 0))
        fail($sformatf("out_soc[%0d] expected %0d seen %b", o,
                       expect_active[o] && expect_beat[o] == 0, out_soc[o]));
      if (known && out_data[32*o +: 32] !== want)
        fail($sformatf("out_data[%0d] beat %0d of lane %0d cycle %0d expected %08h seen %08h",
                       o, expect_beat[o], expect_lane[o], expect_source[o], want,
                       out_data[32*o +: 32]));

      if (out_valid[o] === 1'b1 && out_soc[o] === 1'b1) begin
        cells_out++;
        if (cycle >= window_start && cycle < window_end)
          window_count[o]++;
        if (want_latency) begin
          latency = 0;
          for (int back = 1; back < LATENCY_SEARCH && back <= cycle && latency == 0; back++) begin
            slot = (cycle - back) % HISTORY;
            for (int i = 0; i < 8; i++)
              if (latency == 0 && history_start[i][slot]
                  && history_data[i][slot] === out_data[32*o +: 32])
                latency = back;
          end
          if (latency == 0)
            fail($sformatf("output %0d sends a header that no lane sent", o));
          else if (latency > worst_latency)
            worst_latency = latency;
        end
      end

      if (expect_active[o]) begin
        expect_beat[o]++;
        if (expect_beat[o] == 8)
          expect_active[o] = 0;
      end
    end
  endtask

  initial begin : core_side
    errors = 0;
    reports = 0;
    cycle = 0;
    end_min = 0;
    check_from = 1 << 30;
    seed = '0;
    clock_pointer = 0;
    origin = 0;
    sync_off = 0;
    reset_until = 0;
    stop_value = '0;
    apply_now = 0;
    expect_grant = '0;
    expect_full = '1;
    window_start = -1;
    window_end = -1;
    want_latency = 0;
    worst_latency = 0;
    cells_out = 0;
    for (int i = 0; i < 8; i++) begin
      program_start[i] = -1;
      program_valid[i] = '0;
      program_soc[i] = '0;
      program_header[i] = '0;
      expect_active[i] = 0;
      expect_beat[i] = 0;
      expect_lane[i] = 0;
      expect_source[i] = 0;
      window_count[i] = 0;
    end
    rst_n = 1;
    frame_sync = 0;
    cfg_apply = 0;
    stop = '0;
    in_valid = '0;
    in_soc = '0;
    in_data = '0;
    scan_en = 0;
    scan_in = '0;
    wait (loaded);

    // cycle 0 ends at the first rising edge, half a period in
    #(period_ns / 4.0);
    take_records();
    drive_inputs();
    forever begin
      @(negedge clk);
      cycle++;
      take_records();
      check_outputs();
      drive_inputs();
      if ((cycle >= end_min && end_min > 0 && ring_done) || cycle >= end_max)
        break;
    end
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  bit           pending;
  int           pending_sent;
  int           slowest_answer;
  logic [191:0] pending_packet;
  int           pending_deadline;
  bit           response_ready;
  logic [7:0]   response [6];
  logic [7:0]   collected [6];
  int           collected_count;
  int           ring_edges_in_reset;
  bit           ring_checking;
  bit           ring_trace;
  int           either_old;
  int           either_new;

  // a ring reset timed from a packet's first byte or from its answer's
  bit           timed_armed;
  bit           timed_on_answer;
  bit           timed_busy;
  real          timed_offset_ns;
  int           timed_hold;
  int           timed_groups;
  int           unawaited;

  task automatic await_response();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int          mode;
    if (!pending)
      return;
    while (!response_ready && cycle <= pending_deadline)
      @(negedge ring_clk);
    pending = 0;
    if (!response_ready) begin
      fail($sformatf("ring: no answer to address %02h by cycle %0d",
                     pending_packet[47:40], pending_deadline));
      return;
    end
    response_ready = 0;
    packets++;
    if (cycle - pending_sent > slowest_answer)
      slowest_answer = cycle - pending_sent;
    mode = int'(pending_packet[95:88]);
    data = {response[2], response[3], response[4], response[5]};
    low = pending_packet[135:104];
    high = pending_packet[167:136];
    if (response[0] !== pending_packet[103:96])
      fail($sformatf("ring: address %02h command expected %02h seen %02h",
                     pending_packet[47:40], pending_packet[103:96], response[0]));
    if (response[1] !== pending_packet[47:40])
      fail($sformatf("ring: address expected %02h seen %02h", pending_packet[47:40], response[1]));
    if (mode == EXPECT_EXACT && data !== low)
      fail($sformatf("ring: address %02h data expected %08h seen %08h",
                     pending_packet[47:40], low, data));
    if (mode == EXPECT_RANGE && (data < low || data > high))
      fail($sformatf("ring: address %02h data expected %0d to %0d seen %0d",
                     pending_packet[47:40], low, high, data));
    if (mode == EXPECT_MASK && ((data & low) !== low || (data & ~high) !== '0))
      fail($sformatf("ring: address %02h data expected bits %08h within %08h seen %08h",
                     pending_packet[47:40], low, high, data));
    if (mode == EXPECT_EITHER) begin
      if (data === low)
        either_old++;
      else if (data === high)
        either_new++;
      else
        fail($sformatf("ring: address %02h data expected %08h or %08h seen %08h",
                       pending_packet[47:40], low, high, data));
    end
  endtask

  // ring_rst_n low for a number of ring_clk periods from a point off the clock edges
  task automatic timed_reset();
    timed_armed = 0;
    timed_busy = 1;
    #(timed_offset_ns);
    if (ring_trace)
      $display("TRACE cycle %0d ring_rst_n falls at %0.2f ns", cycle, $realtime);
    ring_rst_n = 0;
    pending = 0;
    response_ready = 0;
    #(timed_hold * 10.0);
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    timed_busy = 0;
  endtask

  task automatic send_byte(logic [7:0] value, logic sop);
    @(negedge ring_clk);
    ring_in = value;
    ring_in_valid = 1;
    ring_in_sop = sop;
  endtask

  task automatic send_idle();
    logic [31:0] junk;
    junk = filler(cycle, 7);
    @(negedge ring_clk);
    ring_in = junk[7:0];
    ring_in_valid = 0;
    ring_in_sop = 0;
  endtask

  task automatic send_packet(logic [191:0] word, int deadline);
    int mode;
    int sent;
    mode = int'(word[87:80]);
    if (mode != SEND_B2B)
      await_response();
    sent = cycle;
    if (timed_armed && !timed_on_answer) begin
      @(negedge ring_clk);
      if (ring_trace)
        $display("TRACE cycle %0d first byte at %0.2f ns", cycle, $realtime);
      fork
        timed_reset();
      join_none
      ring_in = word[39:32];
      ring_in_valid = 1;
      ring_in_sop = 1;
      for (int k = 1; k < 6; k++)
        send_byte(word[32+8*k +: 8], 0);
      send_idle();
      return;
    end
    if (mode == SEND_RESTART)
      for (int k = 0; k < 3; k++)
        send_byte(k == 0 ? 8'h80 : 8'h01, k == 0);
    for (int k = 0; k < 6; k++) begin
      if (mode == SEND_GAP && k == 3)
        send_idle();
      send_byte(word[32+8*k +: 8], k == 0 && mode != SEND_NOSOP);
    end
    send_idle();
    if (int'(word[95:88]) != EXPECT_NONE) begin
      pending = 1;
      pending_sent = sent;
      pending_packet = word;
      pending_deadline = deadline;
    end
  endtask

  initial begin : ring_side
    int           pointer;
    int           count;
    int           start;
    int           deadline;
    int           hold;
    logic [191:0] word;
    ring_rst_n = 1;
    ring_in = '0;
    ring_in_valid = 0;
    ring_in_sop = 0;
    ring_done = 0;
    pending = 0;
    response_ready = 0;
    packets = 0;
    slowest_answer = 0;
    ring_checking = 0;
    ring_trace = $test$plusargs("ring_trace");
    either_old = 0;
    either_new = 0;
    timed_armed = 0;
    timed_busy = 0;
    unawaited = 0;
    wait (loaded);
    #0.2;
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_checking = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);

    pointer = first_ring;
    while (vectors[pointer][7:0] != OP_LAST) begin
      word = vectors[pointer];
      pointer++;
      start = int'(word[31:8]);
      if (timed_armed && timed_on_answer && timed_groups > 0)
        for (int k = 0; k < 100 && timed_armed; k++)
          @(negedge ring_clk);
      if (timed_armed && (word[7:0] != OP_GROUP || timed_groups > 0)) begin
        fail("ring: a timed ring reset never fell");
        timed_armed = 0;
      end
      wait (!timed_busy);
      if (word[7:0] == OP_RING_RESET && (word[66] || word[67])) begin
        timed_armed = 1;
        timed_groups = 0;
        timed_on_answer = word[67];
        timed_hold = int'(word[63:32]);
        timed_offset_ns = real'(word[127:96]) / 1000.0;
      end else if (word[7:0] == OP_GROUP) begin
        if (timed_armed)
          timed_groups++;
        count = int'(word[71:64]);
        deadline = int'(word[63:32]);
        wait (cycle >= start);
        for (int k = 0; k < count; k++) begin
          send_packet(vectors[pointer], deadline);
          pointer++;
        end
        await_response();
      end else if (word[7:0] == OP_RING_RESET) begin
        hold = int'(word[63:32]);
        wait (cycle >= start);
        @(negedge ring_clk);
        ring_rst_n = 0;
        pending = 0;
        response_ready = 0;
        if (word[64]) begin
          for (int k = 0; k < 6; k++)
            send_byte(k == 0 ? 8'h00 : 8'h01, k == 0);
          send_idle();
          hold -= 7;
        end
        repeat (hold) @(negedge ring_clk);
        ring_rst_n = 1;

        // a packet whose first byte meets the second rising edge after release is discarded
        if (word[65]) begin
          @(posedge ring_clk);
          for (int k = 0; k < 6; k++)
            send_byte(k == 0 ? 8'h00 : 8'h10, k == 0);
          send_idle();
          repeat (4) @(negedge ring_clk);
        end

        // one whose first byte meets the third rising edge must be taken
        else begin
          @(posedge ring_clk);
          @(posedge ring_clk);
        end
      end else begin
        fail($sformatf("ring: unknown record %02h", word[7:0]));
        break;
      end
    end
    await_response();
    wait (!timed_busy);
    if (timed_armed)
      fail("ring: a timed ring reset never fell");
    ring_done = 1;
  end

  // ring_out monitor
  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_edges_in_reset++;
    else
      ring_edges_in_reset = 0;

  always @(negedge ring_clk) begin
    if (ring_trace && (ring_in_valid || ring_out_valid))
      $display("TRACE cycle %0d rst %b in %b%b %02h out %b%b %02h", cycle, ring_rst_n,
               ring_in_valid, ring_in_sop, ring_in, ring_out_valid, ring_out_sop, ring_out);
    if (ring_checking) begin

      // the node runs on until the second edge after the first that samples ring_rst_n low
      if (ring_edges_in_reset >= 3) begin
        collected_count = 0;
        if (ring_out_valid !== 1'b0)
          fail("ring: ring_out_valid high in ring reset");
      end else if (ring_out_valid === 1'b1) begin
        if (ring_out_sop !== (collected_count == 0))
          fail($sformatf("ring: ring_out_sop %b at byte %0d", ring_out_sop, collected_count));
        if (collected_count == 0 && timed_armed && timed_on_answer)
          fork
            timed_reset();
          join_none
        collected[collected_count] = ring_out;
        collected_count++;
        if (collected_count == 6) begin
          collected_count = 0;
          if (!ring_rst_n || timed_busy)
            unawaited++;
          else if (!pending || response_ready)
            fail($sformatf("ring: packet %02h %02h that nobody awaits", collected[0], collected[1]));
          else begin
            response = collected;
            response_ready = 1;
          end
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring: ring_out_valid unknown");
      end else if (ring_out !== '0 || ring_out_sop !== 1'b0) begin
        fail($sformatf("ring: ring_out %02h sop %b between packets", ring_out, ring_out_sop));
      end else if (collected_count != 0) begin
        fail($sformatf("ring: packet cut after %0d bytes", collected_count));
        collected_count = 0;
      end
    end
  end

  initial begin
    ring_edges_in_reset = 0;
    collected_count = 0;
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int   fewest;
    real  rate;
    if (!ring_done) begin
      errors++;
      $display("MISMATCH ring master did not finish");
    end
    if (check_from > cycle) begin
      errors++;
      $display("MISMATCH no cycle compared");
    end
    if (either_old + either_new > 0 || unawaited > 0)
      $display("RUN %s: writes under a ring reset read back %0d old and %0d new, %0d answers ended in a reset",
               test_name, either_old, either_new, unawaited);
    $display("FIGURE cycles %0d", cycle);
    $display("RUN %s: %0d cells out, %0d ring packets answered (slowest in %0d cycles), %0d mismatches",
             test_name, cells_out, packets, slowest_answer, errors);
    if (window_end > window_start && window_start >= 0) begin
      fewest = window_count[0];
      for (int o = 1; o < 8; o++)
        if (window_count[o] < fewest)
          fewest = window_count[o];
      rate = fewest / ((window_end - window_start) * period_ns / 1000.0);
      $display("FIGURE port_mcells_per_s %0.2f", rate);
      $display("FIGURE workload_start_ns %0.1f", window_start * period_ns);
      $display("FIGURE workload_end_ns %0.1f", window_end * period_ns);
    end
    if (want_latency)
      $display("FIGURE latency_cycles %0d", worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  endtask

endmodule
