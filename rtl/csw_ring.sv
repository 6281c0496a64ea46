// ============================================================================
// csw_ring.sv
// Register ring node, crossing and register file
// ============================================================================

module csw_ring #(
  parameter int CLASSES = 4
) (
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic [7:0]                    ring_in,
  input  logic                          ring_in_valid,
  input  logic                          ring_in_sop,
  output logic [7:0]                    ring_out,
  output logic                          ring_out_valid,
  output logic                          ring_out_sop,
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  input  logic                          apply,
  input  logic [7:0]                    ev_link,
  input  logic [7:0]                    ev_take,
  input  logic [7:0]                    ev_drop,
  input  logic [7:0]                    ev_fault,
  input  logic [7:0]                    ev_header,
  input  logic                          ev_parity,
  input  logic                          ev_sync,
  input  logic [7:0][8:0]               occupancy,
  output logic [7:0][8:0]               threshold,
  output logic [7:0][CLASSES-1:0][3:0]  weight
);

  localparam logic [31:0] ID_VALUE        = 32'h4353_0100 + 32'(16 * CLASSES);
  localparam logic [8:0]  THRESHOLD_RESET = 9'd32;
  localparam logic [3:0]  WEIGHT_RESET    = 4'd1;

  // Crossing signals
  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        answer_not_done;
  logic [31:0] answer_data;

  // ==========================================================================
  // Ring side (ring_clk)
  // ==========================================================================

  typedef enum logic [1:0] {
    RING_RECEIVE,
    RING_DECIDE,
    RING_ACCESS,
    RING_SEND
  } ring_state_t;

  ring_state_t     ring_state;
  logic [5:0]      ring_count;
  logic [5:0][7:0] packet;

  logic [3:0] hop;
  logic       flag_write;
  logic       flag_done;
  logic       flag_not_done;

  logic [7:0] send_byte;

  always_comb begin
    send_byte = packet[0];
    for (int index = 1; index < 6; index++) begin
      if (ring_count[2:0] == 3'(index)) begin
        send_byte = packet[index];
      end
    end
  end

  assign hop           = packet[0][3:0];
  assign flag_write    = packet[0][7];
  assign flag_done     = packet[0][6];
  assign flag_not_done = packet[0][5];

  csw_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Packet store
  always_ff @(posedge ring_clk) begin
    case (ring_state)
      RING_RECEIVE: begin
        if (ring_in_valid && ring_in_sop) begin
          packet[0] <= ring_in;
        end else if (ring_in_valid && ring_count != 6'd0) begin
          packet[ring_count[2:0]] <= ring_in;
        end
      end
      RING_DECIDE: begin
        if (hop != 4'd0) begin
          packet[0][3:0] <= hop - 4'd1;
        end
      end
      RING_ACCESS: begin
        if (request && acknowledge_synced) begin
          packet[0][6] <= !answer_not_done;
          packet[0][5] <= answer_not_done;
          if (!flag_write && !answer_not_done) begin
            packet[2] <= answer_data[31:24];
            packet[3] <= answer_data[23:16];
            packet[4] <= answer_data[15:8];
            packet[5] <= answer_data[7:0];
          end
        end else if (ring_count == 6'd63) begin
          packet[0][5] <= 1'b1;
        end
      end
      default: ;
    endcase
  end

  // Packet control
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state     <= RING_RECEIVE;
      ring_count     <= '0;
      request        <= 1'b0;
      ring_out       <= '0;
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
    end else begin
      ring_out       <= '0;
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;

      case (ring_state)

        // A gap or a byte without a start drops the partial packet, and a
        // new start restarts it.
        RING_RECEIVE: begin
          if (!ring_in_valid) begin
            ring_count <= '0;
          end else if (ring_in_sop) begin
            ring_count <= 6'd1;
          end else if (ring_count == 6'd5) begin
            ring_count <= '0;
            ring_state <= RING_DECIDE;
          end else if (ring_count != 6'd0) begin
            ring_count <= ring_count + 6'd1;
          end
        end

        RING_DECIDE: begin
          ring_count <= '0;
          if (hop == 4'd0 && !flag_done && !flag_not_done) begin
            ring_state <= RING_ACCESS;
          end else begin
            ring_state <= RING_SEND;
          end
        end

        // A new request waits until the last acknowledge has fallen. The
        // time-out covers a clk domain held in reset.
        RING_ACCESS: begin
          ring_count <= ring_count + 6'd1;
          if (request && acknowledge_synced) begin
            request    <= 1'b0;
            ring_count <= '0;
            ring_state <= RING_SEND;
          end else if (ring_count == 6'd63) begin
            request    <= 1'b0;
            ring_count <= '0;
            ring_state <= RING_SEND;
          end else if (!acknowledge_synced) begin
            request <= 1'b1;
          end
        end

        RING_SEND: begin
          ring_out       <= send_byte;
          ring_out_valid <= 1'b1;
          ring_out_sop   <= (ring_count == 6'd0);
          if (ring_count == 6'd5) begin
            ring_count <= '0;
            ring_state <= RING_RECEIVE;
          end else begin
            ring_count <= ring_count + 6'd1;
          end
        end

        default: ring_state <= RING_RECEIVE;

      endcase
    end
  end

  // ==========================================================================
  // Clock side (clk)
  // ==========================================================================

  // The request synchronizer is left out of the clk reset, so the first
  // value after a reset is a true sample of the request and the arming rule
  // is not fooled by a reset value.
  csw_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic        armed;
  logic        accessing;
  logic [7:0]  access_addr;
  logic        access_write;
  logic [17:0] access_data;
  logic [7:0]  access_data_high;
  logic        access_made;
  logic        write_made;
  logic [31:0] read_value;

  assign access_made = accessing && armed && run;
  assign write_made  = access_made && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      accessing       <= 1'b0;
      acknowledge     <= 1'b0;
      answer_not_done <= 1'b1;
    end else begin
      if (!request_synced) begin
        armed <= 1'b1;
      end
      accessing <= request_synced && !acknowledge && !accessing;
      if (accessing) begin
        acknowledge     <= 1'b1;
        answer_not_done <= !access_made;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Address and data are stable while the request is high.
  always_ff @(posedge clk) begin
    if (request_synced && !acknowledge && !accessing) begin
      access_addr      <= packet[1];
      access_write     <= flag_write;
      access_data      <= {packet[3][1:0], packet[4], packet[5]};
      access_data_high <= packet[2];
    end
    if (access_made) begin
      answer_data <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Error status
  // --------------------------------------------------------------------------

  // Header bits 31 to 24 kept apart, bits 23 to 18 read 0
  logic [17:0] error;
  logic [17:0] error_clear;
  logic [7:0]  error_header;
  logic [7:0]  error_header_clear;
  logic        error_write;

  assign error_write        = write_made && (access_addr == 8'h01);
  assign error_clear        = error_write ? access_data : '0;
  assign error_header_clear = error_write ? access_data_high : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error        <= '0;
      error_header <= '0;
    end else begin
      error        <= (error & ~error_clear) | {ev_sync, ev_parity, ev_drop, ev_fault};
      error_header <= (error_header & ~error_header_clear) | ev_header;
    end
  end

  // --------------------------------------------------------------------------
  // Thresholds and weights
  // --------------------------------------------------------------------------

  // Active copies load at apply from the shadow value before any write of
  // the same cycle.
  logic [7:0][8:0]              threshold_shadow;
  logic [7:0][CLASSES-1:0][3:0] weight_shadow;

  for (genvar output_index = 0; output_index < 8; output_index++) begin : g_output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        threshold_shadow[output_index] <= THRESHOLD_RESET;
        threshold[output_index]        <= THRESHOLD_RESET;
      end else begin
        if (write_made && access_addr == 8'(32'h10 + output_index)) begin
          threshold_shadow[output_index] <= access_data[8:0];
        end
        if (apply) begin
          threshold[output_index] <= threshold_shadow[output_index];
        end
      end
    end

    assign weight_shadow[output_index][0] = '0;
    assign weight[output_index][0]        = '0;

    for (genvar class_index = 1; class_index < CLASSES; class_index++) begin : g_class
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          weight_shadow[output_index][class_index] <= WEIGHT_RESET;
          weight[output_index][class_index]        <= WEIGHT_RESET;
        end else begin
          if (write_made && access_addr == 8'(32'h20 + 8 * output_index + class_index)) begin
            weight_shadow[output_index][class_index] <= access_data[3:0];
          end
          if (apply) begin
            weight[output_index][class_index] <= weight_shadow[output_index][class_index];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [7:0][31:0] in_cells;
  logic [7:0][31:0] out_cells;
  logic [7:0][15:0] faults;
  logic [31:0]      drops;
  logic [3:0]       drop_count;

  always_comb begin
    drop_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      drop_count = drop_count + 4'(ev_drop[lane]);
    end
  end

  // The 32-bit counters are split into halves. The carry into the upper
  // half comes from a flag kept beside the lower half (all ones for a
  // count, 0xFFF in bits 15 to 4 for DROPS), so no path holds more than one
  // 16-bit carry chain at the slow corner.
  logic [7:0]  in_low_full;
  logic [7:0]  out_low_full;
  logic        drop_low_top;
  logic [15:0] drop_low_next;
  logic        drop_carry;

  assign drop_low_next   = drops[15:0] + 16'(drop_count);
  assign drop_carry      = drop_low_top && ((5'(drops[3:0]) + 5'(drop_count)) > 5'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cells     <= '0;
      out_cells    <= '0;
      faults       <= '0;
      drops        <= '0;
      in_low_full  <= '0;
      out_low_full <= '0;
      drop_low_top <= 1'b0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (ev_link[index]) begin
          in_cells[index][15:0] <= in_cells[index][15:0] + 16'd1;
          in_low_full[index]    <= (in_cells[index][15:0] == 16'hFFFE);
          if (in_low_full[index]) begin
            in_cells[index][31:16] <= in_cells[index][31:16] + 16'd1;
          end
        end
        if (ev_take[index]) begin
          out_cells[index][15:0] <= out_cells[index][15:0] + 16'd1;
          out_low_full[index]    <= (out_cells[index][15:0] == 16'hFFFE);
          if (out_low_full[index]) begin
            out_cells[index][31:16] <= out_cells[index][31:16] + 16'd1;
          end
        end
        faults[index] <= faults[index] + 16'(ev_fault[index]);
      end

      drops[15:0]  <= drop_low_next;
      drop_low_top <= (&drop_low_next[15:4]);
      if (drop_carry) begin
        drops[31:16] <= drops[31:16] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  // Weight addresses are 0x20 + 8o + c and 0xA0 + 8o + c, so bit 5 of the
  // address is inverted to find o.
  logic [2:0] index_low;
  logic [2:0] index_high;

  assign index_low  = access_addr[2:0];
  assign index_high = access_addr[5:3] ^ 3'b100;

  always_comb begin
    read_value = '0;
    case (access_addr) inside
      8'h00:          read_value = ID_VALUE;
      8'h01:          read_value = {error_header, 6'd0, error};
      [8'h10:8'h17]:  read_value = 32'(threshold_shadow[index_low]);
      [8'h18:8'h1F]:  read_value = 32'(occupancy[index_low]);
      [8'h20:8'h5F]:  if (32'(index_low) < CLASSES) read_value = 32'(weight_shadow[index_high][index_low]);
      [8'h60:8'h67]:  read_value = in_cells[index_low];
      [8'h68:8'h6F]:  read_value = out_cells[index_low];
      [8'h70:8'h77]:  read_value = 32'(faults[index_low]);
      8'h78:          read_value = drops;
      [8'h90:8'h97]:  read_value = 32'(threshold[index_low]);
      [8'hA0:8'hDF]:  if (32'(index_low) < CLASSES) read_value = 32'(weight[index_high][index_low]);
      default:        read_value = '0;
    endcase
  end

endmodule
