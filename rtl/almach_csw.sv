// ============================================================================
// almach_csw.sv
// Cell switch slice, top level
// ============================================================================

module almach_csw #(
  parameter int CLASSES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out,
  input  logic         frame_sync,
  input  logic         cfg_apply,
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_soc,
  input  logic [255:0] in_data,
  output logic [7:0]   grant,
  output logic [7:0]   mem_full,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_soc,
  output logic [255:0] out_data,
  input  logic [7:0]   stop,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  output logic         ring_out_sop
);

  // Scan chains are stitched in the layout
  assign scan_out = 12'd0;

  // --------------------------------------------------------------------------
  // Resets and frame timer
  // --------------------------------------------------------------------------

  logic       rst_core_n;
  logic       rst_ring_n;
  logic [2:0] phase;
  logic       run;
  logic       apply;
  logic       sync_error;

  csw_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_core_n)
  );

  csw_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (rst_ring_n)
  );

  csw_frame u_frame (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .frame_sync (frame_sync),
    .cfg_apply  (cfg_apply),
    .phase      (phase),
    .run        (run),
    .apply      (apply),
    .sync_error (sync_error)
  );

  // Copies of the phase for each region, each loaded exactly as the timer's
  // own register, so that no one flop drives the whole block.
  logic [2:0] phase_west;
  logic [2:0] phase_column;
  logic [2:0] phase_queue;
  logic [2:0] phase_east;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      phase_west   <= 3'd0;
      phase_column <= 3'd0;
      phase_queue  <= 3'd0;
      phase_east   <= 3'd0;
    end else if (frame_sync) begin
      phase_west   <= 3'd1;
      phase_column <= 3'd1;
      phase_queue  <= 3'd1;
      phase_east   <= 3'd1;
    end else begin
      phase_west   <= phase_west + 3'd1;
      phase_column <= phase_column + 3'd1;
      phase_queue  <= phase_queue + 3'd1;
      phase_east   <= phase_east + 3'd1;
    end
  end

  phase_copies_agree : assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1)
    (phase_west == phase) && (phase_column == phase) && (phase_queue == phase) && (phase_east == phase));

  // --------------------------------------------------------------------------
  // Ingress lanes
  // --------------------------------------------------------------------------

  logic [7:0]          start;
  logic [7:0][2:0]     dest;
  logic [7:0][2:0]     cls;
  logic [7:0][255:0]   word;
  logic [7:0]          fault;
  logic [7:0]          header_fault;

  csw_ingress #(
    .ODD     (1'b0),
    .CLASSES (CLASSES)
  ) u_ingress_0 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[0]),
    .in_soc       (in_soc[0]),
    .in_data      (in_data[31:0]),
    .start        (start[0]),
    .dest         (dest[0]),
    .cls          (cls[0]),
    .word         (word[0]),
    .fault        (fault[0]),
    .header_fault (header_fault[0])
  );

  csw_ingress #(
    .ODD     (1'b1),
    .CLASSES (CLASSES)
  ) u_ingress_1 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[1]),
    .in_soc       (in_soc[1]),
    .in_data      (in_data[63:32]),
    .start        (start[1]),
    .dest         (dest[1]),
    .cls          (cls[1]),
    .word         (word[1]),
    .fault        (fault[1]),
    .header_fault (header_fault[1])
  );

  csw_ingress #(
    .ODD     (1'b0),
    .CLASSES (CLASSES)
  ) u_ingress_2 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[2]),
    .in_soc       (in_soc[2]),
    .in_data      (in_data[95:64]),
    .start        (start[2]),
    .dest         (dest[2]),
    .cls          (cls[2]),
    .word         (word[2]),
    .fault        (fault[2]),
    .header_fault (header_fault[2])
  );

  csw_ingress #(
    .ODD     (1'b1),
    .CLASSES (CLASSES)
  ) u_ingress_3 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[3]),
    .in_soc       (in_soc[3]),
    .in_data      (in_data[127:96]),
    .start        (start[3]),
    .dest         (dest[3]),
    .cls          (cls[3]),
    .word         (word[3]),
    .fault        (fault[3]),
    .header_fault (header_fault[3])
  );

  csw_ingress #(
    .ODD     (1'b0),
    .CLASSES (CLASSES)
  ) u_ingress_4 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[4]),
    .in_soc       (in_soc[4]),
    .in_data      (in_data[159:128]),
    .start        (start[4]),
    .dest         (dest[4]),
    .cls          (cls[4]),
    .word         (word[4]),
    .fault        (fault[4]),
    .header_fault (header_fault[4])
  );

  csw_ingress #(
    .ODD     (1'b1),
    .CLASSES (CLASSES)
  ) u_ingress_5 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[5]),
    .in_soc       (in_soc[5]),
    .in_data      (in_data[191:160]),
    .start        (start[5]),
    .dest         (dest[5]),
    .cls          (cls[5]),
    .word         (word[5]),
    .fault        (fault[5]),
    .header_fault (header_fault[5])
  );

  csw_ingress #(
    .ODD     (1'b0),
    .CLASSES (CLASSES)
  ) u_ingress_6 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[6]),
    .in_soc       (in_soc[6]),
    .in_data      (in_data[223:192]),
    .start        (start[6]),
    .dest         (dest[6]),
    .cls          (cls[6]),
    .word         (word[6]),
    .fault        (fault[6]),
    .header_fault (header_fault[6])
  );

  csw_ingress #(
    .ODD     (1'b1),
    .CLASSES (CLASSES)
  ) u_ingress_7 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_enable  (scan_en),
    .phase        (phase_west),
    .run          (run),
    .in_valid     (in_valid[7]),
    .in_soc       (in_soc[7]),
    .in_data      (in_data[255:224]),
    .start        (start[7]),
    .dest         (dest[7]),
    .cls          (cls[7]),
    .word         (word[7]),
    .fault        (fault[7]),
    .header_fault (header_fault[7])
  );

  // --------------------------------------------------------------------------
  // Row write ports
  // --------------------------------------------------------------------------

  logic [7:0]          wr_ok;
  logic [7:0][4:0]     wr_slot;
  logic [3:0][255:0]   row_data;
  logic [3:0][5:0]     row_addr;
  logic [3:0][1:0]     row_en;

  csw_row_write u_row_write_0 (
    .phase     (phase_west),
    .even_word (word[0]),
    .odd_word  (word[1]),
    .even_ok   (wr_ok[0]),
    .even_slot (wr_slot[0]),
    .even_col  (dest[0][2]),
    .odd_ok    (wr_ok[1]),
    .odd_slot  (wr_slot[1]),
    .odd_col   (dest[1][2]),
    .wr_data   (row_data[0]),
    .wr_addr   (row_addr[0]),
    .wr_en     (row_en[0])
  );

  csw_row_write u_row_write_1 (
    .phase     (phase_west),
    .even_word (word[2]),
    .odd_word  (word[3]),
    .even_ok   (wr_ok[2]),
    .even_slot (wr_slot[2]),
    .even_col  (dest[2][2]),
    .odd_ok    (wr_ok[3]),
    .odd_slot  (wr_slot[3]),
    .odd_col   (dest[3][2]),
    .wr_data   (row_data[1]),
    .wr_addr   (row_addr[1]),
    .wr_en     (row_en[1])
  );

  csw_row_write u_row_write_2 (
    .phase     (phase_west),
    .even_word (word[4]),
    .odd_word  (word[5]),
    .even_ok   (wr_ok[4]),
    .even_slot (wr_slot[4]),
    .even_col  (dest[4][2]),
    .odd_ok    (wr_ok[5]),
    .odd_slot  (wr_slot[5]),
    .odd_col   (dest[5][2]),
    .wr_data   (row_data[2]),
    .wr_addr   (row_addr[2]),
    .wr_en     (row_en[2])
  );

  csw_row_write u_row_write_3 (
    .phase     (phase_west),
    .even_word (word[6]),
    .odd_word  (word[7]),
    .even_ok   (wr_ok[6]),
    .even_slot (wr_slot[6]),
    .even_col  (dest[6][2]),
    .odd_ok    (wr_ok[7]),
    .odd_slot  (wr_slot[7]),
    .odd_col   (dest[7][2]),
    .wr_data   (row_data[3]),
    .wr_addr   (row_addr[3]),
    .wr_en     (row_en[3])
  );

  // --------------------------------------------------------------------------
  // Cell columns
  // --------------------------------------------------------------------------

  logic [1:0]          rd_valid;
  logic [1:0][1:0]     rd_row;
  logic [1:0][5:0]     rd_addr;
  logic [1:0][255:0]   col_word;

  csw_column u_column_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .phase       (phase_column),
    .wr_data     (row_data),
    .wr_addr     (row_addr),
    .wr_en       ({row_en[3][0], row_en[2][0], row_en[1][0], row_en[0][0]}),
    .rd_valid    (rd_valid[0]),
    .rd_row      (rd_row[0]),
    .rd_addr     (rd_addr[0]),
    .rd_word     (col_word[0])
  );

  csw_column u_column_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .phase       (phase_column),
    .wr_data     (row_data),
    .wr_addr     (row_addr),
    .wr_en       ({row_en[3][1], row_en[2][1], row_en[1][1], row_en[0][1]}),
    .rd_valid    (rd_valid[1]),
    .rd_row      (rd_row[1]),
    .rd_addr     (rd_addr[1]),
    .rd_word     (col_word[1])
  );

  // --------------------------------------------------------------------------
  // Queue manager
  // --------------------------------------------------------------------------

  logic [7:0][CLASSES-1:0]      visible;
  logic [7:0]                   take;
  logic [7:0][CLASSES-1:0]      take_onehot;
  logic [7:0]                   eg_load;
  logic [7:0][8:0]              occupancy;
  logic [7:0][8:0]              threshold;
  logic [7:0][CLASSES-1:0][3:0] weight;
  logic [7:0]                   ev_link;
  logic [7:0]                   ev_take;
  logic [7:0]                   ev_drop;
  logic                         ev_parity;

  csw_queue #(
    .CLASSES (CLASSES)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .phase       (phase_queue),
    .run         (run),
    .start       (start),
    .dest        (dest),
    .cls         (cls),
    .take        (take),
    .take_onehot (take_onehot),
    .threshold   (threshold),
    .visible     (visible),
    .wr_ok       (wr_ok),
    .wr_slot     (wr_slot),
    .rd_valid    (rd_valid),
    .rd_row      (rd_row),
    .rd_addr     (rd_addr),
    .eg_load     (eg_load),
    .grant       (grant),
    .mem_full    (mem_full),
    .occupancy   (occupancy),
    .ev_link     (ev_link),
    .ev_take     (ev_take),
    .ev_drop     (ev_drop),
    .ev_parity   (ev_parity)
  );

  // --------------------------------------------------------------------------
  // Decision strobes and stop
  // --------------------------------------------------------------------------

  // Output o decides in phase 2 + 2 * (o mod 4), both columns together, and
  // the outputs of phase 0 close the round of the previous frame. Each
  // arbiter works in the cycle before and registers its take, so its strobe
  // and stop are those of the next cycle, frame_sync included.
  logic [7:0] decide;
  logic [7:0] stop_q;
  logic [7:0] stop_round;
  logic [7:0] stop_next;
  logic [2:0] next_phase;

  assign next_phase = frame_sync ? 3'd1 : phase_queue + 3'd1;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      decide[o] = (run || frame_sync) && (next_phase == 3'(2 + 2 * (o % 4)));
    end
  end

  // The egress registers the port every cycle, so its value at the end of
  // phase 1 is the port value at the end of phase 0, which masks the round.
  assign stop_next = (phase_queue == 3'd1) ? stop_q : stop_round;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stop_round <= 8'd0;
    end else begin
      stop_round <= stop_next;
    end
  end

  // --------------------------------------------------------------------------
  // Output arbiters
  // --------------------------------------------------------------------------

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[0]),
    .visible     (visible[0]),
    .stop        (stop_next[0]),
    .weight      (weight[0]),
    .take        (take[0]),
    .take_onehot (take_onehot[0])
  );

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[1]),
    .visible     (visible[1]),
    .stop        (stop_next[1]),
    .weight      (weight[1]),
    .take        (take[1]),
    .take_onehot (take_onehot[1])
  );

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[2]),
    .visible     (visible[2]),
    .stop        (stop_next[2]),
    .weight      (weight[2]),
    .take        (take[2]),
    .take_onehot (take_onehot[2])
  );

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[3]),
    .visible     (visible[3]),
    .stop        (stop_next[3]),
    .weight      (weight[3]),
    .take        (take[3]),
    .take_onehot (take_onehot[3])
  );

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_4 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[4]),
    .visible     (visible[4]),
    .stop        (stop_next[4]),
    .weight      (weight[4]),
    .take        (take[4]),
    .take_onehot (take_onehot[4])
  );

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_5 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[5]),
    .visible     (visible[5]),
    .stop        (stop_next[5]),
    .weight      (weight[5]),
    .take        (take[5]),
    .take_onehot (take_onehot[5])
  );

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_6 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[6]),
    .visible     (visible[6]),
    .stop        (stop_next[6]),
    .weight      (weight[6]),
    .take        (take[6]),
    .take_onehot (take_onehot[6])
  );

  csw_arbiter #(
    .CLASSES (CLASSES)
  ) u_arbiter_7 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .decide      (decide[7]),
    .visible     (visible[7]),
    .stop        (stop_next[7]),
    .weight      (weight[7]),
    .take        (take[7]),
    .take_onehot (take_onehot[7])
  );

  // --------------------------------------------------------------------------
  // Egress lanes
  // --------------------------------------------------------------------------

  csw_egress u_egress_0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[0]),
    .col_word    (col_word[0]),
    .stop        (stop[0]),
    .stop_q      (stop_q[0]),
    .out_valid   (out_valid[0]),
    .out_soc     (out_soc[0]),
    .out_data    (out_data[31:0])
  );

  csw_egress u_egress_1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[1]),
    .col_word    (col_word[0]),
    .stop        (stop[1]),
    .stop_q      (stop_q[1]),
    .out_valid   (out_valid[1]),
    .out_soc     (out_soc[1]),
    .out_data    (out_data[63:32])
  );

  csw_egress u_egress_2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[2]),
    .col_word    (col_word[0]),
    .stop        (stop[2]),
    .stop_q      (stop_q[2]),
    .out_valid   (out_valid[2]),
    .out_soc     (out_soc[2]),
    .out_data    (out_data[95:64])
  );

  csw_egress u_egress_3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[3]),
    .col_word    (col_word[0]),
    .stop        (stop[3]),
    .stop_q      (stop_q[3]),
    .out_valid   (out_valid[3]),
    .out_soc     (out_soc[3]),
    .out_data    (out_data[127:96])
  );

  csw_egress u_egress_4 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[4]),
    .col_word    (col_word[1]),
    .stop        (stop[4]),
    .stop_q      (stop_q[4]),
    .out_valid   (out_valid[4]),
    .out_soc     (out_soc[4]),
    .out_data    (out_data[159:128])
  );

  csw_egress u_egress_5 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[5]),
    .col_word    (col_word[1]),
    .stop        (stop[5]),
    .stop_q      (stop_q[5]),
    .out_valid   (out_valid[5]),
    .out_soc     (out_soc[5]),
    .out_data    (out_data[191:160])
  );

  csw_egress u_egress_6 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[6]),
    .col_word    (col_word[1]),
    .stop        (stop[6]),
    .stop_q      (stop_q[6]),
    .out_valid   (out_valid[6]),
    .out_soc     (out_soc[6]),
    .out_data    (out_data[223:192])
  );

  csw_egress u_egress_7 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_enable (scan_en),
    .phase       (phase_east),
    .load        (eg_load[7]),
    .col_word    (col_word[1]),
    .stop        (stop[7]),
    .stop_q      (stop_q[7]),
    .out_valid   (out_valid[7]),
    .out_soc     (out_soc[7]),
    .out_data    (out_data[255:224])
  );

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  csw_ring #(
    .CLASSES (CLASSES)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (rst_ring_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .clk            (clk),
    .rst_n          (rst_core_n),
    .run            (run),
    .apply          (apply),
    .ev_link        (ev_link),
    .ev_take        (ev_take),
    .ev_drop        (ev_drop),
    .ev_fault       (fault),
    .ev_header      (header_fault),
    .ev_parity      (ev_parity),
    .ev_sync        (sync_error),
    .occupancy      (occupancy),
    .threshold      (threshold),
    .weight         (weight)
  );

endmodule
