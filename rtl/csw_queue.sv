// ============================================================================
// csw_queue.sv
// Queue manager: locations, lists, counts, grants
// ============================================================================

module csw_queue #(
  parameter int CLASSES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              phase,
  input  logic                    run,
  input  logic [7:0]              start,
  input  logic [7:0][2:0]         dest,
  input  logic [7:0][2:0]         cls,
  input  logic [7:0]              take,
  input  logic [7:0][CLASSES-1:0] take_onehot,
  input  logic [7:0][8:0]         threshold,
  output logic [7:0][CLASSES-1:0] visible,
  output logic [7:0]              wr_ok,
  output logic [7:0][4:0]         wr_slot,
  output logic [1:0]              rd_valid,
  output logic [1:0][1:0]         rd_row,
  output logic [1:0][5:0]         rd_addr,
  output logic [7:0]              eg_load,
  output logic [7:0]              grant,
  output logic [7:0]              mem_full,
  output logic [7:0][8:0]         occupancy,
  output logic [7:0]              ev_link,
  output logic [7:0]              ev_take,
  output logic [7:0]              ev_drop,
  output logic                    ev_parity
);

  localparam int LISTS = 8 * CLASSES;
  localparam int HALF  = 4 * CLASSES;

  // Two or more bits set, by a tree of pairs
  function automatic logic several(input logic [31:0] bits);
    logic [31:0] any_set;
    logic [31:0] two_set;
    any_set = bits;
    two_set = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        two_set[k] = two_set[2 * k] || two_set[2 * k + 1] || (any_set[2 * k] && any_set[2 * k + 1]);
        any_set[k] = any_set[2 * k] || any_set[2 * k + 1];
      end
    end
    return two_set[0];
  endfunction

  // List state, list x = output * CLASSES + class
  logic [LISTS-1:0][8:0] length;
  logic [LISTS-1:0][3:0] uncommitted;
  logic [LISTS-1:0][7:0] head;
  logic [LISTS-1:0][7:0] tail;
  logic [LISTS-1:0]      list_empty;
  logic [7:0][8:0]       count;
  logic [7:0][31:0]      free;
  logic [7:0][31:0]      available;
  logic                  fetch_valid;
  logic [7:0]            fetch_loc;

  for (genvar x = 0; x < LISTS; x++) begin : g_empty
    assign list_empty[x] = (length[x] == 9'd0);
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // Even lanes allocate in phase 1 and odd lanes in phase 3, each from its
  // own input's 32 slots, lowest free slot first.
  logic [7:0]       alloc_cycle;
  logic [7:0]       alloc_found;
  logic [7:0][4:0]  alloc_slot;
  logic [7:0]       alloc_made;
  logic [7:0][31:0] alloc_mask;
  logic [7:0]       alloc_freed;
  logic [7:0]       drop;

  // Bit s is set when any bit below s is set, by a tree of shifts
  function automatic logic [31:0] any_below(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  // The bitmap's lowest free slot is taken first. The location released by
  // the previous cycle's dequeue is taken only when the bitmap is empty, so
  // the release never enters the priority tree. Which slot is taken is not
  // seen at the ports.
  logic [7:0][31:0] free_lowest;
  logic [7:0][4:0]  free_slot;
  logic [7:0]       free_any;
  logic [7:0]       release_here;
  logic [7:0]       release_first;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      free_lowest[i] = free[i] & ~any_below(free[i]);
      free_slot[i]   = 5'd0;
      for (int s = 0; s < 32; s++) begin
        if (free_lowest[i][s]) begin
          free_slot[i] = free_slot[i] | 5'(s);
        end
      end
      release_here[i]  = fetch_valid && (fetch_loc[7:5] == 3'(i));
      release_first[i] = release_here[i] && !free_any[i];

      alloc_cycle[i] = (phase == ((i % 2 == 1) ? 3'd3 : 3'd1));
      alloc_found[i] = free_any[i] || release_here[i];
      alloc_slot[i]  = release_first[i] ? fetch_loc[4:0] : free_slot[i];
      alloc_made[i]  = alloc_cycle[i] && start[i] && alloc_found[i];
      alloc_mask[i]  = (alloc_made[i] && !release_first[i]) ? free_lowest[i] : 32'd0;
      alloc_freed[i] = alloc_made[i] && release_first[i];
      drop[i]        = alloc_cycle[i] && start[i] && !alloc_found[i];
    end
  end

  // Slot of each lane, held for the row write of the next frame
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        wr_ok[i]   <= 1'b0;
        wr_slot[i] <= 5'd0;
      end else if (alloc_cycle[i]) begin
        wr_ok[i] <= alloc_made[i];
        if (alloc_made[i]) begin
          wr_slot[i] <= alloc_slot[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link selection
  // --------------------------------------------------------------------------

  // A lane's link waits in link_pending until its turn in the cycle table.
  // The turn is selected one cycle ahead of the link, from the allocation
  // result itself for lane 0, which links in the cycle after it allocates.
  logic [7:0]       link_pending;
  logic [7:0]       pending_next;
  logic [2:0]       ahead_phase;
  logic [2:0]       ahead_lane;
  logic [7:0]       select_onehot;
  logic [2:0]       select_lane;
  logic             select_valid;
  logic [4:0]       select_slot;
  logic [2:0]       select_dest;
  logic [2:0]       select_cls;

  // Lane order 0, 2, 4, 6 in phases 2 to 5, then 1, 3, 5, 7
  assign ahead_phase = phase + 3'd2;

  always_comb begin
    if (ahead_phase >= 3'd2 && ahead_phase <= 3'd5) begin
      ahead_lane = 3'((ahead_phase - 3'd2) << 1);
    end else begin
      ahead_lane = 3'(((ahead_phase - 3'd6) << 1) + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_onehot <= 8'd0;
      select_lane   <= 3'd0;
    end else begin
      select_onehot <= 8'd1 << ahead_lane;
      select_lane   <= ahead_lane;
    end
  end

  always_comb begin
    select_valid = 1'b0;
    select_slot  = 5'd0;
    select_dest  = 3'd0;
    select_cls   = 3'd0;
    for (int i = 0; i < 8; i++) begin
      pending_next[i] = alloc_cycle[i] ? alloc_made[i] : link_pending[i];
      if (select_onehot[i]) begin
        select_valid    = pending_next[i];
        select_slot     = alloc_made[i] ? alloc_slot[i] : wr_slot[i];
        select_dest     = dest[i];
        select_cls      = cls[i];
        pending_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 8'd0;
    end else begin
      link_pending <= pending_next;
    end
  end

  // The list and output are decoded without the valid, which joins them in
  // the link stage, to keep lane 0's allocation off their wide fan-out.
  logic [LISTS-1:0] select_target;
  logic [7:0]       select_output;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int c = 0; c < CLASSES; c++) begin
        select_target[o * CLASSES + c] = (select_dest == 3'(o)) && (select_cls == 3'(c));
      end
      select_output[o] = (select_dest == 3'(o));
    end
  end

  // --------------------------------------------------------------------------
  // Link stage
  // --------------------------------------------------------------------------

  logic             link_valid;
  logic [7:0]       link_loc;
  logic [LISTS-1:0] link_target;
  logic [7:0]       link_dest;
  logic [LISTS-1:0] link_list;
  logic [7:0]       link_output;
  logic [7:0]       link_tail;
  logic [7:0]       select_tail;

  // The pointer entry has its own copy of the location, so that the wide
  // fan-out of link_loc stays off the pointer SRAM pins.
  logic [7:0]       link_entry;

  // The tail is read in the select cycle. A link to the same list in that
  // cycle writes the tail at its end, so its location is forwarded instead,
  // which keeps back-to-back links to one list to a single-cycle loop.
  always_comb begin
    select_tail = 8'd0;
    for (int x = 0; x < LISTS; x++) begin
      if (select_target[x]) begin
        select_tail = tail[x];
      end
    end
    if (link_valid && |(select_target & link_target)) begin
      select_tail = link_loc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= select_valid;
    end
    link_target <= select_target;
    link_dest   <= select_output;
    link_loc    <= {select_lane, select_slot};
    link_entry  <= {select_lane, select_slot};
    link_tail   <= select_tail;
  end

  logic link_to_empty;

  assign link_list     = link_valid ? link_target : '0;
  assign link_output   = link_valid ? link_dest : 8'd0;
  assign link_to_empty = |(link_target & list_empty);

  // Shared count path of the link stage
  logic [8:0] link_count;
  logic [8:0] link_sum;

  always_comb begin
    link_count = 9'd0;
    for (int o = 0; o < 8; o++) begin
      if (link_dest[o]) begin
        link_count = count[o];
      end
    end
  end

  assign link_sum = link_count + 9'd1;

  // Next-pointer write behind the old tail
  logic        pointer_wen;
  logic [5:0]  pointer_waddr;
  logic [63:0] pointer_wmask;
  logic [63:0] pointer_wdata;

  assign pointer_wen   = link_valid && !link_to_empty;
  assign pointer_waddr = link_tail[7:2];
  assign pointer_wmask = 64'hFFFF << {link_tail[1:0], 4'd0};
  assign pointer_wdata = {4{7'd0, ^link_entry, link_entry}};

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------

  // Column 0's outputs read their next pointer in the decision cycle, and
  // column 1's in the cycle after, through take_late.
  logic [LISTS-1:0] take_list;
  logic [7:0]       take_late;
  logic [HALF-1:0]  late_list;
  logic [1:0][7:0]  take_loc;
  logic [1:0][7:0]  read_loc;

  assign take_list = take_onehot;

  always_comb begin
    take_loc = '0;
    for (int x = 0; x < LISTS; x++) begin
      if (take_list[x]) begin
        take_loc[x / HALF] = head[x];
      end
    end
  end

  // Column read address, registered at the end of the decision cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (|take[4 * c +: 4]) begin
        read_loc[c] <= take_loc[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_late <= 8'd0;
      late_list <= '0;
    end else begin
      take_late <= take;
      late_list <= take_list[LISTS-1:HALF];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_read
    assign rd_valid[c] = |take_late[4 * c +: 4];
    assign rd_row[c]   = read_loc[c][7:6];
    assign rd_addr[c]  = read_loc[c][5:0];
  end

  // Egress load when the column read register holds the cell
  logic [7:0] take_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_second <= 8'd0;
      eg_load     <= 8'd0;
    end else begin
      take_second <= take_late;
      eg_load     <= take_second;
    end
  end

  // --------------------------------------------------------------------------
  // Dequeue stage
  // --------------------------------------------------------------------------

  logic             dequeue_early;
  logic             dequeue_late;
  logic             dequeue_valid;
  logic [7:0]       dequeue_loc;
  logic [LISTS-1:0] dequeue_list;
  logic [7:0]       dequeue_output;

  assign dequeue_early  = |take[3:0];
  assign dequeue_late   = |take_late[7:4];
  assign dequeue_valid  = dequeue_early || dequeue_late;
  assign dequeue_loc    = dequeue_early ? take_loc[0] : read_loc[1];
  assign dequeue_list   = {late_list, take_list[HALF-1:0]};
  assign dequeue_output = {take_late[7:4], take[3:0]};

  // Pointer read, entry selected and forwarded in the next cycle
  logic [63:0]      pointer_rdata;
  logic [LISTS-1:0] fetch_list;
  logic             forward_valid;
  logic [7:0]       forward_entry;
  logic [7:0]       forward_loc;

  csw_sram_pointer u_pointer (
    .clk   (clk),
    .wen   (pointer_wen),
    .waddr (pointer_waddr),
    .wmask (pointer_wmask),
    .wdata (pointer_wdata),
    .ren   (dequeue_valid),
    .raddr (dequeue_loc[7:2]),
    .rdata (pointer_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_list    <= '0;
      forward_valid <= 1'b0;
    end else begin
      fetch_valid   <= dequeue_valid;
      fetch_list    <= dequeue_list;
      forward_valid <= pointer_wen;
    end
    fetch_loc     <= dequeue_loc;
    forward_entry <= link_tail;
    forward_loc   <= link_loc;
  end

  logic [8:0]  fetch_entry;
  logic        fetch_forward;
  logic [7:0]  fetch_next;
  logic        fetch_to_head;
  logic        parity_error;

  assign fetch_entry   = pointer_rdata[{fetch_loc[1:0], 4'd0} +: 9];
  assign fetch_forward = forward_valid && (forward_entry == fetch_loc);
  assign fetch_next    = fetch_forward ? forward_loc : fetch_entry[7:0];
  assign fetch_to_head = fetch_valid && |(fetch_list & ~list_empty);
  assign parity_error  = fetch_to_head && !fetch_forward && (^fetch_entry[8:0]);

  // --------------------------------------------------------------------------
  // List tables
  // --------------------------------------------------------------------------

  logic commit;

  assign commit = (phase == 3'd1);

  // The link and the take select among lengths formed ahead
  logic [LISTS-1:0][8:0] length_more;
  logic [LISTS-1:0][8:0] length_less;

  always_comb begin
    for (int x = 0; x < LISTS; x++) begin
      length_more[x] = length[x] + 9'd1;
      length_less[x] = length[x] - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < LISTS; x++) begin
      if (!rst_n) begin
        length[x]      <= 9'd0;
        uncommitted[x] <= 4'd0;
      end else begin
        case ({link_list[x], dequeue_list[x]})
          2'b10:   length[x] <= length_more[x];
          2'b01:   length[x] <= length_less[x];
          default: length[x] <= length[x];
        endcase
        if (commit) begin
          uncommitted[x] <= 4'd0;
        end else if (link_list[x]) begin
          uncommitted[x] <= uncommitted[x] + 4'd1;
        end
      end
    end
  end

  // A list that is empty in the cycle after its dequeue keeps its head for
  // a link to set, so the two head writes never meet.
  always_ff @(posedge clk) begin
    for (int x = 0; x < LISTS; x++) begin
      if (link_list[x]) begin
        tail[x] <= link_loc;
      end
      if (link_list[x] && list_empty[x]) begin
        head[x] <= link_loc;
      end else if (fetch_list[x] && !list_empty[x]) begin
        head[x] <= fetch_next;
      end
    end
  end

  // A list is visible while its length exceeds its uncommitted count. The
  // flag is kept as a register, and its next value goes to the arbiters,
  // which decide a cycle ahead. Links leave it alone, a take of the last
  // visible cell clears it, and the commit sets it for every list that is
  // not empty afterwards.
  logic [LISTS-1:0] visible_list;
  logic [LISTS-1:0] last_visible;
  logic [LISTS-1:0] length_one;

  always_comb begin
    for (int x = 0; x < LISTS; x++) begin
      last_visible[x] = (length[x] == ({5'd0, uncommitted[x]} + 9'd1));
      length_one[x]   = (length[x] == 9'd1);
    end
  end

  logic [LISTS-1:0] visible_next;

  always_comb begin
    for (int x = 0; x < LISTS; x++) begin
      if (commit) begin
        visible_next[x] = link_list[x] || (!list_empty[x] && !(length_one[x] && dequeue_list[x]));
      end else begin
        visible_next[x] = visible_list[x] && !(last_visible[x] && dequeue_list[x]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visible_list <= '0;
    end else begin
      visible_list <= visible_next;
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      visible[o] = visible_next[o * CLASSES +: CLASSES];
    end
  end

  // --------------------------------------------------------------------------
  // Counts and free bitmaps
  // --------------------------------------------------------------------------

  // Each count is written here only, as count + link - dequeue. The take
  // selects among sums formed ahead, so it never enters a carry chain.
  logic [7:0][8:0] count_less;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      count_less[o] = count[o] - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!rst_n) begin
        count[o] <= 9'd0;
      end else begin
        case ({link_output[o], dequeue_output[o]})
          2'b10:   count[o] <= link_sum;
          2'b01:   count[o] <= count_less[o];
          default: count[o] <= count[o];
        endcase
      end
    end
  end

  assign occupancy = count;

  // A location freed in its dequeue cycle reaches the bitmap a cycle later,
  // from the fetch registers, to keep the decode off the arbiter path. It
  // counts as free in that cycle already, for allocation and memory-full
  // alike.
  logic [7:0][31:0] release_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      release_mask[i] = release_here[i] ? (32'd1 << fetch_loc[4:0]) : 32'd0;
      available[i] = free[i] | release_mask[i];
    end
  end

  // Whether the bitmap holds any slot is kept beside it, to keep the wide
  // OR off the allocation and link paths. The bitmap empties only when it
  // gives its one slot away, and fills when a release is kept.
  logic [7:0] free_several;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      free_several[i] = several(free[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        free[i]     <= '1;
        free_any[i] <= 1'b1;
      end else begin
        free[i]     <= (free[i] & ~alloc_mask[i]) | (alloc_freed[i] ? 32'd0 : release_mask[i]);
        free_any[i] <= (free_any[i] && !(alloc_made[i] && !release_first[i] && !free_several[i]))
                       || (release_here[i] && !alloc_freed[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grants and memory-full
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!rst_n) begin
        grant[n]    <= 1'b0;
        mem_full[n] <= 1'b1;
      end else if (run && (phase == 3'd7)) begin
        grant[n]    <= (count[n] < threshold[n]);
        mem_full[n] <= !several(available[n]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_link   <= 8'd0;
      ev_take   <= 8'd0;
      ev_drop   <= 8'd0;
      ev_parity <= 1'b0;
    end else begin
      ev_link   <= link_valid ? (8'd1 << link_loc[7:5]) : 8'd0;
      ev_take   <= dequeue_output;
      ev_drop   <= drop;
      ev_parity <= parity_error;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic logic [8:0] list_total(input logic [LISTS-1:0][8:0] lengths, input int o);
    logic [8:0] total;
    total = 9'd0;
    for (int c = 0; c < CLASSES; c++) begin
      total = total + lengths[o * CLASSES + c];
    end
    return total;
  endfunction

  for (genvar o = 0; o < 8; o++) begin : g_check_output
    count_is_list_total : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      count[o] == list_total(length, o));

    take_is_visible : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      take[o] |-> ((take_list[o * CLASSES +: CLASSES] & visible_list[o * CLASSES +: CLASSES]) != '0));
  end

  for (genvar x = 0; x < LISTS; x++) begin : g_check_list
    uncommitted_within_length : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      {5'd0, uncommitted[x]} <= length[x]);

    visible_flag_matches : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      visible_list[x] == (length[x] != {5'd0, uncommitted[x]}));
  end

  one_early_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(take[3:0]) && $onehot0(take[7:4]));

  one_dequeue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(dequeue_early && dequeue_late));

  for (genvar i = 0; i < 8; i++) begin : g_check_input
    free_flag_matches : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      free_any[i] == (free[i] != 32'd0));
  end

  released_was_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dequeue_valid |-> !available[dequeue_loc[7:5]][dequeue_loc[4:0]]);

endmodule
