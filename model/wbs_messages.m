#ifndef RESET_BUDGET
#define RESET_BUDGET 1
#endif
#ifndef LINE_BUDGET
#define LINE_BUDGET 3
#endif

const
  ADDRS: 2;
  DESCS: 2;
  FLUSH_CAP: 1;
  FIFO_LINES: 2;
  FIFO_WORDS: 4;
  WORD_PTR_MOD: 8;
  LINE_PTR_MOD: 4;
  LINK_CREDIT_MAX: 1;
  RESET_TICKS: 4;
  RESETS: RESET_BUDGET;
  LINES: LINE_BUDGET;
  MAXV: 7;

type
  addr_t: 0..ADDRS-1;
  desc_t: 0..DESCS-1;
  count_t: 0..DESCS;
  ver_t: 0..MAXV;
  class_t: 0..1;
  beat_t: 0..1;
  word_ptr_t: 0..WORD_PTR_MOD-1;
  line_ptr_t: 0..LINE_PTR_MOD-1;
  word_t: 0..FIFO_WORDS-1;
  line_count_t: 0..FIFO_LINES;

  -- class 0 is demand, class 1 is flush
  line_rec: record
    valid: boolean;
    addr: addr_t;
    ver: ver_t;
    cls: class_t;
  end;

  word_rec: record
    addr: addr_t;
    ver: ver_t;
    cls: class_t;
    beat: beat_t;
  end;

  desc_rec: record
    valid: boolean;
    committed: boolean;
    merging: boolean;
    issued: boolean;
    shadowed: boolean;
    addr: addr_t;
    cls: class_t;
    age: desc_t;
  end;

  request_rec: record
    addr: addr_t;
    cls: class_t;
  end;

  write_state_t: enum { W_IDLE, W_DECIDED, W_BEAT0, W_BEAT1 };
  cache_fsm_t: enum { STATE_RUN, STATE_REQ, STATE_CLEARED, STATE_DONE };
  pending_t: enum { P_OFF, P_ON, P_HOLD };
  wire_t: enum { WIRE_IDLE, WIRE_BEAT0, WIRE_BEAT1 };

var
  -- intake
  cache_rst: boolean;
  skid: array [class_t] of line_rec;
  staging: array [0..1] of line_rec;
  staged: 0..2;
  written: 0..2;
  credits: count_t;
  flush_used: 0..FLUSH_CAP;
  req_queue: array [0..1] of request_rec;
  req_count: 0..2;
  commit_count: 0..2;
  return_count: array [class_t] of count_t;

  -- descriptor table, scheduler and drain
  desc: array [desc_t] of desc_rec;
  buffer: array [desc_t] of array [beat_t] of word_rec;
  wr_state: write_state_t;
  wr_slot: desc_t;
  wr_merge: boolean;
  wr_addr: addr_t;
  wr_cls: class_t;
  issue_queue: array [0..FIFO_LINES-1] of desc_t;
  issue_count: line_count_t;
  drained: line_count_t;
  drain_beat: beat_t;
  pending: pending_t;
  bank_idle: boolean;

  -- reset handshake, cache side
  state: cache_fsm_t;
  count: 0..3;
  clear_due: boolean;
  cache_reset_ticks: 0..RESET_TICKS;
  departed_count: line_ptr_t;
  wr_ptr: word_ptr_t;
  hack_s1: boolean;
  hack_seen: boolean;
  ch_reset_s1: boolean;
  ch_reset_seen: boolean;
  sent_s1: line_ptr_t;
  sent_seen: line_ptr_t;

  -- crossing fifo and link, channel side
  ch_rst: boolean;
  ch_reset_ticks: 0..RESET_TICKS;
  ch_in_reset: boolean;
  hack: boolean;
  hold: boolean;
  creq_s1: boolean;
  creq_seen: boolean;
  wr_s1: word_ptr_t;
  wr_seen: word_ptr_t;
  fifo: array [word_t] of word_rec;
  load_ptr: line_ptr_t;
  sent_ptr: line_ptr_t;
  held: array [beat_t] of word_rec;
  held_full: boolean;
  held_counted: boolean;
  wire: wire_t;
  wire_word: word_rec;
  wire_counted: boolean;
  link_credits: 0..LINK_CREDIT_MAX;

  -- a value that changed since the receiving clock last ticked can still be
  -- sampled at its previous value, which stands for a metastable first flop
  hack_prev: boolean;
  hack_fresh: boolean;
  ch_reset_prev: boolean;
  ch_reset_fresh: boolean;
  sent_prev: line_ptr_t;
  sent_fresh: boolean;
  creq_prev: boolean;
  creq_fresh: boolean;
  wr_prev: word_ptr_t;
  wr_fresh: boolean;

  -- clocks
  cache_ticks: 0..2;

  -- controller
  ctrl_beat0: word_rec;
  ctrl_busy: 0..LINK_CREDIT_MAX;

  -- reference state and budgets
  dram: array [addr_t] of ver_t;
  newest: array [addr_t] of ver_t;
  unsure: array [addr_t] of boolean;
  resets_left: 0..RESETS;
  lines_left: 0..LINES;

function creq(): boolean;
begin
  return state = STATE_REQ | state = STATE_CLEARED;
end;

function run(): boolean;
begin
  return state = STATE_RUN;
end;

function valid_count(): count_t;
var n: count_t;
begin
  n := 0;
  for d: desc_t do
    if desc[d].valid then n := n + 1; end;
  end;
  return n;
end;

-- versions are kept dense per address, so equal histories give equal states
procedure mark(var used: array [ver_t] of boolean; w: word_rec; a: addr_t);
begin
  if !isundefined(w.addr) then
    if w.addr = a then used[w.ver] := true; end;
  end;
end;

procedure rank_word(var w: word_rec; a: addr_t; rank: array [ver_t] of ver_t);
begin
  if !isundefined(w.addr) then
    if w.addr = a then w.ver := rank[w.ver]; end;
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
    if skid[p].valid & skid[p].addr = a then used[skid[p].ver] := true; end;
  end;
  for i: 0..1 do
    if staging[i].valid & staging[i].addr = a then used[staging[i].ver] := true; end;
  end;
  for d: desc_t do
    for b: beat_t do mark(used, buffer[d][b], a); end;
  end;
  for w: word_t do mark(used, fifo[w], a); end;
  for b: beat_t do mark(used, held[b], a); end;
  mark(used, wire_word, a);
  mark(used, ctrl_beat0, a);

  n := 0;
  for v: ver_t do
    if used[v] then rank[v] := n; n := n + 1; end;
  end;

  dram[a] := rank[dram[a]];
  newest[a] := rank[newest[a]];
  for p: class_t do
    if skid[p].valid & skid[p].addr = a then skid[p].ver := rank[skid[p].ver]; end;
  end;
  for i: 0..1 do
    if staging[i].valid & staging[i].addr = a then staging[i].ver := rank[staging[i].ver]; end;
  end;
  for d: desc_t do
    for b: beat_t do rank_word(buffer[d][b], a, rank); end;
  end;
  for w: word_t do rank_word(fifo[w], a, rank); end;
  for b: beat_t do rank_word(held[b], a, rank); end;
  rank_word(wire_word, a, rank);
  rank_word(ctrl_beat0, a, rank);
end;

procedure renumber_all();
begin
  for a: addr_t do renumber(a); end;
end;

procedure clear_line(var l: line_rec);
begin
  undefine l;
  l.valid := false;
end;

procedure free_desc(d: desc_t);
begin
  for e: desc_t do
    if e != d & desc[e].valid then
      if desc[e].age > desc[d].age then desc[e].age := desc[e].age - 1; end;
    end;
  end;
  return_count[desc[d].cls] := return_count[desc[d].cls] + 1;
  undefine desc[d];
  desc[d].valid := false;
  undefine buffer[d];
end;

procedure accept(p: class_t; a: addr_t);
begin
  assert newest[a] < MAXV "version range too small";
  newest[a] := newest[a] + 1;
  unsure[a] := false;
  skid[p].valid := true;
  skid[p].addr := a;
  skid[p].ver := newest[a];
  skid[p].cls := p;
  lines_left := lines_left - 1;
end;

-- pointer changes as seen by the other clock
procedure set_wr_ptr(p: word_ptr_t);
begin
  if p != wr_ptr then
    wr_prev := wr_ptr;
    wr_fresh := true;
    wr_ptr := p;
  end;
end;

procedure set_sent_ptr(p: line_ptr_t);
begin
  if p != sent_ptr then
    sent_prev := sent_ptr;
    sent_fresh := true;
    sent_ptr := p;
  end;
end;

procedure set_state(s: cache_fsm_t);
var before: boolean;
begin
  before := creq();
  state := s;
  if creq() != before then
    creq_prev := before;
    creq_fresh := true;
  end;
end;

function quiescent(): boolean;
begin
  return !skid[0].valid & !skid[1].valid & staged = 0 & valid_count() = 0
       & wr_state = W_IDLE & req_count = 0 & !held_full & wire = WIRE_IDLE
       & wr_seen / 2 = load_ptr;
end;

function lookup_answer(a: addr_t): ver_t;
var
  hit: boolean;
  result: ver_t;
begin
  hit := false;
  for p: class_t do
    if skid[p].valid & skid[p].addr = a then
      if !hit | skid[p].ver > result then result := skid[p].ver; end;
      hit := true;
    end;
  end;
  if hit then return result; end;

  for i: 0..1 do
    if staging[i].valid & staging[i].addr = a then
      result := staging[i].ver;
      hit := true;
    end;
  end;
  if hit then return result; end;

  for d: desc_t do
    if desc[d].valid & desc[d].committed & !desc[d].shadowed & desc[d].addr = a then
      assert !hit "lookup matches two descriptors";
      assert !isundefined(buffer[d][0].ver) & !isundefined(buffer[d][1].ver) "lookup reads an unwritten slot";
      assert buffer[d][0].addr = a & buffer[d][1].addr = a "slot holds another address";
      assert buffer[d][0].ver = buffer[d][1].ver "lookup returns a torn line";
      result := buffer[d][0].ver;
      hit := true;
    end;
  end;
  if hit then return result; end;

  return dram[a];
end;

procedure reset_cache_side();
begin
  for p: class_t do clear_line(skid[p]); end;
  for i: 0..1 do clear_line(staging[i]); end;
  staged := 0;
  written := 0;
  credits := DESCS;
  flush_used := 0;
  undefine req_queue;
  req_count := 0;
  commit_count := 0;
  for c: class_t do return_count[c] := 0; end;
  for d: desc_t do
    undefine desc[d];
    desc[d].valid := false;
  end;
  undefine buffer;
  wr_state := W_IDLE;
  undefine wr_slot;
  undefine wr_merge;
  undefine wr_addr;
  undefine wr_cls;
  undefine issue_queue;
  issue_count := 0;
  drained := 0;
  drain_beat := 0;
  pending := P_OFF;
  departed_count := 0;
end;

startstate "reset"
begin
  cache_rst := false;
  reset_cache_side();
  bank_idle := true;

  state := STATE_RUN;
  count := 0;
  clear_due := false;
  cache_reset_ticks := 0;
  wr_ptr := 0;
  hack_s1 := false;
  hack_seen := false;
  ch_reset_s1 := false;
  ch_reset_seen := false;
  sent_s1 := 0;
  sent_seen := 0;

  ch_rst := false;
  ch_reset_ticks := 0;
  ch_in_reset := false;
  hack := false;
  hold := false;
  creq_s1 := false;
  creq_seen := false;
  wr_s1 := 0;
  wr_seen := 0;
  undefine fifo;
  load_ptr := 0;
  sent_ptr := 0;
  undefine held;
  held_full := false;
  held_counted := false;
  wire := WIRE_IDLE;
  undefine wire_word;
  wire_counted := false;
  link_credits := 0;

  undefine hack_prev;
  hack_fresh := false;
  undefine ch_reset_prev;
  ch_reset_fresh := false;
  undefine sent_prev;
  sent_fresh := false;
  undefine creq_prev;
  creq_fresh := false;
  undefine wr_prev;
  wr_fresh := false;

  cache_ticks := 0;
  undefine ctrl_beat0;
  ctrl_busy := 0;

  for a: addr_t do
    dram[a] := 0;
    newest[a] := 0;
    unsure[a] := false;
  end;
  resets_left := RESETS;
  lines_left := LINES;
end;

-- intake ports

ruleset p: class_t; a: addr_t do
  rule "accept line"
    !cache_rst & !skid[p].valid & lines_left > 0
  ==>
  begin
    accept(p, a);
    renumber(a);
  end;
end;

-- both beats 1 accepted at one edge: the flush copy counts as older
ruleset a: addr_t do
  rule "accept both ports"
    !cache_rst & !skid[0].valid & !skid[1].valid & lines_left > 1
  ==>
  begin
    accept(1, a);
    accept(0, a);
    renumber(a);
  end;
end;

ruleset p: class_t do
  rule "grant line to channel"
    !cache_rst & skid[p].valid & staged < 2
    & credits > 0 & (p = 0 | flush_used < FLUSH_CAP)
#ifndef NO_HOLD_RULE
    & !(staging[0].valid & staging[0].addr = skid[p].addr)
    & !(staging[1].valid & staging[1].addr = skid[p].addr)
#endif
#ifndef NO_PORT_ORDER
    & !(skid[1-p].valid & skid[1-p].addr = skid[p].addr & skid[1-p].ver < skid[p].ver)
#endif
  ==>
  begin
    staging[staged] := skid[p];
    staged := staged + 1;
    req_queue[req_count].addr := skid[p].addr;
    req_queue[req_count].cls := p;
    req_count := req_count + 1;
    credits := credits - 1;
    if p = 1 then flush_used := flush_used + 1; end;
    clear_line(skid[p]);
  end;
end;

rule "intake sees in_commit"
  commit_count > 0
==>
begin
  assert staged > 0 "in_commit with empty staging";
  staging[0] := staging[1];
  clear_line(staging[1]);
  staged := staged - 1;
#ifndef HEAD_WRITE_SELECT
  assert written > 0 "in_commit before the line was written";
  written := written - 1;
#endif
  commit_count := commit_count - 1;
end;

ruleset c: class_t do
  rule "intake sees credit return"
    return_count[c] > 0
  ==>
  begin
    assert credits < DESCS "credit returned twice";
    credits := credits + 1;
    if c = 1 then
      assert flush_used > 0 "flush credit returned twice";
      flush_used := flush_used - 1;
    end;
    return_count[c] := return_count[c] - 1;
  end;
end;

-- request pipeline

rule "merge or allocate"
  !cache_rst & wr_state = W_IDLE & req_count > 0
==>
var
  found: boolean;
  slot: desc_t;
begin
  wr_addr := req_queue[0].addr;
  wr_cls := req_queue[0].cls;
  if req_count > 1 then req_queue[0] := req_queue[1]; end;
  undefine req_queue[1];
  req_count := req_count - 1;

  found := false;
  for d: desc_t do
    if desc[d].valid & desc[d].committed & !desc[d].issued & !desc[d].merging
       & !desc[d].shadowed & desc[d].addr = wr_addr then
      assert !found "two merge candidates";
      found := true;
      slot := d;
    end;
  end;

  if found then
#ifndef NO_MERGING_FLAG
    desc[slot].merging := true;
#endif
    wr_merge := true;
  else
    for d: desc_t do
      if !found & !desc[d].valid then found := true; slot := d; end;
    end;
    assert found "no free descriptor for a credited request";
    desc[slot].age := valid_count();
    desc[slot].valid := true;
    desc[slot].committed := false;
    desc[slot].merging := false;
    desc[slot].issued := false;
    desc[slot].shadowed := false;
    desc[slot].addr := wr_addr;
    desc[slot].cls := wr_cls;
    wr_merge := false;
  end;
  wr_slot := slot;
  wr_state := W_DECIDED;
end;

ruleset b: beat_t do
  rule "write beat"
    !cache_rst & ((b = 0 & wr_state = W_DECIDED) | (b = 1 & wr_state = W_BEAT0))
  ==>
  var source: 0..1;
  begin
#ifdef HEAD_WRITE_SELECT
    source := 0;
#else
    assert written < 2 "write select past staging";
    source := written;
#endif
    assert staging[source].valid "write with no staged line";
    assert desc[wr_slot].valid & desc[wr_slot].addr = wr_addr & !desc[wr_slot].issued
           "slot written by a request that does not own it";
    assert staging[source].addr = wr_addr "slot written with data of another line";
    buffer[wr_slot][b].addr := staging[source].addr;
    buffer[wr_slot][b].ver := staging[source].ver;
    buffer[wr_slot][b].cls := staging[source].cls;
    buffer[wr_slot][b].beat := b;
    if b = 0 then
      wr_state := W_BEAT0;
    else
      wr_state := W_BEAT1;
#ifndef HEAD_WRITE_SELECT
      written := written + 1;
#endif
    end;
  end;
end;

rule "commit"
  !cache_rst & wr_state = W_BEAT1
==>
begin
  if wr_merge then
    desc[wr_slot].merging := false;
#ifndef NO_MERGE_CREDIT
    return_count[wr_cls] := return_count[wr_cls] + 1;
#endif
  else
    desc[wr_slot].committed := true;
    for d: desc_t do
      if d != wr_slot & desc[d].valid & desc[d].addr = wr_addr then
#ifndef NO_SUPERSEDE
        if desc[d].issued then
          desc[d].shadowed := true;
        else
          free_desc(d);
        end;
#endif
      end;
    end;
  end;
  commit_count := commit_count + 1;
  wr_state := W_IDLE;
  undefine wr_slot;
  undefine wr_merge;
  undefine wr_addr;
  undefine wr_cls;
  renumber_all();
end;

-- shadowed lines reverted by a clear leave one at a time
ruleset d: desc_t do
  rule "release reverted shadowed line"
    !cache_rst & desc[d].valid & desc[d].shadowed & !desc[d].issued
  ==>
  begin
    free_desc(d);
    renumber_all();
  end;
end;

-- scheduler and drain

ruleset d: desc_t do
  rule "issue"
    !cache_rst & run()
    & desc[d].valid & desc[d].committed & !desc[d].issued & !desc[d].merging & !desc[d].shadowed
    & bank_idle & pending = P_OFF
    & issue_count < FIFO_LINES
    & !exists e: desc_t do
         e != d & desc[e].valid & desc[e].committed & !desc[e].issued & !desc[e].merging
         & !desc[e].shadowed & desc[e].cls = desc[d].cls & desc[e].age < desc[d].age
       endexists
  ==>
  begin
    desc[d].issued := true;
    pending := P_ON;
    issue_queue[issue_count] := d;
    issue_count := issue_count + 1;
  end;
end;

rule "drain beat"
  !cache_rst & run() & drained < issue_count
==>
var
  d: desc_t;
  w: word_t;
begin
  d := issue_queue[drained];
  w := wr_ptr % FIFO_WORDS;
  assert desc[d].valid & desc[d].issued "drain of a descriptor that is not issued";
  assert !isundefined(buffer[d][drain_beat].ver) "drain reads an unwritten slot";
  assert isundefined(fifo[w].ver) "fifo word overwritten before the link read it";
  fifo[w] := buffer[d][drain_beat];
  set_wr_ptr((wr_ptr + 1) % WORD_PTR_MOD);
  if drain_beat = 1 then
    drained := drained + 1;
    drain_beat := 0;
  else
    drain_beat := 1;
  end;
end;

#ifndef NO_PENDING_EXPIRY
rule "pending hold expires"
  pending = P_HOLD
==>
begin
  pending := P_OFF;
end;
#endif

rule "controller changes bank idle"
  true
==>
begin
  bank_idle := !bank_idle;
end;

-- cache_clk edge: handshake state machine, departures and the
-- synchronizers of hack, the channel reset state and the sent pointer

ruleset meta_hack: boolean; meta_reset: boolean; meta_sent: boolean do
  rule "cache_clk edge"
    cache_ticks < 2
    & (!meta_hack | hack_fresh) & (!meta_reset | ch_reset_fresh) & (!meta_sent | sent_fresh)
  ==>
  var
    next: cache_fsm_t;
    count_next: 0..3;
    d: desc_t;
  begin
    -- clear of the previous edge
    if clear_due then
      set_wr_ptr(0);
      departed_count := 0;
      undefine issue_queue;
      issue_count := 0;
      drained := 0;
      drain_beat := 0;
      pending := P_OFF;
      for e: desc_t do
        if desc[e].valid then desc[e].issued := false; end;
      end;
      -- storage is not cleared in the design, this only catches a read of an abandoned word
      undefine fifo;
    end;

    -- departure
    if !cache_rst & run() & sent_seen != departed_count then
      assert issue_count > 0 & drained > 0 "departure of a line that was not drained";
      d := issue_queue[0];
      assert desc[d].valid & desc[d].issued "departure of a descriptor that is not issued";
      free_desc(d);
      if pending = P_ON then pending := P_HOLD; end;
      if issue_count > 1 then issue_queue[0] := issue_queue[1]; end;
      undefine issue_queue[FIFO_LINES-1];
      issue_count := issue_count - 1;
      drained := drained - 1;
      departed_count := (departed_count + 1) % LINE_PTR_MOD;
    end;

    -- state machine
    next := state;
    count_next := count;
    switch state
    case STATE_RUN:
      if ch_reset_seen then next := STATE_REQ; end;
    case STATE_REQ:
      count_next := 0;
#ifdef REQ_IGNORES_RESET
      if hack_seen then next := STATE_CLEARED; end;
#else
      if hack_seen & !ch_reset_seen then next := STATE_CLEARED; end;
#endif
    case STATE_CLEARED:
      count_next := (count + 1) % 4;
      if ch_reset_seen then
        next := STATE_REQ;
#ifdef SHORT_CLEARED
      else
        next := STATE_DONE;
#else
      elsif count = 3 then
        next := STATE_DONE;
#endif
      end;
    case STATE_DONE:
      count_next := (count + 1) % 4;
      if ch_reset_seen then
        next := STATE_REQ;
      elsif hack_seen then
        count_next := 0;
#ifdef SHORT_DONE
      else
#else
      elsif count = 2 then
#endif
        next := STATE_RUN;
      end;
    end;

    if cache_rst then
      set_state(STATE_REQ);
      count := 0;
      clear_due := false;
      if cache_reset_ticks < RESET_TICKS then cache_reset_ticks := cache_reset_ticks + 1; end;
    else
      clear_due := state = STATE_REQ & next = STATE_CLEARED;
      set_state(next);
      count := count_next;
    end;

    -- synchronizers into cache_clk
    hack_seen := hack_s1;
    if meta_hack then hack_s1 := hack_prev; else hack_s1 := hack; end;
    hack_fresh := false;
    undefine hack_prev;
    ch_reset_seen := ch_reset_s1;
    if meta_reset then ch_reset_s1 := ch_reset_prev; else ch_reset_s1 := ch_in_reset; end;
    ch_reset_fresh := false;
    undefine ch_reset_prev;
    sent_seen := sent_s1;
    if meta_sent then sent_s1 := sent_prev; else sent_s1 := sent_ptr; end;
    sent_fresh := false;
    undefine sent_prev;

    cache_ticks := cache_ticks + 1;
    renumber_all();
  end;
end;

-- ch_clk edge: link, read pointers, the acknowledge and the synchronizers
-- of creq and the write pointer

ruleset meta_creq: boolean; meta_wr: boolean do
  rule "ch_clk edge"
    cache_ticks > 0
    & (!meta_creq | creq_fresh) & (!meta_wr | wr_fresh)
  ==>
  var
    read_clear: boolean;
    read_enable: boolean;
    load: boolean;
    start: boolean;
    sent: boolean;
    second_beat: boolean;
    old_held: array [beat_t] of word_rec;
    line: line_ptr_t;
    a: addr_t;
    hack_next: boolean;
    in_reset_next: boolean;
  begin
    read_clear := !ch_rst & creq_seen;
#ifdef NO_READ_HOLD
    read_enable := !ch_rst & !creq_seen;
#else
    read_enable := !ch_rst & !creq_seen & !hold;
#endif
    second_beat := wire = WIRE_BEAT0;
    load := read_enable & (wr_seen / 2 != load_ptr) & (!held_full | second_beat);
    start := !ch_rst & held_full & !second_beat & link_credits > 0 & !read_clear;
    sent := !ch_rst & wire = WIRE_BEAT1 & wire_counted;
    old_held := held;

    -- controller samples the wire
    if ch_rst then
      undefine ctrl_beat0;
    elsif wire = WIRE_BEAT0 then
      ctrl_beat0 := wire_word;
    elsif wire = WIRE_BEAT1 then
      a := wire_word.addr;
      assert !isundefined(ctrl_beat0.addr) "beat 1 without beat 0 on the link";
      assert ctrl_beat0.beat = 0 & wire_word.beat = 1 "link beats out of order";
      assert ctrl_beat0.addr = a & ctrl_beat0.ver = wire_word.ver "link sends a torn line";
      assert wire_word.ver >= dram[a] "link sends a superseded copy after a newer one";
      dram[a] := wire_word.ver;
      undefine ctrl_beat0;
    end;

    -- acknowledge and hold
    in_reset_next := ch_rst;
    hack_next := hack;
    if ch_rst then
      hack_next := false;
      hold := true;
    elsif creq_seen then
      hack_next := true;
      hold := true;
    elsif hack then
      hack_next := false;
      hold := false;
    end;
    if hack_next != hack then
      hack_prev := hack;
      hack_fresh := true;
      hack := hack_next;
    end;
    if in_reset_next != ch_in_reset then
      ch_reset_prev := ch_in_reset;
      ch_reset_fresh := true;
      ch_in_reset := in_reset_next;
    end;

    -- line register
    if ch_rst then
      held_full := false;
      held_counted := false;
      undefine held;
    elsif load then
      line := load_ptr % FIFO_LINES;
      for b: beat_t do
        assert !isundefined(fifo[2 * line + b].ver) "link reads an unwritten fifo word";
        assert fifo[2 * line + b].beat = b "fifo word out of step";
        held[b] := fifo[2 * line + b];
        undefine fifo[2 * line + b];
      end;
      held_full := true;
      held_counted := true;
    else
      if second_beat | read_clear then
        held_full := false;
        undefine held;
      end;
      if read_clear then held_counted := false; end;
    end;

    -- output register
    if ch_rst then
      wire := WIRE_IDLE;
      undefine wire_word;
      wire_counted := false;
    elsif start then
      wire := WIRE_BEAT0;
      wire_word := old_held[0];
      wire_counted := held_counted;
    elsif second_beat then
      wire := WIRE_BEAT1;
      wire_word := old_held[1];
      if read_clear then wire_counted := false; end;
    else
      wire := WIRE_IDLE;
      undefine wire_word;
      if read_clear then wire_counted := false; end;
    end;

    if ch_rst then
      link_credits := 0;
      ctrl_busy := 0;
      if ch_reset_ticks < RESET_TICKS then ch_reset_ticks := ch_reset_ticks + 1; end;
    elsif start then
      link_credits := link_credits - 1;
      ctrl_busy := ctrl_busy + 1;
    end;

    -- read pointers
    if read_clear then
      load_ptr := 0;
      set_sent_ptr(0);
    else
      if load then load_ptr := (load_ptr + 1) % LINE_PTR_MOD; end;
      if sent then set_sent_ptr((sent_ptr + 1) % LINE_PTR_MOD); end;
    end;

    -- synchronizers into ch_clk
    creq_seen := creq_s1;
    if meta_creq then creq_s1 := creq_prev; else creq_s1 := creq(); end;
    creq_fresh := false;
    undefine creq_prev;
    wr_seen := wr_s1;
    if meta_wr then wr_s1 := wr_prev; else wr_s1 := wr_ptr; end;
    wr_fresh := false;
    undefine wr_prev;

    cache_ticks := 0;
    renumber_all();
  end;
end;

rule "controller gives credit"
  !ch_rst & link_credits + ctrl_busy < LINK_CREDIT_MAX
==>
begin
  link_credits := link_credits + 1;
end;

rule "controller retires line"
  ctrl_busy > 0
==>
begin
  ctrl_busy := ctrl_busy - 1;
end;

-- resets, held for at least four edges of their own clock

#if !defined(NO_RESETS) && !defined(ONLY_CHANNEL_RESET)
rule "cache reset asserted"
  !cache_rst & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  cache_rst := true;
  cache_reset_ticks := 0;
  for a: addr_t do
    if newest[a] != dram[a] then unsure[a] := true; end;
  end;
  reset_cache_side();
  renumber_all();
end;

rule "cache reset released"
  cache_rst & cache_reset_ticks = RESET_TICKS
==>
begin
  cache_rst := false;
end;
#endif

#if !defined(NO_RESETS) && !defined(ONLY_CACHE_RESET)
rule "channel reset asserted"
  !ch_rst & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ch_rst := true;
  ch_reset_ticks := 0;
end;

rule "channel reset released"
  ch_rst & ch_reset_ticks = RESET_TICKS
==>
begin
  ch_rst := false;
end;
#endif

-- properties

invariant "one live descriptor per address"
  forall a: addr_t do
    !exists d: desc_t do exists e: desc_t do
      d != e & desc[d].valid & desc[e].valid & desc[d].committed & desc[e].committed
      & !desc[d].shadowed & !desc[e].shadowed & desc[d].addr = a & desc[e].addr = a
    endexists endexists
  endforall;

invariant "lookup returns the newest whole copy"
  cache_rst | forall a: addr_t do unsure[a] | lookup_answer(a) = newest[a] endforall;

invariant "memory holds the newest data when idle"
  !quiescent() | forall a: addr_t do unsure[a] | dram[a] = newest[a] endforall;

-- the channel side never reads past what the cache side wrote since the last clear
invariant "read pointer within the write pointer"
  !run() | ch_rst | hold | creq_seen
  | (wr_ptr / 2 + LINE_PTR_MOD - load_ptr) % LINE_PTR_MOD <= FIFO_LINES;

liveness "every accepted line leaves"
  quiescent() & run() & !cache_rst & !ch_rst;
