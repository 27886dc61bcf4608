module wbs_scheduler
  import wbs_pkg::*;
(
  input  logic                                     cache_clk,
  input  logic                                     cache_rst_n,

  input  logic [DESCRIPTORS-1:0]                   ready,
  input  logic [DESCRIPTORS-1:0]                   superseding,
  input  logic [DESCRIPTORS-1:0][DESCRIPTORS-1:0]  older,
  input  logic [DESCRIPTORS-1:0]                   line_class,
  input  logic [DESCRIPTORS-1:0][$clog2(BANKS)-1:0] line_bank,

  input  logic [BANKS-1:0]                         bank_idle,
  input  logic [RATE_W-1:0]                        rate_flush,
  input  logic                                     run,
  input  logic                                     line_room,
  input  logic                                     queue_room,
  input  logic                                     clear,
  input  logic                                     depart,
  input  logic [$clog2(BANKS)-1:0]                 depart_bank,

  output logic [DESCRIPTORS-1:0]                   picked,
  output logic                                     issue,
  output logic [DESC_W-1:0]                        issue_slot,
  output logic                                     issue_class,
  output logic [$clog2(BANKS)-1:0]                 issue_bank
);

  localparam int BANK_W = $clog2(BANKS);

  function automatic logic [BANKS-1:0] bank_decode(input logic [BANK_W-1:0] bank);
    logic [BANKS-1:0] onehot;
    onehot = '0;
    for (int b = 0; b < BANKS; b++) begin
      onehot[b] = (bank == BANK_W'(b));
    end
    return onehot;
  endfunction

  // flush rate register
  // a rate of 0 counts as 1, so that a flush line always earns its token
  logic [RATE_W-1:0] rate;

  always_ff @(posedge cache_clk) begin
    rate <= (rate_flush == '0) ? RATE_W'(1) : rate_flush;
  end

  // picked line
  // the pick is registered and issued at the next edge, so a line issues at
  // most every second cycle, which is the pace of the drain.
  logic                   pick_valid;
  logic [DESCRIPTORS-1:0] pick;
  logic [BANK_W-1:0]      pick_bank;

  always_comb begin
    pick_bank = '0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (pick[i]) begin
        pick_bank = pick_bank | line_bank[i];
      end
    end
  end

  // issue, checked again against the table and the crossing
  assign issue = run && line_room && queue_room && |(pick & ready);
  assign picked = pick;
  assign issue_class = |(pick & line_class);
  assign issue_bank = pick_bank;

  always_comb begin
    issue_slot = '0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (pick[i]) begin
        issue_slot = issue_slot | DESC_W'(i);
      end
    end
  end

  // pending hold after departure
  logic [PENDING_HOLD-1:0]             hold_valid;
  logic [PENDING_HOLD-1:0][BANK_W-1:0] hold_bank;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n || clear) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[PENDING_HOLD-2:0], depart};
    end
  end

  always_ff @(posedge cache_clk) begin
    hold_bank <= {hold_bank[PENDING_HOLD-2:0], depart_bank};
  end

  // pending flags
  logic [BANKS-1:0] pending;
  logic [BANKS-1:0] pending_set;
  logic [BANKS-1:0] pending_end;

  assign pending_set = {BANKS{issue}} & bank_decode(pick_bank);
  assign pending_end = {BANKS{hold_valid[PENDING_HOLD-1]}} & bank_decode(hold_bank[PENDING_HOLD-1]);

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n || clear) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_end) | pending_set;
    end
  end

  // bank state per descriptor
  // registered to keep the bank select out of the pick. The bank of a pick in
  // flight is held out as well, until its pending flag is set.
  logic [BANKS-1:0]       bank_ok;
  logic [DESCRIPTORS-1:0] bank_ready;

  assign bank_ok = bank_idle & ~pending & ~({BANKS{pick_valid}} & bank_decode(pick_bank));

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      bank_ready <= '0;
    end else begin
      for (int i = 0; i < DESCRIPTORS; i++) begin
        bank_ready[i] <= bank_ok[line_bank[i]];
      end
    end
  end

  // flush tokens
  // one line is 256, and the count is capped at two lines
  localparam int TOKEN_W = RATE_W + 2;
  localparam logic [TOKEN_W-1:0] TOKEN = TOKEN_W'(1 << RATE_W);
  localparam logic [TOKEN_W-1:0] TOKEN_CAP = 2 * TOKEN;

  logic [TOKEN_W-1:0] tokens;
  logic [TOKEN_W-1:0] tokens_sum;
  logic [TOKEN_W-1:0] tokens_filled;
  logic               flush_issue;

  assign tokens_sum = tokens + TOKEN_W'(rate);
  assign tokens_filled = (tokens_sum > TOKEN_CAP) ? TOKEN_CAP : tokens_sum;
  assign flush_issue = issue && issue_class;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      tokens <= '0;
    end else if (flush_issue) begin
      tokens <= tokens_filled - TOKEN;
    end else begin
      tokens <= tokens_filled;
    end
  end

  // class choice
  // the token is judged on the count of the issue cycle. A pick is only made
  // in a cycle without an issue, so that count is tokens plus rate, and it
  // can only grow until the pick issues.
  logic [DESCRIPTORS-1:0] eligible;
  logic [DESCRIPTORS-1:0] demand_eligible;
  logic [DESCRIPTORS-1:0] flush_eligible;
  logic                   any_demand;
  logic                   any_flush;
  logic                   demand_turn;
  logic                   pick_passed_demand;
  logic                   flush_turn;

  assign eligible = ready & bank_ready & ~superseding;
  assign demand_eligible = eligible & ~line_class;
  assign flush_eligible = eligible & line_class;
  assign any_demand = |demand_eligible;
  assign any_flush = |flush_eligible;
  assign flush_turn = any_flush && (tokens_sum >= TOKEN) && !(demand_turn && any_demand);

  // alternation with demand
  // a flush issue that passed an eligible demand line gives the next issue to
  // demand, if a demand line is still eligible at that pick
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      demand_turn <= 1'b0;
    end else if (issue) begin
      demand_turn <= pick_passed_demand;
    end
  end

  // oldest eligible line of each class, then the class
  logic [DESCRIPTORS-1:0] oldest;
  logic [DESCRIPTORS-1:0] chosen;
  logic                   allow;

  always_comb begin
    for (int i = 0; i < DESCRIPTORS; i++) begin
      oldest[i] = eligible[i] && !(|(eligible & older[i] & ~(line_class ^ {DESCRIPTORS{line_class[i]}})));
    end
  end

  assign chosen = oldest & (flush_turn ? line_class : ~line_class);

  assign allow = !pick_valid && run && line_room && queue_room;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      pick_valid <= 1'b0;
      pick_passed_demand <= 1'b0;
      pick <= '0;
    end else begin
      pick_valid <= allow && (any_demand || flush_turn);
      pick_passed_demand <= allow && flush_turn && any_demand;
      pick <= {DESCRIPTORS{allow}} & chosen;
    end
  end

endmodule
