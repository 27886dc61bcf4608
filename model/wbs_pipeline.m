#ifndef LINE_BUDGET
#define LINE_BUDGET 3
#endif
#ifndef DESC_COUNT
#define DESC_COUNT 2
#endif
#ifndef ADDR_COUNT
#define ADDR_COUNT 2
#endif
#ifdef LATE_SNAPSHOT_HIGH
#define COPY_LAST 4
#else
#define COPY_LAST 3
#endif

const
  ADDRS: ADDR_COUNT;
  DESCS: DESC_COUNT;
  FLUSH_CAP: DESC_COUNT - 1;
  STAGE_LINES: 3;
  FIFO_LINES: 2;
  FIFO_WORDS: 4;
  WORD_PTR_MOD: 8;
  LINE_PTR_MOD: 4;
  PENDING_HOLD: 2;
  TOKEN_CAP: 2;
  LINES: LINE_BUDGET;
  MAXV: 7;
  PARTIAL: 7;
  BEAT1_IN: ADDR_COUNT;
  NO_BEAT: ADDR_COUNT + 1;

type
  addr_t: 0..ADDRS-1;
  addr_choice_t: 0..ADDRS;
  port_input_t: 0..ADDRS+1;
  desc_t: 0..DESCS-1;
  count_t: 0..DESCS;
  ver_t: 0..MAXV;
  class_t: 0..1;
  beat_t: 0..1;
  stage_t: 0..STAGE_LINES-1;
  word_t: 0..FIFO_WORDS-1;
  word_ptr_t: 0..WORD_PTR_MOD-1;
  line_ptr_t: 0..LINE_PTR_MOD-1;
  queue_t: 0..FIFO_LINES-1;
  line_count_t: 0..FIFO_LINES;
  hold_t: 0..PENDING_HOLD;
  token_t: 0..TOKEN_CAP;
  skid_state_t: enum { SKID_EMPTY, SKID_LOW, SKID_COMPLETE };
  source_t: enum { SOURCE_NONE, SOURCE_SKID, SOURCE_STAGE };

  -- class 0 is demand, class 1 is flush. A beat 0 whose line has no beat 1
  -- yet carries the version PARTIAL.
  word_rec: record
    addr: addr_t;
    ver: ver_t;
    beat: beat_t;
  end;

var
  -- skid buffers, one slot per port
  skid_state: array [class_t] of skid_state_t;
  skid_addr: array [class_t] of addr_t;
  skid_low: array [class_t] of word_rec;
  skid_high: array [class_t] of word_rec;
  moving: array [class_t] of boolean;
  demand_first: boolean;
  hold: array [class_t] of boolean;
  flush_turn: boolean;

  -- intake credits and requests
  credits: count_t;
  flush_used: 0..FLUSH_CAP;
  in_req_valid: boolean;
  in_req_addr: addr_t;
  in_req_class: class_t;

  -- write staging, addresses at the intake and lines beside the macros
  stage_valid: array [stage_t] of boolean;
  stage_complete: array [stage_t] of boolean;
  stage_addr: array [stage_t] of addr_t;
  stage_low: array [stage_t] of word_rec;
  stage_high: array [stage_t] of word_rec;
  stage_tail: stage_t;
  stage_head: stage_t;
  fill_high: boolean;
  fill_entry: stage_t;
  fill_port: class_t;
  write_low: boolean;
  write_high: boolean;
  write_entry: stage_t;
  write_beat: word_rec;

  -- buffer macros
  mem: array [desc_t] of array [beat_t] of word_rec;
  rdata: word_rec;

  -- descriptor table
  valid: array [desc_t] of boolean;
  committed: array [desc_t] of boolean;
  merging: array [desc_t] of boolean;
  issued: array [desc_t] of boolean;
  shadowed: array [desc_t] of boolean;
  ready: array [desc_t] of boolean;
  line_addr: array [desc_t] of addr_t;
  line_class: array [desc_t] of class_t;
  earlier: array [desc_t] of array [desc_t] of boolean;
  free_first: desc_t;
  request_valid: boolean;
  request_addr: addr_t;
  request_class: class_t;
  buf_wen: boolean;
  buf_wslot: desc_t;
  buf_wbeat: beat_t;
  beat1_due: boolean;
  commit_due: boolean;
  in_commit: boolean;
  hold_merge: boolean;
  hold_class: class_t;
  hold_match: array [desc_t] of boolean;
  in_rtn: array [class_t] of 0..2;

  -- scheduler
  pick_valid: boolean;
  pick: array [desc_t] of boolean;
  bank_ready: array [desc_t] of boolean;
  pending: array [addr_t] of boolean;
  pending_hold: array [addr_t] of hold_t;
  tokens: token_t;
  demand_turn: boolean;
  pick_passed_demand: boolean;

  -- drain and crossing, cache side
  queue: array [queue_t] of desc_t;
  head: line_ptr_t;
  next: line_ptr_t;
  tail: line_ptr_t;
  next_beat: beat_t;
  queue_room: boolean;
  lookup_second: boolean;
  lookup_second_slot: desc_t;
  buf_ren: boolean;
  buf_rslot: desc_t;
  buf_rbeat: beat_t;
  read_pending: boolean;
  write_pending: boolean;
  drain_slot: desc_t;
  drain_last: beat_t;
  wr_ptr: word_ptr_t;
  lines_held: line_count_t;
  line_room: boolean;
  departed_count: line_ptr_t;
  departed: boolean;
  sent_seen: line_ptr_t;

  -- channel side, as one line sink
  fifo: array [word_t] of word_rec;
  sent_ptr: line_ptr_t;

  -- lookup, one in flight
  lkp_ready: boolean;
  lk_stage: 0..5;
  lk_addr: addr_t;
  lk_expect: ver_t;
  lk_valid: boolean;
  lookup_valid: boolean;
  lookup_addr: addr_t;
  lk_hit: boolean;
  top_source: source_t;
  top_index: 0..STAGE_LINES-1;
  snap_low: word_rec;
  snap_high: word_rec;
  lk_beat0: word_rec;
  miss_ver: ver_t;

  -- issue order monitor, taken at each pick
  saw_demand: boolean;
  saw_flush_token: boolean;
  demand_passed: 0..1;
  flush_passed: 0..1;

  -- reference state
  dram: array [addr_t] of ver_t;
  newest: array [addr_t] of ver_t;
  lines_left: 0..LINES;

function lookup_match(i: desc_t): boolean;
begin
  return lookup_valid & valid[i] & committed[i] & !shadowed[i] & line_addr[i] = lookup_addr;
end;

-- older(i, j): entry j was allocated before entry i
function older(i: desc_t; j: desc_t): boolean;
begin
  if i = j then return false; end;
  if i < j then return !earlier[i][j]; end;
  return earlier[j][i];
end;

function superseding(i: desc_t): boolean;
begin
#ifdef NO_SUPERSEDE_MASK
  return false;
#else
  return (beat1_due | commit_due) & !hold_merge & hold_match[i];
#endif
end;

function eligible(i: desc_t): boolean;
begin
  return ready[i] & bank_ready[i] & !superseding(i);
end;

function any_eligible(c: class_t): boolean;
begin
  return exists i: desc_t do eligible(i) & line_class[i] = c endexists;
end;

function staged_match_count(a: addr_t): 0..STAGE_LINES;
var n: 0..STAGE_LINES;
begin
  n := 0;
  for e: stage_t do
    if stage_complete[e] & stage_addr[e] = a then n := n + 1; end;
  end;
  return n;
end;

function port_input_ok(p: class_t; x: port_input_t): boolean;
begin
  if x = NO_BEAT then return true; end;
  if x = BEAT1_IN then return skid_state[p] = SKID_LOW; end;
  return skid_state[p] = SKID_EMPTY & lines_left > 0;
end;

function idle(): boolean;
begin
  return skid_state[0] = SKID_EMPTY & skid_state[1] = SKID_EMPTY
       & !moving[0] & !moving[1] & !in_req_valid & !request_valid
       & !beat1_due & !commit_due & !in_commit & !fill_high & !write_low & !write_high
       & !(exists e: stage_t do stage_valid[e] endexists)
       & !(exists i: desc_t do valid[i] endexists)
       & wr_ptr / 2 = sent_ptr & lk_stage = 0;
end;

-- versions are kept dense per address, so equal histories give equal states
procedure mark(var used: array [ver_t] of boolean; w: word_rec; a: addr_t);
begin
  if !isundefined(w.addr) then
    if w.addr = a & w.ver != PARTIAL then used[w.ver] := true; end;
  end;
end;

procedure rank_word(var w: word_rec; a: addr_t; rank: array [ver_t] of ver_t);
begin
  if !isundefined(w.addr) then
    if w.addr = a & w.ver != PARTIAL then w.ver := rank[w.ver]; end;
  end;
end;

procedure renumber(a: addr_t);
var
  used: array [ver_t] of boolean;
  rank: array [ver_t] of ver_t;
  n: 0..MAXV+1;
begin
  for v: ver_t do used[v] := false; end;
  used[dram[a]] := true;
  used[newest[a]] := true;
  for p: class_t do
    mark(used, skid_low[p], a);
    mark(used, skid_high[p], a);
  end;
  for e: stage_t do
    mark(used, stage_low[e], a);
    mark(used, stage_high[e], a);
  end;
  mark(used, write_beat, a);
  for d: desc_t do
    for b: beat_t do mark(used, mem[d][b], a); end;
  end;
  for w: word_t do mark(used, fifo[w], a); end;
  mark(used, rdata, a);
  mark(used, lk_beat0, a);
  mark(used, snap_low, a);
  mark(used, snap_high, a);
  if lk_stage > 0 & lk_addr = a then
    used[lk_expect] := true;
    if !isundefined(miss_ver) then used[miss_ver] := true; end;
  end;

  n := 0;
  for v: ver_t do
    if used[v] then rank[v] := n; n := n + 1; end;
  end;

  dram[a] := rank[dram[a]];
  newest[a] := rank[newest[a]];
  for p: class_t do
    rank_word(skid_low[p], a, rank);
    rank_word(skid_high[p], a, rank);
  end;
  for e: stage_t do
    rank_word(stage_low[e], a, rank);
    rank_word(stage_high[e], a, rank);
  end;
  rank_word(write_beat, a, rank);
  for d: desc_t do
    for b: beat_t do rank_word(mem[d][b], a, rank); end;
  end;
  for w: word_t do rank_word(fifo[w], a, rank); end;
  rank_word(rdata, a, rank);
  rank_word(lk_beat0, a, rank);
  rank_word(snap_low, a, rank);
  rank_word(snap_high, a, rank);
  if lk_stage > 0 & lk_addr = a then
    lk_expect := rank[lk_expect];
    if !isundefined(miss_ver) then miss_ver := rank[miss_ver]; end;
  end;
end;

startstate "reset"
begin
  for p: class_t do
    skid_state[p] := SKID_EMPTY;
    undefine skid_addr[p];
    undefine skid_low[p];
    undefine skid_high[p];
    moving[p] := false;
    hold[p] := false;
    in_rtn[p] := 0;
  end;
  demand_first := false;
  flush_turn := false;
  credits := DESCS;
  flush_used := 0;
  in_req_valid := false;
  undefine in_req_addr;
  undefine in_req_class;

  for e: stage_t do
    stage_valid[e] := false;
    stage_complete[e] := false;
  end;
  undefine stage_addr;
  undefine stage_low;
  undefine stage_high;
  stage_tail := 0;
  stage_head := 0;
  fill_high := false;
  fill_entry := 0;
  fill_port := 0;
  write_low := false;
  write_high := false;
  write_entry := 0;
  undefine write_beat;

  undefine mem;
  undefine rdata;

  for i: desc_t do
    valid[i] := false;
    committed[i] := false;
    merging[i] := false;
    issued[i] := false;
    shadowed[i] := false;
    ready[i] := false;
    pick[i] := false;
    bank_ready[i] := false;
    hold_match[i] := false;
    for j: desc_t do earlier[i][j] := false; end;
  end;
  undefine line_addr;
  undefine line_class;
  free_first := 0;
  request_valid := false;
  undefine request_addr;
  undefine request_class;
  buf_wen := false;
  buf_wslot := 0;
  buf_wbeat := 0;
  beat1_due := false;
  commit_due := false;
  in_commit := false;
  hold_merge := false;
  hold_class := 0;

  pick_valid := false;
  for a: addr_t do
    pending[a] := false;
    pending_hold[a] := 0;
  end;
  tokens := 0;
  demand_turn := false;
  pick_passed_demand := false;

  undefine queue;
  head := 0;
  next := 0;
  tail := 0;
  next_beat := 0;
  queue_room := true;
  lookup_second := false;
  undefine lookup_second_slot;
  buf_ren := false;
  buf_rslot := 0;
  buf_rbeat := 0;
  read_pending := false;
  write_pending := false;
  undefine drain_slot;
  undefine drain_last;
  wr_ptr := 0;
  lines_held := 0;
  line_room := true;
  departed_count := 0;
  departed := false;
  sent_seen := 0;

  undefine fifo;
  sent_ptr := 0;

  lkp_ready := true;
  lk_stage := 0;
  undefine lk_addr;
  undefine lk_expect;
  lk_valid := false;
  lookup_valid := false;
  undefine lookup_addr;
  lk_hit := false;
  top_source := SOURCE_NONE;
  top_index := 0;
  undefine snap_low;
  undefine snap_high;
  undefine lk_beat0;
  undefine miss_ver;

  saw_demand := false;
  saw_flush_token := false;
  demand_passed := 0;
  flush_passed := 0;

  for a: addr_t do
    dram[a] := 0;
    newest[a] := 0;
  end;
  lines_left := LINES;
end;

-- one rising edge of cache_clk, with the falling-edge buffer write after it.
-- inputs: the beat taken on each port, a lookup, bank idle, the token gain
-- of the cycle and whether the link sends a line

ruleset demand_in: port_input_t; flush_in: port_input_t; look: addr_choice_t;
        bank_idle: boolean; gain: 0..1; send: boolean do
  rule "cache_clk edge"
    port_input_ok(0, demand_in) & port_input_ok(1, flush_in)
    & (demand_in >= BEAT1_IN | flush_in >= BEAT1_IN | lines_left > 1)
#ifdef NO_LOOKUPS
    & look = ADDRS
#else
    & (look = ADDRS | (lkp_ready & lk_stage = 0))
#endif
#ifdef NO_RATE_FLOOR
    & gain = 0
#endif
    & (!send | wr_ptr / 2 != sent_ptr)
  ==>
  var
    port_in: array [class_t] of port_input_t;
    blocked: array [class_t] of boolean;
    want: array [class_t] of boolean;
    grant: array [class_t] of boolean;
    demand_room: boolean;
    flush_room: boolean;
    wd: boolean;
    wf: boolean;
    push: boolean;
    push_flush: boolean;
    pushed_port: class_t;
    full: boolean;
    hold_next: array [class_t] of boolean;
    removed: array [stage_t] of boolean;

    merge_hit: array [desc_t] of boolean;
    merge: boolean;
    request_slot: desc_t;
    commit_allocate: boolean;
    commit_merge: boolean;
    supersede: array [desc_t] of boolean;
    freed: array [desc_t] of boolean;
    drops: 0..DESCS;
    drop_class: class_t;
    depart_slot: desc_t;
    issue: boolean;
    issue_slot: desc_t;
    issue_flush: boolean;
    committed_next: array [desc_t] of boolean;
    merging_next: array [desc_t] of boolean;
    issued_next: array [desc_t] of boolean;
    shadowed_next: array [desc_t] of boolean;
    valid_next: array [desc_t] of boolean;

    any_demand: boolean;
    any_flush: boolean;
    token_sum: 0..TOKEN_CAP+1;
    token_filled: token_t;
    take_flush: boolean;
    chosen: array [desc_t] of boolean;
    allow: boolean;
    bank_ok: array [addr_t] of boolean;
    pending_end: array [addr_t] of boolean;

    lookup_hit: boolean;
    lookup_slot: desc_t;
    drain_read: boolean;
    departing: boolean;
    depart_now: boolean;
    new_rdata: word_rec;
    head_next: line_ptr_t;
    tail_next: line_ptr_t;
    rtn: array [class_t] of 0..2;
    n: 0..DESCS;
    a: addr_t;
    w: word_t;
    e: stage_t;
    was_commit: boolean;
    was_rtn: array [class_t] of 0..2;
    was_req_valid: boolean;
    was_req_addr: addr_t;
    was_req_class: class_t;
    was_complete: array [class_t] of boolean;
  begin
    port_in[0] := demand_in;
    port_in[1] := flush_in;
    was_commit := in_commit;
    for c: class_t do was_rtn[c] := in_rtn[c]; end;
    was_req_valid := in_req_valid;
    if in_req_valid then
      was_req_addr := in_req_addr;
      was_req_class := in_req_class;
    end;
    for p: class_t do was_complete[p] := skid_state[p] = SKID_COMPLETE; end;

    -- intake grant
    blocked[0] := was_complete[0] & was_complete[1] & skid_addr[0] = skid_addr[1] & !demand_first;
    blocked[1] := was_complete[0] & was_complete[1] & skid_addr[0] = skid_addr[1] & demand_first;
    for p: class_t do
      want[p] := was_complete[p] & !blocked[p]
#ifndef NO_MOVING_HOLD
               & !moving[p]
#endif
#ifndef NO_HOLD_RULE
               & !hold[p]
#endif
               ;
    end;
    full := forall s: stage_t do stage_valid[s] endforall;
    demand_room := credits > 0 & !in_req_valid & !full;
    flush_room := demand_room & flush_used < FLUSH_CAP;
    wd := want[0] & demand_room;
    wf := want[1] & flush_room;
    push_flush := wf & (!wd | flush_turn);
    push := wd | wf;
    pushed_port := push_flush ? 1 : 0;
    grant[0] := push & !push_flush;
    grant[1] := push_flush;

    -- hold rule, registered from the staging and the grant of this cycle
    for p: class_t do
      hold_next[p] := false;
      if skid_state[p] != SKID_EMPTY then
        hold_next[p] := grant[1 - p] & skid_addr[1 - p] = skid_addr[p];
        for s: stage_t do
          if stage_valid[s] & stage_addr[s] = skid_addr[p] then hold_next[p] := true; end;
        end;
      end;
    end;

    -- lookup search (E1 to E2) and read port
    lookup_hit := false;
    for i: desc_t do
      if lookup_match(i) then
        assert !lookup_hit "lookup matches two descriptors";
        lookup_hit := true;
        lookup_slot := i;
      end;
    end;
#ifdef NO_LOOKUP_FIRST
    drain_read := next != tail;
#else
    drain_read := next != tail & !lookup_hit & !lookup_second;
#endif

    -- merge or allocate (T2)
    merge := false;
    for i: desc_t do
      merge_hit[i] := request_valid & valid[i] & line_addr[i] = request_addr
                    & committed[i] & !issued[i] & !merging[i] & !shadowed[i]
#ifndef NO_PICK_EXCLUSION
                    & !pick[i]
#endif
                    ;
      if merge_hit[i] then
        assert !merge "two merge candidates";
        merge := true;
        request_slot := i;
      end;
    end;
    if request_valid & !merge then
      request_slot := free_first;
      assert !valid[free_first] "allocation into a valid descriptor";
    end;

    -- commit and supersede (T4)
    commit_allocate := commit_due & !hold_merge;
    commit_merge := commit_due & hold_merge;
    drops := 0;
    for i: desc_t do
      supersede[i] := commit_allocate & hold_match[i] & valid[i];
      freed[i] := supersede[i] & !issued[i];
      if freed[i] then drops := drops + 1; drop_class := line_class[i]; end;
    end;
    assert drops <= 1 "two descriptors dropped at one commit";

    -- departure seen by the cache side
    departing := sent_seen != departed_count;
    depart_now := departed;
    if departed then
      depart_slot := queue[head % FIFO_LINES];
      assert valid[depart_slot] & issued[depart_slot] "departure of a descriptor that is not issued";
      freed[depart_slot] := true;
    end;

    -- issue from the registered pick
    issue := false;
    for i: desc_t do
      if pick[i] & ready[i] & line_room & queue_room then
        issue := true;
        issue_slot := i;
      end;
    end;
    issue_flush := issue & line_class[issue_slot] = 1;

    -- flush tokens, counted with the gain of this cycle
    token_sum := tokens + gain;
    token_filled := token_sum > TOKEN_CAP ? TOKEN_CAP : token_sum;
    if issue_flush then
      assert token_filled >= 1 "flush line issued without a token";
    end;

    -- issue order monitor
    if issue & issue_flush then
      if saw_demand then
        assert demand_passed = 0 "eligible demand line passed by two flush issues";
        demand_passed := 1;
      end;
      flush_passed := 0;
    elsif issue then
      if saw_flush_token then
        assert flush_passed = 0 "flush line with a token passed by two demand issues";
        flush_passed := 1;
      end;
      demand_passed := 0;
    end;

    -- descriptor flags
    for i: desc_t do
      valid_next[i] := (valid[i] & !freed[i]) | (request_valid & !merge & free_first = i);
      committed_next[i] := (committed[i] | (commit_allocate & buf_wslot = i)) & !freed[i];
      merging_next[i] := ((merging[i] & !(commit_merge & buf_wslot = i)) | merge_hit[i]) & !freed[i];
      shadowed_next[i] := (shadowed[i] | (supersede[i] & issued[i])) & !freed[i];
      issued_next[i] := (issued[i] | (issue & issue_slot = i)) & !freed[i];
#ifdef NO_MERGING_FLAG
      merging_next[i] := false;
#endif
    end;

    -- class choice and pick
    for b: addr_t do
      bank_ok[b] := bank_idle & !pending[b];
      for i: desc_t do
        if pick_valid & pick[i] & line_addr[i] = b then bank_ok[b] := false; end;
      end;
    end;
    any_demand := any_eligible(0);
    any_flush := any_eligible(1);
#if defined(FLUSH_FIRST)
    take_flush := any_flush & token_sum >= 1;
#elif defined(DEMAND_FIRST)
    take_flush := any_flush & token_sum >= 1 & !any_demand;
#else
    take_flush := any_flush & token_sum >= 1 & !(demand_turn & any_demand);
#endif
    for i: desc_t do
      chosen[i] := eligible(i) & line_class[i] = (take_flush ? 1 : 0)
                 & !(exists j: desc_t do
                       eligible(j) & line_class[j] = line_class[i] & older(i, j)
                     endexists);
    end;
    allow := !pick_valid & line_room & queue_room;
    if allow then
      if !any_demand then demand_passed := 0; end;
      if !(any_flush & token_sum >= 1) then flush_passed := 0; end;
      saw_demand := any_demand;
      saw_flush_token := any_flush & token_sum >= 1;
    end;

    -- credit returns
    for c: class_t do
      rtn[c] := 0;
      if commit_merge & hold_class = c then rtn[c] := rtn[c] + 1; end;
      if drops > 0 then
        if drop_class = c then rtn[c] := rtn[c] + 1; end;
      end;
      if depart_now then
        if line_class[depart_slot] = c then rtn[c] := rtn[c] + 1; end;
      end;
    end;

    -- macro read at this edge
    new_rdata := rdata;
    if buf_ren then
      assert !isundefined(mem[buf_rslot][buf_rbeat].ver) "read of an unwritten slot";
      new_rdata := mem[buf_rslot][buf_rbeat];
    end;

    -- crossing fifo write
    if write_pending then
      w := wr_ptr % FIFO_WORDS;
      assert isundefined(fifo[w].ver) "fifo word overwritten before it was sent";
      assert rdata.addr = line_addr[drain_slot] & rdata.beat = drain_last
             "drain writes a beat of another line";
      fifo[w] := rdata;
      wr_ptr := (wr_ptr + 1) % WORD_PTR_MOD;
    end;

    -- link sends the oldest whole line
    if send then
      w := 2 * (sent_ptr % FIFO_LINES);
      a := fifo[w].addr;
      assert fifo[w].beat = 0 & fifo[w + 1].beat = 1 "link beats out of order";
      assert fifo[w + 1].addr = a & fifo[w].ver = fifo[w + 1].ver "link sends a torn line";
      assert fifo[w].ver >= dram[a] "link sends a superseded copy after a newer one";
      dram[a] := fifo[w].ver;
      undefine fifo[w];
      undefine fifo[w + 1];
      sent_ptr := (sent_ptr + 1) % LINE_PTR_MOD;
    end;

    -- lookup at the top: compare (E0 to E1), then copy beat 0 at E2 and beat 1 at E3
    if lk_stage = 1 then
      top_source := SOURCE_NONE;
      for p: class_t do
        if was_complete[p] & skid_addr[p] = lk_addr then
          if top_source = SOURCE_NONE | (p = 1 & demand_first) then
            top_source := SOURCE_SKID;
            top_index := p;
          end;
        end;
      end;
      if top_source = SOURCE_NONE then
        -- the pair copies an or of every matching entry
        assert staged_match_count(lk_addr) <= 1 "lookup merges two staged lines";
        for s: stage_t do
          if stage_complete[s] & stage_addr[s] = lk_addr then
            top_source := SOURCE_STAGE;
            top_index := s;
          end;
        end;
      end;
    end;
    if lk_stage = 2 & top_source = SOURCE_SKID then snap_low := skid_low[top_index]; end;
    if lk_stage = 2 & top_source = SOURCE_STAGE then snap_low := stage_low[top_index]; end;
    if lk_stage = COPY_LAST & top_source = SOURCE_SKID then snap_high := skid_high[top_index]; end;
    if lk_stage = COPY_LAST & top_source = SOURCE_STAGE then snap_high := stage_high[top_index]; end;

    -- lookup answer
    if lk_stage = 2 & top_source = SOURCE_NONE & !lookup_hit then
      miss_ver := dram[lk_addr];
    end;
    if lk_stage = 4 & lk_hit & top_source = SOURCE_NONE then
      lk_beat0 := rdata;
    end;
    if lk_stage = 5 then
      if top_source != SOURCE_NONE then
        assert !isundefined(snap_low.ver) & !isundefined(snap_high.ver) "lookup copies a line that is gone";
        assert snap_low.addr = lk_addr & snap_high.addr = lk_addr "lookup returns another line";
        assert snap_low.beat = 0 & snap_high.beat = 1 "lookup beats out of order";
        assert snap_low.ver = snap_high.ver "lookup returns a torn line";
        assert snap_high.ver = lk_expect "lookup returns an old copy from the top";
      elsif lk_hit then
        assert lk_beat0.addr = lk_addr & rdata.addr = lk_addr "lookup returns another line";
        assert lk_beat0.beat = 0 & rdata.beat = 1 "lookup beats out of order";
        assert lk_beat0.ver = rdata.ver "lookup returns a torn line";
        assert rdata.ver = lk_expect "lookup returns an old copy from the buffer";
      else
        assert miss_ver = lk_expect "lookup misses a line held by the block";
      end;
    end;

    -- registers: lookup pipeline
    if lk_stage = 2 then lk_hit := lookup_hit; end;
    if lk_stage = 5 then
      lk_stage := 0;
      undefine lk_addr;
      undefine lk_expect;
      undefine snap_low;
      undefine snap_high;
      undefine lk_beat0;
      undefine miss_ver;
      lk_hit := false;
      top_source := SOURCE_NONE;
      top_index := 0;
    elsif lk_stage > 0 then
      lk_stage := lk_stage + 1;
    end;
    lookup_valid := lk_valid;
    if lk_valid then lookup_addr := lk_addr; else undefine lookup_addr; end;
    lk_valid := false;

    -- registers: drain capture, before the read address moves
    if read_pending then
      drain_slot := buf_rslot;
      drain_last := buf_rbeat;
    end;
    write_pending := read_pending;
    read_pending := drain_read;

    -- registers: read port
    if lookup_hit then
      buf_rslot := lookup_slot;
      buf_rbeat := 0;
    elsif lookup_second then
      buf_rslot := lookup_second_slot;
      buf_rbeat := 1;
    elsif drain_read then
      buf_rslot := queue[next % FIFO_LINES];
      buf_rbeat := next_beat;
    end;
    buf_ren := lookup_hit | lookup_second | drain_read;
    if lookup_hit then lookup_second_slot := lookup_slot; else undefine lookup_second_slot; end;
    lookup_second := lookup_hit;
    rdata := new_rdata;

    -- registers: issue order queue
    if issue then queue[tail % FIFO_LINES] := issue_slot; end;
    head_next := head;
    if depart_now then head_next := (head + 1) % LINE_PTR_MOD; end;
    tail_next := tail;
    if issue then tail_next := (tail + 1) % LINE_PTR_MOD; end;
    head := head_next;
    tail := tail_next;
    queue_room := (tail_next + LINE_PTR_MOD - head_next) % LINE_PTR_MOD < FIFO_LINES;
    if drain_read then
      if next_beat = 1 then next := (next + 1) % LINE_PTR_MOD; end;
      next_beat := 1 - next_beat;
    end;

    -- registers: crossing room and departures
    if issue & !departing then lines_held := lines_held + 1; end;
    if departing & !issue then lines_held := lines_held - 1; end;
    line_room := lines_held < FIFO_LINES;
    if departing then departed_count := (departed_count + 1) % LINE_PTR_MOD; end;
    departed := departing;
    sent_seen := sent_ptr;

    -- registers: pending flags and their hold after departure
    for b: addr_t do
      pending_end[b] := pending_hold[b] = 1;
      if pending_hold[b] > 0 then pending_hold[b] := pending_hold[b] - 1; end;
    end;
    if depart_now then pending_hold[line_addr[depart_slot]] := PENDING_HOLD; end;
    for b: addr_t do
      if pending_end[b] then pending[b] := false; end;
    end;
    if issue then pending[line_addr[issue_slot]] := true; end;

    -- registers: tokens, turn and pick
    if issue_flush then tokens := token_filled - 1; else tokens := token_filled; end;
    if issue then demand_turn := pick_passed_demand; end;
    for i: desc_t do
      bank_ready[i] := false;
      if !isundefined(line_addr[i]) then bank_ready[i] := bank_ok[line_addr[i]]; end;
    end;
    pick_valid := allow & (any_demand | take_flush);
    pick_passed_demand := allow & take_flush & any_demand;
    for i: desc_t do pick[i] := allow & chosen[i]; end;
    if !pick_valid then
      saw_demand := false;
      saw_flush_token := false;
    end;

    -- registers: descriptor table
    -- the lowest free entry takes the address of every request, merge or not
    if request_valid then
      hold_merge := merge;
      hold_class := request_class;
      for i: desc_t do
        hold_match[i] := valid[i] & line_addr[i] = request_addr;
      end;
      line_addr[free_first] := request_addr;
      line_class[free_first] := request_class;
      for i: desc_t do
        if i < free_first then earlier[i][free_first] := true; end;
        if free_first < i then earlier[free_first][i] := false; end;
      end;
    end;
    for i: desc_t do
      ready[i] := valid[i] & !freed[i] & committed_next[i] & !merging_next[i]
                & !issued_next[i] & !shadowed_next[i];
    end;
    n := 0;
    for i: desc_t do
      if n = 0 & (!valid[i] | freed[i]) then free_first := i; n := 1; end;
    end;
    for i: desc_t do
      valid[i] := valid_next[i];
      committed[i] := committed_next[i];
      merging[i] := merging_next[i];
      issued[i] := issued_next[i];
      shadowed[i] := shadowed_next[i];
    end;

    -- registers: buffer write address and commit, in step with the write register
    assert (request_valid | beat1_due) = (write_low | write_high) "buffer write out of step with its data";
    assert !request_valid | write_low "buffer write of beat 0 without its data";
    if request_valid then
      buf_wslot := request_slot;
      buf_wbeat := 0;
    elsif beat1_due then
      buf_wbeat := 1;
    end;
    buf_wen := request_valid | beat1_due;
    in_commit := commit_due;
    commit_due := beat1_due;
    beat1_due := request_valid;
    for c: class_t do in_rtn[c] := rtn[c]; end;

    -- registers: partition request (T1)
    request_valid := was_req_valid;
    if was_req_valid then
      request_addr := was_req_addr;
      request_class := was_req_class;
    else
      undefine request_addr;
      undefine request_class;
    end;

    -- registers: write register beside the macros, loaded by its own count
#ifdef HEAD_WRITE_SELECT
    e := stage_head;
#else
    e := write_entry;
#endif
    if write_low then
      assert stage_valid[e] "write with no staged line";
      write_beat := stage_low[e];
    elsif write_high then
      assert stage_valid[e] "write with no staged line";
      write_beat := stage_high[e];
    end;
    if write_high then write_entry := (write_entry + 1) % STAGE_LINES; end;
    write_high := write_low;
    write_low := fill_high;

    -- registers: staging, one beat per cycle from the skid buffer
    for s: stage_t do
      removed[s] := was_commit & s = stage_head;
    end;
    if fill_high then
      assert !push "staging takes two beats at once";
      stage_high[fill_entry] := skid_high[fill_port];
    end;
    for s: stage_t do
      stage_complete[s] := stage_valid[s] & !removed[s];
    end;
    if was_commit then
      assert stage_valid[stage_head] "in_commit with empty staging";
      stage_valid[stage_head] := false;
      stage_head := (stage_head + 1) % STAGE_LINES;
    end;
    fill_high := push;
    if push then
      assert !stage_valid[stage_tail] "staging overrun";
      stage_valid[stage_tail] := true;
      stage_addr[stage_tail] := skid_addr[pushed_port];
      stage_low[stage_tail] := skid_low[pushed_port];
      undefine stage_high[stage_tail];
      fill_entry := stage_tail;
      fill_port := pushed_port;
      stage_tail := (stage_tail + 1) % STAGE_LINES;
    end;

    -- registers: intake credits and requests
    assert flush_used + (push_flush ? 1 : 0) >= was_rtn[1] "flush credit returned twice";
    assert credits + was_rtn[0] + was_rtn[1] <= DESCS + (push ? 1 : 0) "credit returned twice";
    credits := credits + was_rtn[0] + was_rtn[1] - (push ? 1 : 0);
    flush_used := flush_used + (push_flush ? 1 : 0) - was_rtn[1];
    if wd & wf then flush_turn := !flush_turn; end;
    in_req_valid := push;
    if push then
      in_req_addr := skid_addr[pushed_port];
      in_req_class := pushed_port;
    else
      undefine in_req_addr;
      undefine in_req_class;
    end;

    -- registers: skid buffers, a slot is freed after its beat 1 has moved
    for p: class_t do
#ifdef EARLY_SKID_FREE
      if grant[p] then skid_state[p] := SKID_EMPTY; end;
#else
      if moving[p] then skid_state[p] := SKID_EMPTY; end;
#endif
      moving[p] := grant[p];
    end;
    if flush_in = BEAT1_IN then
      demand_first := was_complete[0];
    elsif demand_in = BEAT1_IN then
      demand_first := !was_complete[1];
    end;
    for p: class_t do
      if port_in[p] < BEAT1_IN then
        a := port_in[p];
        skid_state[p] := SKID_LOW;
        skid_addr[p] := a;
        skid_low[p].addr := a;
        skid_low[p].ver := PARTIAL;
        skid_low[p].beat := 0;
        lines_left := lines_left - 1;
      end;
    end;
    -- at one edge the flush copy is the older one
    for q: class_t do
      if port_in[1 - q] = BEAT1_IN then
        a := skid_addr[1 - q];
        assert newest[a] < MAXV - 1 "version range too small";
        newest[a] := newest[a] + 1;
        skid_state[1 - q] := SKID_COMPLETE;
        skid_low[1 - q].ver := newest[a];
        skid_high[1 - q].addr := a;
        skid_high[1 - q].ver := newest[a];
        skid_high[1 - q].beat := 1;
      end;
    end;
    for p: class_t do hold[p] := hold_next[p]; end;
    if !(skid_state[0] = SKID_COMPLETE & skid_state[1] = SKID_COMPLETE) then
      demand_first := false;
    end;

    -- lookup request (E0), newest line whose beat 1 is in by this edge
    if look != ADDRS then
      lk_stage := 1;
      lk_addr := look;
      lk_expect := newest[look];
      lk_valid := true;
    end;
    lkp_ready := look = ADDRS;

    -- falling edge: buffer write from the write register
    if buf_wen then
      assert write_beat.ver != PARTIAL "slot written with half a line";
      assert valid[buf_wslot] & !issued[buf_wslot] & (merging[buf_wslot] | !committed[buf_wslot])
             "slot written by a request that does not own it";
      assert line_addr[buf_wslot] = write_beat.addr "slot written with data of another line";
      assert write_beat.beat = buf_wbeat "slot written with the other beat";
      mem[buf_wslot][buf_wbeat] := write_beat;
    end;

    -- forget data that nothing can read any more
    for p: class_t do
      if skid_state[p] = SKID_EMPTY then undefine skid_addr[p]; end;
      if skid_state[p] = SKID_EMPTY
         & !(lk_stage = 2 & top_source = SOURCE_SKID & top_index = p) then
        undefine skid_low[p];
      end;
      if skid_state[p] != SKID_COMPLETE & !moving[p]
         & !(lk_stage >= 2 & lk_stage <= COPY_LAST & top_source = SOURCE_SKID & top_index = p) then
        undefine skid_high[p];
      end;
    end;
    for s: stage_t do
      if !stage_valid[s] then
        undefine stage_addr[s];
        if !(lk_stage = 2 & top_source = SOURCE_STAGE & top_index = s) then
          undefine stage_low[s];
        end;
        if !(lk_stage >= 2 & lk_stage <= COPY_LAST & top_source = SOURCE_STAGE & top_index = s) then
          undefine stage_high[s];
        end;
      end;
    end;
    if !write_low & !write_high & !buf_wen then undefine write_beat; end;
    if !fill_high then fill_entry := 0; fill_port := 0; end;
    if !write_pending then undefine drain_slot; undefine drain_last; end;
    if !buf_ren then buf_rslot := 0; buf_rbeat := 0; end;
    if !write_pending & !(lk_hit & lk_stage >= 4) then undefine rdata; end;
    if !buf_wen & !commit_due then buf_wslot := 0; buf_wbeat := 0; end;
    if !beat1_due & !commit_due then
      hold_merge := false;
      hold_class := 0;
      for i: desc_t do hold_match[i] := false; end;
    end;

    -- fields of a free entry are written again before they are used
    for i: desc_t do
      if !valid[i] then
        undefine line_addr[i];
        undefine line_class[i];
        bank_ready[i] := false;
        for j: desc_t do
          earlier[i][j] := false;
          earlier[j][i] := false;
        end;
        if lk_stage = 0 then undefine mem[i]; end;
      end;
    end;

    for b: addr_t do renumber(b); end;
  end;
end;

-- properties

invariant "one live descriptor per address"
  forall a: addr_t do
    !exists d: desc_t do exists e: desc_t do
      d != e & valid[d] & valid[e] & committed[d] & committed[e]
      & !shadowed[d] & !shadowed[e] & line_addr[d] = a & line_addr[e] = a
    endexists endexists
  endforall;

invariant "memory holds the newest data when idle"
  !idle() | forall a: addr_t do dram[a] = newest[a] endforall;

#ifndef NO_LIVENESS
liveness "every accepted line leaves"
  idle();
#endif
