// ============================================================================
// depth_read_tb.sv
// ERROR bit 18 read before and after a deep output
// ============================================================================

`timescale 1ns/1ps

module depth_read_tb;

  localparam real CLK_NS  = 1.25;
  localparam real RING_NS = 10.0;
  localparam int  OUTPUT  = 0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         frame_sync = 1'b0;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_soc = '0;
  logic [255:0] in_data = '0;
  logic [7:0]   stop = '0;
  logic [7:0]   ring_in = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop = 1'b0;
  logic [11:0]  scan_out;
  logic [7:0]   grant;
  logic [7:0]   mem_full;
  logic [7:0]   out_valid;
  logic [7:0]   out_soc;
  logic [255:0] out_data;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         ring_out_sop;

  almach_csw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .frame_sync     (frame_sync),
    .cfg_apply      (1'b0),
    .in_valid       (in_valid),
    .in_soc         (in_soc),
    .in_data        (in_data),
    .grant          (grant),
    .mem_full       (mem_full),
    .out_valid      (out_valid),
    .out_soc        (out_soc),
    .out_data       (out_data),
    .stop           (stop),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop)
  );

  // --------------------------------------------------------------------------
  // Clocks, frame and cells
  // --------------------------------------------------------------------------

  always #(CLK_NS / 2) clk = ~clk;

  // ring_clk starts off every clk edge, as the two clocks are asynchronous.
  initial begin
    #3.3;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  // The lanes of send_lanes start one class 1 cell to the output in each of
  // send_frames frames. The output's stop is held high from reset on, so no
  // cell is taken and every link raises the count by one.
  int         phase = 7;
  int         send_frames = 0;
  logic [7:0] send_lanes = '0;

  always @(posedge clk) begin
    #0.1;
    phase = (phase + 1) % 8;
    frame_sync = (phase == 0);
    in_soc = '0;
    if (phase == 0) begin
      in_valid = '0;
      in_data  = '0;
      if (send_frames > 0) begin
        in_valid = send_lanes;
        in_soc   = send_lanes;
        for (int lane = 0; lane < 8; lane++)
          in_data[32 * lane +: 32] = 32'h0000_0010 | OUTPUT;
        send_frames--;
      end
    end else begin
      for (int lane = 0; lane < 8; lane++)
        in_data[32 * lane +: 32] = {16'(send_frames), 8'(lane), 8'(phase)};
    end
  end

  task automatic send(input int frames, input logic [7:0] lanes);
    wait (phase == 7);
    send_lanes  = lanes;
    send_frames = frames;
    wait (send_frames == 0);
    repeat (24) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] request [6];
    logic [7:0] answer [6];
    int count;
    int waited;
    request = '{8'h00, address, 8'h00, 8'h00, 8'h00, 8'h00};
    @(negedge ring_clk);
    for (int index = 0; index < 6; index++) begin
      ring_in       = request[index];
      ring_in_valid = 1'b1;
      ring_in_sop   = (index == 0);
      @(negedge ring_clk);
    end
    ring_in       = '0;
    ring_in_valid = 1'b0;
    ring_in_sop   = 1'b0;
    count = 0;
    waited = 0;
    while (count < 6) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200)
        $fatal(1, "DEPTH READ FAIL: no answer to the read of 0x%02h", address);
      if (ring_out_valid && (ring_out_sop || count > 0)) begin
        answer[count] = ring_out;
        count++;
      end
    end
    if (answer[0][6:5] !== 2'b10 || answer[1] !== address)
      $fatal(1, "DEPTH READ FAIL: read of 0x%02h answered %02h %02h, not done", address, answer[0], answer[1]);
    value = {answer[2], answer[3], answer[4], answer[5]};
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // ERROR is read with the output empty, holding 48 cells after a link onto
  // 47, and holding 49 after a link onto 48. OCCUPANCY shows that the links
  // were made.
  localparam int STEPS = 3;

  logic [31:0] error [STEPS];
  logic [31:0] occupancy [STEPS];
  int          cells [STEPS] = '{0, 48, 49};

  initial begin
    #20000;
    $fatal(1, "DEPTH READ FAIL: not done after 20 us");
  end

  initial begin
    stop[OUTPUT] = 1'b1;
    repeat (48) @(posedge clk);
    #0.3 ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    wait (phase == 2);
    #0.3 rst_n = 1'b1;
    repeat (24) @(posedge clk);

    for (int step = 0; step < STEPS; step++) begin
      if (step == 1)
        send(6, 8'hFF);
      if (step == 2)
        send(1, 8'h01);
      ring_read(8'h18 + OUTPUT, occupancy[step]);
      ring_read(8'h01, error[step]);
      $display("DEPTH READ %0d cells: OCCUPANCY %0d, ERROR 0x%08h", cells[step], occupancy[step], error[step]);
      if (occupancy[step] !== cells[step])
        $fatal(1, "DEPTH READ FAIL: OCCUPANCY %0d, not %0d", occupancy[step], cells[step]);
      if ((error[step] & ~(32'd1 << 18)) !== 32'd0)
        $fatal(1, "DEPTH READ FAIL: ERROR bits other than 18 set at %0d cells", cells[step]);
    end
    $display("DEPTH READ bit 18 at 0 48 49 cells: %0b %0b %0b", error[0][18], error[1][18], error[2][18]);
    $finish;
  end

endmodule
