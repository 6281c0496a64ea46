// ============================================================================
// csw_arbiter.sv
// Output arbiter, strict class 0 and weighted round robin
// ============================================================================

module csw_arbiter #(
  parameter int CLASSES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    decide,
  input  logic [CLASSES-1:0]      visible,
  input  logic                    stop,
  input  logic [CLASSES-1:0][3:0] weight,
  output logic                    take,
  output logic [2:0]              take_cls
);

  localparam int         WEIGHTED = CLASSES - 1;
  localparam logic [2:0] LAST     = 3'(CLASSES - 1);

  // --------------------------------------------------------------------------
  // Eligible classes
  // --------------------------------------------------------------------------

  // Each class has its own stop term and gate. A metal change that lets one
  // class pass a stop rewires only that class's term.
  logic [CLASSES-1:0] stop_mask;
  logic [CLASSES-1:0] eligible;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    assign stop_mask[c] = stop;
    assign eligible[c]  = visible[c] && !stop_mask[c];
  end

  // --------------------------------------------------------------------------
  // Weighted round robin
  // --------------------------------------------------------------------------

  // Padded to eight classes so that a 3-bit class number indexes them
  logic [7:0]      eligible_all;
  logic [7:0][3:0] weight_all;

  assign eligible_all = 8'(eligible);
  assign weight_all   = 32'(weight);

  logic [2:0] cur;
  logic [3:0] left;
  logic       weighted_any;
  logic       keep;
  logic       found;
  logic [2:0] next_cls;
  logic [3:0] next_weight;

  assign weighted_any = |eligible[CLASSES-1:1];
  assign keep         = eligible_all[cur] && (left != 4'd0);

  // Search order cur+1 up to the last class, then 1 up to cur
  always_comb begin
    found    = 1'b0;
    next_cls = cur;
    for (int step = WEIGHTED; step >= 1; step--) begin
      logic [3:0] candidate;
      candidate = 4'(cur) + 4'(step);
      if (candidate > 4'(LAST)) begin
        candidate = candidate - 4'(WEIGHTED);
      end
      if (eligible_all[candidate[2:0]]) begin
        found    = 1'b1;
        next_cls = candidate[2:0];
      end
    end
  end

  assign next_weight = weight_all[next_cls];

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  assign take = decide && (eligible[0] || weighted_any);

  always_comb begin
    if (eligible[0]) begin
      take_cls = 3'd0;
    end else if (keep) begin
      take_cls = cur;
    end else begin
      take_cls = next_cls;
    end
  end

  // Class 0 and empty decisions leave the rotation alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur  <= LAST;
      left <= 4'd0;
    end else if (decide && !eligible[0] && weighted_any) begin
      if (keep) begin
        left <= left - 4'd1;
      end else begin
        cur  <= next_cls;
        left <= (next_weight == 4'd0) ? 4'd0 : next_weight - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  rotation_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    (cur >= 3'd1) && (cur <= LAST));

  search_finds_weighted : assert property (@(posedge clk) disable iff (!rst_n)
    weighted_any |-> found);

endmodule
