// ============================================================================
// csw_arbiter.sv
// Output arbiter, strict class 0 and weighted round robin
// ============================================================================

module csw_arbiter #(
  parameter int CLASSES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    decide,
  input  logic [CLASSES-1:0]      visible,
  input  logic                    stop,
  input  logic [CLASSES-1:0][3:0] weight,
  output logic                    take,
  output logic [CLASSES-1:0]      take_onehot
);

  // --------------------------------------------------------------------------
  // Eligible classes
  // --------------------------------------------------------------------------

  logic [CLASSES-1:0] eligible;

  // Class 0's eligibility comes from one kept gate alone, so a metal change
  // that ties the gate's stop input low lets class 0 pass a stop.
  csw_stop_gate u_stop_gate (
    .stop     (stop),
    .empty    (!visible[0]),
    .eligible (eligible[0])
  );

  assign eligible[CLASSES-1:1] = visible[CLASSES-1:1] & {(CLASSES-1){!stop}};

  // --------------------------------------------------------------------------
  // Weighted round robin
  // --------------------------------------------------------------------------

  // The current class is kept one-hot, with the mask of the classes above
  // it and a flag for credit left, so that a decision starts from flops.
  logic [CLASSES-1:0] cur;
  logic [CLASSES-1:0] after_cur;
  logic [3:0]         left;
  logic               left_any;
  logic [CLASSES-1:0] weighted;
  logic [CLASSES-1:0] upper;
  logic [CLASSES-1:0] search;
  logic [CLASSES-1:0] pick;
  logic [CLASSES-1:0] kept;
  logic [CLASSES-1:0] pick_after;
  logic               weighted_any;
  logic               keep;

  assign weighted     = eligible & ~CLASSES'(1);
  assign weighted_any = |weighted;

  // Search order cur+1 up to the last class, then 1 up to cur. The lowest
  // eligible class above cur wins, and failing that the lowest of all.
  assign upper  = weighted & after_cur;
  assign search = (|upper) ? upper : weighted;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      pick[c]       = search[c];
      pick_after[c] = 1'b0;
      for (int j = 0; j < c; j++) begin
        pick[c]       = pick[c] && !search[j];
        pick_after[c] = pick_after[c] || pick[j];
      end
    end
  end

  assign kept = weighted & cur & {CLASSES{left_any}};
  assign keep = |kept;

  // Credit of each class, its weight less one with a weight of 0 counted
  // as 1, formed ahead of the pick
  logic [CLASSES-1:0][3:0] credit;
  logic [CLASSES-1:0]      credit_any;
  logic [3:0]              next_credit;
  logic                    next_credit_any;

  always_comb begin
    next_credit     = 4'd0;
    next_credit_any = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      credit[c]     = (weight[c] == 4'd0) ? 4'd0 : weight[c] - 4'd1;
      credit_any[c] = (weight[c] > 4'd1);
      if (pick[c]) begin
        next_credit     = next_credit | credit[c];
        next_credit_any = next_credit_any || credit_any[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // The decision is made in the cycle before the decision cycle, on the
  // visible flags and stop as they will stand then, and registered, so the
  // queue manager's head selection starts from flops.
  logic [CLASSES-1:0] choice;

  always_comb begin
    if (eligible[0]) begin
      choice = CLASSES'(1);
    end else if (keep) begin
      choice = kept;
    end else begin
      choice = pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take        <= 1'b0;
      take_onehot <= '0;
    end else begin
      take        <= decide && (eligible[0] || weighted_any);
      take_onehot <= decide ? choice : '0;
    end
  end

  // Class 0 and empty decisions leave the rotation alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur       <= CLASSES'(1) << (CLASSES - 1);
      after_cur <= '0;
      left      <= 4'd0;
      left_any  <= 1'b0;
    end else if (decide && !eligible[0] && weighted_any) begin
      if (keep) begin
        left     <= left - 4'd1;
        left_any <= (left != 4'd1);
      end else begin
        cur       <= pick;
        after_cur <= pick_after;
        left      <= next_credit;
        left_any  <= next_credit_any;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  rotation_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot(cur) && !cur[0]);

  credit_flag_matches : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    left_any == (left != 4'd0));

  search_finds_weighted : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    weighted_any |-> $onehot(pick));

endmodule
