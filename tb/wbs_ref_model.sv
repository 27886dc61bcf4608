package wbs_ref_model_pkg;

  localparam int CHANNELS = 4;
  localparam int BANKS = 32;
  localparam int ADDR_W = 40;
  localparam int BEAT_W = 256;
  localparam int DESCRIPTORS = wbs_pkg::DESCRIPTORS;
  localparam int DEMAND_RESERVE = 12;
  localparam int FLUSH_CAP = DESCRIPTORS - DEMAND_RESERVE;
  localparam int FIFO_LINES = 8;
  localparam int PENDING_HOLD = 16;
  localparam int LINK_CREDIT_MAX = 32;
  localparam int BANK_BUSY_DEADLINE = 8;
  localparam int LOOKUP_ANSWER_EDGE = 6;

  // cache cycles after a line's last beat leaves the link in which a lookup may still hit it
  localparam int LOOKUP_WINDOW = 12;

  // flush lines that may leave beyond the rate, from the two lines of tokens, the order of gain
  // and issue in a cycle, the crossing FIFO and the link's line register
  localparam int FLUSH_BURST_LINES = 2 + 1 + FIFO_LINES + 1;
  localparam int TOKEN_LINE = 256;

  // cache cycles for which a rate change is assumed not yet to have reached the partition
  localparam int RATE_SETTLE_CYCLES = 64;

  localparam bit CLASS_DEMAND = 1'b0;
  localparam bit CLASS_FLUSH = 1'b1;

  // register file
  localparam int REG_TARGET = 0;
  localparam int REG_GAIN = 1;
  localparam int REG_FLOOR = 2;
  localparam int REG_CEIL = 3;
  localparam int REG_RATE = 4;
  localparam int REG_LATENCY = 5;
  localparam int REG_FLUSH_LINES = 6;
  localparam int REG_DEMAND_LINES = 7;
  localparam bit [15:0] TARGET_RESET = 16'h00C8;
  localparam bit [7:0] GAIN_RESET = 8'h10;
  localparam bit [7:0] FLOOR_RESET = 8'h20;
  localparam bit [7:0] CEIL_RESET = 8'hC0;
  localparam bit [7:0] RATE_RESET = 8'h20;
  localparam bit [11:0] REG_SPACE_END = 12'h080;

  typedef bit [ADDR_W-1:0] line_addr_t;
  typedef bit [BEAT_W-1:0] beat_t;

  typedef enum int {LOOKUP_MISS, LOOKUP_HIT, LOOKUP_EITHER} lookup_kind_e;

  typedef struct {
    lookup_kind_e kind;
    beat_t beat0;
    beat_t beat1;
    int unsigned serial;
  } lookup_answer_t;

  function automatic bit [1:0] channel_of(line_addr_t addr);
    bit [1:0] fold = '0;
    for (int k = 0; k < 20; k++) begin
      fold ^= addr[2*k +: 2];
    end
    return fold;
  endfunction

  // five-bit fields from addr[2], each rotated by its number, odd fields into two bank bits
  function automatic bit [4:0] bank_of(line_addr_t addr);
    bit [4:0] fold = '0;
    for (int i = 2; i < ADDR_W; i++) begin
      int field = (i - 2) / 5;
      int position = (i - 2) % 5;
      fold[(position + field) % 5] ^= addr[i];
      if (field % 2 == 1) begin
        fold[(position + field + 1) % 5] ^= addr[i];
      end
    end
    return fold;
  endfunction

  // xorshift, so that every simulator draws the same sequence from one seed
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int k = 0; k < BEAT_W / 64; k++) begin
        value[64*k +: 64] = next();
      end
      return value;
    endfunction
  endclass

  class line_copy;
    int unsigned serial;
    line_addr_t addr;
    bit line_class;
    beat_t beat0;
    beat_t beat1;
    longint accept_edge;
    realtime accept_time;
    bit dropped;
    int sends;
    bit sent_class;
    realtime left_time;
    bit resend_allowed;
  endclass

  class address_history;
    line_copy copies[$];
    int last_sent = -1;
  endclass

  class wbs_reg_model;
    bit [15:0] target[CHANNELS];
    bit [7:0] gain[CHANNELS];
    bit [7:0] floor_rate[CHANNELS];
    bit [7:0] ceil_rate[CHANNELS];
    bit [15:0] cache_target[CHANNELS];
    bit [7:0] cache_gain[CHANNELS];
    bit [7:0] cache_floor[CHANNELS];
    bit [7:0] cache_ceil[CHANNELS];
    bit [7:0] rate[CHANNELS];
    bit [15:0] latency[CHANNELS];

    function new();
      apb_reset();
      cache_reset();
    endfunction

    // the working copies keep their values through an APB reset until the push after it
    function void apb_reset();
      for (int k = 0; k < CHANNELS; k++) begin
        target[k] = TARGET_RESET;
        gain[k] = GAIN_RESET;
        floor_rate[k] = FLOOR_RESET;
        ceil_rate[k] = CEIL_RESET;
      end
    endfunction

    function void cache_reset();
      for (int k = 0; k < CHANNELS; k++) begin
        rate[k] = RATE_RESET;
        latency[k] = '0;
      end
      push();
    endfunction

    // every visit of the rate datapath clamps the rate to the new bounds
    function void push();
      cache_target = target;
      cache_gain = gain;
      cache_floor = floor_rate;
      cache_ceil = ceil_rate;
      for (int k = 0; k < CHANNELS; k++) begin
        rate[k] = next_rate(rate[k], 16'h0, 8'h0, cache_floor[k], cache_ceil[k], 16'h0);
      end
    endfunction

    static function bit mapped(bit [11:0] paddr);
      return paddr < REG_SPACE_END;
    endfunction

    static function int channel(bit [11:0] paddr);
      return int'(paddr[6:5]);
    endfunction

    static function int index(bit [11:0] paddr);
      return int'(paddr[4:2]);
    endfunction

    static function bit writable(bit [11:0] paddr);
      return mapped(paddr) && index(paddr) <= REG_CEIL;
    endfunction

    static function bit [31:0] width_mask(int slot);
      case (slot)
        REG_TARGET, REG_LATENCY: return 32'h0000_FFFF;
        REG_GAIN, REG_FLOOR, REG_CEIL, REG_RATE: return 32'h0000_00FF;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    function bit [31:0] config_value(int k, int slot);
      case (slot)
        REG_TARGET: return 32'(target[k]);
        REG_GAIN: return 32'(gain[k]);
        REG_FLOOR: return 32'(floor_rate[k]);
        REG_CEIL: return 32'(ceil_rate[k]);
        REG_RATE: return 32'(rate[k]);
        REG_LATENCY: return 32'(latency[k]);
        default: return 32'h0;
      endcase
    endfunction

    // returns the expected pslverr
    function bit write(bit [11:0] paddr, bit [31:0] data, bit [3:0] strb);
      int k = channel(paddr);
      int slot = index(paddr);
      bit [31:0] value;
      if (!writable(paddr)) begin
        return 1'b1;
      end
      value = config_value(k, slot);
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          value[8*b +: 8] = data[8*b +: 8];
        end
      end
      value &= width_mask(slot);
      case (slot)
        REG_TARGET: target[k] = value[15:0];
        REG_GAIN: gain[k] = value[7:0];
        REG_FLOOR: floor_rate[k] = value[7:0];
        default: ceil_rate[k] = value[7:0];
      endcase
      push();
      return 1'b0;
    endfunction

    // rate update, clamped with the floor winning over the ceiling
    static function bit [7:0] next_rate(bit [7:0] rate, bit [15:0] target, bit [7:0] gain,
                                        bit [7:0] floor_rate, bit [7:0] ceil_rate, bit [15:0] report);
      longint error = longint'(target) - longint'(report);
      longint delta = (error * longint'(gain)) >>> 6;
      longint wide = longint'(rate) + delta;
      if (wide > longint'(ceil_rate)) begin
        wide = longint'(ceil_rate);
      end
      if (wide < longint'(floor_rate)) begin
        wide = longint'(floor_rate);
      end
      return wide[7:0];
    endfunction

    function void latency_report(int k, bit [15:0] report);
      latency[k] = report;
      rate[k] = next_rate(rate[k], cache_target[k], cache_gain[k], cache_floor[k], cache_ceil[k],
                          report);
    endfunction
  endclass

  class wbs_ref_model;
    address_history lines[line_addr_t];
    wbs_reg_model regs;
    realtime cache_period = 1.111;
    int unsigned serial;
    int unsigned accepted;
    bit channel_in_reset[CHANNELS];
    int unsigned sent_count[CHANNELS][2];
    bit exact_counts[CHANNELS];
    int stale_sends[CHANNELS];
    realtime cache_reset_time;
    realtime stale_grace;
    int unsigned link_lines[CHANNELS];

    // flush pace, a token count that is never tighter than the partition's own
    int pace_tokens[CHANNELS];
    bit [7:0] pace_rate_last[CHANNELS];
    bit [7:0] pace_rate_before[CHANNELS];
    int pace_settle[CHANNELS];

    function new();
      regs = new();
      for (int k = 0; k < CHANNELS; k++) begin
        exact_counts[k] = 1'b1;
        pace_tokens[k] = FLUSH_BURST_LINES * TOKEN_LINE;
        pace_rate_last[k] = regs.rate[k];
        pace_rate_before[k] = regs.rate[k];
        pace_settle[k] = 0;
      end
      cache_reset_time = -1.0e9;
    endfunction

    function void latency_report(int k, bit [15:0] report);
      regs.latency_report(k, report);
    endfunction

    // every cache_clk cycle, where a rate of 0 counts as 1
    function void pace_tick();
      for (int k = 0; k < CHANNELS; k++) begin
        int gain;
        if (regs.rate[k] != pace_rate_last[k]) begin
          if (pace_settle[k] == 0 || pace_rate_last[k] > pace_rate_before[k]) begin
            pace_rate_before[k] = pace_rate_last[k];
          end
          pace_settle[k] = RATE_SETTLE_CYCLES;
          pace_rate_last[k] = regs.rate[k];
        end
        gain = regs.rate[k] == 0 ? 1 : int'(regs.rate[k]);
        if (pace_settle[k] > 0) begin
          pace_settle[k]--;
          if (int'(pace_rate_before[k]) > gain) begin
            gain = int'(pace_rate_before[k]);
          end
        end
        pace_tokens[k] += gain;
        if (pace_tokens[k] > FLUSH_BURST_LINES * TOKEN_LINE) begin
          pace_tokens[k] = FLUSH_BURST_LINES * TOKEN_LINE;
        end
      end
    endfunction

    function string pace_flush_line(int k);
      if (pace_tokens[k] < TOKEN_LINE) begin
        return $sformatf("flush line beyond the rate %0d (%0d of a line in hand)", regs.rate[k],
                         pace_tokens[k]);
      end
      pace_tokens[k] -= TOKEN_LINE;
      return "";
    endfunction

    function realtime window();
      return LOOKUP_WINDOW * cache_period;
    endfunction

    function line_copy accept(line_addr_t addr, bit line_class, beat_t beat0, beat_t beat1,
                              longint at_edge, realtime now, bit in_reset);
      line_copy copy = new();
      serial++;
      accepted++;
      copy.serial = serial;
      copy.addr = addr;
      copy.line_class = line_class;
      copy.beat0 = beat0;
      copy.beat1 = beat1;
      copy.accept_edge = at_edge;
      copy.accept_time = now;
      copy.dropped = in_reset;
      if (!lines.exists(addr)) begin
        lines[addr] = new();
      end
      lines[addr].copies.push_back(copy);
      return copy;
    endfunction

    function line_copy newest(line_addr_t addr);
      if (!lines.exists(addr) || lines[addr].copies.size() == 0) begin
        return null;
      end
      return lines[addr].copies[$];
    endfunction

    // checks a whole line seen on a link and returns an empty string when it is allowed
    function string link_line(int channel, line_addr_t addr, bit line_class, beat_t beat0,
                              beat_t beat1, realtime now, output line_copy sent);
      address_history history;
      int found = -1;
      bit class_ok = 1'b0;
      line_copy copy;
      sent = null;
      if (int'(channel_of(addr)) != channel) begin
        return $sformatf("line %h on channel %0d, its hash gives %0d", addr, channel,
                         channel_of(addr));
      end
      if (!lines.exists(addr)) begin
        return $sformatf("line %h was never accepted", addr);
      end
      history = lines[addr];
      foreach (history.copies[i]) begin
        if (history.copies[i].beat0 == beat0 && history.copies[i].beat1 == beat1) begin
          found = i;
        end
      end
      if (found < 0) begin
        return $sformatf("line %h carries data of no accepted copy", addr);
      end
      copy = history.copies[found];
      if (history.last_sent > found) begin
        return $sformatf("line %h copy %0d sent after its newer copy %0d", addr, copy.serial,
                         history.copies[history.last_sent].serial);
      end
      if (history.last_sent == found && !copy.resend_allowed) begin
        return $sformatf("line %h copy %0d sent twice without a channel reset", addr, copy.serial);
      end
      // the class is that of the descriptor, which the oldest copy merged into it set. A copy
      // sent again keeps its class, and a newer copy may have merged into the descriptor of
      // the copy sent last.
      if (found == history.last_sent) begin
        class_ok = line_class == copy.sent_class;
      end else begin
        if (history.last_sent >= 0) begin
          class_ok = line_class == history.copies[history.last_sent].sent_class;
        end
        for (int i = history.last_sent + 1; i <= found; i++) begin
          if (history.copies[i].line_class == line_class) begin
            class_ok = 1'b1;
          end
        end
      end
      if (!class_ok) begin
        return $sformatf("line %h copy %0d sent with class %0d", addr, copy.serial, line_class);
      end

      if (copy.sends == 0 && !copy.dropped) begin
        sent_count[channel][line_class]++;
      end
      if (copy.dropped && now > cache_reset_time + stale_grace) begin
        stale_sends[channel]++;
      end
      copy.sends++;
      copy.sent_class = line_class;
      copy.left_time = now;
      copy.resend_allowed = channel_in_reset[channel];
      history.last_sent = found;
      link_lines[channel]++;
      sent = copy;
      if (line_class == CLASS_FLUSH) begin
        return pace_flush_line(channel);
      end
      return "";
    endfunction

    // the answer to a lookup sampled at edge E0 (time now)
    function lookup_answer_t lookup(line_addr_t addr, longint at_edge, realtime now);
      lookup_answer_t answer;
      line_copy copy = null;
      answer.kind = LOOKUP_MISS;
      answer.beat0 = '0;
      answer.beat1 = '0;
      answer.serial = 0;
      if (!lines.exists(addr)) begin
        return answer;
      end
      foreach (lines[addr].copies[i]) begin
        if (lines[addr].copies[i].accept_edge <= at_edge) begin
          copy = lines[addr].copies[i];
        end
      end
      if (copy == null || copy.dropped) begin
        return answer;
      end
      answer.beat0 = copy.beat0;
      answer.beat1 = copy.beat1;
      answer.serial = copy.serial;
      if (copy.sends == 0) begin
        answer.kind = LOOKUP_HIT;
      end else if (copy.resend_allowed || now - copy.left_time <= window()) begin
        answer.kind = LOOKUP_EITHER;
      end
      return answer;
    endfunction

    function void cache_reset(realtime now);
      foreach (lines[addr]) begin
        foreach (lines[addr].copies[i]) begin
          lines[addr].copies[i].dropped = 1'b1;
        end
      end
      for (int k = 0; k < CHANNELS; k++) begin
        sent_count[k][0] = 0;
        sent_count[k][1] = 0;
        exact_counts[k] = 1'b1;
        stale_sends[k] = 0;
      end
      cache_reset_time = now;
      regs.cache_reset();
    endfunction

    // a line that left shortly before the reset may be sent again
    function void channel_reset_start(int channel, realtime now);
      channel_in_reset[channel] = 1'b1;
      exact_counts[channel] = 1'b0;
      foreach (lines[addr]) begin
        if (int'(channel_of(addr)) == channel) begin
          foreach (lines[addr].copies[i]) begin
            if (lines[addr].copies[i].sends > 0 &&
                now - lines[addr].copies[i].left_time <= window()) begin
              lines[addr].copies[i].resend_allowed = 1'b1;
            end
          end
        end
      end
    endfunction

    function void channel_reset_end(int channel);
      channel_in_reset[channel] = 1'b0;
    endfunction

    // lines whose newest copy must still leave
    function int unsigned unsent(output line_addr_t example);
      int unsigned count = 0;
      example = '0;
      foreach (lines[addr]) begin
        line_copy copy = lines[addr].copies[$];
        if (!copy.dropped && lines[addr].last_sent != lines[addr].copies.size() - 1) begin
          if (count == 0) begin
            example = addr;
          end
          count++;
        end
      end
      return count;
    endfunction

    function int unsigned unsent_on(int channel);
      int unsigned count = 0;
      foreach (lines[addr]) begin
        if (int'(channel_of(addr)) == channel && !lines[addr].copies[$].dropped &&
            lines[addr].last_sent != lines[addr].copies.size() - 1) begin
          count++;
        end
      end
      return count;
    endfunction

    function string final_check();
      line_addr_t example;
      int unsigned missing = unsent(example);
      if (missing != 0) begin
        return $sformatf("%0d lines never sent their newest copy, for example %h", missing,
                         example);
      end
      for (int k = 0; k < CHANNELS; k++) begin
        if (stale_sends[k] > 0) begin
          return $sformatf("channel %0d sent %0d lines held before the cache reset", k,
                           stale_sends[k]);
        end
      end
      return "";
    endfunction
  endclass

endpackage
