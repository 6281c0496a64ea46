// =============================================================================
// realign_tb.sv  --  frame_sync off phase under load, own scoreboard
// =============================================================================

module realign_tb;

  localparam int MAX_CELLS = 8192;
  localparam int CLOCKS    = 8;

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
  // Settings
  // ---------------------------------------------------------------------------

  int          shift;
  int          load_percent;
  int          warm_frames;
  int          after_frames;
  int          drain_frames;
  logic [31:0] seed;

  int          errors;
  int          reports;
  int          cycle;
  bit          done;

  function automatic void fail(string text);
    errors++;
    if (reports < 60) begin
      $display("REALIGN MISMATCH cycle %0d %s", cycle, text);
      reports++;
    end
  endfunction

  // xorshift, one stream for the whole run
  logic [31:0] random_state;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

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
  // Cell table
  // ---------------------------------------------------------------------------

  // Tag 0 is never used, so a beat of zeros or of an idle lane decodes to no
  // cell.
  int       cells;
  int       cell_input    [MAX_CELLS];
  int       cell_dest     [MAX_CELLS];
  int       cell_class    [MAX_CELLS];
  int       cell_start    [MAX_CELLS];
  bit       cell_allowed  [MAX_CELLS];
  bit       cell_linked   [MAX_CELLS];
  int       cell_whole    [MAX_CELLS];
  bit       cell_misshape [MAX_CELLS];
  bit       cell_mixed    [MAX_CELLS];

  function automatic logic [31:0] beat_word(int tag, int beat);
    if (beat == 0)
      return {tag[23:0], 1'b0, cell_class[tag][2:0], 1'b0, cell_dest[tag][2:0]};
    return {tag[23:0], 5'b10110, beat[2:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Chip frame, slice phase and adapters
  // ---------------------------------------------------------------------------

  int  origin;
  int  realign_at;
  int  realign_phase;
  bit  traffic;
  int  slice_phase;
  bit  slice_known;
  int  lane_tag   [8];
  int  lane_begin [8];
  bit  lane_ok    [8][8];
  bit  full_ok    [8];

  // Which cells the realignment may lose or send with other beats, and which
  // of them the block links
  function automatic void classify(int tag);
    int lane;
    int start;
    int k;
    bit odd;
    lane = cell_input[tag];
    start = cell_start[tag];
    k = realign_phase;
    odd = lane[0];
    cell_allowed[tag] = 0;
    cell_linked[tag] = 1;
    if (realign_at < 0)
      return;
    if (start == realign_at - k) begin
      cell_allowed[tag] = 1;
      if (!odd)
        cell_linked[tag] = (k >= lane / 2 + 1);
      else
        cell_linked[tag] = (k >= 3) && (k >= 4 + lane / 2);
    end else if (start == realign_at - k - 8 && odd && k <= 2) begin
      cell_allowed[tag] = 1;
    end else if (start == realign_at && !odd) begin
      cell_allowed[tag] = 1;
      cell_linked[tag] = 0;
    end
  endfunction

  task automatic drive_inputs();
    bit   frame_start;
    logic [31:0] word;
    int   beat;
    int   dest;

    frame_start = ((cycle - origin) % 8) == 0 && cycle >= origin;
    frame_sync = frame_start;
    cfg_apply = 0;
    stop = '0;
    scan_en = 0;
    scan_in = '0;

    for (int i = 0; i < 8; i++) begin
      if (frame_start) begin
        lane_tag[i] = 0;
        if (traffic && (draw() % 100) < load_percent) begin
          dest = int'(draw() % 8);
          if (full_ok[i] && lane_ok[i][dest] && cells < MAX_CELLS - 1) begin
            cells++;
            cell_input[cells] = i;
            cell_dest[cells] = dest;
            cell_class[cells] = int'(draw() % 8);
            cell_start[cells] = cycle;
            cell_whole[cells] = 0;
            cell_misshape[cells] = 0;
            cell_mixed[cells] = 0;
            lane_tag[i] = cells;
            lane_begin[i] = cycle;
            classify(cells);
          end
        end
        full_ok[i] = 1;
        for (int o = 0; o < 8; o++)
          lane_ok[i][o] = 1;
      end

      // adapter rule: a cell goes in the next frame only if the whole of
      // this frame had mem_full low and the destination's grant high
      if (mem_full[i] !== 1'b0)
        full_ok[i] = 0;
      for (int o = 0; o < 8; o++)
        if (grant[o] !== 1'b1)
          lane_ok[i][o] = 0;

      beat = cycle - lane_begin[i];
      if (lane_tag[i] != 0 && beat >= 0 && beat < 8) begin
        word = beat_word(lane_tag[i], beat);
        in_valid[i] = 1;
        in_soc[i] = (beat == 0);
      end else begin
        word = 32'hFFFF_FFFF;
        in_valid[i] = 0;
        in_soc[i] = 0;
      end
      in_data[32*i +: 32] = word;
    end
  endtask

  // The phase register of the slice in the cycle that starts now
  task automatic step_phase(bit sync_before);
    if (sync_before) begin
      slice_phase = 1;
      slice_known = 1;
    end else begin
      slice_phase = (slice_phase + 1) % 8;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output scoreboard
  // ---------------------------------------------------------------------------

  logic [31:0] seen_beat  [8][32];
  int          seen_count [8];
  int          seen_begin [8];
  int          seen_phase [8];
  bit          seen_open  [8];
  int          last_tag   [8][8][8];
  int          port_cut   [8];
  int          odd_cells  [8];
  int          whole_out;

  function automatic bit beats_match(int o, int tag, int length, int pattern[$]);
    if (seen_count[o] != length)
      return 0;
    for (int j = 0; j < length; j++)
      if (seen_beat[o][j] !== beat_word(tag, pattern[j]))
        return 0;
    return 1;
  endfunction

  function automatic void close_cell(int o);
    logic [31:0] head;
    int          tag;
    bit          known;
    bit          whole;
    int          pattern[$];
    int          k;
    bit          straddles;

    seen_open[o] = 0;
    head = seen_beat[o][0];
    known = !$isunknown(head) && head[31:8] != 0 && int'(head[31:8]) <= cells;
    tag = known ? int'(head[31:8]) : 0;
    whole = known && seen_count[o] == 8 && seen_phase[o] == 5 && cell_dest[tag] == o
            && cell_whole[tag] == 0 && !cell_misshape[tag];
    for (int b = 0; b < 8 && whole; b++)
      if (seen_beat[o][b] !== beat_word(tag, b))
        whole = 0;
    straddles = realign_at >= 0 && seen_begin[o] <= realign_at + 1
                && seen_begin[o] + seen_count[o] > realign_at + 1;

    if (whole && !straddles) begin
      whole_out++;
      cell_whole[tag]++;
      if (tag < last_tag[cell_input[tag]][o][cell_class[tag]])
        fail($sformatf("output %0d: cell %0d of input %0d class %0d after cell %0d of its list",
                       o, tag, cell_input[tag], cell_class[tag],
                       last_tag[cell_input[tag]][o][cell_class[tag]]));
      else
        last_tag[cell_input[tag]][o][cell_class[tag]] = tag;
      return;
    end

    // the cell on the port at the realignment, cut or lengthened
    k = realign_phase;
    if (known && straddles && port_cut[o] == 0) begin
      if (k <= 3) begin
        for (int b = 0; b <= k + 4; b++)
          pattern.push_back(b);
        for (int b = 5; b < 8; b++)
          pattern.push_back(b);
      end else begin
        for (int b = 0; b <= k - 4; b++)
          pattern.push_back(b);
        for (int b = 5; b < 8; b++)
          pattern.push_back(b);
      end
      if (beats_match(o, tag, pattern.size(), pattern)) begin
        port_cut[o]++;
        cell_misshape[tag] = 1;
        $display("REALIGN output %0d: cell %0d on the port at the realignment left with %0d beats",
                 o, tag, seen_count[o]);
        return;
      end
    end

    // anything else is a cell of frame F-1, F or N sent with other beats
    odd_cells[o]++;
    if (realign_at < 0 || seen_begin[o] < realign_at)
      fail($sformatf("output %0d: cell of %0d beats from cycle %0d, head %08h, is not whole",
                     o, seen_count[o], seen_begin[o], head));
    else if (known && cell_allowed[tag] && !cell_mixed[tag] && cell_whole[tag] == 0)
      cell_mixed[tag] = 1;
    $display("REALIGN output %0d: %0d beats from cycle %0d (phase %0d), head %08h, %s",
             o, seen_count[o], seen_begin[o], seen_phase[o], head,
             (known && cell_allowed[tag]) ? "own header of a cell in flight" : "old or unknown word");
  endfunction

  task automatic check_outputs();
    if (cycle < 8)
      return;
    for (int o = 0; o < 8; o++) begin
      if ($isunknown(out_valid[o]) || $isunknown(out_soc[o]))
        fail($sformatf("out_valid or out_soc of output %0d unknown", o));
      if (out_valid[o] !== 1'b1) begin
        if (out_soc[o] === 1'b1 || out_data[32*o +: 32] !== '0)
          fail($sformatf("output %0d: out_soc or out_data not zero with out_valid low", o));
        if (seen_open[o])
          close_cell(o);
        continue;
      end
      if (out_soc[o] === 1'b1) begin
        if (seen_open[o])
          close_cell(o);
        seen_open[o] = 1;
        seen_count[o] = 0;
        seen_begin[o] = cycle;
        seen_phase[o] = slice_phase;
      end else if (!seen_open[o]) begin
        fail($sformatf("output %0d: out_valid rises without out_soc", o));
        continue;
      end
      if (seen_count[o] < 32)
        seen_beat[o][seen_count[o]] = out_data[32*o +: 32];
      seen_count[o]++;
    end
  endtask

  // grant and mem_full change only after a phase 7 cycle of the slice, or
  // after cycle S+1, where a realignment registers them once more
  logic [7:0] grant_before;
  logic [7:0] full_before;
  int         phase_before;

  task automatic check_flow_control();
    if (slice_known && rst_n === 1'b1 && phase_before != 7
        && !(realign_at >= 0 && cycle == realign_at + 2)
        && (grant !== grant_before || mem_full !== full_before))
      fail($sformatf("grant %02h mem_full %02h changed after phase %0d (were %02h %02h)",
                     grant, mem_full, phase_before, grant_before, full_before));
    grant_before = grant;
    full_before = mem_full;
    phase_before = slice_phase;
  endtask

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  task automatic ring_access(input logic [7:0] address, input bit write, input logic [31:0] value,
                             output logic [31:0] data, output bit answered);
    logic [7:0] packet [6];
    logic [7:0] answer [6];
    int         got;
    packet[0] = write ? 8'h80 : 8'h00;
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
    answered = 0;
    for (int wait_edges = 0; wait_edges < 200 && got < 6; wait_edges++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        answer[got] = ring_out;
        got++;
      end
    end
    data = {answer[2], answer[3], answer[4], answer[5]};
    answered = (got == 6) && (answer[0] === (packet[0] | 8'h40)) && (answer[1] === address);
    if (!answered)
      fail($sformatf("ring: no done answer for address %02h", address));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  logic [31:0] error_before;
  logic [31:0] error_after;
  logic [31:0] occupancy [8];
  logic [31:0] in_cells  [8];
  logic [31:0] out_cells [8];
  logic [31:0] drops;
  bit          ring_ok;

  initial begin : ring_side
    logic [31:0] data;
    bit          answered;
    ring_ok = 0;
    ring_rst_n = 0;
    ring_in = '0;
    ring_in_valid = 0;
    ring_in_sop = 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);

    // error status before the realignment, in traffic
    wait (cycle >= 1000);
    ring_access(8'h01, 0, '0, error_before, answered);
    if (realign_at >= 0)
      fail("ring: the first ERROR read ended after the realignment");

    wait (done);
    ring_access(8'h01, 0, '0, error_after, answered);
    for (int n = 0; n < 8; n++) begin
      ring_access(8'h18 + n, 0, '0, occupancy[n], answered);
      ring_access(8'h60 + n, 0, '0, in_cells[n], answered);
      ring_access(8'h68 + n, 0, '0, out_cells[n], answered);
    end
    ring_access(8'h78, 0, '0, drops, answered);
    ring_ok = 1;
  end

  initial begin : core_side
    bit sync_before;
    int target;
    int run_end;

    errors = 0;
    reports = 0;
    cells = 0;
    whole_out = 0;
    done = 0;
    shift = 3;
    load_percent = 70;
    warm_frames = 160;
    after_frames = 160;
    drain_frames = 120;
    seed = 32'h1F2E_3D4C;
    void'($value$plusargs("phase=%d", shift));
    void'($value$plusargs("load=%d", load_percent));
    void'($value$plusargs("seed=%h", seed));
    void'($value$plusargs("warm=%d", warm_frames));
    if (shift < 0 || shift > 7) begin
      $display("REALIGN FAIL phase %0d out of range", shift);
      $finish;
    end
    random_state = seed | 32'd1;
    realign_phase = shift;
    realign_at = -1;
    origin = 40;
    traffic = 0;
    slice_phase = 0;
    slice_known = 0;
    phase_before = 0;
    grant_before = '0;
    full_before = '1;
    for (int i = 0; i < 8; i++) begin
      lane_tag[i] = 0;
      lane_begin[i] = 0;
      full_ok[i] = 0;
      seen_open[i] = 0;
      seen_count[i] = 0;
      port_cut[i] = 0;
      odd_cells[i] = 0;
      for (int o = 0; o < 8; o++) begin
        lane_ok[i][o] = 0;
        for (int c = 0; c < 8; c++)
          last_tag[i][o][c] = 0;
      end
    end
    rst_n = 0;
    frame_sync = 0;
    cfg_apply = 0;
    stop = '0;
    in_valid = '0;
    in_soc = '0;
    in_data = '0;
    scan_en = 0;
    scan_in = '0;

    // ring_rst_n goes low first, and rst_n rises in phase 2 of a chip frame
    wait (half_period > 0.0);
    #(half_period / 2.0);
    cycle = 0;
    target = 0;
    run_end = 1 << 30;
    sync_before = 0;
    forever begin
      @(negedge clk);
      cycle++;
      step_phase(sync_before);
      if (cycle > 200 && ((cycle - origin) % 8) == 2 && rst_n == 0)
        rst_n = 1;
      if (cycle == 264)
        traffic = 1;

      // realign at the first cycle of the slice phase asked for
      if (traffic && realign_at < 0 && cycle >= 300 + warm_frames * 8
          && slice_phase == shift && shift != 0) begin
        realign_at = cycle;
        origin = cycle;
        $display("REALIGN frame_sync at cycle %0d in phase %0d", cycle, shift);
        for (int i = 0; i < 8; i++)
          if (lane_tag[i] != 0 && cycle - lane_begin[i] < 8)
            lane_tag[i] = 0;
        for (int tag = 1; tag <= cells; tag++)
          classify(tag);
      end
      if (realign_at > 0 && cycle == realign_at + after_frames * 8)
        traffic = 0;
      if (realign_at > 0 && cycle == realign_at + (after_frames + drain_frames) * 8 && run_end > cycle)
        run_end = cycle;

      check_outputs();
      check_flow_control();
      drive_inputs();
      sync_before = frame_sync;
      if (cycle >= run_end)
        break;
      if (cycle > 40000) begin
        fail("run did not end");
        break;
      end
    end
    done = 1;
    wait (ring_ok || cycle > run_end + 8000);
    finish_run();
  end

  // clk keeps the cycle count up while the ring reads at the end
  always @(negedge clk)
    if (done)
      cycle++;

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int lost_allowed;
    int lost_taken [8];
    int mixed;
    int whole_late;
    int allowed_dest [8];
    int linked_expected [8];
    int leaks [8];
    int link_sum;
    int take_sum;
    logic [7:0] lanes_f;
    logic [7:0] lanes_f_linked;

    if (!ring_ok)
      fail("ring reads at the end did not finish");
    if (realign_at < 0)
      fail("no realignment was made");

    lost_allowed = 0;
    mixed = 0;
    whole_late = 0;
    for (int n = 0; n < 8; n++) begin
      lost_taken[n] = 0;
      allowed_dest[n] = 0;
      linked_expected[n] = 0;
      leaks[n] = 0;
    end

    lanes_f = '0;
    lanes_f_linked = '0;
    for (int tag = 1; tag <= cells; tag++) begin
      classify(tag);
      if (realign_at >= 0 && cell_start[tag] == realign_at - realign_phase) begin
        lanes_f[cell_input[tag]] = 1;
        lanes_f_linked[cell_input[tag]] = cell_linked[tag];
      end
      if (cell_allowed[tag])
        allowed_dest[cell_dest[tag]]++;
      if (cell_linked[tag])
        linked_expected[cell_input[tag]]++;
      if (cell_allowed[tag] && cell_linked[tag] == 0 && cell_start[tag] == realign_at - realign_phase
          && !(cell_input[tag] % 2 == 1 && realign_phase <= 2))
        leaks[cell_input[tag]]++;
      if (cell_whole[tag] > 1)
        fail($sformatf("cell %0d sent whole %0d times", tag, cell_whole[tag]));
      if (cell_whole[tag] == 1 || cell_misshape[tag])
        continue;
      if (cell_allowed[tag]) begin
        if (cell_mixed[tag])
          mixed++;
        else
          lost_allowed++;
        continue;
      end

      // a taken cell lost in the egress: outputs 0 and 4, phase 2 or 3
      if ((cell_dest[tag] % 4) == 0 && (realign_phase == 2 || realign_phase == 3)
          && cell_start[tag] < realign_at - realign_phase - 8 && lost_taken[cell_dest[tag]] == 0) begin
        lost_taken[cell_dest[tag]]++;
        $display("REALIGN cell %0d of input %0d for output %0d from cycle %0d taken and lost",
                 tag, cell_input[tag], cell_dest[tag], cell_start[tag]);
        continue;
      end
      fail($sformatf("cell %0d of input %0d for output %0d from cycle %0d (%0d after the realignment) never sent whole",
                     tag, cell_input[tag], cell_dest[tag], cell_start[tag], cell_start[tag] - realign_at));
    end

    // anomalies on each output against the cells of F-1, F and N sent there
    for (int o = 0; o < 8; o++)
      if (odd_cells[o] > allowed_dest[o])
        fail($sformatf("output %0d sent %0d cells with other beats, %0d cells in flight were for it",
                       o, odd_cells[o], allowed_dest[o]));

    // registers after the drain
    if (ring_ok) begin
      if (error_before !== 32'd0)
        fail($sformatf("ERROR before the realignment %08h", error_before));
      if (error_after[17] !== 1'b1)
        fail($sformatf("SYNC not set after the realignment, ERROR %08h", error_after));
      if ((error_after[23:8] & ~16'h0200) !== 16'h0000)
        fail($sformatf("ERROR after the realignment %08h sets DROP, PARITY or a reserved bit",
                       error_after));
      if (drops !== 32'd0)
        fail($sformatf("DROPS %0d", drops));
      link_sum = 0;
      take_sum = 0;
      for (int n = 0; n < 8; n++) begin
        if (occupancy[n] !== 32'd0)
          fail($sformatf("OCCUPANCY %0d reads %0d after the drain", n, occupancy[n]));
        if (in_cells[n] !== 32'(linked_expected[n]))
          fail($sformatf("IN_CELLS %0d reads %0d, %0d links expected (%0d locations lost)",
                         n, in_cells[n], linked_expected[n], leaks[n]));
        link_sum += int'(in_cells[n]);
        take_sum += int'(out_cells[n]);
      end
      if (link_sum != take_sum)
        fail($sformatf("%0d cells linked and %0d taken", link_sum, take_sum));
      $display("REALIGN ERROR before %08h after %08h", error_before, error_after);
      $display("REALIGN frame F had cells on lanes %08b, of them linked %08b", lanes_f, lanes_f_linked);
      $display("REALIGN locations lost per input %0d %0d %0d %0d %0d %0d %0d %0d",
               leaks[0], leaks[1], leaks[2], leaks[3], leaks[4], leaks[5], leaks[6], leaks[7]);
    end
    if (grant !== 8'hFF || mem_full !== 8'h00)
      fail($sformatf("after the drain grant %02h mem_full %02h", grant, mem_full));

    $display("REALIGN phase %0d at cycle %0d: %0d cells in, %0d out whole, %0d lost or mixed in flight (%0d mixed), %0d cut at the port, %0d taken and lost, %0d mismatches",
             realign_phase, realign_at, cells, whole_out, lost_allowed + mixed, mixed,
             port_cut[0] + port_cut[1] + port_cut[2] + port_cut[3] + port_cut[4] + port_cut[5]
             + port_cut[6] + port_cut[7],
             lost_taken[0] + lost_taken[4], errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("REALIGN PASS");
    else
      $display("REALIGN FAIL %0d mismatches", errors);
    $finish;
  endtask

endmodule
