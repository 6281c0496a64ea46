// =============================================================================
// almach_csw_stack_tb.sv  --  four stacked slices with adapters and cell checker
// =============================================================================

module almach_csw_stack_tb;

  localparam int  SLICES = 4;
  localparam int  PORTS  = 8;
  localparam int  CELLS  = 65536;
  localparam real PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int  FAULT_SLICE = 2;

  localparam logic [7:0] ERROR = 8'h01;

  // ---------------------------------------------------------------------------
  // Stack
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         frame_sync;
  logic         cfg_apply;
  logic [7:0]   stop;
  logic         scan_en;
  logic [11:0]  scan_in;

  logic [7:0]   in_valid  [SLICES];
  logic [7:0]   in_soc    [SLICES];
  logic [255:0] in_data   [SLICES];
  wire  [7:0]   grant     [SLICES];
  wire  [7:0]   mem_full  [SLICES];
  wire  [7:0]   out_valid [SLICES];
  wire  [7:0]   out_soc   [SLICES];
  wire  [255:0] out_data  [SLICES];
  wire  [11:0]  scan_out  [SLICES];

  // ring hop k enters slice k, and hop SLICES returns to the master
  logic [7:0]   master_data;
  logic         master_valid;
  logic         master_sop;
  wire  [7:0]   ring_data  [SLICES + 1];
  wire          ring_valid [SLICES + 1];
  wire          ring_sop   [SLICES + 1];

  assign ring_data[0]  = master_data;
  assign ring_valid[0] = master_valid;
  assign ring_sop[0]   = master_sop;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    almach_csw u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out[s]),
      .frame_sync     (frame_sync),
      .cfg_apply      (cfg_apply),
      .in_valid       (in_valid[s]),
      .in_soc         (in_soc[s]),
      .in_data        (in_data[s]),
      .grant          (grant[s]),
      .mem_full       (mem_full[s]),
      .out_valid      (out_valid[s]),
      .out_soc        (out_soc[s]),
      .out_data       (out_data[s]),
      .stop           (stop),
      .ring_in        (ring_data[s]),
      .ring_in_valid  (ring_valid[s]),
      .ring_in_sop    (ring_sop[s]),
      .ring_out       (ring_data[s + 1]),
      .ring_out_valid (ring_valid[s + 1]),
      .ring_out_sop   (ring_sop[s + 1])
    );
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int          cycle;
  int          errors;
  int          reports;
  string       step;

  // phase 0 falls on every cycle that is a multiple of 8
  bit          adapters_on;
  bit          expect_agree;
  bit          cut_allowed;
  int          load_percent;
  int          reset_from;
  int          reset_until;

  // cell table, by cell number
  logic [2:0]  cell_dest     [CELLS];
  logic [2:0]  cell_class    [CELLS];
  bit          outstanding   [CELLS];
  logic [7:0]  undefined_beat [CELLS];
  int          next_cell;

  // lane programs of the inputs, one per slice so that one slice can differ
  int          program_start [PORTS];
  int          program_cell  [PORTS];
  logic [7:0]  program_valid [PORTS][SLICES];
  logic [7:0]  program_soc   [PORTS][SLICES];

  // directed cells of the next frame
  bit          directed      [PORTS];
  logic [2:0]  directed_dest [PORTS];
  logic [2:0]  directed_class [PORTS];
  logic [7:0]  directed_valid [PORTS];
  logic [7:0]  directed_soc   [PORTS];

  // what the adapters saw in the frame before
  logic [7:0]  grant_seen;
  logic [7:0]  full_seen;

  // egress lanes
  bit          lane_busy  [SLICES][PORTS];
  int          lane_beat  [SLICES][PORTS];
  int          lane_cell  [SLICES][PORTS];

  // tallies
  int          cells_sent;
  int          cells_whole;
  int          cells_mixed;
  int          mixed_in_step;
  int          whole_in_step;
  int          disagree_cycles;

  function automatic void fail(string text);
    errors++;
    if (reports < 40) begin
      $display("MISMATCH %0.2f ns cycle %0d (%s) %s", $realtime, cycle, step, text);
      reports++;
    end
  endfunction

  // one beat of one slice's lane of a cell
  function automatic logic [31:0] lane_word(int number, int slice, int beat);
    return {number[15:0], beat[2:0], slice[1:0], 4'd0, cell_class[number], 1'b0, cell_dest[number]};
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  initial begin : clock_core
    clk = 0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin : clock_ring
    ring_clk = 0;
    #5.3;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin : watchdog
    #(40000 * PERIOD);
    $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, step);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Adapters
  // ---------------------------------------------------------------------------

  task automatic start_cells();
    int   dest;
    logic [7:0] grant_all;
    logic [7:0] full_any;
    for (int i = 0; i < PORTS; i++) begin
      dest = -1;
      if (directed[i]) begin
        dest = directed_dest[i];
        cell_class[next_cell] = directed_class[i];
      end else if (adapters_on && !full_seen[i] && $urandom_range(99) < load_percent) begin
        dest = $urandom_range(PORTS - 1);
        if (!grant_seen[dest])
          dest = -1;
        cell_class[next_cell] = 3'($urandom_range(3));
      end
      if (dest < 0)
        continue;
      cell_dest[next_cell] = 3'(dest);
      outstanding[next_cell] = 1;
      undefined_beat[next_cell] = '0;
      program_start[i] = cycle;
      program_cell[i] = next_cell;
      for (int s = 0; s < SLICES; s++) begin
        program_valid[i][s] = 8'hFF;
        program_soc[i][s] = 8'h01;
      end
      if (directed[i]) begin
        program_valid[i][FAULT_SLICE] = directed_valid[i];
        program_soc[i][FAULT_SLICE] = directed_soc[i];
        undefined_beat[next_cell] = ~directed_valid[i];
        directed[i] = 0;
      end
      next_cell = (next_cell + 1) % CELLS;
      cells_sent++;
    end
  endtask

  task automatic drive_lanes();
    int beat;
    for (int s = 0; s < SLICES; s++) begin
      in_valid[s] = '0;
      in_soc[s] = '0;
      in_data[s] = '0;
    end
    for (int i = 0; i < PORTS; i++) begin
      beat = cycle - program_start[i];
      if (program_start[i] < 0 || beat < 0 || beat > 7)
        continue;
      for (int s = 0; s < SLICES; s++) begin
        in_valid[s][i] = program_valid[i][s][beat];
        in_soc[s][i] = program_soc[i][s][beat];
        in_data[s][32*i +: 32] = lane_word(program_cell[i], s, beat);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cell checker
  // ---------------------------------------------------------------------------

  task automatic check_outputs();
    logic [31:0] word;
    int          number;
    int          first;
    bit          whole;

    if (expect_agree)
      for (int s = 1; s < SLICES; s++)
        if (grant[s] !== grant[0] || mem_full[s] !== mem_full[0])
          fail($sformatf("slice %0d grant %02h mem_full %02h against slice 0 %02h %02h",
                         s, grant[s], mem_full[s], grant[0], mem_full[0]));

    for (int o = 0; o < PORTS; o++) begin

      // each slice's lane on its own carries one cell's beats in order
      for (int s = 0; s < SLICES; s++) begin
        word = out_data[s][32*o +: 32];
        if (out_valid[s][o] !== 1'b1) begin
          if (out_valid[s][o] !== 1'b0 || out_soc[s][o] !== 1'b0 || word !== '0)
            fail($sformatf("slice %0d output %0d idle lane not zero", s, o));
          if (lane_busy[s][o] && !cut_allowed)
            fail($sformatf("slice %0d output %0d cell cut after %0d beats", s, o, lane_beat[s][o]));
          lane_busy[s][o] = 0;
          continue;
        end
        if (out_soc[s][o] === 1'b1) begin
          if (lane_busy[s][o])
            fail($sformatf("slice %0d output %0d new cell after %0d beats", s, o, lane_beat[s][o]));
          lane_busy[s][o] = 1;
          lane_beat[s][o] = 0;
          lane_cell[s][o] = int'(word[31:16]);
        end else if (!lane_busy[s][o]) begin
          fail($sformatf("slice %0d output %0d beat without out_soc", s, o));
          continue;
        end
        number = lane_cell[s][o];
        if (!(s == FAULT_SLICE && undefined_beat[number][lane_beat[s][o]])
            && word !== lane_word(number, s, lane_beat[s][o]))
          fail($sformatf("slice %0d output %0d beat %0d of cell %0d is %08h", s, o,
                         lane_beat[s][o], number, word));
        if (lane_beat[s][o] == 0 && cell_dest[number] !== 3'(o))
          fail($sformatf("slice %0d output %0d sends cell %0d for output %0d", s, o, number,
                         cell_dest[number]));
        lane_beat[s][o]++;
        if (lane_beat[s][o] == 8)
          lane_busy[s][o] = 0;
      end

      // the four lanes of an output in one cycle belong to one source cell
      whole = 1;
      for (int s = 1; s < SLICES; s++)
        if (out_valid[s][o] !== out_valid[0][o] || out_soc[s][o] !== out_soc[0][o]
            || (out_valid[0][o] === 1'b1 && lane_cell[s][o] != lane_cell[0][o]))
          whole = 0;
      if (!whole) begin
        disagree_cycles++;
        if (expect_agree)
          fail($sformatf("output %0d lanes of different cells: %0d %0d %0d %0d", o,
                         out_valid[0][o] ? lane_cell[0][o] : -1, out_valid[1][o] ? lane_cell[1][o] : -1,
                         out_valid[2][o] ? lane_cell[2][o] : -1, out_valid[3][o] ? lane_cell[3][o] : -1));
      end

      // count each cell at its first beat in any slice
      first = 0;
      for (int s = 0; s < SLICES; s++)
        if (out_valid[s][o] === 1'b1 && out_soc[s][o] === 1'b1)
          first = 1;
      if (first && whole) begin
        number = lane_cell[0][o];
        if (!outstanding[number] && expect_agree)
          fail($sformatf("output %0d sends cell %0d again", o, number));
        outstanding[number] = 0;
        cells_whole++;
        whole_in_step++;
      end else if (first) begin
        cells_mixed++;
        mixed_in_step++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock side
  // ---------------------------------------------------------------------------

  bit core_ready;

  initial begin : core_side
    cycle = 0;
    errors = 0;
    reports = 0;
    step = "reset";
    adapters_on = 0;
    expect_agree = 0;
    cut_allowed = 1;
    load_percent = 70;
    reset_from = 0;
    reset_until = 8 * 4 + 2;
    next_cell = 0;
    cells_sent = 0;
    cells_whole = 0;
    cells_mixed = 0;
    mixed_in_step = 0;
    whole_in_step = 0;
    disagree_cycles = 0;
    grant_seen = '0;
    full_seen = '1;
    core_ready = 0;
    for (int i = 0; i < PORTS; i++) begin
      program_start[i] = -1;
      directed[i] = 0;
    end
    for (int s = 0; s < SLICES; s++)
      for (int o = 0; o < PORTS; o++)
        lane_busy[s][o] = 0;
    rst_n = 0;
    frame_sync = 0;
    cfg_apply = 0;
    stop = '0;
    scan_en = 0;
    scan_in = '0;
    drive_lanes();
    core_ready = 1;

    forever begin
      @(negedge clk);
      cycle++;

      // the ports are known from the cycle after the first reset reaches the logic
      if (cycle > 2)
        check_outputs();
      if (cycle % 8 == 4) begin
        grant_seen = grant[0];
        full_seen = mem_full[0];
        for (int s = 1; s < SLICES; s++) begin
          grant_seen &= grant[s];
          full_seen |= mem_full[s];
        end
      end
      if (cycle % 8 == 0)
        start_cells();
      frame_sync = (cycle % 8 == 0);
      rst_n = !(cycle >= reset_from && cycle < reset_until);
      drive_lanes();
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  logic [7:0] answer [6];
  int         answer_count;
  bit         answer_ready;

  always @(negedge ring_clk)
    if (ring_rst_n === 1'b1 && ring_valid[SLICES] === 1'b1) begin
      if (ring_sop[SLICES] === 1'b1)
        answer_count = 0;
      if (answer_count < 6)
        answer[answer_count] = ring_data[SLICES];
      answer_count++;
      if (answer_count == 6)
        answer_ready = 1;
    end

  task automatic ring_access(int slice, bit write, logic [7:0] address, logic [31:0] data,
                             output logic [31:0] value);
    logic [7:0] packet [6];
    int         waited;
    packet[0] = {write, 3'b000, 4'(slice)};
    packet[1] = address;
    packet[2] = data[31:24];
    packet[3] = data[23:16];
    packet[4] = data[15:8];
    packet[5] = data[7:0];
    answer_ready = 0;
    answer_count = 0;
    for (int k = 0; k < 6; k++) begin
      @(negedge ring_clk);
      master_data = packet[k];
      master_valid = 1;
      master_sop = (k == 0);
    end
    @(negedge ring_clk);
    master_data = '0;
    master_valid = 0;
    master_sop = 0;
    waited = 0;
    while (!answer_ready && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    value = {answer[2], answer[3], answer[4], answer[5]};
    if (!answer_ready)
      fail($sformatf("ring: no answer from slice %0d address %02h", slice, address));
    else if (answer[0] !== {write, 3'b100, 4'd0} || answer[1] !== address)
      fail($sformatf("ring: slice %0d address %02h answered %02h %02h", slice, address,
                     answer[0], answer[1]));
  endtask

  task automatic expect_errors(logic [31:0] slice2, logic [31:0] others);
    logic [31:0] value;
    for (int s = 0; s < SLICES; s++) begin
      ring_access(s, 0, ERROR, '0, value);
      if (value !== (s == FAULT_SLICE ? slice2 : others))
        fail($sformatf("slice %0d ERROR %08h expected %08h", s, value,
                       s == FAULT_SLICE ? slice2 : others));
      else
        $display("STACK %s: slice %0d ERROR %08h", step, s, value);
    end
  endtask

  task automatic clear_errors();
    logic [31:0] value;
    for (int s = 0; s < SLICES; s++)
      ring_access(s, 1, ERROR, 32'hFFFF_FFFF, value);
  endtask

  task automatic frames(int count);
    repeat (8 * count) @(negedge clk);
  endtask

  // directed cells set in the middle of a frame start in the next one
  task automatic mid_frame();
    while (cycle % 8 != 4)
      @(negedge clk);
  endtask

  task automatic drain(int count);
    int left;
    adapters_on = 0;
    frames(count);
    left = 0;
    for (int k = 0; k < CELLS; k++)
      if (outstanding[k])
        left++;
    if (left != 0)
      fail($sformatf("%0d cells not delivered", left));
  endtask

  task automatic begin_step(string name);
    $display("STACK %s: %0d whole, %0d mixed cells", step, whole_in_step, mixed_in_step);
    step = name;
    whole_in_step = 0;
    mixed_in_step = 0;
  endtask

  // rst_n low at all four slices from phase 5 and released in phase 2, so
  // that the first frame_sync after the release starts every slice at once
  task automatic reset_stack(bit agree);
    adapters_on = 0;
    cut_allowed = 1;
    expect_agree = agree;
    mid_frame();
    reset_from = (cycle / 8 + 1) * 8 + 5;
    reset_until = reset_from + 21;
    while (cycle < reset_until + 16)
      @(negedge clk);
    for (int k = 0; k < CELLS; k++)
      outstanding[k] = 0;
    cut_allowed = 0;
    expect_agree = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  initial begin : scenario
    logic [31:0] value;
    ring_rst_n = 0;
    master_data = '0;
    master_valid = 0;
    master_sop = 0;
    answer_ready = 0;
    answer_count = 0;
    wait (core_ready);
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(negedge ring_clk);

    // power-on reset, released in phase 2
    while (cycle < reset_until + 16)
      @(negedge clk);
    cut_allowed = 0;
    expect_agree = 1;

    // clean traffic
    begin_step("clean");
    adapters_on = 1;
    frames(60);
    drain(12);
    expect_errors(0, 0);

    // faults after a started header in slice 2 only: beat 3 without in_valid on
    // input 1, and in_soc again in phase 5 on input 3
    begin_step("post-header faults");
    adapters_on = 1;
    frames(2);
    mid_frame();
    directed[1] = 1;
    directed_dest[1] = 6;
    directed_class[1] = 2;
    directed_valid[1] = 8'hF7;
    directed_soc[1] = 8'h01;
    directed[3] = 1;
    directed_dest[3] = 0;
    directed_class[3] = 3;
    directed_valid[3] = 8'hFF;
    directed_soc[3] = 8'h21;
    frames(30);
    drain(12);
    expect_errors(32'h0000_000A, 0);
    clear_errors();
    expect_errors(0, 0);

    // header fault: input 5 sends to output 2, class 1, and slice 2 alone sees
    // in_soc in phase 1; the slices then disagree, which is counted here
    begin_step("header fault");
    adapters_on = 1;
    frames(2);
    mid_frame();
    stop = 8'h04;
    frames(4);
    expect_agree = 0;
    directed[5] = 1;
    directed_dest[5] = 2;
    directed_class[5] = 1;
    directed_valid[5] = 8'hFF;
    directed_soc[5] = 8'h02;
    frames(6);
    stop = '0;
    frames(30);
    adapters_on = 0;
    frames(12);
    expect_errors(32'h2000_0020, 0);
    if (mixed_in_step == 0 && disagree_cycles == 0)
      fail("the slices still agree after the header fault");

    // rst_n at all four slices, then they agree again
    reset_stack(0);
    begin_step("after reset");
    expect_errors(0, 0);
    adapters_on = 1;
    frames(60);
    drain(12);
    expect_errors(0, 0);
    begin_step("end");

    $display("STACK %0d cells sent, %0d whole, %0d mixed, %0d cycles with lanes of different cells",
             cells_sent, cells_whole, cells_mixed, disagree_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
