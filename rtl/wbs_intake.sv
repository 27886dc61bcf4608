module wbs_intake
  import wbs_pkg::*;
#(
  parameter int STAGE_LINES = 3
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  input  logic                                             wbd_valid,
  output logic                                             wbd_ready,
  input  logic [ADDR_W-1:0]                                wbd_addr,
  input  logic [BEAT_W-1:0]                                wbd_data,
  input  logic                                             wbd_last,

  input  logic                                             wbf_valid,
  output logic                                             wbf_ready,
  input  logic [ADDR_W-1:0]                                wbf_addr,
  input  logic [BEAT_W-1:0]                                wbf_data,
  input  logic                                             wbf_last,

  output logic [CHANNELS-1:0]                              in_req_valid,
  output logic [CHANNELS-1:0][ADDR_W-1:0]                  in_req_addr,
  output logic [CHANNELS-1:0]                              in_req_class,
  input  logic [CHANNELS-1:0]                              in_commit,
  input  logic [CHANNELS-1:0][1:0]                         in_rtn_demand,
  input  logic [CHANNELS-1:0][1:0]                         in_rtn_flush,

  output logic [1:0][BEAT_W-1:0]                           beat,
  output logic [CHANNELS-1:0]                              stage_push,
  output logic [CHANNELS-1:0]                              stage_push_flush,
  output logic [CHANNELS-1:0][STAGE_LINES-1:0]             stage_complete,
  output logic [CHANNELS-1:0][STAGE_LINES-1:0][ADDR_W-1:0] stage_addr,

  output logic [3:0]                                       skid_complete,
  output logic [3:0][ADDR_W-1:0]                           skid_addr,
  output logic [3:0][BEAT_W-1:0]                           skid_low,
  output logic [3:0][BEAT_W-1:0]                           skid_high,
  output logic [3:0][3:0]                                  skid_newer
);

  localparam int DEMAND = 0;
  localparam int FLUSH = 1;

  logic [1:0]                  head;
  logic [1:0]                  moving;
  logic [1:0]                  grant;
  logic [1:0][1:0]             complete;
  logic [1:0][1:0]             completing;
  logic [1:0][1:0][ADDR_W-1:0] slot_addr;
  logic [1:0][1:0][1:0]        slot_channel;
  logic [1:0][1:0][BEAT_W-1:0] slot_low;
  logic [1:0][1:0][BEAT_W-1:0] slot_high;

  // skid buffers
  wbs_skid u_demand_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (wbd_valid),
    .ready        (wbd_ready),
    .addr         (wbd_addr),
    .data         (wbd_data),
    .last         (wbd_last),
    .grant        (grant[DEMAND]),
    .head         (head[DEMAND]),
    .moving       (moving[DEMAND]),
    .complete     (complete[DEMAND]),
    .completing   (completing[DEMAND]),
    .slot_addr    (slot_addr[DEMAND]),
    .slot_channel (slot_channel[DEMAND]),
    .slot_low     (slot_low[DEMAND]),
    .slot_high    (slot_high[DEMAND]),
    .beat         (beat[DEMAND])
  );

  wbs_skid u_flush_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (wbf_valid),
    .ready        (wbf_ready),
    .addr         (wbf_addr),
    .data         (wbf_data),
    .last         (wbf_last),
    .grant        (grant[FLUSH]),
    .head         (head[FLUSH]),
    .moving       (moving[FLUSH]),
    .complete     (complete[FLUSH]),
    .completing   (completing[FLUSH]),
    .slot_addr    (slot_addr[FLUSH]),
    .slot_channel (slot_channel[FLUSH]),
    .slot_low     (slot_low[FLUSH]),
    .slot_high    (slot_high[FLUSH]),
    .beat         (beat[FLUSH])
  );

  // head of each port
  logic [1:0]              head_complete;
  logic [1:0][1:0]         head_channel;
  logic [1:0][ADDR_W-1:0]  head_addr;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_complete[p] = complete[p][head[p]];
      head_channel[p] = slot_channel[p][head[p]];
      head_addr[p] = slot_addr[p][head[p]];
    end
  end

  // address pairs across the ports
  logic [1:0][1:0] same_pair;
  logic [1:0][1:0] same_pair_q;
  logic [1:0]      same_in_port;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int f = 0; f < 2; f++) begin
        same_pair[d][f] = slot_addr[DEMAND][d] == slot_addr[FLUSH][f];
      end
    end
    for (int p = 0; p < 2; p++) begin
      same_in_port[p] = slot_addr[p][0] == slot_addr[p][1];
    end
  end

  always_ff @(posedge clk) begin
    same_pair_q <= same_pair;
  end

  // acceptance order across the ports
  // demand_first[d][f] is set when demand slot d took its beat 1 at an earlier edge than flush slot f
  logic [1:0][1:0] demand_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_first <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        for (int f = 0; f < 2; f++) begin
          if (completing[FLUSH][f]) begin
            demand_first[d][f] <= complete[DEMAND][d];
          end else if (completing[DEMAND][d]) begin
            demand_first[d][f] <= !complete[FLUSH][f];
          end
        end
      end
    end
  end

  // older line of the same address on the other port
  // the registered pair compare is safe here because a line is complete only
  // after its address has stood for a cycle
  logic [1:0] blocked;

  always_comb begin
    blocked = '0;
    for (int f = 0; f < 2; f++) begin
      if (complete[FLUSH][f] && same_pair_q[head[DEMAND]][f] && !demand_first[head[DEMAND]][f]) begin
        blocked[DEMAND] = 1'b1;
      end
    end
    for (int d = 0; d < 2; d++) begin
      if (complete[DEMAND][d] && same_pair_q[d][head[FLUSH]] && demand_first[d][head[FLUSH]]) begin
        blocked[FLUSH] = 1'b1;
      end
    end
  end

  // staging addresses
  // the lines are staged beside their macros, but their addresses stay here,
  // where the hold rule and the lookup compare need them
  logic [CHANNELS-1:0][STAGE_LINES-1:0] stage_tail;
  logic [CHANNELS-1:0][STAGE_LINES-1:0] stage_head;
  logic [CHANNELS-1:0][STAGE_LINES-1:0] stage_valid;
  logic [CHANNELS-1:0][STAGE_LINES-1:0] stage_added;
  logic [CHANNELS-1:0][STAGE_LINES-1:0] stage_removed;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      stage_added[c] = stage_tail[c] & {STAGE_LINES{stage_push[c]}};
      stage_removed[c] = stage_head[c] & {STAGE_LINES{in_commit[c]}};
    end
  end

  // an entry is complete from the edge after its push, when beat 1 has moved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_tail <= {CHANNELS{STAGE_LINES'(1)}};
      stage_head <= {CHANNELS{STAGE_LINES'(1)}};
      stage_valid <= '0;
      stage_complete <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (stage_push[c]) begin
          stage_tail[c] <= {stage_tail[c][STAGE_LINES-2:0], stage_tail[c][STAGE_LINES-1]};
        end
        if (in_commit[c]) begin
          stage_head[c] <= {stage_head[c][STAGE_LINES-2:0], stage_head[c][STAGE_LINES-1]};
        end
        stage_valid[c] <= (stage_valid[c] | stage_added[c]) & ~stage_removed[c];
        stage_complete[c] <= stage_valid[c] & ~stage_removed[c];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar e = 0; e < STAGE_LINES; e++) begin : g_entry
      logic              entry_clk;
      logic [ADDR_W-1:0] entry_addr;

      wbs_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_added[c][e]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_addr <= stage_push_flush[c] ? head_addr[FLUSH] : head_addr[DEMAND];
      end

      assign stage_addr[c][e] = entry_addr;
    end
  end

  // hold rule
  // a removal from staging is seen a cycle late, which only delays a line of that address
  logic [1:0][1:0] hold;
  logic [1:0][1:0] hold_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 2; s++) begin
        logic [STAGE_LINES-1:0]             valid_here;
        logic [STAGE_LINES-1:0][ADDR_W-1:0] addr_here;
        logic                               pushed_same;

        valid_here = stage_valid[slot_channel[p][s]];
        addr_here = stage_addr[slot_channel[p][s]];
        pushed_same = grant[p] & (head[p] != s[0]) & same_in_port[p];
        if (p == DEMAND) begin
          pushed_same = pushed_same | (grant[FLUSH] & same_pair[s][head[FLUSH]]);
        end else begin
          pushed_same = pushed_same | (grant[DEMAND] & same_pair[head[DEMAND]][s]);
        end
        hold_next[p][s] = pushed_same;
        for (int e = 0; e < STAGE_LINES; e++) begin
          if (valid_here[e] && addr_here[e] == slot_addr[p][s]) begin
            hold_next[p][s] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

  // credits
  logic [CHANNELS-1:0][CREDIT_W-1:0] credits;
  logic [CHANNELS-1:0][CREDIT_W-1:0] flush_used;
  logic [CHANNELS-1:0][1:0]          returned_demand;
  logic [CHANNELS-1:0][1:0]          returned_flush;
  logic [CHANNELS-1:0]               demand_room;
  logic [CHANNELS-1:0]               flush_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_demand <= '0;
      returned_flush <= '0;
    end else begin
      returned_demand <= in_rtn_demand;
      returned_flush <= in_rtn_flush;
    end
  end

  // the returns are summed apart from the grant, which arrives late and only selects
  logic [CHANNELS-1:0][CREDIT_W-1:0] credits_returned;
  logic [CHANNELS-1:0][CREDIT_W-1:0] flush_returned;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      credits_returned[c] = credits[c] + CREDIT_W'(returned_demand[c]) + CREDIT_W'(returned_flush[c]);
      flush_returned[c] = flush_used[c] - CREDIT_W'(returned_flush[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        credits[c] <= CREDIT_W'(DESCRIPTORS);
        flush_used[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        credits[c] <= stage_push[c] ? credits_returned[c] - 1'b1 : credits_returned[c];
        flush_used[c] <= stage_push_flush[c] ? flush_returned[c] + 1'b1 : flush_returned[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      demand_room[c] = (credits[c] != '0) & !in_req_valid[c] & !(&stage_valid[c]);
      flush_room[c] = demand_room[c] & (flush_used[c] < CREDIT_W'(FLUSH_CAP));
    end
  end

  // grant per channel
  // a port whose head is still sending beat 1 is not granted again
  logic [1:0]                want;
  logic [1:0][CHANNELS-1:0]  want_channel;
  logic [CHANNELS-1:0]       tie;
  logic [CHANNELS-1:0]       flush_turn;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      want[p] = head_complete[p] & !moving[p] & !hold[p][head[p]] & !blocked[p];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      want_channel[DEMAND][c] = want[DEMAND] & (head_channel[DEMAND] == c[1:0]) & demand_room[c];
      want_channel[FLUSH][c] = want[FLUSH] & (head_channel[FLUSH] == c[1:0]) & flush_room[c];
      tie[c] = want_channel[DEMAND][c] & want_channel[FLUSH][c];
      stage_push_flush[c] = want_channel[FLUSH][c] & (!want_channel[DEMAND][c] | flush_turn[c]);
      stage_push[c] = want_channel[DEMAND][c] | want_channel[FLUSH][c];
    end
    grant[DEMAND] = |(stage_push & ~stage_push_flush);
    grant[FLUSH] = |stage_push_flush;
  end

  // alternation on a tie
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_turn <= '0;
    end else begin
      flush_turn <= flush_turn ^ tie;
    end
  end

  // requests to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_req_valid <= '0;
    end else begin
      in_req_valid <= stage_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_push[c]) begin
        in_req_addr[c] <= stage_push_flush[c] ? head_addr[FLUSH] : head_addr[DEMAND];
        in_req_class[c] <= stage_push_flush[c];
      end
    end
  end

  // complete lines for lookup
  // lines 0 and 1 are the demand slots and 2 and 3 the flush slots,
  // and skid_newer[i][j] is set when line j is newer than line i
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 2; s++) begin
        skid_complete[2*p+s] = complete[p][s];
        skid_addr[2*p+s] = slot_addr[p][s];
        skid_low[2*p+s] = slot_low[p][s];
        skid_high[2*p+s] = slot_high[p][s];
      end
    end
    skid_newer = '0;
    skid_newer[0][1] = head[DEMAND] == 1'b0;
    skid_newer[1][0] = head[DEMAND] == 1'b1;
    skid_newer[2][3] = head[FLUSH] == 1'b0;
    skid_newer[3][2] = head[FLUSH] == 1'b1;
    for (int d = 0; d < 2; d++) begin
      for (int f = 0; f < 2; f++) begin
        skid_newer[d][2+f] = demand_first[d][f];
        skid_newer[2+f][d] = !demand_first[d][f];
      end
    end
  end

endmodule
