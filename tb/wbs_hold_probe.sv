// bound into wbs_scheduler for a measurement only, never part of the bench
module wbs_hold_probe
  import wbs_pkg::*;
(
  input logic                                     cache_clk,
  input logic                                     cache_rst_n,
  input logic                                     clear,
  input logic                                     depart,
  input logic                                     issue,
  input logic [$clog2(BANKS)-1:0]                 issue_bank,
  input logic [BANKS-1:0]                         pending,
  input logic [PENDING_HOLD-1:0][$clog2(BANKS)-1:0] hold_bank
);

  localparam int NONE = 1 << 30;

  // the hold timer with and without its clear
  logic [PENDING_HOLD-1:0] cleared_valid = '0;
  logic [PENDING_HOLD-1:0] free_valid = '0;
  bit started = 1'b0;
  longint cycle = 0;

  longint clear_count = 0;
  longint stale_count = 0;
  longint harmful = 0;
  longint first_issue = -1;
  longint first_issue_bank [BANKS];
  longint open_any [$];
  longint open_bank [BANKS][$];
  longint margin_any = NONE;
  longint margin_bank = NONE;
  bit last_clearing = 1'b0;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      first_issue_bank[b] = -1;
    end
  end

  always @(posedge cache_clk) begin
    bit clearing;
    int bank;
    cycle++;
    if (cache_rst_n === 1'b1) begin
      started = 1'b1;
    end
    clearing = cache_rst_n !== 1'b1 || clear === 1'b1;

    if (started) begin
      // an end that only the uncleared timer has
      if (free_valid[PENDING_HOLD-1] && !cleared_valid[PENDING_HOLD-1]) begin
        bank = int'(hold_bank[PENDING_HOLD-1]);
        stale_count++;
        if (pending[bank] === 1'b1) begin
          harmful++;
          $display("HOLD stale end clears the pending flag of bank %0d at %0.3f ns in %m",
                   bank, $realtime);
        end
        if (first_issue >= 0) begin
          margin_any = first_issue - cycle < margin_any ? first_issue - cycle : margin_any;
        end else begin
          open_any.push_back(cycle);
        end
        if (first_issue_bank[bank] >= 0) begin
          margin_bank = first_issue_bank[bank] - cycle < margin_bank ?
                        first_issue_bank[bank] - cycle : margin_bank;
        end else begin
          open_bank[bank].push_back(cycle);
        end
      end

      // first issue after a clear, in any bank and in each bank
      if (issue === 1'b1 && !clearing) begin
        bank = int'(issue_bank);
        if (first_issue < 0) begin
          first_issue = cycle;
          foreach (open_any[i]) begin
            margin_any = cycle - open_any[i] < margin_any ? cycle - open_any[i] : margin_any;
          end
          open_any.delete();
        end
        if (first_issue_bank[bank] < 0) begin
          first_issue_bank[bank] = cycle;
          foreach (open_bank[bank][i]) begin
            margin_bank = cycle - open_bank[bank][i] < margin_bank ?
                          cycle - open_bank[bank][i] : margin_bank;
          end
          open_bank[bank].delete();
        end
      end

      if (clearing) begin
        if (!last_clearing) begin
          clear_count++;
        end
        first_issue = -1;
        for (int b = 0; b < BANKS; b++) begin
          first_issue_bank[b] = -1;
        end
      end
      last_clearing = clearing;
      free_valid <= {free_valid[PENDING_HOLD-2:0], depart === 1'b1};
      cleared_valid <= clearing ? '0 : {cleared_valid[PENDING_HOLD-2:0], depart === 1'b1};
    end
  end

  function automatic string margin_text(longint margin);
    return margin == NONE ? "none" : $sformatf("%0d", margin);
  endfunction

  // margins in cycles from a stale end to the first issue after its clear
  final begin
    $display("HOLD %m clears %0d stale %0d any %s bank %s harmful %0d", clear_count, stale_count,
             margin_text(margin_any), margin_text(margin_bank), harmful);
    if (harmful != 0) begin
      $error("a stale pending hold ended a pending flag set after its clear");
    end
  end

endmodule

bind wbs_scheduler wbs_hold_probe u_hold_probe (
  .cache_clk   (cache_clk),
  .cache_rst_n (cache_rst_n),
  .clear       (clear),
  .depart      (depart),
  .issue       (issue),
  .issue_bank  (issue_bank),
  .pending     (pending),
  .hold_bank   (hold_bank)
);
