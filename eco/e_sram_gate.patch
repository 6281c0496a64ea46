--- a/rtl/almach_csw.sv
+++ b/rtl/almach_csw.sv
@@ -280,65 +280,74 @@
   logic [3:0][255:0]   row_data;
   logic [3:0][5:0]     row_addr;
   logic [3:0][1:0]     row_en;
+  logic [3:0][1:0]     row_en_next;
 
   csw_row_write u_row_write_0 (
-    .phase     (phase_west),
-    .even_word (word[0]),
-    .odd_word  (word[1]),
-    .even_ok   (wr_ok[0]),
-    .even_slot (wr_slot[0]),
-    .even_col  (dest[0][2]),
-    .odd_ok    (wr_ok[1]),
-    .odd_slot  (wr_slot[1]),
-    .odd_col   (dest[1][2]),
-    .wr_data   (row_data[0]),
-    .wr_addr   (row_addr[0]),
-    .wr_en     (row_en[0])
+    .phase      (phase_west),
+    .sync       (frame_sync),
+    .even_word  (word[0]),
+    .odd_word   (word[1]),
+    .even_ok    (wr_ok[0]),
+    .even_slot  (wr_slot[0]),
+    .even_col   (dest[0][2]),
+    .odd_ok     (wr_ok[1]),
+    .odd_slot   (wr_slot[1]),
+    .odd_col    (dest[1][2]),
+    .wr_data    (row_data[0]),
+    .wr_addr    (row_addr[0]),
+    .wr_en      (row_en[0]),
+    .wr_en_next (row_en_next[0])
   );
 
   csw_row_write u_row_write_1 (
-    .phase     (phase_west),
-    .even_word (word[2]),
-    .odd_word  (word[3]),
-    .even_ok   (wr_ok[2]),
-    .even_slot (wr_slot[2]),
-    .even_col  (dest[2][2]),
-    .odd_ok    (wr_ok[3]),
-    .odd_slot  (wr_slot[3]),
-    .odd_col   (dest[3][2]),
-    .wr_data   (row_data[1]),
-    .wr_addr   (row_addr[1]),
-    .wr_en     (row_en[1])
+    .phase      (phase_west),
+    .sync       (frame_sync),
+    .even_word  (word[2]),
+    .odd_word   (word[3]),
+    .even_ok    (wr_ok[2]),
+    .even_slot  (wr_slot[2]),
+    .even_col   (dest[2][2]),
+    .odd_ok     (wr_ok[3]),
+    .odd_slot   (wr_slot[3]),
+    .odd_col    (dest[3][2]),
+    .wr_data    (row_data[1]),
+    .wr_addr    (row_addr[1]),
+    .wr_en      (row_en[1]),
+    .wr_en_next (row_en_next[1])
   );
 
   csw_row_write u_row_write_2 (
-    .phase     (phase_west),
-    .even_word (word[4]),
-    .odd_word  (word[5]),
-    .even_ok   (wr_ok[4]),
-    .even_slot (wr_slot[4]),
-    .even_col  (dest[4][2]),
-    .odd_ok    (wr_ok[5]),
-    .odd_slot  (wr_slot[5]),
-    .odd_col   (dest[5][2]),
-    .wr_data   (row_data[2]),
-    .wr_addr   (row_addr[2]),
-    .wr_en     (row_en[2])
+    .phase      (phase_west),
+    .sync       (frame_sync),
+    .even_word  (word[4]),
+    .odd_word   (word[5]),
+    .even_ok    (wr_ok[4]),
+    .even_slot  (wr_slot[4]),
+    .even_col   (dest[4][2]),
+    .odd_ok     (wr_ok[5]),
+    .odd_slot   (wr_slot[5]),
+    .odd_col    (dest[5][2]),
+    .wr_data    (row_data[2]),
+    .wr_addr    (row_addr[2]),
+    .wr_en      (row_en[2]),
+    .wr_en_next (row_en_next[2])
   );
 
   csw_row_write u_row_write_3 (
-    .phase     (phase_west),
-    .even_word (word[6]),
-    .odd_word  (word[7]),
-    .even_ok   (wr_ok[6]),
-    .even_slot (wr_slot[6]),
-    .even_col  (dest[6][2]),
-    .odd_ok    (wr_ok[7]),
-    .odd_slot  (wr_slot[7]),
-    .odd_col   (dest[7][2]),
-    .wr_data   (row_data[3]),
-    .wr_addr   (row_addr[3]),
-    .wr_en     (row_en[3])
+    .phase      (phase_west),
+    .sync       (frame_sync),
+    .even_word  (word[6]),
+    .odd_word   (word[7]),
+    .even_ok    (wr_ok[6]),
+    .even_slot  (wr_slot[6]),
+    .even_col   (dest[6][2]),
+    .odd_ok     (wr_ok[7]),
+    .odd_slot   (wr_slot[7]),
+    .odd_col    (dest[7][2]),
+    .wr_data    (row_data[3]),
+    .wr_addr    (row_addr[3]),
+    .wr_en      (row_en[3]),
+    .wr_en_next (row_en_next[3])
   );
 
   // --------------------------------------------------------------------------
@@ -348,32 +357,44 @@
   logic [1:0]          rd_valid;
   logic [1:0][1:0]     rd_row;
   logic [1:0][5:0]     rd_addr;
+  logic [1:0]          rd_valid_next;
+  logic [1:0][1:0]     rd_row_next;
   logic [1:0][255:0]   col_word;
 
   csw_column u_column_0 (
-    .clk         (clk),
-    .test_enable (scan_en),
-    .phase       (phase_column),
-    .wr_data     (row_data),
-    .wr_addr     (row_addr),
-    .wr_en       ({row_en[3][0], row_en[2][0], row_en[1][0], row_en[0][0]}),
-    .rd_valid    (rd_valid[0]),
-    .rd_row      (rd_row[0]),
-    .rd_addr     (rd_addr[0]),
-    .rd_word     (col_word[0])
+    .clk           (clk),
+    .rst_n         (rst_core_n),
+    .test_enable   (scan_en),
+    .phase         (phase_column),
+    .sync          (frame_sync),
+    .wr_data       (row_data),
+    .wr_addr       (row_addr),
+    .wr_en         ({row_en[3][0], row_en[2][0], row_en[1][0], row_en[0][0]}),
+    .wr_en_next    ({row_en_next[3][0], row_en_next[2][0], row_en_next[1][0], row_en_next[0][0]}),
+    .rd_valid      (rd_valid[0]),
+    .rd_row        (rd_row[0]),
+    .rd_addr       (rd_addr[0]),
+    .rd_valid_next (rd_valid_next[0]),
+    .rd_row_next   (rd_row_next[0]),
+    .rd_word       (col_word[0])
   );
 
   csw_column u_column_1 (
-    .clk         (clk),
-    .test_enable (scan_en),
-    .phase       (phase_column),
-    .wr_data     (row_data),
-    .wr_addr     (row_addr),
-    .wr_en       ({row_en[3][1], row_en[2][1], row_en[1][1], row_en[0][1]}),
-    .rd_valid    (rd_valid[1]),
-    .rd_row      (rd_row[1]),
-    .rd_addr     (rd_addr[1]),
-    .rd_word     (col_word[1])
+    .clk           (clk),
+    .rst_n         (rst_core_n),
+    .test_enable   (scan_en),
+    .phase         (phase_column),
+    .sync          (frame_sync),
+    .wr_data       (row_data),
+    .wr_addr       (row_addr),
+    .wr_en         ({row_en[3][1], row_en[2][1], row_en[1][1], row_en[0][1]}),
+    .wr_en_next    ({row_en_next[3][1], row_en_next[2][1], row_en_next[1][1], row_en_next[0][1]}),
+    .rd_valid      (rd_valid[1]),
+    .rd_row        (rd_row[1]),
+    .rd_addr       (rd_addr[1]),
+    .rd_valid_next (rd_valid_next[1]),
+    .rd_row_next   (rd_row_next[1]),
+    .rd_word       (col_word[1])
   );
 
   // --------------------------------------------------------------------------
@@ -397,33 +418,35 @@
   csw_queue #(
     .CLASSES (CLASSES)
   ) u_queue (
-    .clk         (clk),
-    .rst_n       (rst_core_n),
-    .phase       (phase_queue),
-    .run         (run),
-    .realigned   (sync_error),
-    .start       (start),
-    .dest        (dest),
-    .cls         (cls),
-    .take        (take),
-    .take_onehot (take_onehot),
-    .threshold   (threshold),
-    .visible     (visible),
-    .wr_ok       (wr_ok),
-    .wr_slot     (wr_slot),
-    .rd_valid    (rd_valid),
-    .rd_row      (rd_row),
-    .rd_addr     (rd_addr),
-    .eg_load     (eg_load),
-    .grant       (grant),
-    .mem_full    (mem_full),
-    .occupancy   (occupancy),
-    .ev_link     (ev_link),
-    .ev_take     (ev_take),
-    .ev_drop     (ev_drop),
-    .ev_parity   (ev_parity),
-    .link_deep   (link_deep),
-    .take_late   (take_late)
+    .clk           (clk),
+    .rst_n         (rst_core_n),
+    .phase         (phase_queue),
+    .run           (run),
+    .realigned     (sync_error),
+    .start         (start),
+    .dest          (dest),
+    .cls           (cls),
+    .take          (take),
+    .take_onehot   (take_onehot),
+    .threshold     (threshold),
+    .visible       (visible),
+    .wr_ok         (wr_ok),
+    .wr_slot       (wr_slot),
+    .rd_valid      (rd_valid),
+    .rd_row        (rd_row),
+    .rd_addr       (rd_addr),
+    .rd_valid_next (rd_valid_next),
+    .rd_row_next   (rd_row_next),
+    .eg_load       (eg_load),
+    .grant         (grant),
+    .mem_full      (mem_full),
+    .occupancy     (occupancy),
+    .ev_link       (ev_link),
+    .ev_take       (ev_take),
+    .ev_drop       (ev_drop),
+    .ev_parity     (ev_parity),
+    .link_deep     (link_deep),
+    .take_late     (take_late)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/csw_clock_gate.sv
+++ b/rtl/csw_clock_gate.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // csw_clock_gate.sv
-// Integrated clock gate of the standard-cell kit
+// Integrated clock gates of the standard-cell kit
 // ============================================================================
 
 module csw_clock_gate (
@@ -14,6 +14,24 @@
     .CLK  (clk),
     .ENA  (enable),
     .SE   (test_enable),
+    .GCLK (gclk)
+  );
+
+endmodule
+
+// The gate of a cell SRAM drives the macro's clock pin (25 fF) itself, so it
+// takes the strongest gate of the kit to keep the pin's slew near a buffer's.
+module csw_sram_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gclk
+);
+
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
     .GCLK (gclk)
   );
 
--- a/rtl/csw_column.sv
+++ b/rtl/csw_column.sv
@@ -5,14 +5,19 @@
 
 module csw_column (
   input  logic                clk,
+  input  logic                rst_n,
   input  logic                test_enable,
   input  logic [2:0]          phase,
+  input  logic                sync,
   input  logic [3:0][255:0]   wr_data,
   input  logic [3:0][5:0]     wr_addr,
   input  logic [3:0]          wr_en,
+  input  logic [3:0]          wr_en_next,
   input  logic                rd_valid,
   input  logic [1:0]          rd_row,
   input  logic [5:0]          rd_addr,
+  input  logic                rd_valid_next,
+  input  logic [1:0]          rd_row_next,
   output logic [255:0]        rd_word
 );
 
@@ -22,6 +27,12 @@
   assign write_cycle = !phase[0];
   assign read_cycle  = phase[0] && rd_valid;
 
+  // The same split one cycle ahead, with the phase that the frame timer will
+  // load
+  logic read_next;
+
+  assign read_next = sync || !phase[0];
+
   // --------------------------------------------------------------------------
   // Cell SRAMs
   // --------------------------------------------------------------------------
@@ -32,18 +43,24 @@
 
   for (genvar row = 0; row < 4; row++) begin : g_row
     logic       sram_ce;
+    logic       sram_access_next;
     logic [5:0] sram_addr;
 
     assign sram_ce   = write_cycle ? wr_en[row] : (read_cycle && (rd_row == 2'(row)));
     assign sram_addr = write_cycle ? wr_addr[row] : rd_addr;
 
+    assign sram_access_next = read_next ? (rd_valid_next && (rd_row_next == 2'(row))) : wr_en_next[row];
+
     csw_sram_cell u_sram (
-      .clk   (clk),
-      .ce    (sram_ce),
-      .we    (write_cycle),
-      .addr  (sram_addr),
-      .wdata (wr_data[row]),
-      .rdata (row_word[row])
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .test_enable (test_enable),
+      .access_next (sram_access_next),
+      .ce          (sram_ce),
+      .we          (write_cycle),
+      .addr        (sram_addr),
+      .wdata       (wr_data[row]),
+      .rdata       (row_word[row])
     );
   end
 
--- a/rtl/csw_queue.sv
+++ b/rtl/csw_queue.sv
@@ -23,6 +23,8 @@
   output logic [1:0]              rd_valid,
   output logic [1:0][1:0]         rd_row,
   output logic [1:0][5:0]         rd_addr,
+  output logic [1:0]              rd_valid_next,
+  output logic [1:0][1:0]         rd_row_next,
   output logic [7:0]              eg_load,
   output logic [7:0]              grant,
   output logic [7:0]              mem_full,
@@ -343,6 +345,9 @@
     assign rd_valid[c] = |take_late[4 * c +: 4];
     assign rd_row[c]   = read_loc[c][7:6];
     assign rd_addr[c]  = read_loc[c][5:0];
+
+    assign rd_valid_next[c] = |take[4 * c +: 4];
+    assign rd_row_next[c]   = take_loc[c][7:6];
   end
 
   // Egress load when the column read register holds the cell
--- a/rtl/csw_row_write.sv
+++ b/rtl/csw_row_write.sv
@@ -5,6 +5,7 @@
 
 module csw_row_write (
   input  logic [2:0]   phase,
+  input  logic         sync,
   input  logic [255:0] even_word,
   input  logic [255:0] odd_word,
   input  logic         even_ok,
@@ -15,7 +16,8 @@
   input  logic         odd_col,
   output logic [255:0] wr_data,
   output logic [5:0]   wr_addr,
-  output logic [1:0]   wr_en
+  output logic [1:0]   wr_en,
+  output logic [1:0]   wr_en_next
 );
 
   logic even_turn;
@@ -33,4 +35,15 @@
   assign wr_en[0] = (even_turn && even_ok && !even_col) || (odd_turn && odd_ok && !odd_col);
   assign wr_en[1] = (even_turn && even_ok && even_col) || (odd_turn && odd_ok && odd_col);
 
+  // Column enables of the next cycle. The slots, flags and columns of both
+  // lanes hold from the cycle before each turn into the turn.
+  logic even_next;
+  logic odd_next;
+
+  assign even_next = !sync && (phase == 3'd7);
+  assign odd_next  = !sync && (phase == 3'd1);
+
+  assign wr_en_next[0] = (even_next && even_ok && !even_col) || (odd_next && odd_ok && !odd_col);
+  assign wr_en_next[1] = (even_next && even_ok && even_col) || (odd_next && odd_ok && odd_col);
+
 endmodule
--- a/rtl/csw_sram_cell.sv
+++ b/rtl/csw_sram_cell.sv
@@ -5,6 +5,9 @@
 
 module csw_sram_cell (
   input  logic         clk,
+  input  logic         rst_n,
+  input  logic         test_enable,
+  input  logic         access_next,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -12,8 +15,38 @@
   output logic [255:0] rdata
 );
 
+  // --------------------------------------------------------------------------
+  // Clock gate
+  // --------------------------------------------------------------------------
+
+  // The access is known a cycle ahead from the frame schedule, so the gate's
+  // enable comes straight from a flop beside it.
+  logic access;
+  logic sram_clk;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      access <= 1'b0;
+    end else begin
+      access <= access_next;
+    end
+  end
+
+  csw_sram_gate u_gate (
+    .clk         (clk),
+    .enable      (access),
+    .test_enable (test_enable),
+    .gclk        (sram_clk)
+  );
+
+  access_is_ce : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) access == ce);
+
+  // --------------------------------------------------------------------------
+  // Macro
+  // --------------------------------------------------------------------------
+
   fakeram7_64x256 u_ram (
-    .clk     (clk),
+    .clk     (sram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -31,7 +64,7 @@
   // are removed by synthesis.
   logic [63:0] written;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sram_clk) begin
     if (ce && we) begin
       written[addr] <= 1'b1;
     end
