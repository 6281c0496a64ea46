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

  localparam logic [2:0] LAST = 3'(CLASSES - 1);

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

  logic [2:0]          cur;
  logic [3:0]          left;
  logic [CLASSES-1:0]  weighted;
  logic [CLASSES-1:0]  after_cur;
  logic [CLASSES-1:0]  upper;
  logic [CLASSES-1:0]  pick;
  logic                weighted_any;
  logic                keep;
  logic [2:0]          next_cls;
  logic [3:0]          next_weight;

  assign weighted     = eligible & ~CLASSES'(1);
  assign weighted_any = |weighted;

  // Search order cur+1 up to the last class, then 1 up to cur. The first
  // eligible class above cur wins, and failing that the lowest one.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      after_cur[c] = (3'(c) > cur);
    end
  end

  assign upper = weighted & after_cur;

  always_comb begin
    pick = '0;
    for (int c = CLASSES - 1; c >= 1; c--) begin
      if ((|upper) ? upper[c] : weighted[c]) begin
        pick    = '0;
        pick[c] = 1'b1;
      end
    end
  end

  always_comb begin
    keep        = 1'b0;
    next_cls    = 3'd0;
    next_weight = 4'd0;
    for (int c = 1; c < CLASSES; c++) begin
      if (cur == 3'(c)) begin
        keep = weighted[c] && (left != 4'd0);
      end
      if (pick[c]) begin
        next_cls    = next_cls | 3'(c);
        next_weight = next_weight | weight[c];
      end
    end
  end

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
    weighted_any |-> $onehot(pick));

endmodule
