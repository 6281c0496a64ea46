// =============================================================================
// counter_wrap_tb.sv  --  cell counters across the 16-bit carry
// =============================================================================

module counter_wrap_tb;

  localparam int CARRY       = 65536;
  localparam int CHECKPOINTS = 3;
  localparam int DRAIN       = 512;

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
  int reports;
  int cycle;

  function automatic void fail(string text);
    errors++;
    if (reports < 40) begin
      $display("COUNTERS MISMATCH %s", text);
      reports++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cells and adapters
  // ---------------------------------------------------------------------------

  // Input i sends to output i+3 in a weighted class, so every output is fed
  // by one input at the rate it drains and no count nears its threshold.
  function automatic int destination(int lane);
    return (lane + 3) % 8;
  endfunction

  function automatic int source(int output_number);
    return (output_number + 5) % 8;
  endfunction

  // Bits 31-29 carry the input and 28-8 the cell's number on it.
  function automatic logic [31:0] beat_word(int lane, int number, int beat);
    if (beat == 0)
      return {3'(lane), 21'(number), 1'b0, 3'(1 + lane % 7), 1'b0, 3'(destination(lane))};
    return {3'(lane), 21'(number), 5'b10110, 3'(beat)};
  endfunction

  bit traffic;
  int sent      [8];
  int goal      [8];
  bit may_start [8];
  bit busy      [8];
  int busy_cell [8];

  // A cell starts only where phase 7 of the frame before showed mem_full low
  // and the destination's grant high.
  task automatic drive_inputs(int phase);
    frame_sync = (phase == 0);
    for (int i = 0; i < 8; i++) begin
      if (phase == 0) begin
        busy[i] = traffic && may_start[i] && sent[i] < goal[i];
        if (busy[i]) begin
          busy_cell[i] = sent[i];
          sent[i]++;
        end
      end
      in_valid[i] = busy[i];
      in_soc[i] = busy[i] && phase == 0;
      in_data[32 * i +: 32] = busy[i] ? beat_word(i, busy_cell[i], phase) : 32'hFFFF_FFFF;
      if (phase == 7)
        may_start[i] = mem_full[i] === 1'b0 && grant[destination(i)] === 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  int whole     [8];
  int next_cell [8];
  int beat_at   [8];
  int open_lane [8];
  int open_cell [8];
  bit open_bad  [8];

  task automatic close_cell(int o);
    beat_at[o] = -1;
    if (open_bad[o]) begin
      fail($sformatf("cycle %0d output %0d: cell %0d of input %0d is not whole", cycle, o,
                     open_cell[o], open_lane[o]));
      return;
    end
    whole[o]++;
    if (open_lane[o] != source(o) || open_cell[o] != next_cell[o])
      fail($sformatf("cycle %0d output %0d: cell %0d of input %0d, expected cell %0d of input %0d",
                     cycle, o, open_cell[o], open_lane[o], next_cell[o], source(o)));
    next_cell[o] = open_cell[o] + 1;
  endtask

  task automatic check_outputs();
    logic [31:0] word;
    for (int o = 0; o < 8; o++) begin
      word = out_data[32 * o +: 32];
      if (out_valid[o] !== 1'b1) begin
        if (out_valid[o] !== 1'b0 || out_soc[o] !== 1'b0 || word !== 32'd0)
          fail($sformatf("cycle %0d output %0d: valid %b soc %b data %08h while idle", cycle, o,
                         out_valid[o], out_soc[o], word));
        if (beat_at[o] >= 0) begin
          fail($sformatf("cycle %0d output %0d: cell cut after %0d beats", cycle, o, beat_at[o]));
          beat_at[o] = -1;
        end
        continue;
      end
      if (out_soc[o] === 1'b1) begin
        if (beat_at[o] >= 0)
          fail($sformatf("cycle %0d output %0d: cell cut after %0d beats", cycle, o, beat_at[o]));
        beat_at[o] = 0;
        open_lane[o] = int'(word[31:29]);
        open_cell[o] = int'(word[28:8]);
        open_bad[o] = 0;
      end else if (beat_at[o] < 0) begin
        fail($sformatf("cycle %0d output %0d: out_valid without out_soc", cycle, o));
        continue;
      end
      if (word !== beat_word(open_lane[o], open_cell[o], beat_at[o]))
        open_bad[o] = 1;
      beat_at[o]++;
      if (beat_at[o] == 8)
        close_cell(o);
    end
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
    if (got != 6 || answer[0] !== 8'h40 || answer[1] !== address)
      fail($sformatf("cycle %0d ring: no done answer for address %02h", cycle, address));
  endtask

  logic [31:0] in_cells  [8];
  logic [31:0] out_cells [8];
  logic [31:0] occupancy [8];
  logic [31:0] drops;
  logic [31:0] error_status;
  bit          read_request;
  bit          read_done;

  initial begin : ring_side
    ring_rst_n = 0;
    ring_in = '0;
    ring_in_valid = 0;
    ring_in_sop = 0;
    read_request = 0;
    read_done = 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    forever begin
      wait (read_request);
      for (int n = 0; n < 8; n++) begin
        ring_read(8'h60 + 8'(n), in_cells[n]);
        ring_read(8'h68 + 8'(n), out_cells[n]);
        ring_read(8'h18 + 8'(n), occupancy[n]);
      end
      ring_read(8'h78, drops);
      ring_read(8'h01, error_status);
      read_request = 0;
      read_done = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoints
  // ---------------------------------------------------------------------------

  // Input i stops at 65,535 - i cells for checkpoint a, below the carry, at
  // 65,537 + 5i for b, past it, and at 131,075 + 7i for c, past the second
  // carry. Every counter has a value of its own at each checkpoint.
  function automatic int goal_of(int checkpoint, int lane);
    if (checkpoint == 0)
      return CARRY - 1 - lane;
    if (checkpoint == 1)
      return CARRY + 1 + 5 * lane;
    return 2 * CARRY + 3 + 7 * lane;
  endfunction

  function automatic string name_of(int checkpoint);
    return checkpoint == 0 ? "a" : checkpoint == 1 ? "b" : "c";
  endfunction

  function automatic void check_register(string name, int checkpoint, int index, int address,
                                         logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("checkpoint %s %s[%0d] at 0x%02h: read %08h, expected %08h",
                     name_of(checkpoint), name, index, address, value, expected));
  endfunction

  task automatic compare(int checkpoint);
    string line;
    for (int n = 0; n < 8; n++) begin
      check_register("IN_CELLS", checkpoint, n, 'h60 + n, in_cells[n], 32'(sent[n]));
      check_register("OUT_CELLS", checkpoint, n, 'h68 + n, out_cells[n], 32'(whole[n]));
      check_register("OCCUPANCY", checkpoint, n, 'h18 + n, occupancy[n], 32'd0);
      if (whole[destination(n)] != sent[n])
        fail($sformatf("checkpoint %s input %0d: %0d cells started, %0d whole at output %0d",
                       name_of(checkpoint), n, sent[n], whole[destination(n)],
                       destination(n)));
    end
    check_register("DROPS", checkpoint, 0, 'h78, drops, 32'd0);
    check_register("ERROR", checkpoint, 0, 'h01, error_status, 32'd0);

    line = $sformatf("COUNTERS checkpoint %s at cycle %0d: IN_CELLS", name_of(checkpoint), cycle);
    for (int n = 0; n < 8; n++)
      line = {line, $sformatf(" %08h", in_cells[n])};
    line = {line, ", OUT_CELLS"};
    for (int n = 0; n < 8; n++)
      line = {line, $sformatf(" %08h", out_cells[n])};
    line = {line, ", OCCUPANCY"};
    for (int n = 0; n < 8; n++)
      line = {line, $sformatf(" %0d", occupancy[n])};
    $display("%s, DROPS %0d, ERROR %08h", line, drops, error_status);
  endtask

  function automatic bit all_sent();
    for (int i = 0; i < 8; i++)
      if (sent[i] != goal[i])
        return 0;
    return 1;
  endfunction

  function automatic bit all_seen();
    for (int o = 0; o < 8; o++)
      if (whole[o] != sent[source(o)] || beat_at[o] >= 0)
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : core_side
    int  phase;
    int  checkpoint;
    int  pause_at;
    int  settle_at;
    bit  checking;
    int  limit;

    errors = 0;
    reports = 0;
    traffic = 0;
    checking = 0;
    checkpoint = 0;
    pause_at = -1;
    settle_at = -1;
    limit = 8 * (2 * CARRY + 1024) + 60000;
    for (int i = 0; i < 8; i++) begin
      sent[i] = 0;
      goal[i] = goal_of(0, i);
      may_start[i] = 0;
      busy[i] = 0;
      busy_cell[i] = 0;
      whole[i] = 0;
      next_cell[i] = 0;
      beat_at[i] = -1;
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

    // frame_sync from the first cycle, rst_n released in phase 2
    wait (half_period > 0.0);
    #(half_period / 2.0);
    cycle = -1;
    forever begin
      @(negedge clk);
      cycle++;
      phase = cycle % 8;
      if (rst_n === 1'b0 && cycle > 200 && phase == 2)
        rst_n = 1;
      if (cycle == 240) begin
        checking = 1;
        traffic = 1;
      end

      if (checking)
        check_outputs();
      drive_inputs(phase);

      // pause, drain and read
      if (traffic && phase == 7 && all_sent()) begin
        traffic = 0;
        pause_at = cycle;
      end
      if (pause_at >= 0 && settle_at < 0 && (all_seen() || cycle == pause_at + DRAIN))
        settle_at = cycle + 16;
      if (cycle == settle_at)
        read_request = 1;
      if (read_done) begin
        read_done = 0;
        compare(checkpoint);
        pause_at = -1;
        settle_at = -1;
        checkpoint++;
        if (checkpoint == CHECKPOINTS)
          break;
        for (int i = 0; i < 8; i++)
          goal[i] = goal_of(checkpoint, i);
        traffic = 1;
      end

      if (cycle >= limit) begin
        fail($sformatf("cycle %0d: checkpoint %s not reached, input 0 at %0d cells", cycle,
                       name_of(checkpoint), sent[0]));
        break;
      end
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("COUNTERS PASS");
    else
      $error("COUNTERS FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
