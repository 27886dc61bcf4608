module wbs_desc_table
  import wbs_pkg::*;
(
  input  logic                                   cache_clk,
  input  logic                                   cache_rst_n,
  input  logic                                   scan_en,

  input  logic                                   in_req_valid,
  input  logic [ADDR_W-1:0]                      in_req_addr,
  input  logic                                   in_req_class,
  output logic                                   in_commit,
  output logic [1:0]                             in_rtn_demand,
  output logic [1:0]                             in_rtn_flush,
  output logic                                   buf_wen,
  output logic [BUF_AW-1:0]                      buf_waddr,

  input  logic                                   lk_valid,
  input  logic [ADDR_W-1:0]                      lk_addr,
  output logic                                   lk_hit,
  output logic                                   lookup_read,
  output logic [DESC_W-1:0]                      lookup_slot,

  output logic [DESCRIPTORS-1:0]                 ready,
  output logic [DESCRIPTORS-1:0]                 superseding,
  output logic [DESCRIPTORS-1:0][DESCRIPTORS-1:0] older,
  output logic [DESCRIPTORS-1:0]                 line_class,
  output logic [DESCRIPTORS-1:0][$clog2(BANKS)-1:0] line_bank,
  output logic [DESCRIPTORS-1:0][ADDR_W-1:0]     line_addr,
  input  logic [DESCRIPTORS-1:0]                 picked,
  input  logic                                   issue,

  input  logic                                   depart,
  input  logic [DESC_W-1:0]                      depart_slot,
  input  logic                                   depart_class,
  input  logic                                   clear,
  output logic                                   rate_sent_demand,
  output logic                                   rate_sent_flush
);

  localparam int BANK_W = $clog2(BANKS);

  function automatic logic [DESC_W-1:0] encode(input logic [DESCRIPTORS-1:0] onehot);
    logic [DESC_W-1:0] index;
    index = '0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (onehot[i]) begin
        index = index | DESC_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [DESCRIPTORS-1:0] decode(input logic [DESC_W-1:0] index);
    logic [DESCRIPTORS-1:0] onehot;
    onehot = '0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      onehot[i] = (index == DESC_W'(i));
    end
    return onehot;
  endfunction

  // lowest set bit, written as a sum so that synthesis builds a fast carry
  function automatic logic [DESCRIPTORS-1:0] first_set(input logic [DESCRIPTORS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  logic [DESCRIPTORS-1:0] valid;
  logic [DESCRIPTORS-1:0] committed;
  logic [DESCRIPTORS-1:0] merging;
  logic [DESCRIPTORS-1:0] issued;
  logic [DESCRIPTORS-1:0] shadowed;

  // request register (T1)
  logic              request_valid;
  logic [ADDR_W-1:0] request_addr;
  logic              request_class;
  logic [BANK_W-1:0] request_bank;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= in_req_valid;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (in_req_valid) begin
      request_addr <= in_req_addr;
      request_class <= in_req_class;
      request_bank <= bank_hash(in_req_addr);
    end
  end

  // merge search (T1 to T2)
  logic [DESCRIPTORS-1:0] request_match;
  logic [DESCRIPTORS-1:0] merge_hit;
  logic [DESCRIPTORS-1:0] free_first;
  logic [DESCRIPTORS-1:0] allocate;
  logic                   merge;
  logic [DESC_W-1:0]      request_slot;

  always_comb begin
    for (int i = 0; i < DESCRIPTORS; i++) begin
      request_match[i] = valid[i] && (line_addr[i] == request_addr);
    end
  end

  // a descriptor picked for issue is left alone, so the request allocates
  assign merge_hit = {DESCRIPTORS{request_valid}} & request_match & committed
                   & ~issued & ~merging & ~shadowed & ~picked;
  assign merge = |merge_hit;
  assign allocate = {DESCRIPTORS{request_valid && !merge}} & free_first;
  assign request_slot = merge ? encode(merge_hit) : encode(free_first);

  // entry fields
  // the lowest free entry takes every request's address, merge or not. It is
  // not valid until allocated, and this keeps the compare off the load enable.
  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_entry
    logic              entry_clk;
    logic [ADDR_W-1:0] entry_addr;
    logic              entry_class;
    logic [BANK_W-1:0] entry_bank;

    wbs_clock_gate u_entry_gate (
      .clk         (cache_clk),
      .enable      (request_valid && free_first[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= request_addr;
      entry_class <= request_class;
      entry_bank <= request_bank;
    end

    assign line_addr[i] = entry_addr;
    assign line_class[i] = entry_class;
    assign line_bank[i] = entry_bank;
  end

  // allocation order
  // older[i][j] is set when entry j was allocated before entry i. Only one
  // triangle is stored. Unallocated entries never count as eligible, so these
  // bits need no reset.
  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_age_row
    for (genvar j = i + 1; j < DESCRIPTORS; j++) begin : g_age_column
      logic earlier;

      always_ff @(posedge cache_clk) begin
        if (request_valid && free_first[j]) begin
          earlier <= 1'b1;
        end else if (request_valid && free_first[i]) begin
          earlier <= 1'b0;
        end
      end

      assign older[j][i] = earlier;
      assign older[i][j] = !earlier;
    end

    assign older[i][i] = 1'b0;
  end

  // buffer writes (T2, T3) and commit (T4)
  logic                   beat1_due;
  logic                   commit_due;
  logic                   hold_merge;
  logic                   hold_class;
  logic [DESCRIPTORS-1:0] hold_match;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      buf_wen <= 1'b0;
      beat1_due <= 1'b0;
      commit_due <= 1'b0;
      in_commit <= 1'b0;
    end else begin
      buf_wen <= request_valid || beat1_due;
      beat1_due <= request_valid;
      commit_due <= beat1_due;
      in_commit <= commit_due;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      buf_waddr <= '0;
    end else if (request_valid) begin
      buf_waddr <= {request_slot, 1'b0};
    end else if (beat1_due) begin
      buf_waddr[0] <= 1'b1;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (request_valid) begin
      hold_merge <= merge;
      hold_class <= request_class;
      hold_match <= request_match;
    end
  end

  // the next request decides at the commit edge at the earliest, so the held
  // fields and buf_waddr still belong to this request
  logic [DESCRIPTORS-1:0] commit_entry;
  logic                   commit_allocate;
  logic                   commit_merge;
  logic [DESCRIPTORS-1:0] supersede;
  logic [DESCRIPTORS-1:0] shadow;
  logic [DESCRIPTORS-1:0] dropping;

  assign commit_entry = decode(buf_waddr[BUF_AW-1:1]);
  assign commit_allocate = commit_due && !hold_merge;
  assign commit_merge = commit_due && hold_merge;
  assign supersede = {DESCRIPTORS{commit_allocate}} & hold_match & valid;
  assign shadow = supersede & issued;
  assign dropping = supersede & ~issued;

  // a line about to be superseded is not picked, because a pick made now
  // would issue at the commit edge, where the line is freed.
  assign superseding = {DESCRIPTORS{(beat1_due || commit_due) && !hold_merge}} & hold_match;

  // departures
  logic [DESCRIPTORS-1:0] depart_entry;

  assign depart_entry = {DESCRIPTORS{depart}} & decode(depart_slot);

  // release of shadowed lines reverted by a clear
  // these are freed one per cycle, in cycles without another free or commit,
  // so that neither credit return exceeds two. The choice is registered
  // and checked again when it is used.
  logic [DESCRIPTORS-1:0] retiring;
  logic [DESCRIPTORS-1:0] release_choice;
  logic [DESCRIPTORS-1:0] release_entry;

  assign retiring = valid & shadowed & ~issued;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      release_choice <= '0;
    end else begin
      release_choice <= first_set(retiring);
    end
  end

  assign release_entry = {DESCRIPTORS{!commit_due && !depart}} & release_choice & retiring;

  // state
  // flags are cleared when an entry is freed, and ready is a register of its
  // own. This keeps the merge search out of every flag but valid and merging,
  // and out of the pick.
  logic [DESCRIPTORS-1:0] freed;
  logic [DESCRIPTORS-1:0] valid_next;
  logic [DESCRIPTORS-1:0] committed_next;
  logic [DESCRIPTORS-1:0] merging_next;
  logic [DESCRIPTORS-1:0] issued_next;
  logic [DESCRIPTORS-1:0] shadowed_next;

  assign freed = depart_entry | dropping | release_entry;
  assign valid_next = (valid & ~freed) | allocate;
  assign committed_next = (committed | ({DESCRIPTORS{commit_allocate}} & commit_entry)) & ~freed;
  assign merging_next = ((merging & ~({DESCRIPTORS{commit_merge}} & commit_entry)) | merge_hit) & ~freed;
  assign shadowed_next = (shadowed | shadow) & ~freed;
  assign issued_next = clear ? '0 : (issued | ({DESCRIPTORS{issue}} & picked)) & ~freed;

  // lowest free entry, registered
  // Requests come at most every second cycle, so no entry is allocated at
  // an edge whose choice is used at the next one, and the choice can be made
  // from the entries left after this edge's frees.
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      free_first <= DESCRIPTORS'(1);
    end else begin
      free_first <= first_set(~valid | freed);
    end
  end

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      valid <= '0;
      committed <= '0;
      merging <= '0;
      issued <= '0;
      shadowed <= '0;
      ready <= '0;
    end else begin
      valid <= valid_next;
      committed <= committed_next;
      merging <= merging_next;
      issued <= issued_next;
      shadowed <= shadowed_next;
      ready <= valid & ~freed & committed_next & ~merging_next & ~issued_next & ~shadowed_next;
    end
  end

  // credit returns
  logic drop_any;
  logic drop_class;
  logic release_any;
  logic release_class;

  assign drop_any = |dropping;
  assign drop_class = |(dropping & line_class);
  assign release_any = |release_entry;
  assign release_class = |(release_entry & line_class);

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      in_rtn_demand <= '0;
      in_rtn_flush <= '0;
      rate_sent_demand <= 1'b0;
      rate_sent_flush <= 1'b0;
    end else begin
      in_rtn_demand <= 2'(commit_merge && !hold_class)
                     + 2'(drop_any && !drop_class)
                     + 2'(depart && !depart_class)
                     + 2'(release_any && !release_class);
      in_rtn_flush <= 2'(commit_merge && hold_class)
                    + 2'(drop_any && drop_class)
                    + 2'(depart && depart_class)
                    + 2'(release_any && release_class);
      rate_sent_demand <= depart && !depart_class;
      rate_sent_flush <= depart && depart_class;
    end
  end

  // lookup search (E1 to E2)
  logic                   lookup_valid;
  logic [ADDR_W-1:0]      lookup_addr;
  logic [DESCRIPTORS-1:0] lookup_match;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lk_valid;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (lk_valid) begin
      lookup_addr <= lk_addr;
    end
  end

  always_comb begin
    for (int i = 0; i < DESCRIPTORS; i++) begin
      lookup_match[i] = lookup_valid && valid[i] && committed[i] && !shadowed[i]
                     && (line_addr[i] == lookup_addr);
    end
  end

  assign lookup_read = |lookup_match;
  assign lookup_slot = encode(lookup_match);

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      lk_hit <= 1'b0;
    end else begin
      lk_hit <= lookup_read;
    end
  end

endmodule
