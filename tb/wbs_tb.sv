`timescale 1ns/1ps

module wbs_tb;
  import wbs_ref_model_pkg::*;

  // edges of the port's own clock, counted from the raw reset edge. After an assertion a
  // port may still react at edges 1 to N. The cache reset reaches the ready registers
  // through the two-stage reset pipeline, so they may stay 1 for three edges.
  localparam int CACHE_ASSERT_EDGES = 3;
  localparam int CH_ASSERT_EDGES = 1;
  localparam int APB_ASSERT_EDGES = 1;

  // first edge after the release at which the port accepts
  localparam int CACHE_RELEASE_EDGES = 6;
  localparam int CH_RELEASE_EDGES = 3;
  localparam int APB_RELEASE_EDGES = 3;

  localparam int INTAKE_GOAL = 990;
  localparam int LINK_GOAL = 495;
  localparam int DEMAND_LINK_GOAL = 489;
  localparam int MEASURE_CYCLES = 2000;
  // below half the link, because the ports alternate on one channel
  localparam bit [7:0] FLUSH_SHARE_RATE = 8'h30;

  // flush lines that the port may still hold in its skid buffer beyond the cap
  localparam int SKID_LINES = 2;

  // cache_clk cycles by which the last line of a full channel is delayed, one per try
  localparam int LAST_LINE_OFFSETS = 10;

  // a bank shown busy this many ch_clk cycles before a line is accepted is seen busy by the
  // scheduler when the line commits
  localparam int BUSY_MARGIN_CYCLES = 2;

  localparam int PORT_DEMAND = 0;
  localparam int PORT_FLUSH = 1;
  localparam int CREDIT_CONTINUOUS = 0;
  localparam int CREDIT_WITHHELD = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int BANKS_IDLE = 0;
  localparam int BANKS_BUSY_AFTER_LINE = 1;
  localparam int CUT_SETUP = 0;
  localparam int CUT_ACCESS = 1;
  localparam int CUT_WAIT = 2;

  localparam realtime CH_PERIOD = 1.25;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime WATCHDOG_NS = 150000.0;
  localparam int SWEEP_EDGES = 48;

  // clocks and resets
  logic cache_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] ch_clk = '0;
  logic cache_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] ch_rst_n = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // intake and lookup
  logic wbd_valid, wbd_ready, wbd_last;
  logic [ADDR_W-1:0] wbd_addr;
  logic [BEAT_W-1:0] wbd_data;
  logic wbf_valid, wbf_ready, wbf_last;
  logic [ADDR_W-1:0] wbf_addr;
  logic [BEAT_W-1:0] wbf_data;
  logic lkp_valid, lkp_ready;
  logic [ADDR_W-1:0] lkp_addr;
  logic lkp_rsp_valid, lkp_rsp_hit, lkp_rsp_last;
  logic [BEAT_W-1:0] lkp_rsp_data;

  // links
  logic [3:0] ch_valid, ch_first, ch_class;
  logic [ADDR_W-1:0] ch_addr [CHANNELS];
  logic [BEAT_W-1:0] ch_data [CHANNELS];
  logic [3:0] ch_credit;
  logic [BANKS-1:0] ch_bank_idle [CHANNELS];
  logic [15:0] ch_rd_latency [CHANNELS];
  logic [3:0] ch_rd_latency_valid;

  // register port
  logic apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;

  wbs_top dut (
    .cache_clk              (cache_clk),
    .ch_clk0                (ch_clk[0]),
    .ch_clk1                (ch_clk[1]),
    .ch_clk2                (ch_clk[2]),
    .ch_clk3                (ch_clk[3]),
    .apb_clk                (apb_clk),
    .scan_clk               (scan_clk),
    .cache_rst_n            (cache_rst_n),
    .ch_rst_n0              (ch_rst_n[0]),
    .ch_rst_n1              (ch_rst_n[1]),
    .ch_rst_n2              (ch_rst_n[2]),
    .ch_rst_n3              (ch_rst_n[3]),
    .apb_rst_n              (apb_rst_n),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .wbd_valid              (wbd_valid),
    .wbd_ready              (wbd_ready),
    .wbd_addr               (wbd_addr),
    .wbd_data               (wbd_data),
    .wbd_last               (wbd_last),
    .wbf_valid              (wbf_valid),
    .wbf_ready              (wbf_ready),
    .wbf_addr               (wbf_addr),
    .wbf_data               (wbf_data),
    .wbf_last               (wbf_last),
    .lkp_valid              (lkp_valid),
    .lkp_ready              (lkp_ready),
    .lkp_addr               (lkp_addr),
    .lkp_rsp_valid          (lkp_rsp_valid),
    .lkp_rsp_hit            (lkp_rsp_hit),
    .lkp_rsp_data           (lkp_rsp_data),
    .lkp_rsp_last           (lkp_rsp_last),
    .ch0_valid              (ch_valid[0]),
    .ch0_first              (ch_first[0]),
    .ch0_class              (ch_class[0]),
    .ch0_addr               (ch_addr[0]),
    .ch0_data               (ch_data[0]),
    .ch0_credit             (ch_credit[0]),
    .ch0_bank_idle          (ch_bank_idle[0]),
    .ch0_rd_latency         (ch_rd_latency[0]),
    .ch0_rd_latency_valid   (ch_rd_latency_valid[0]),
    .ch1_valid              (ch_valid[1]),
    .ch1_first              (ch_first[1]),
    .ch1_class              (ch_class[1]),
    .ch1_addr               (ch_addr[1]),
    .ch1_data               (ch_data[1]),
    .ch1_credit             (ch_credit[1]),
    .ch1_bank_idle          (ch_bank_idle[1]),
    .ch1_rd_latency         (ch_rd_latency[1]),
    .ch1_rd_latency_valid   (ch_rd_latency_valid[1]),
    .ch2_valid              (ch_valid[2]),
    .ch2_first              (ch_first[2]),
    .ch2_class              (ch_class[2]),
    .ch2_addr               (ch_addr[2]),
    .ch2_data               (ch_data[2]),
    .ch2_credit             (ch_credit[2]),
    .ch2_bank_idle          (ch_bank_idle[2]),
    .ch2_rd_latency         (ch_rd_latency[2]),
    .ch2_rd_latency_valid   (ch_rd_latency_valid[2]),
    .ch3_valid              (ch_valid[3]),
    .ch3_first              (ch_first[3]),
    .ch3_class              (ch_class[3]),
    .ch3_addr               (ch_addr[3]),
    .ch3_data               (ch_data[3]),
    .ch3_credit             (ch_credit[3]),
    .ch3_bank_idle          (ch_bank_idle[3]),
    .ch3_rd_latency         (ch_rd_latency[3]),
    .ch3_rd_latency_valid   (ch_rd_latency_valid[3]),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_pstrb              (apb_pstrb),
    .apb_pprot              (apb_pprot),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr)
  );

  // bench state
  wbs_ref_model model;
  bench_random rng;
  bit [63:0] seed = 64'd1;
  string test_name = "workload";
  realtime cache_period = 1.111;
  int max_errors = 1;
  bit sweep_reports = 1'b0;
  int errors = 0;
  bit reset_done = 1'b0;
  longint cache_edge = 0;
  int unsigned data_serial = 0;
  bit used_addr [line_addr_t];
  line_addr_t recent [$];
  int bank_cursor [CHANNELS];

  // agents
  wbs_intake_port demand_port (
    .clk   (cache_clk),
    .rst_n (cache_rst_n),
    .valid (wbd_valid),
    .ready (wbd_ready),
    .addr  (wbd_addr),
    .data  (wbd_data),
    .last  (wbd_last)
  );

  wbs_intake_port flush_port (
    .clk   (cache_clk),
    .rst_n (cache_rst_n),
    .valid (wbf_valid),
    .ready (wbf_ready),
    .addr  (wbf_addr),
    .data  (wbf_data),
    .last  (wbf_last)
  );

  wbs_lookup_port lookup_port (
    .clk   (cache_clk),
    .valid (lkp_valid),
    .ready (lkp_ready),
    .addr  (lkp_addr)
  );

  wbs_apb_master apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  int credit_mode [CHANNELS];
  int credit_percent [CHANNELS];
  int credit_grants [CHANNELS];
  int credit_window [CHANNELS];
  int credit_start [CHANNELS];
  int bank_mode [CHANNELS];
  logic [BANKS-1:0] forced_busy [CHANNELS];
  int latency_requests [CHANNELS];
  logic [15:0] latency_value [CHANNELS];
  logic [BANKS-1:0] busy_from_line [CHANNELS];
  int outstanding [CHANNELS];
  int lines_started [CHANNELS];
  int controller_errors [CHANNELS];

  initial begin
    for (int k = 0; k < CHANNELS; k++) begin
      credit_mode[k] = CREDIT_CONTINUOUS;
      credit_percent[k] = 50;
      credit_grants[k] = 0;
      credit_window[k] = 8;
      credit_start[k] = CH_RELEASE_EDGES;
      bank_mode[k] = BANKS_IDLE;
      forced_busy[k] = '0;
      latency_requests[k] = 0;
      latency_value[k] = '0;
      bank_cursor[k] = 0;
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : gen_controller
    wbs_link_controller #(.CHANNEL(k)) controller (
      .clk                 (ch_clk[k]),
      .rst_n               (ch_rst_n[k]),
      .seed                (seed),
      .ch_valid            (ch_valid[k]),
      .ch_first            (ch_first[k]),
      .ch_addr             (ch_addr[k]),
      .ch_credit           (ch_credit[k]),
      .ch_bank_idle        (ch_bank_idle[k]),
      .ch_rd_latency       (ch_rd_latency[k]),
      .ch_rd_latency_valid (ch_rd_latency_valid[k]),
      .credit_mode         (credit_mode[k]),
      .credit_percent      (credit_percent[k]),
      .credit_grants       (credit_grants[k]),
      .credit_window       (credit_window[k]),
      .start_edges         (credit_start[k]),
      .bank_mode           (bank_mode[k]),
      .forced_busy         (forced_busy[k]),
      .latency_requests    (latency_requests[k]),
      .latency_value       (latency_value[k]),
      .busy_from_line      (busy_from_line[k]),
      .outstanding         (outstanding[k]),
      .lines_started       (lines_started[k]),
      .errors              (controller_errors[k])
    );
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns, cache cycle %0d)", reason, $realtime, cache_edge);
    errors++;
    if (errors >= max_errors) begin
      $fatal(1, "%s", reason);
    end
  endfunction

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", cache_period));
    period_ps = int'(cache_period * 1000.0);
    high_ps = period_ps / 2;
    #0.2;
    forever begin
      cache_clk = 1'b1;
      #(high_ps / 1000.0);
      cache_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : gen_ch_clock
    initial begin
      #(0.137 + 0.283 * k);
      forever begin
        ch_clk[k] = 1'b1;
        #(CH_PERIOD / 2);
        ch_clk[k] = 1'b0;
        #(CH_PERIOD / 2);
      end
    end
  end

  initial begin
    #0.31;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // cache-side monitor
  typedef struct {
    longint e0;
    line_addr_t addr;
    lookup_answer_t answer;
    bit hit;
  } pending_lookup_t;

  pending_lookup_t pending_lookups [$];
  bit partial_valid [2];
  line_addr_t partial_addr [2];
  beat_t partial_beat0 [2];
  int unsigned accepted_lines [2];
  int unsigned accepted_to [2][CHANNELS];
  int unsigned lookups_done;
  int unsigned lookup_hits;
  int cache_low_edges = 0;
  int cache_high_edges = 0;
  longint response_hold = 0;
  bit lookup_accepted_last = 1'b0;
  int ready_rise_edges = -1;
  int first_accept_edges [2];

  function automatic void take_beat(int port, bit valid, bit ready, line_addr_t addr,
                                    beat_t data, bit last);
    if (!(valid && ready)) begin
      return;
    end
    if (first_accept_edges[port] < 0 && cache_rst_n) begin
      first_accept_edges[port] = cache_high_edges;
    end
    if (!last) begin
      partial_valid[port] = 1'b1;
      partial_addr[port] = addr;
      partial_beat0[port] = data;
      return;
    end
    if (!partial_valid[port]) begin
      fail($sformatf("port %0d: beat 1 of %h accepted without its beat 0", port, addr));
      return;
    end
    partial_valid[port] = 1'b0;
    void'(model.accept(partial_addr[port], port == PORT_FLUSH, partial_beat0[port], data,
                       cache_edge, $realtime, !cache_rst_n));
    accepted_lines[port]++;
    accepted_to[port][channel_of(partial_addr[port])]++;
  endfunction

  always @(posedge cache_clk) begin
    bit expect_valid;
    bit expect_hit;
    bit expect_last;
    beat_t expect_data;
    cache_edge++;
    model.pace_tick();
    if (!cache_rst_n) begin
      cache_low_edges++;
      cache_high_edges = 0;
    end else begin
      cache_low_edges = 0;
      cache_high_edges++;
    end

    if (reset_done) begin
      // ready in reset
      if ($isunknown({wbd_ready, wbf_ready, lkp_ready})) begin
        fail($sformatf("ready unknown: %b%b%b", wbd_ready, wbf_ready, lkp_ready));
      end
      if (cache_low_edges > CACHE_ASSERT_EDGES && (wbd_ready !== 1'b0 || wbf_ready !== 1'b0 ||
                                                   lkp_ready !== 1'b0)) begin
        fail($sformatf("ready %b%b%b during cache reset", wbd_ready, wbf_ready, lkp_ready));
      end
      if (cache_high_edges > 0 && cache_high_edges <= CACHE_RELEASE_EDGES + 1 &&
          lkp_ready === 1'b1 && ready_rise_edges < 0) begin
        ready_rise_edges = cache_high_edges;
      end

      // intake, flush first so that a demand line of the same edge is the newer copy
      take_beat(PORT_FLUSH, wbf_valid, wbf_ready, wbf_addr, wbf_data, wbf_last);
      take_beat(PORT_DEMAND, wbd_valid, wbd_ready, wbd_addr, wbd_data, wbd_last);
      if (!cache_rst_n) begin
        partial_valid[0] = 1'b0;
        partial_valid[1] = 1'b0;
      end

      // lookup port
      if (cache_rst_n && cache_high_edges > CACHE_RELEASE_EDGES + 1 && !lookup_accepted_last &&
          lkp_ready !== 1'b1) begin
        fail("lkp_ready low while the port is idle");
      end
      if (lookup_accepted_last && lkp_ready !== 1'b0) begin
        fail("lkp_ready high in the cycle after an accepted lookup");
      end
      lookup_accepted_last = lkp_valid && lkp_ready === 1'b1;
      if (lkp_valid && lkp_ready === 1'b1) begin
        if (!cache_rst_n) begin
          response_hold = cache_edge + 8;
        end else begin
          pending_lookup_t request;
          request.e0 = cache_edge;
          request.addr = lkp_addr;
          request.answer = model.lookup(lkp_addr, cache_edge, $realtime);
          request.hit = 1'b0;
          pending_lookups.push_back(request);
          lookups_done++;
        end
      end

      // lookup response, whatever else is in flight
      if (!cache_rst_n) begin
        pending_lookups.delete();
        if (cache_low_edges == 1) begin
          response_hold = cache_edge + 8;
        end
      end
      expect_valid = 1'b0;
      expect_hit = 1'b0;
      expect_last = 1'b0;
      expect_data = '0;
      foreach (pending_lookups[i]) begin
        if (cache_edge == pending_lookups[i].e0 + LOOKUP_ANSWER_EDGE) begin
          expect_valid = 1'b1;
          case (pending_lookups[i].answer.kind)
            LOOKUP_HIT: pending_lookups[i].hit = 1'b1;
            LOOKUP_EITHER: pending_lookups[i].hit = lkp_rsp_hit === 1'b1;
            default: pending_lookups[i].hit = 1'b0;
          endcase
          expect_hit = pending_lookups[i].hit;
          if (lkp_rsp_valid === 1'b1 && lkp_rsp_hit !== pending_lookups[i].hit) begin
            fail($sformatf("lookup of %h at E0 = %0d: hit %b, expected %s of copy %0d",
                           pending_lookups[i].addr, pending_lookups[i].e0, lkp_rsp_hit,
                           pending_lookups[i].answer.kind.name(),
                           pending_lookups[i].answer.serial));
          end
          if (pending_lookups[i].hit) begin
            lookup_hits++;
          end
        end
        if (cache_edge == pending_lookups[i].e0 + LOOKUP_ANSWER_EDGE + 1 &&
            pending_lookups[i].hit) begin
          expect_data = pending_lookups[i].answer.beat0;
        end
        if (cache_edge == pending_lookups[i].e0 + LOOKUP_ANSWER_EDGE + 2 &&
            pending_lookups[i].hit) begin
          expect_data = pending_lookups[i].answer.beat1;
          expect_last = 1'b1;
        end
      end
      while (pending_lookups.size() > 0 &&
             cache_edge >= pending_lookups[0].e0 + LOOKUP_ANSWER_EDGE + 2) begin
        void'(pending_lookups.pop_front());
      end
      if (cache_edge > response_hold) begin
        if (lkp_rsp_valid !== expect_valid) begin
          fail($sformatf("lkp_rsp_valid %b, expected %b", lkp_rsp_valid, expect_valid));
        end
        if (!expect_valid && lkp_rsp_hit !== 1'b0) begin
          fail("lkp_rsp_hit high outside the answer cycle");
        end
        if (lkp_rsp_last !== expect_last) begin
          fail($sformatf("lkp_rsp_last %b, expected %b", lkp_rsp_last, expect_last));
        end
        if (lkp_rsp_data !== expect_data) begin
          fail($sformatf("lkp_rsp_data %h, expected %h", lkp_rsp_data, expect_data));
        end
      end
    end
  end

  // link monitors
  int unsigned link_class_lines [CHANNELS][2];
  int unsigned link_log [CHANNELS][$];
  realtime bank_last_end [CHANNELS][BANKS];
  bit bank_last_valid [CHANNELS][BANKS];
  bit bank_last_live [CHANNELS][BANKS];
  bit busy_line_counts [CHANNELS][BANKS];

  // cache resets, and the latest edge after a fall at which a line held before it ended
  int cache_resets = 0;
  longint cache_fall_edges [$];
  longint held_line_edge = -1;

  for (genvar k = 0; k < CHANNELS; k++) begin : gen_link_monitor
    bit in_line = 1'b0;
    line_addr_t line_addr;
    bit line_class;
    beat_t line_beat0;
    realtime line_start;
    realtime line_idle_seen;
    realtime idle_seen [BANKS];
    int low_edges = 0;
    int bank;

    initial begin
      for (int b = 0; b < BANKS; b++) begin
        idle_seen[b] = 0.0;
      end
    end

    always @(posedge ch_clk[k]) begin
      if (!ch_rst_n[k]) begin
        low_edges++;
      end else begin
        low_edges = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (ch_bank_idle[k][b] === 1'b1) begin
          idle_seen[b] = $realtime;
        end
      end

      if (reset_done) begin
        if (!ch_rst_n[k]) begin
          for (int b = 0; b < BANKS; b++) begin
            bank_last_valid[k][b] = 1'b0;
            busy_line_counts[k][b] = 1'b0;
          end
        end
        if (low_edges > CH_ASSERT_EDGES && ch_valid[k] !== 1'b0) begin
          fail($sformatf("ch%0d_valid high during its channel reset", k));
        end

        if (ch_valid[k] !== 1'b0 && ch_valid[k] !== 1'b1) begin
          fail($sformatf("ch%0d_valid unknown", k));
        end
        if (ch_valid[k] === 1'b1 && !in_line) begin
          bank = bank_of(ch_addr[k]);
          if (ch_first[k] !== 1'b1) begin
            fail($sformatf("ch%0d: a line starts with ch_first = %b", k, ch_first[k]));
          end
          in_line = 1'b1;
          line_addr = ch_addr[k];
          line_class = ch_class[k];
          line_beat0 = ch_data[k];
          line_start = $realtime;
          line_idle_seen = idle_seen[bank];

          // a second line to a bank cannot follow sooner than the pending hold plus the
          // read-pointer synchronizer (2 cycles) and the issue and SRAM reads (3 cycles).
          // Across a cache reset, or after a line that one dropped, only the hold itself is
          // owed, because the scheduler no longer sees that line leave.
          if (bank_last_valid[k][bank] &&
              line_start - bank_last_end[k][bank] <
              (bank_last_live[k][bank] ? PENDING_HOLD + 5 : PENDING_HOLD) * cache_period) begin
            fail($sformatf("ch%0d: line %h to bank %0d starts %0.3f ns after the last line to it",
                           k, line_addr, bank, line_start - bank_last_end[k][bank]));
          end
          if (bank_mode[k] == BANKS_BUSY_AFTER_LINE && busy_from_line[k][bank] &&
              busy_line_counts[k][bank]) begin
            fail($sformatf("ch%0d: line %h to bank %0d, which the controller shows busy", k,
                           line_addr, bank));
          end
        end else if (ch_valid[k] === 1'b1) begin
          line_copy sent;
          string reason;
          bank = bank_of(line_addr);
          in_line = 1'b0;
          if (ch_first[k] !== 1'b0) begin
            fail($sformatf("ch%0d: beat 1 of %h with ch_first = %b", k, line_addr, ch_first[k]));
          end
          if (ch_addr[k] !== line_addr || ch_class[k] !== line_class) begin
            fail($sformatf("ch%0d: beat 1 changes address or class (%h/%b after %h/%b)", k,
                           ch_addr[k], ch_class[k], line_addr, line_class));
          end
          reason = model.link_line(k, line_addr, line_class, line_beat0, ch_data[k], $realtime,
                                   sent);
          if (reason != "") begin
            fail($sformatf("ch%0d: %s", k, reason));
          end
          if (sent != null && sent.accept_time - line_idle_seen > BUSY_MARGIN_CYCLES * CH_PERIOD) begin
            fail($sformatf("ch%0d: line %h to bank %0d left, and the controller has shown the bank busy since %0.3f ns, before the line was accepted at %0.3f ns",
                           k, line_addr, bank, line_idle_seen, sent.accept_time));
          end
          if (sent != null) begin
            link_class_lines[k][line_class]++;
            link_log[k].push_back(sent.serial);
            bank_last_end[k][bank] = $realtime;
            bank_last_valid[k][bank] = 1'b1;
            bank_last_live[k][bank] = !sent.dropped;
            busy_line_counts[k][bank] = !sent.dropped && ch_rst_n[k];
            if (sent.dropped) begin
              note_held_line(sent.accept_edge);
            end
          end
        end else if (in_line && ch_rst_n[k]) begin
          fail($sformatf("ch%0d: line %h torn, no beat 1 in the next cycle", k, line_addr));
          in_line = 1'b0;
        end
        if (!ch_rst_n[k]) begin
          in_line = 1'b0;
        end
      end
    end
  end

  initial begin
    for (int port = 0; port < 2; port++) begin
      partial_valid[port] = 1'b0;
      accepted_lines[port] = 0;
      first_accept_edges[port] = -1;
      for (int k = 0; k < CHANNELS; k++) begin
        accepted_to[port][k] = 0;
      end
    end
    lookups_done = 0;
    lookup_hits = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      link_class_lines[k][0] = 0;
      link_class_lines[k][1] = 0;
      for (int b = 0; b < BANKS; b++) begin
        bank_last_valid[k][b] = 1'b0;
        bank_last_live[k][b] = 1'b0;
        bank_last_end[k][b] = 0.0;
        busy_line_counts[k][b] = 1'b0;
      end
    end
  end

  // register port in reset
  int apb_low_edges = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_edges++;
    end else begin
      apb_low_edges = 0;
    end
    if (reset_done && apb_low_edges > APB_ASSERT_EDGES &&
        (apb_pready !== 1'b0 || apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("register port in reset: pready %b pslverr %b prdata %h", apb_pready,
                     apb_pslverr, apb_prdata));
    end
  end

  // helpers
  task automatic cycles(int count);
    repeat (count) @(posedge cache_clk);
  endtask

  task automatic ch_cycles(int k, int count);
    repeat (count) @(posedge ch_clk[k]);
  endtask

  // a departure is seen at a cache_clk edge that depends on the phase of the two clocks, so a
  // try waits for the cache_clk edge, of the next 16, that follows an edge of ch_clk k most
  // closely
  task automatic align_to_link(int k);
    realtime link_edge;
    realtime best_lag = CH_PERIOD;
    int best = 0;
    @(posedge ch_clk[k]);
    link_edge = $realtime;
    @(posedge cache_clk);
    for (int n = 0; n < 16; n++) begin
      realtime lag = $realtime + n * cache_period - link_edge;
      lag -= CH_PERIOD * $floor(lag / CH_PERIOD);
      if (lag < best_lag) begin
        best_lag = lag;
        best = n;
      end
    end
    cycles(best);
  endtask

  // addr[6:2] feed the bank bits one to one and addr[1:0] no bank bit, so they set the
  // bank and then the channel
  function automatic line_addr_t new_addr(int channel, int bank);
    line_addr_t addr;
    do begin
      bit [63:0] draw = rng.next();
      addr = draw[ADDR_W-1:0];
      addr[6:2] ^= bank_of(addr) ^ 5'(bank);
      addr[1:0] ^= channel_of(addr) ^ 2'(channel);
    end while (used_addr.exists(addr));
    used_addr[addr] = 1'b1;
    return addr;
  endfunction

  function automatic line_addr_t next_addr(int channel);
    int bank = bank_cursor[channel];
    bank_cursor[channel] = (bank + 1) % BANKS;
    return new_addr(channel, bank);
  endfunction

  function automatic void send(int port, line_addr_t addr, int gap_before = 0, int gap_between = 0);
    beat_t beat0 = rng.beat();
    beat_t beat1 = rng.beat();
    data_serial++;

    // an odd multiplier keeps the word unique and sets its upper bits too
    beat0[31:0] = data_serial * 32'h9E37_79B1;
    beat1[31:0] = ~beat0[31:0];
    if (port == PORT_DEMAND) begin
      demand_port.push(addr, beat0, beat1, gap_before, gap_between);
    end else begin
      flush_port.push(addr, beat0, beat1, gap_before, gap_between);
    end
    recent.push_back(addr);
    if (recent.size() > 48) begin
      void'(recent.pop_front());
    end
  endfunction

  function automatic line_addr_t recent_addr();
    if (recent.size() == 0) begin
      return next_addr(0);
    end
    return recent[rng.below(recent.size())];
  endfunction

  task automatic wait_intake_idle(int limit = 20000);
    int waited = 0;
    while (!(demand_port.idle() && flush_port.idle())) begin
      @(posedge cache_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("intake ports still busy after %0d cycles (%0d lines for channel %0d and %0d for channel %0d queued)",
                       limit, demand_port.depth(), demand_port.head_channel(), flush_port.depth(),
                       flush_port.head_channel()));
        return;
      end
    end
  endtask

  task automatic wait_lookups_idle();
    int waited = 0;
    while (!lookup_port.idle()) begin
      @(posedge cache_clk);
      waited++;
      if (waited > 5000) begin
        fail("lookup port still busy");
        return;
      end
    end
    cycles(10);
  endtask

  task automatic look_repeatedly(line_addr_t addr, int count);
    for (int i = 0; i < count; i++) begin
      lookup_port.push(addr);
    end
  endtask

  // wait until a channel has sent a number of lines
  task automatic wait_link_lines(int k, int count, int limit, string what);
    int waited = 0;
    while (model.link_lines[k] < count) begin
      @(posedge ch_clk[k]);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ch%0d: %s (%0d lines of %0d after %0d cycles)", k, what,
                       model.link_lines[k], count, limit));
        return;
      end
    end
  endtask

  task automatic wait_sent(line_addr_t addr, int limit, string what);
    int waited = 0;
    line_copy copy = model.newest(addr);
    while (copy == null || copy.sends == 0) begin
      @(posedge cache_clk);
      copy = model.newest(addr);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: line %h not sent after %0d cycles", what, addr, limit));
        return;
      end
    end
  endtask

  task automatic wait_channel_drained(int k);
    int waited = 0;
    while (model.unsent_on(k) != 0) begin
      cycles(4);
      waited += 4;
      if (waited > 4000) begin
        fail($sformatf("ch%0d still holds %0d lines", k, model.unsent_on(k)));
        return;
      end
    end
  endtask

  // the link keeps the credits it was given, so the channel is emptied first and the spare
  // credits are then spent on lines of its own.
  task automatic close_link(int k);
    int spare;
    wait_intake_idle();
    wait_channel_drained(k);
    credit_mode[k] = CREDIT_WITHHELD;
    ch_cycles(k, 3);
    spare = outstanding[k];
    for (int i = 0; i < spare; i++) begin
      send(PORT_DEMAND, next_addr(k));
    end
    wait_intake_idle();
    wait_channel_drained(k);
    if (outstanding[k] != 0) begin
      fail($sformatf("ch%0d keeps %0d link credits", k, outstanding[k]));
    end
  endtask

  function automatic int link_count(int k, int unsigned serial);
    int count = 0;
    for (int i = 0; i < link_log[k].size(); i++) begin
      if (link_log[k][i] == serial) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int link_position(int k, int unsigned serial);
    for (int i = 0; i < link_log[k].size(); i++) begin
      if (link_log[k][i] == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  // counted from the fall of the first cache reset after the line was accepted
  function automatic void note_held_line(longint accept_edge);
    longint fall = -1;
    foreach (cache_fall_edges[i]) begin
      if (fall < 0 && cache_fall_edges[i] >= accept_edge) begin
        fall = cache_fall_edges[i];
      end
    end
    if (fall < 0 && cache_fall_edges.size() > 0) begin
      fall = cache_fall_edges[$];
    end
    if (fall >= 0 && cache_edge - fall > held_line_edge) begin
      held_line_edge = cache_edge - fall;
    end
  endfunction

  // resets
  task automatic cache_reset(int low_cycles, realtime offset);
    @(posedge cache_clk);
    #(offset);
    cache_rst_n = 1'b0;
    model.cache_reset($realtime);
    cache_resets++;
    cache_fall_edges.push_back(cache_edge);
    for (int k = 0; k < CHANNELS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_last_live[k][b] = 1'b0;
        busy_line_counts[k][b] = 1'b0;
      end
    end
    repeat (low_cycles) @(posedge cache_clk);
    #(offset);
    ready_rise_edges = -1;
    first_accept_edges[0] = -1;
    first_accept_edges[1] = -1;
    cache_rst_n = 1'b1;
  endtask

  task automatic channel_reset(int k, int low_cycles, realtime offset);
    @(posedge ch_clk[k]);
    #(offset);
    ch_rst_n[k] = 1'b0;
    model.channel_reset_start(k, $realtime);
    repeat (low_cycles) @(posedge ch_clk[k]);
    #(offset);
    ch_rst_n[k] = 1'b1;
    model.channel_reset_end(k);
  endtask

  task automatic apb_reset(int low_cycles, realtime offset);
    @(posedge apb_clk);
    #(offset);
    apb_reset_now(low_cycles, offset);
  endtask

  task automatic apb_reset_now(int low_cycles, realtime offset);
    apb_rst_n = 1'b0;
    model.regs.apb_reset();
    repeat (low_cycles) @(posedge apb_clk);
    #(offset);
    apb_rst_n = 1'b1;
    model.regs.push();
  endtask

  // register access
  function automatic bit [11:0] reg_addr(int k, int index);
    return 12'(k * 32 + index * 4);
  endfunction

  // the most wait states seen, -1 for none. A write follows another when it is called at the
  // edge that ended it, so that one idle cycle or none (back to back) lies between them.
  int status_read_waits = -1;
  int write_waits = -1;
  int following_write_waits = -1;
  int chained_write_waits = -1;
  bit last_was_write = 1'b0;

  task automatic reg_write(bit [11:0] paddr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [31:0] rdata;
    bit error;
    int waits;
    bit expect_error = model.regs.write(paddr, data, strb);
    bit follows = last_was_write && $realtime == apb.ended;
    apb.transfer(1'b1, paddr, data, strb, 3'(rng.below(8)), rdata, error, waits);
    if (waits < 0) begin
      fail($sformatf("write of %h got no pready", paddr));
    end else if (error !== expect_error) begin
      fail($sformatf("write of %h: pslverr %b, expected %b", paddr, error, expect_error));
    end
    if (waits >= 0 && !expect_error) begin
      if (follows && apb.chained) begin
        chained_write_waits = waits > chained_write_waits ? waits : chained_write_waits;
      end else if (follows) begin
        following_write_waits = waits > following_write_waits ? waits : following_write_waits;
      end else begin
        write_waits = waits > write_waits ? waits : write_waits;
      end
    end
    last_was_write = waits >= 0 && !expect_error;
  endtask

  function automatic bit [31:0] expected_read(bit [11:0] paddr);
    int k = wbs_reg_model::channel(paddr);
    int index = wbs_reg_model::index(paddr);
    if (!wbs_reg_model::mapped(paddr)) begin
      return 32'h0;
    end
    case (index)
      REG_FLUSH_LINES: return model.sent_count[k][CLASS_FLUSH];
      REG_DEMAND_LINES: return model.sent_count[k][CLASS_DEMAND];
      default: return model.regs.config_value(k, index);
    endcase
  endfunction

  task automatic reg_read(bit [11:0] paddr, output bit [31:0] data, output bit error,
                          output int waits);
    int resets_before = cache_resets;
    bit running = cache_rst_n;
    apb.transfer(1'b0, paddr, 32'h0, 4'h0, 3'(rng.below(8)), data, error, waits);
    if (waits < 0) begin
      fail($sformatf("read of %h got no pready", paddr));
    end
    if (waits >= 0 && !error && running && cache_rst_n && cache_resets == resets_before &&
        wbs_reg_model::mapped(paddr) && !wbs_reg_model::writable(paddr)) begin
      status_read_waits = waits > status_read_waits ? waits : status_read_waits;
    end
    last_was_write = 1'b0;
  endtask

  task automatic reg_check(bit [11:0] paddr, string what = "");
    bit [31:0] data;
    bit error;
    int waits;
    bit [31:0] expect_data = expected_read(paddr);
    bit expect_error = !wbs_reg_model::mapped(paddr);
    reg_read(paddr, data, error, waits);
    if (waits < 0) begin
      return;
    end
    if (error !== expect_error || data !== expect_data) begin
      fail($sformatf("read of %h%s: %h pslverr %b, expected %h pslverr %b", paddr, what, data,
                     error, expect_data, expect_error));
    end
    if (wbs_reg_model::writable(paddr) && waits != 0) begin
      fail($sformatf("read of %h took %0d wait states", paddr, waits));
    end
  endtask

  // a latency report, applied to the model once it has crossed
  task automatic report_latency(int k, bit [15:0] value);
    latency_value[k] = value;
    latency_requests[k]++;
    model.latency_report(k, value);
    ch_cycles(k, 40);
  endtask

  // the four writes back to back, each setup phase right after the access phase before it
  task automatic set_rate_config(int k, bit [15:0] target, bit [7:0] gain, bit [7:0] floor_rate,
                                 bit [7:0] ceil_rate);
    apb.back_to_back = 1'b1;
    reg_write(reg_addr(k, REG_TARGET), 32'(target));
    reg_write(reg_addr(k, REG_GAIN), 32'(gain));
    reg_write(reg_addr(k, REG_FLOOR), 32'(floor_rate));
    reg_write(reg_addr(k, REG_CEIL), 32'(ceil_rate));
    apb.back_to_back = 1'b0;
    cycles(30);
  endtask

  task automatic check_rate(int k, string what);
    reg_check(reg_addr(k, REG_RATE), what);
    reg_check(reg_addr(k, REG_LATENCY), what);
  endtask

  // background traffic
  typedef struct {
    bit on;
    bit [3:0] channels;
    int reuse_percent;
    int gap_percent;
    int max_gap;
    int depth;
  } traffic_t;

  traffic_t traffic [2];
  int lookup_percent = 0;
  int lookup_miss_percent = 10;

  function automatic int pick_channel(bit [3:0] channels);
    int k;
    do begin
      k = rng.below(CHANNELS);
    end while (!channels[k]);
    return k;
  endfunction

  task automatic traffic_process(int port);
    forever begin
      @(posedge cache_clk);
      if (traffic[port].on && cache_rst_n) begin
        int queued = port == PORT_DEMAND ? demand_port.depth() : flush_port.depth();
        while (queued < traffic[port].depth) begin
          line_addr_t addr;
          int gap_before = 0;
          int gap_between = 0;
          if (traffic[port].reuse_percent > 0 && rng.chance(traffic[port].reuse_percent) &&
              recent.size() > 0) begin
            addr = recent_addr();
            if (!traffic[port].channels[channel_of(addr)]) begin
              addr = next_addr(pick_channel(traffic[port].channels));
            end
          end else begin
            addr = next_addr(pick_channel(traffic[port].channels));
          end
          if (rng.chance(traffic[port].gap_percent)) begin
            gap_before = rng.range(0, traffic[port].max_gap);
            gap_between = rng.range(0, traffic[port].max_gap);
          end
          send(port, addr, gap_before, gap_between);
          queued++;
        end
      end
    end
  endtask

  task automatic lookup_process();
    forever begin
      @(posedge cache_clk);
      if (lookup_percent > 0 && lookup_port.idle() && rng.chance(lookup_percent)) begin
        if (rng.chance(lookup_miss_percent)) begin
          bit [63:0] draw = rng.next();
          lookup_port.push(draw[ADDR_W-1:0]);
        end else begin
          lookup_port.push(recent_addr());
        end
      end
    end
  endtask

  function automatic void traffic_set(int port, bit [3:0] channels, int reuse_percent = 0,
                            int gap_percent = 0, int max_gap = 0, int depth = 4);
    traffic[port].on = 1'b1;
    traffic[port].channels = channels;
    traffic[port].reuse_percent = reuse_percent;
    traffic[port].gap_percent = gap_percent;
    traffic[port].max_gap = max_gap;
    traffic[port].depth = depth;
  endfunction

  function automatic void traffic_stop();
    traffic[0].on = 1'b0;
    traffic[1].on = 1'b0;
    lookup_percent = 0;
  endfunction

  function automatic void links_open();
    for (int k = 0; k < CHANNELS; k++) begin
      credit_mode[k] = CREDIT_CONTINUOUS;
      forced_busy[k] = '0;
    end
  endfunction

  // every line leaves, then the stream and the counters are checked
  task automatic quiesce(bit check_counters = 1'b1);
    line_addr_t example;
    int waited = 0;
    string reason;
    traffic_stop();
    links_open();
    wait_intake_idle();
    wait_lookups_idle();
    while (model.unsent(example) != 0) begin
      cycles(10);
      waited += 10;
      if (waited > 20000) begin
        fail($sformatf("%0d lines still unsent, for example %h", model.unsent(example), example));
        return;
      end
    end
    cycles(150);
    reason = model.final_check();
    if (reason != "") begin
      fail(reason);
    end
    if (check_counters) begin
      check_line_counters();
    end
  endtask

  task automatic check_line_counters();
    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = REG_FLUSH_LINES; index <= REG_DEMAND_LINES; index++) begin
        bit [31:0] data;
        bit error;
        int waits;
        bit line_class = index == REG_FLUSH_LINES;
        reg_read(reg_addr(k, index), data, error, waits);
        if (waits < 0) begin
          continue;
        end
        if (error) begin
          fail($sformatf("counter %0d of channel %0d read with pslverr", index, k));
        end else if (model.exact_counts[k] && data != model.sent_count[k][line_class]) begin
          fail($sformatf("channel %0d counts %0d lines of class %0d, %0d were sent", k, data,
                         line_class, model.sent_count[k][line_class]));
        end else if (data > model.sent_count[k][line_class]) begin
          fail($sformatf("channel %0d counts %0d lines of class %0d, at most %0d were sent", k,
                         data, line_class, model.sent_count[k][line_class]));
        end
      end
    end
  endtask

  // with link credits withheld, exactly DESCRIPTORS demand lines must get into channel k. A line
  // to another channel queued behind them leaves, one queued behind one more line does not
  // (it may be accepted, but it cannot pass the line waiting in the skid buffer).
  task automatic audit_intake_credits(int k);
    line_addr_t probe;
    int other = (k + 1) % CHANNELS;
    close_link(k);
    cycles(20);
    for (int i = 0; i < DESCRIPTORS; i++) begin
      send(PORT_DEMAND, next_addr(k));
    end
    probe = next_addr(other);
    send(PORT_DEMAND, probe);
    wait_sent(probe, 400, $sformatf("channel %0d took fewer than %0d lines", k, DESCRIPTORS));
    send(PORT_DEMAND, next_addr(k));
    probe = next_addr(other);
    send(PORT_DEMAND, probe);
    cycles(300);
    if (model.newest(probe) != null && model.newest(probe).sends != 0) begin
      fail($sformatf("channel %0d took more than %0d lines", k, DESCRIPTORS));
    end
    credit_mode[k] = CREDIT_CONTINUOUS;
    wait_intake_idle();
  endtask

  // the same for the flush lines of a channel, which must take exactly FLUSH_CAP of them, as
  // counted by the flush credit returns of their class
  task automatic audit_flush_credits(int k);
    line_addr_t probe;
    int other = (k + 1) % CHANNELS;
    close_link(k);
    cycles(20);
    for (int i = 0; i < FLUSH_CAP; i++) begin
      send(PORT_FLUSH, next_addr(k));
    end
    probe = next_addr(other);
    send(PORT_FLUSH, probe);
    wait_sent(probe, 400, $sformatf("channel %0d took fewer than %0d flush lines", k, FLUSH_CAP));
    send(PORT_FLUSH, next_addr(k));
    probe = next_addr(other);
    send(PORT_FLUSH, probe);
    cycles(300);
    if (model.newest(probe) != null && model.newest(probe).sends != 0) begin
      fail($sformatf("channel %0d took more than %0d flush lines", k, FLUSH_CAP));
    end
    credit_mode[k] = CREDIT_CONTINUOUS;
    wait_intake_idle();
  endtask

  // runs
  task automatic run_workload();
    int unsigned start_count;
    int unsigned start_links;
    int figure;

    for (int k = 0; k < CHANNELS; k++) begin
      credit_window[k] = LINK_CREDIT_MAX;
    end

    // flush rate at the ceiling, where the link limits flush lines and the rate does not
    for (int k = 0; k < CHANNELS; k++) begin
      reg_write(reg_addr(k, REG_FLOOR), 32'(CEIL_RESET));
      report_latency(k, 16'(k));
      check_rate(k, " at the ceiling");
    end

    // both ports on different channels, every bank in turn
    traffic_set(PORT_DEMAND, 4'b0011);
    traffic_set(PORT_FLUSH, 4'b1100);
    lookup_percent = 30;
    cycles(300);
    start_count = accepted_lines[0] + accepted_lines[1];
    cycles(MEASURE_CYCLES);
    figure = int'((accepted_lines[0] + accepted_lines[1] - start_count) * 1000 / MEASURE_CYCLES);
    $display("FIGURE intake_lines_per_kcycle %0d", figure);
    if (figure < INTAKE_GOAL) begin
      fail($sformatf("intake %0d lines per 1000 cycles, goal %0d", figure, INTAKE_GOAL));
    end

    // one saturated link, without lookups taking the read port
    traffic_set(PORT_DEMAND, 4'b0001);
    traffic_set(PORT_FLUSH, 4'b0001);
    lookup_percent = 0;
    cycles(400);
    start_links = model.link_lines[0];
    ch_cycles(0, MEASURE_CYCLES);
    figure = int'((model.link_lines[0] - start_links) * 1000 / MEASURE_CYCLES);
    $display("FIGURE link_lines_per_kcycle %0d", figure);
    if (figure < LINK_GOAL) begin
      fail($sformatf("link %0d lines per 1000 cycles, goal %0d", figure, LINK_GOAL));
    end
    traffic_stop();
    wait_intake_idle();
    check_bank_map();
    quiesce();
  endtask

  // half of the banks held busy per bank bit, in both polarities
  task automatic check_bank_map();
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      line_addr_t waiting [$];
      line_addr_t leaving [$];
      for (int k = 0; k < CHANNELS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          forced_busy[k][b] = b[bit_index] ^ k[0];
        end
      end
      cycles(8);

      for (int k = 0; k < CHANNELS; k++) begin
        for (int i = 0; i < 4; i++) begin
          int bank = rng.below(BANKS);
          int port = (i + k) % 2 ? PORT_FLUSH : PORT_DEMAND;
          bank[bit_index] = ~k[0];
          waiting.push_back(new_addr(k, bank));
          send(port, waiting[$]);
          bank[bit_index] = k[0];
          leaving.push_back(new_addr(k, bank));
          send(port, leaving[$]);
        end
      end
      foreach (leaving[i]) begin
        wait_sent(leaving[i], 600, $sformatf("line to an idle bank, bank bit %0d", bit_index));
      end
      cycles(40);
      foreach (waiting[i]) begin
        if (model.newest(waiting[i]).sends != 0) begin
          fail($sformatf("line %h to busy bank %0d left, bank bit %0d", waiting[i],
                         bank_of(waiting[i]), bit_index));
        end
      end

      for (int k = 0; k < CHANNELS; k++) begin
        forced_busy[k] = '0;
      end
      foreach (waiting[i]) begin
        wait_sent(waiting[i], 600, "line to a released bank");
      end
    end
  endtask

  task automatic run_lookup_races();
    // lookups from the last beat to the commit, both phases, both ports
    for (int trial = 0; trial < 8; trial++) begin
      line_addr_t addr = next_addr(trial % CHANNELS);
      look_repeatedly(addr, 14);
      cycles(1 + trial % 2);
      send(trial % 4 < 2 ? PORT_DEMAND : PORT_FLUSH, addr);
      wait_lookups_idle();
    end

    // no intake credit: the line waits at the top, the others in the FIFO and descriptors
    for (int trial = 0; trial < 2; trial++) begin
      int k = 1 + trial;
      line_addr_t held [$];
      line_addr_t addr;
      close_link(k);
      for (int i = 0; i < DESCRIPTORS; i++) begin
        held.push_back(next_addr(k));
        send(PORT_DEMAND, held[$]);
      end
      wait_intake_idle();
      addr = next_addr(k);
      look_repeatedly(addr, 20);
      cycles(trial);
      send(PORT_FLUSH, addr);
      wait_lookups_idle();
      foreach (held[i]) begin
        lookup_port.push(held[i], i % 3);
      end
      wait_lookups_idle();
      look_repeatedly(addr, 30);
      credit_mode[k] = CREDIT_CONTINUOUS;
      foreach (held[i]) begin
        lookup_port.push(held[i]);
      end
      wait_lookups_idle();
      wait_intake_idle();
    end

    // a same-address rewrite while the old copy sits in the FIFO
    begin
      int k = 2;
      line_addr_t addr = next_addr(k);
      close_link(k);
      for (int i = 0; i < 3; i++) begin
        send(PORT_DEMAND, next_addr(k));
      end
      send(PORT_DEMAND, addr);
      cycles(40);
      look_repeatedly(addr, 40);
      cycles(10);
      send(PORT_FLUSH, addr);
      cycles(40);
      credit_mode[k] = CREDIT_CONTINUOUS;
      wait_lookups_idle();
      look_repeatedly(addr, 10);
      wait_lookups_idle();
    end

    // a newer copy whose beats have a gap
    for (int gap = 4; gap <= 20; gap += 16) begin
      int k = 3;
      line_addr_t addr = next_addr(k);
      close_link(k);
      send(PORT_FLUSH, next_addr(k));
      send(PORT_FLUSH, addr);
      cycles(40);
      look_repeatedly(addr, 30);
      cycles(4);
      send(PORT_DEMAND, addr, 0, gap);
      cycles(50);
      credit_mode[k] = CREDIT_CONTINUOUS;
      wait_lookups_idle();
    end
    quiesce();
  endtask

  task automatic run_merge_issue();
    // merge against issue: the bank turns idle at every offset around a merge
    for (int offset = 0; offset < 14; offset++) begin
      int k = offset % 2;
      int bank = (offset * 9) % BANKS;
      line_addr_t addr = new_addr(k, bank);
      forced_busy[k][bank] = 1'b1;
      send(PORT_DEMAND, addr);
      cycles(20);
      look_repeatedly(addr, 16);
      send(offset % 3 == 0 ? PORT_FLUSH : PORT_DEMAND, addr, 0, offset % 4 == 1 ? 6 : 0);
      cycles(offset);
      forced_busy[k][bank] = 1'b0;
      cycles(30);
      wait_lookups_idle();
    end

    // lookup hits splitting drains
    begin
      line_addr_t burst [$];
      for (int i = 0; i < 16; i++) begin
        burst.push_back(next_addr(2));
        send(i % 2 ? PORT_FLUSH : PORT_DEMAND, burst[$]);
      end
      for (int i = 0; i < 40; i++) begin
        lookup_port.push(burst[rng.below(burst.size())]);
      end
      wait_lookups_idle();
      wait_intake_idle();
    end

    // two oldest lines to one bank, a younger line to another: the younger issues second
    for (int trial = 0; trial < 2; trial++) begin
      int k = 3;
      int bank_a = 3 + 17 * trial;
      int bank_c = 9 + 17 * trial;
      line_addr_t first = new_addr(k, bank_a);
      line_addr_t second = new_addr(k, bank_a);
      line_addr_t third = new_addr(k, bank_c);
      int port = trial == 0 ? PORT_DEMAND : PORT_FLUSH;
      int position [3];
      forced_busy[k][bank_a] = 1'b1;
      forced_busy[k][bank_c] = 1'b1;
      send(port, first);
      send(port, second);
      send(port, third);
      cycles(40);
      forced_busy[k] = '0;
      wait_sent(second, 400, "bank order");
      position[0] = link_position(k, model.newest(first).serial);
      position[1] = link_position(k, model.newest(second).serial);
      position[2] = link_position(k, model.newest(third).serial);
      if (!(position[0] < position[2] && position[2] < position[1])) begin
        fail($sformatf("ch%0d sent the lines in positions %0d %0d %0d, expected the third second",
                       k, position[0], position[1], position[2]));
      end
    end

    // same address on both ports: flush first, demand first, both in one cycle
    for (int trial = 0; trial < 3; trial++) begin
      int k = trial;
      line_addr_t addr = next_addr(k);
      close_link(k);
      for (int i = 0; i < DESCRIPTORS; i++) begin
        send(PORT_DEMAND, next_addr(k));
      end
      wait_intake_idle();
      look_repeatedly(addr, 30);
      case (trial)
        0: begin
          send(PORT_FLUSH, addr);
          cycles(6);
          send(PORT_DEMAND, addr);
        end
        1: begin
          send(PORT_DEMAND, addr);
          cycles(6);
          send(PORT_FLUSH, addr);
        end
        default: begin
          send(PORT_FLUSH, addr);
          send(PORT_DEMAND, addr);
        end
      endcase
      cycles(30);
      credit_mode[k] = CREDIT_CONTINUOUS;
      wait_lookups_idle();
      wait_intake_idle();
    end

    // both ports in one cycle with credits available
    for (int trial = 0; trial < 4; trial++) begin
      line_addr_t addr = next_addr(trial);
      look_repeatedly(addr, 12);
      send(PORT_FLUSH, addr);
      send(PORT_DEMAND, addr);
      wait_lookups_idle();
    end

    // back-to-back lines of one address
    for (int trial = 0; trial < 4; trial++) begin
      line_addr_t addr = next_addr(trial);
      look_repeatedly(addr, 16);
      for (int i = 0; i < 4; i++) begin
        send(trial < 2 ? PORT_DEMAND : (i % 2 ? PORT_FLUSH : PORT_DEMAND), addr);
      end
      wait_lookups_idle();
    end

    check_staged_writes();
    quiesce();
  endtask

  // lines completed on both ports at one edge are granted two cycles apart, so each writes the
  // buffer before the top has seen the commit of the one before, and is then read back by
  // lookups after its commit and by the drain
  task automatic check_staged_writes();
    for (int trial = 0; trial < 4; trial++) begin
      int k = trial;
      line_addr_t staged [$];
      close_link(k);
      for (int i = 0; i < 2 + trial % 2; i++) begin
        staged.push_back(next_addr(k));
      end
      foreach (staged[i]) begin
        send((i + trial / 2) % 2 ? PORT_DEMAND : PORT_FLUSH, staged[i]);
      end
      foreach (staged[i]) begin
        look_repeatedly(staged[i], 2);
      end
      cycles(24);
      wait_lookups_idle();
      for (int pass = 0; pass < 2; pass++) begin
        foreach (staged[i]) begin
          lookup_port.push(staged[i]);
        end
      end
      wait_lookups_idle();
      credit_mode[k] = CREDIT_CONTINUOUS;
      foreach (staged[i]) begin
        wait_sent(staged[i], 400, "staged line");
      end
    end
  endtask

  // fill channel k's crossing: 0 empty, 1 half, 2 full, after a number of lines has passed
  task automatic prepare_fill(int k, int level, int passed);
    for (int i = 0; i < passed; i++) begin
      send(i % 2 ? PORT_FLUSH : PORT_DEMAND, next_addr(k));
    end
    wait_intake_idle();
    cycles(30);
    close_link(k);
    for (int i = 0; i < (level == 0 ? 0 : level == 1 ? 5 : 12); i++) begin
      send(i % 2 ? PORT_FLUSH : PORT_DEMAND, next_addr(k));
    end
    cycles(60);
  endtask

  task automatic run_reset_cache();
    for (int trial = 0; trial < 6; trial++) begin
      int level = trial % 3;
      int low_cycles = trial < 3 ? 5 : 60;
      bit [31:0] data;
      bit error;
      int waits;
      int unsigned lookups_before;
      prepare_fill(0, level, trial * 3);
      traffic_set(PORT_DEMAND, 4'b1110, 20);
      traffic_set(PORT_FLUSH, 4'b1110, 20, 20, 3);
      lookup_percent = 40;
      cycles(80);
      lookup_percent = 0;
      wait_lookups_idle();

      // a register read of the cache side while it is in reset fails
      fork
        begin
          cache_reset(low_cycles, 0.1 + 0.17 * trial);
          lookups_before = lookups_done;
        end
        begin
          @(negedge cache_rst_n);
          cycles(2);
          look_repeatedly(recent_addr(), 2);
        end
        if (low_cycles > 20) begin
          @(negedge cache_rst_n);
          repeat (2) @(posedge apb_clk);
          reg_read(reg_addr(trial % 4, REG_RATE), data, error, waits);
          if (waits >= 0 && (error !== 1'b1 || data !== 32'h0)) begin
            fail($sformatf("RATE read in cache reset: %h pslverr %b", data, error));
          end
        end
      join

      // first cycle after the reset: intake and lookup are already waiting
      cycles(CACHE_RELEASE_EDGES + 2);
      if (ready_rise_edges != CACHE_RELEASE_EDGES) begin
        fail($sformatf("lkp_ready rose %0d edges after the cache reset, expected %0d",
                       ready_rise_edges, CACHE_RELEASE_EDGES));
      end
      if (first_accept_edges[PORT_DEMAND] != CACHE_RELEASE_EDGES) begin
        fail($sformatf("demand port took its first beat %0d edges after the cache reset",
                       first_accept_edges[PORT_DEMAND]));
      end
      if (lookups_done == lookups_before) begin
        fail("no lookup taken after the cache reset");
      end
      credit_mode[0] = CREDIT_CONTINUOUS;

      // the register file sees the end of the reset through its synchronizer
      repeat (4) @(posedge apb_clk);
      reg_check(reg_addr(trial % 4, REG_RATE), " after the cache reset");
      cycles(150);
      traffic_stop();
    end

    check_reset_after_handshake();
    check_snapshot_cut();
    quiesce();
    check_hold_after_departure(1'b1);
    quiesce();
    check_reset_drops_held_line();
    quiesce();
    sweep_report_loss(1'b1, sweep_reports ? SWEEP_EDGES : must_lose_edge(1'b1));
  endtask

  // a line waiting in the link's line register for a credit is dropped by a cache reset, and
  // the next line to its bank, sent after the reset, must not follow it within the hold
  task automatic check_reset_drops_held_line();
    int low_cycles [3] = '{4, 8, 13};
    foreach (low_cycles[i]) begin
      int k = 0;
      int bank = (5 + 13 * i) % BANKS;
      line_addr_t held = new_addr(k, bank);
      line_addr_t after = new_addr(k, bank);
      close_link(k);
      send(PORT_DEMAND, held);
      cycles(100);

      cache_reset(low_cycles[i], 0.1 + 0.3 * i);
      cycles(30);
      send(PORT_DEMAND, after);
      cycles(150);

      credit_mode[k] = CREDIT_CONTINUOUS;
      wait_sent(after, 400, $sformatf("line to bank %0d after a %0d-cycle cache reset", bank,
                                      low_cycles[i]));
      cycles(40);
      if (model.newest(held).sends != 0) begin
        fail($sformatf("ch%0d: line %h held in the line register through a %0d-cycle cache reset left after it",
                       k, held, low_cycles[i]));
      end
      if (model.newest(after).sends != 1) begin
        fail($sformatf("ch%0d: line %h sent %0d times after a cache reset", k, after,
                       model.newest(after).sends));
      end
    end
  endtask

  // a status read whose snapshot is crossing when a cache reset begins may complete either way
  task automatic check_snapshot_cut();
    for (int delay = 0; delay < 48; delay += 3) begin
      int k = (delay / 3) % CHANNELS;
      bit [11:0] paddr = reg_addr(k, REG_RATE);
      bit [31:0] earlier_rate = expected_read(paddr);
      bit [31:0] data;
      bit error;
      int waits;
      fork
        reg_read(paddr, data, error, waits);
        begin
          cycles(delay);
          cache_reset(5, 0.1 + 0.01 * delay);
        end
      join
      if (waits >= 0 && !(error === 1'b1 && data === 32'h0) &&
          !(error === 1'b0 && (data === earlier_rate || data === 32'(RATE_RESET)))) begin
        fail($sformatf("RATE read cut by a cache reset: %h pslverr %b, expected %h or an error",
                       data, error, earlier_rate));
      end
      cycles(CACHE_RELEASE_EDGES + 20);
    end
  endtask

  // a second cache reset at every gap after the first, so that some fall just after the
  // crossing handshake of the first has completed, with lines waiting at the ports
  task automatic check_reset_after_handshake();
    for (int gap = 0; gap < 32; gap++) begin
      wait_intake_idle();
      cache_reset(4, 0.1 + 0.02 * gap);
      cycles(gap);
      fork
        cache_reset(4 + gap % 3, 0.2 + 0.01 * gap);
        begin
          @(negedge cache_rst_n);
          for (int k = 0; k < CHANNELS; k++) begin
            send(PORT_DEMAND, next_addr(k));
            send(PORT_FLUSH, next_addr(k));
          end
        end
      join
      cycles(40);
    end
  endtask

  // a reset just after a line has left, swept over the cycles in which its departure can still
  // be seen, with two more lines to its bank waiting. The first of them issues as soon as the
  // crossing runs again, and the second must still wait for the first one's pending hold.
  task automatic check_hold_after_departure(bit cache_domain);
    for (int trial = 0; trial < 16; trial++) begin
      int k = trial % CHANNELS;
      int delay = trial / CHANNELS;
      int bank = (7 + 11 * trial) % BANKS;
      int count;
      line_addr_t first = new_addr(k, bank);
      line_addr_t waiting [2];
      foreach (waiting[i]) begin
        waiting[i] = new_addr(k, bank);
      end
      close_link(k);
      send(PORT_DEMAND, first);
      if (!cache_domain) begin
        foreach (waiting[i]) begin
          send(PORT_DEMAND, waiting[i]);
        end
      end
      wait_intake_idle();
      cycles(40);

      count = model.link_lines[k];
      credit_grants[k] += 1;
      wait_link_lines(k, count + 1, 200, "single credit before the reset");
      if (cache_domain) begin
        cycles(delay);
        fork
          cache_reset(4, 0.05 + 0.1 * delay);
          begin
            @(negedge cache_rst_n);
            foreach (waiting[i]) begin
              send(PORT_DEMAND, waiting[i]);
            end
          end
        join
      end else begin
        ch_cycles(k, delay);
        channel_reset(k, 4, 0.05 + 0.1 * delay);
      end
      credit_mode[k] = CREDIT_CONTINUOUS;
      wait_intake_idle();
      foreach (waiting[i]) begin
        wait_sent(waiting[i], 600, $sformatf("ch%0d, delay %0d, line to bank %0d after the reset",
                                             k, delay, bank));
      end
    end
  endtask

  task automatic run_reset_channel();
    for (int trial = 0; trial < 9; trial++) begin
      int k = trial % CHANNELS;
      int level = trial % 3;
      int started;
      line_addr_t shadowed = next_addr(k);
      int unsigned old_serial;
      int old_sends;
      prepare_fill(k, level, trial * 2);

      // an issued flush copy superseded by a demand copy before the reset
      send(PORT_FLUSH, shadowed);
      cycles(40);
      old_serial = model.newest(shadowed).serial;
      send(PORT_DEMAND, shadowed);
      traffic_set(PORT_DEMAND, 4'b1111 & ~(4'b1 << k), 20, 20, 3);
      traffic_set(PORT_FLUSH, 4'b1111, 20, 20, 3);
      lookup_percent = 40;
      cycles(60);

      // reset just after a line leaves, so that its departure may not have been seen
      if (level != 0) begin
        int count = model.link_lines[k];
        credit_grants[k] += 1;
        wait_link_lines(k, count + 1, 200, "single credit before the reset");
        #(0.3 * trial);
      end
      old_sends = link_count(k, old_serial);
      channel_reset(k, 4 + trial, 0.05 + 0.13 * trial);

      // one credit in the first cycle after the reset
      started = lines_started[k];
      credit_grants[k] += 1;
      ch_cycles(k, 150);
      if (level != 0 && lines_started[k] != started + 1) begin
        fail($sformatf("ch%0d sent %0d lines for the one credit after its reset", k,
                       lines_started[k] - started));
      end
      credit_mode[k] = CREDIT_CONTINUOUS;
      cycles(100);
      traffic_stop();
      wait_intake_idle();
      wait_sent(shadowed, 2000, "newest copy after the channel reset");
      if (link_count(k, old_serial) != old_sends) begin
        fail($sformatf("ch%0d sent a superseded copy of %h after its reset", k, shadowed));
      end
    end

    // a second reset while the crossing is still clearing after the first
    traffic_set(PORT_DEMAND, 4'b1111, 20, 20, 3);
    traffic_set(PORT_FLUSH, 4'b1111, 20, 20, 3);
    lookup_percent = 30;
    for (int delay = 1; delay <= 16; delay++) begin
      int k = delay % CHANNELS;
      channel_reset(k, 4, 0.3);
      ch_cycles(k, delay);
      channel_reset(k, 4, 0.05 * delay);
      cycles(40);
    end
    quiesce();
    check_channel_reset_in_handshake();
    quiesce();
    check_hold_after_departure(1'b0);
    quiesce();
    check_reverted_copy_dropped();
    quiesce();
    for (int k = 0; k < CHANNELS; k++) begin
      audit_intake_credits(k);
      audit_flush_credits(k);
    end
    quiesce();
    sweep_report_loss(1'b0, sweep_reports ? SWEEP_EDGES : must_lose_edge(1'b0));
  endtask

  // An issued demand copy waits in the crossing FIFO of a closed link, a reset of its channel
  // reverts it, and a newer demand copy of its address is sent 0 to 23 cycles after the reset
  // is asserted. A newer copy whose merge search still finds the old one issued allocates,
  // and when the clear comes between that search and its commit, the old copy is freed at the
  // commit and its demand credit returned. The flush credit count that follows sees a credit
  // returned with the wrong class.
  task automatic check_reverted_copy_dropped();
    for (int try_index = 0; try_index < 16 * CHANNELS; try_index++) begin
      int k = try_index % CHANNELS;
      int offset = try_index / CHANNELS;
      line_addr_t addr = next_addr(k);
      close_link(k);
      send(PORT_DEMAND, addr);
      wait_intake_idle();
      cycles(40);
      fork
        channel_reset(k, 4, 0.05 + 0.07 * (try_index % 8));
        begin
          @(negedge ch_rst_n[k]);
          cycles(offset);
          send(PORT_DEMAND, addr);
        end
      join
      credit_mode[k] = CREDIT_CONTINUOUS;
      wait_intake_idle();
      wait_sent(addr, 600, $sformatf("ch%0d, offset %0d, newer copy after the reset", k, offset));
    end
  endtask

  // a report sampled at edge edge_count after the release of a reset, the channel's own if
  // channel_domain is set, or one that has just ended otherwise
  task automatic report_after_release(int k, int edge_count, bit channel_domain);
    if (channel_domain) begin
      channel_reset(k, 4, 0.1 + 0.037 * edge_count);
    end

    // the controller drives the pulse at the edge after the request
    repeat (edge_count - 2) @(posedge ch_clk[k]);
    @(negedge ch_clk[k]);
    latency_value[k] = 16'(1000 * (k + 1) + edge_count);
    latency_requests[k]++;
  endtask

  // The last ch_clk edge after a release at which a sampled report must be lost, because the
  // crossing's reset handshake (Specification, section Resets) cannot yet have reached RUN
  // when the report arrives. Each synchronizer takes at least one period of its clock, and the
  // cache side takes a report two cycles after its synchronizer, only in RUN. After a channel
  // reset, hack rises at edge 3, the cache side sees it after more than one cycle, enters
  // CLEARED at the next edge and DONE four edges later. The channel side sees creq fall after
  // more than one ch_clk period and drops hack one edge after that. A report sampled at edge e
  // is taken only if the first cache_clk edge after hack falls is not later than edge e, so
  // (e - 3) * CH_PERIOD > 6 * cache_period + 2 * CH_PERIOD. After a cache reset, the cache
  // side leaves reset at its edge 5 (section First cycle after a reset) and enters DONE at edge
  // 9 at the earliest, and edge e is at most e periods after the release, so
  // e * CH_PERIOD > 8 * cache_period + 2 * CH_PERIOD.
  function automatic int must_lose_edge(bit cache_domain);
    if (cache_domain) begin
      return int'($floor((8.0 * cache_period + 2.0 * CH_PERIOD) / CH_PERIOD));
    end
    return 3 + int'($floor((6.0 * cache_period + 2.0 * CH_PERIOD) / CH_PERIOD));
  endfunction

  // one report per reset on every channel, sampled at edge 3 to last_edge after the release
  // and read back from LATENCY. Every report up to must_lose_edge must be lost. The runs sweep
  // to that edge, and +sweep_reports sweeps to SWEEP_EDGES and prints where reports were lost.
  task automatic sweep_report_loss(bit cache_domain, int last_edge);
    int first [CHANNELS];
    int latest [CHANNELS];
    int lost [CHANNELS];
    int must_lose = must_lose_edge(cache_domain);
    for (int k = 0; k < CHANNELS; k++) begin
      reg_write(reg_addr(k, REG_GAIN), 32'h0);
      first[k] = -1;
      latest[k] = -1;
      lost[k] = 0;
    end
    cycles(30);

    for (int edge_count = 3; edge_count <= last_edge; edge_count++) begin
      if (cache_domain) begin
        cache_reset(4, 0.1 + 0.037 * edge_count);
      end
      fork
        report_after_release(0, edge_count, !cache_domain);
        report_after_release(1, edge_count, !cache_domain);
        report_after_release(2, edge_count, !cache_domain);
        report_after_release(3, edge_count, !cache_domain);
      join
      ch_cycles(0, 40);

      for (int k = 0; k < CHANNELS; k++) begin
        bit [31:0] data;
        bit error;
        int waits;
        bit [15:0] value = 16'(1000 * (k + 1) + edge_count);
        reg_read(reg_addr(k, REG_LATENCY), data, error, waits);
        if (data[15:0] == value) begin
          model.latency_report(k, value);
          if (edge_count <= must_lose) begin
            fail($sformatf("ch%0d took a report sampled at ch_clk edge %0d after a %0s reset, before its crossing can run (reports up to edge %0d must be lost)",
                           k, edge_count, cache_domain ? "cache" : "channel", must_lose));
          end
        end else begin
          first[k] = first[k] < 0 ? edge_count : first[k];
          latest[k] = edge_count;
          lost[k]++;
        end
      end
    end

    for (int k = 0; k < CHANNELS; k++) begin
      if (sweep_reports) begin
        $display("SWEEP %0s reset, ch%0d: %0d of %0d reports lost, between ch_clk edges %0d and %0d after the release",
                 cache_domain ? "cache" : "channel", k, lost[k], last_edge - 2, first[k], latest[k]);
      end
      reg_write(reg_addr(k, REG_GAIN), 32'(GAIN_RESET));
    end
  endtask

  // a channel reset at every cycle from the end of a cache reset through the handshake that
  // follows it, with lines written into the FIFO as soon as the cache side runs
  task automatic check_channel_reset_in_handshake();
    for (int offset = 0; offset < 28; offset++) begin
      int k = offset % CHANNELS;
      wait_intake_idle();
      cache_reset(4, 0.15 + 0.01 * offset);
      fork
        begin
          cycles(offset);
          channel_reset(k, 4 + offset % 3, 0.05 + 0.04 * (offset % 7));
        end
        for (int i = 0; i < 3; i++) begin
          send(i % 2 ? PORT_FLUSH : PORT_DEMAND, next_addr(k));
          send(i % 2 ? PORT_DEMAND : PORT_FLUSH, next_addr((k + 1) % CHANNELS));
        end
      join
      cycles(60);
    end
  endtask

  task automatic run_reset_apb();
    traffic_set(PORT_DEMAND, 4'b1111, 20, 20, 3);
    traffic_set(PORT_FLUSH, 4'b1111, 20, 20, 3);
    lookup_percent = 30;
    for (int trial = 0; trial < 4; trial++) begin
      int k = trial;
      bit [31:0] data;
      bit error;
      int waits;
      set_rate_config(k, 16'(300 + trial), 8'h20, 8'h08, 8'hF0);
      report_latency(k, 16'(100 + 10 * trial));
      check_rate(k, " before the register reset");

      // a configuration write cut by the reset
      fork
        begin
          bit [31:0] ignored;
          apb.transfer(1'b1, reg_addr(k, REG_GAIN), 32'h7F, 4'hF, 3'h0, ignored, error, waits);
        end
        apb_reset(4 + trial, 0.7 + trial);
      join

      // setup phase in the first cycle after the reset
      repeat (APB_RELEASE_EDGES - 1) @(posedge apb_clk);
      reg_check(reg_addr(k, REG_TARGET), " in the first cycle after the register reset");
      reg_check(reg_addr(k, REG_GAIN), " after the register reset");
      cycles(40);
      report_latency(k, 16'(500 + trial));
      check_rate(k, " with the configuration pushed after the register reset");
    end

    // the extra write goes first. With the push after its reset, the second try then has
    // the other parity of pushes and writes since power-up, whatever came before.
    check_copies_through_reset(1'b1);
    check_copies_through_reset(1'b0);
    check_cut_write(CUT_ACCESS);
    check_cut_write(CUT_WAIT);
    check_cut_write(CUT_SETUP);
    quiesce();
  endtask

  // a latency report that crosses during a register reset is applied with the programmed
  // working copies, and the push after the reset then clamps the result to the reset bounds
  task automatic check_copies_through_reset(bit extra_write);
    bit [31:0] data;
    bit error;
    int waits;
    int reads = 0;

    // the report with the programmed copies, then the clamp of the push
    bit [7:0] expect_rate = wbs_reg_model::next_rate(
        wbs_reg_model::next_rate(8'd100, 16'd1000, 8'd64, 8'd0, 8'd255, 16'd1010), 16'h0, 8'h0,
        FLOOR_RESET, CEIL_RESET, 16'h0);
    set_rate_config(0, 16'd1000, 8'd64, 8'd0, 8'd255);
    if (extra_write) begin
      reg_write(reg_addr(3, REG_TARGET), expected_read(reg_addr(3, REG_TARGET)));
    end

    // RATE to 100 with a gain of one, from the rate read back
    reg_read(reg_addr(0, REG_RATE), data, error, waits);
    report_latency(0, 16'(900 + int'(data[7:0])));
    do begin
      reg_read(reg_addr(0, REG_RATE), data, error, waits);
      reads++;
    end while (waits >= 0 && data != 32'd100 && reads < 8);
    if (data != 32'd100) begin
      fail($sformatf("RATE of channel 0 reads %0d before the register reset, expected 100", data));
      return;
    end

    fork
      apb_reset(40, APB_PERIOD / 2);
      begin
        @(negedge apb_rst_n);
        repeat (12) @(posedge apb_clk);
        report_latency(0, 16'd1010);
      end
    join
    cycles(400);
    reg_read(reg_addr(0, REG_RATE), data, error, waits);
    if (waits >= 0 && (error !== 1'b0 || data !== 32'(expect_rate))) begin
      fail($sformatf("RATE of channel 0 after a report in a register reset (%0s write): %0d pslverr %b, expected %0d",
                     extra_write ? "with an extra" : "without an extra", data, error,
                     expect_rate));
    end
  endtask

  // a configuration write abandoned by a register reset, in its setup phase, its first access
  // cycle or a wait state, has no effect, so the push after the reset clamps the rate of 200
  // to the reset CEIL
  task automatic check_cut_write(int phase);
    bit [31:0] ignored;
    bit [31:0] rate;
    bit [31:0] ceil_value;
    bit error [2];
    int waits;
    string name = phase == CUT_SETUP ? "setup phase" : phase == CUT_ACCESS ? "access phase" :
                  "wait state";
    reg_write(reg_addr(0, REG_FLOOR), 32'd200);
    reg_write(reg_addr(0, REG_CEIL), 32'd200);
    cycles(30);
    reg_write(reg_addr(0, REG_FLOOR), 32'd0);
    reg_write(reg_addr(0, REG_CEIL), 32'd255);
    cycles(30);
    reg_check(reg_addr(0, REG_RATE), " before the cut write");

    // A write back to back after another waits for that one's push, so pready is still 0 at
    // its first access edge. The setup phase is presented half a cycle before its edge.
    fork
      begin
        if (phase == CUT_WAIT) begin
          apb.back_to_back = 1'b1;
          void'(model.regs.write(reg_addr(0, REG_FLOOR), 32'd0, 4'hF));
          apb.transfer(1'b1, reg_addr(0, REG_FLOOR), 32'd0, 4'hF, 3'h0, ignored, error[0], waits);
        end
        apb.transfer(1'b1, reg_addr(0, REG_CEIL), 32'h50, 4'hF, 3'h0, ignored, error[0], waits);
        apb.back_to_back = 1'b0;
      end
      begin
        if (phase == CUT_SETUP) begin
          @(posedge apb_psel);
          #(APB_PERIOD / 4);
        end else begin
          do begin
            @(posedge apb_clk);
          end while (!(apb_psel === 1'b1 && apb_penable === 1'b0 &&
                       apb_paddr == reg_addr(0, REG_CEIL)));
          if (phase == CUT_WAIT) begin
            @(posedge apb_clk);
          end
          #(APB_PERIOD / 2);
        end
        apb_reset_now(10, APB_PERIOD / 2);
      end
    join
    if (waits != -2) begin
      fail($sformatf("write of CEIL to be cut by a register reset in its %0s completed before the reset",
                     name));
    end
    cycles(400);
    reg_read(reg_addr(0, REG_RATE), rate, error[0], waits);
    reg_read(reg_addr(0, REG_CEIL), ceil_value, error[1], waits);
    if (rate !== 32'(CEIL_RESET) || ceil_value !== 32'(CEIL_RESET) || error[0] || error[1]) begin
      fail($sformatf("write of CEIL = 0x50 cut in its %0s: RATE %0d CEIL %h (pslverr %b%b), expected %0d and %h",
                     name, rate, ceil_value, error[0], error[1], CEIL_RESET, CEIL_RESET));
    end
  endtask

  task automatic run_credits();
    int unsigned flush_start;
    int unsigned demand_start;
    int figure;
    line_addr_t probe;

    // flush rate at its floor
    set_rate_config(0, 16'h0, 8'h1, 8'h1, 8'h1);
    report_latency(0, 16'hFFFF);
    check_rate(0, " at the floor");

    // flush lines alone fill no more than the cap
    close_link(0);
    flush_start = accepted_to[PORT_FLUSH][0];
    traffic_set(PORT_FLUSH, 4'b0001);
    cycles(300);
    if (accepted_to[PORT_FLUSH][0] - flush_start > FLUSH_CAP + SKID_LINES ||
        accepted_to[PORT_FLUSH][0] - flush_start < FLUSH_CAP) begin
      fail($sformatf("channel 0 took %0d flush lines with its link closed, cap %0d",
                     accepted_to[PORT_FLUSH][0] - flush_start, FLUSH_CAP));
    end

    // the reserved descriptors still take demand lines
    for (int i = 0; i < DESCRIPTORS - FLUSH_CAP; i++) begin
      send(PORT_DEMAND, next_addr(0));
    end
    probe = next_addr(1);
    send(PORT_DEMAND, probe);
    wait_sent(probe, 400, "demand line behind the reserved descriptors");

    // demand lines at link speed while the flush port stays busy
    credit_mode[0] = CREDIT_CONTINUOUS;
    traffic_set(PORT_DEMAND, 4'b0001);
    cycles(400);
    demand_start = link_class_lines[0][CLASS_DEMAND];
    flush_start = link_class_lines[0][CLASS_FLUSH];
    ch_cycles(0, MEASURE_CYCLES);
    figure = int'((link_class_lines[0][CLASS_DEMAND] - demand_start) * 1000 / MEASURE_CYCLES);
    $display("FIGURE demand_link_lines_per_kcycle %0d", figure);
    $display("flush lines in the same window %0d", link_class_lines[0][CLASS_FLUSH] - flush_start);
    if (figure < DEMAND_LINK_GOAL) begin
      fail($sformatf("demand lines left at %0d per 1000 cycles behind throttled flush lines", figure));
    end

    // flush lines keep their rate ahead of a saturating demand stream
    set_rate_config(0, 16'h0, 8'h1, FLUSH_SHARE_RATE, FLUSH_SHARE_RATE);
    report_latency(0, 16'hFFFF);
    check_rate(0, " at the flush share rate");
    cycles(400);
    demand_start = link_class_lines[0][CLASS_DEMAND];
    flush_start = link_class_lines[0][CLASS_FLUSH];
    ch_cycles(0, MEASURE_CYCLES);
    begin
      real rate_lines = real'(MEASURE_CYCLES) * CH_PERIOD / cache_period *
                        real'(FLUSH_SHARE_RATE) / real'(TOKEN_LINE);
      int goal = int'((rate_lines - real'(FLUSH_BURST_LINES)) * 1000.0 / real'(MEASURE_CYCLES));
      figure = int'((link_class_lines[0][CLASS_FLUSH] - flush_start) * 1000 / MEASURE_CYCLES);
      $display("FIGURE flush_link_lines_per_kcycle %0d", figure);
      $display("demand lines in the same window %0d",
               link_class_lines[0][CLASS_DEMAND] - demand_start);
      if (figure < goal) begin
        fail($sformatf("flush lines left at %0d per 1000 cycles at rate %h, goal %0d", figure,
                       FLUSH_SHARE_RATE, goal));
      end
    end
    traffic_stop();
    set_rate_config(0, TARGET_RESET, GAIN_RESET, FLOOR_RESET, CEIL_RESET);
    check_last_descriptor();
    quiesce();
  endtask

  // with all but one descriptor held behind a closed link, the last line comes in while one
  // held line leaves, at every offset around that departure, so that the last descriptor is
  // taken at the edge at which another is freed
  task automatic check_last_descriptor();
    for (int k = 0; k < CHANNELS; k++) begin
      close_link(k);
      for (int offset = 0; offset < LAST_LINE_OFFSETS; offset++) begin
        line_addr_t held [$];
        for (int i = 0; i < DESCRIPTORS; i++) begin
          held.push_back(next_addr(k));
        end
        for (int i = 0; i < DESCRIPTORS - 1; i++) begin
          send(PORT_DEMAND, held[i]);
        end
        wait_intake_idle();
        cycles(40);

        // one line leaves as the last comes in
        align_to_link(k);
        credit_grants[k] += 1;
        send(PORT_DEMAND, held[$], offset);
        cycles(40);

        // every line leaves with its own address
        credit_grants[k] += DESCRIPTORS - 1;
        foreach (held[i]) begin
          wait_sent(held[i], 600, $sformatf("ch%0d, offset %0d, line %0d of a full channel", k,
                                            offset, i));
        end
      end
      credit_mode[k] = CREDIT_CONTINUOUS;
    end
  endtask

  task automatic run_bank_pending();
    // a controller that keeps its banks idle, lines to one bank back to back
    begin
      int k = 1;
      line_addr_t same [$];
      for (int i = 0; i < 6; i++) begin
        same.push_back(new_addr(k, 23));
        send(PORT_DEMAND, same[$]);
      end
      wait_sent(same[$], 6 * 80, "lines to one bank behind an idle controller");
    end

    // no link credit for 100 cycles with a second line to the same bank waiting
    begin
      int k = 2;
      line_addr_t first = new_addr(k, 2);
      line_addr_t second = new_addr(k, 2);
      line_addr_t other = new_addr(k, 28);
      close_link(k);
      send(PORT_FLUSH, first);
      send(PORT_FLUSH, second);
      send(PORT_FLUSH, other);
      ch_cycles(k, 110);
      credit_mode[k] = CREDIT_CONTINUOUS;
      wait_sent(second, 400, "second line to one bank");
      if (!(link_position(k, model.newest(first).serial) <
            link_position(k, model.newest(other).serial) &&
            link_position(k, model.newest(other).serial) <
            link_position(k, model.newest(second).serial))) begin
        fail("a line to a pending bank left before a younger line to an idle bank");
      end
    end

    // a controller that drops bank idle after each line
    bank_mode[3] = BANKS_BUSY_AFTER_LINE;
    credit_mode[3] = CREDIT_RANDOM;
    credit_percent[3] = 60;
    for (int i = 0; i < 60; i++) begin
      send(i % 2 ? PORT_FLUSH : PORT_DEMAND, new_addr(3, rng.below(3)));
    end
    lookup_percent = 30;
    wait_intake_idle();
    cycles(300);
    bank_mode[3] = BANKS_IDLE;
    quiesce();
  endtask

  task automatic run_apb_regs();
    bit [31:0] data;
    bit error;
    int waits;

    // reset values and paddr[1:0]
    for (int paddr = 0; paddr < 'h80; paddr += 4) begin
      reg_check(12'(paddr), " at reset");
    end
    reg_check(12'h003, " with paddr[1:0] set");
    reg_check(12'h069, " with paddr[1:0] set");

    // unmapped space answers at once with an error
    for (int i = 0; i < 5; i++) begin
      bit [11:0] unmapped [5] = '{12'h080, 12'h0FC, 12'h100, 12'h7FE, 12'hFFC};
      bit [11:0] paddr = unmapped[i];
      reg_read(paddr, data, error, waits);
      if (error !== 1'b1 || data !== 32'h0 || waits != 0) begin
        fail($sformatf("read of unmapped %h: %h pslverr %b after %0d waits", paddr, data, error,
                       waits));
      end
      reg_write(paddr, 32'hFFFF_FFFF);
    end

    // byte strobes on every configuration register
    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = REG_TARGET; index <= REG_CEIL; index++) begin
        reg_write(reg_addr(k, index), 32'hA5C3_5A3C ^ 32'(k * 'h1111 + index), 4'b0001);
        reg_check(reg_addr(k, index), " after a byte 0 write");
        reg_write(reg_addr(k, index), 32'h1234_5678, 4'b0010);
        reg_check(reg_addr(k, index), " after a byte 1 write");
        reg_write(reg_addr(k, index), 32'hFFFF_FFFF, 4'b1100);
        reg_check(reg_addr(k, index), " after an upper byte write");
      end
    end

    // read-only registers refuse writes
    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = REG_RATE; index <= REG_DEMAND_LINES; index++) begin
        reg_write(reg_addr(k, index), 32'h0000_0055);
        reg_check(reg_addr(k, index), " after a refused write");
      end
    end

    // rate update arithmetic
    begin
      bit [15:0] cases [$] = '{
        16'd200, 16'd16, 16'd0, 16'd255, 16'd100,
        16'd200, 16'd16, 16'd0, 16'd255, 16'd300,
        16'd100, 16'd1, 16'd0, 16'd255, 16'd101,
        16'd100, 16'd1, 16'd0, 16'd255, 16'd165,
        16'hFFFF, 16'hFF, 16'd0, 16'hC0, 16'd0,
        16'd0, 16'hFF, 16'd10, 16'hC0, 16'hFFFF,
        16'd500, 16'd40, 16'h80, 16'h40, 16'd100,
        16'd1000, 16'd3, 16'd0, 16'hFF, 16'd37
      };
      for (int c = 0; c < cases.size() / 5; c++) begin
        int k = c % CHANNELS;
        set_rate_config(k, cases[5*c], 8'(cases[5*c+1]), 8'(cases[5*c+2]), 8'(cases[5*c+3]));
        report_latency(k, cases[5*c+4]);
        check_rate(k, $sformatf(" for rate case %0d", c));
      end
    end

    // line counters
    traffic_set(PORT_DEMAND, 4'b1111, 10);
    traffic_set(PORT_FLUSH, 4'b1111, 10);
    cycles(300);
    quiesce();

    check_scan_freeze();
    quiesce();
  endtask

  // with scan_mode at 1 and scan_clk held, every functional clock of the block stops
  task automatic check_scan_freeze();
    bit [31:0] data;
    bit error;
    int waits;
    int started [CHANNELS];
    bit [11:0] paddr = reg_addr(1, REG_TARGET);
    bit [31:0] expect_data = expected_read(paddr);

    // a line waits for a credit on every link
    for (int k = 0; k < CHANNELS; k++) begin
      close_link(k);
      send(PORT_DEMAND, next_addr(k));
    end
    wait_intake_idle();
    cycles(60);
    for (int k = 0; k < CHANNELS; k++) begin
      started[k] = lines_started[k];
    end

    @(negedge apb_clk);
    scan_mode = 1'b1;
    for (int k = 0; k < CHANNELS; k++) begin
      credit_grants[k] += 1;
    end
    fork
      apb.transfer(1'b0, paddr, 32'h0, 4'h0, 3'h0, data, error, waits);
      begin
        repeat (20) begin
          @(posedge apb_clk);
          if (apb_pready !== 1'b0) begin
            fail("register port answered in scan mode with scan_clk held");
          end
        end
        for (int k = 0; k < CHANNELS; k++) begin
          if (lines_started[k] != started[k]) begin
            fail($sformatf("ch%0d sent a line in scan mode with scan_clk held", k));
          end
        end
        @(negedge apb_clk);
        scan_mode = 1'b0;
      end
    join
    if (waits < 0 || error !== 1'b0 || data !== expect_data) begin
      fail($sformatf("read of %h after scan mode: %h pslverr %b after %0d waits, expected %h",
                     paddr, data, error, waits, expect_data));
    end
    links_open();
  endtask

  task automatic run_random();
    int phases = 10;
    for (int phase = 0; phase < phases; phase++) begin
      int event_kind = rng.below(8);
      traffic_set(PORT_DEMAND, 4'(rng.range(1, 15)), rng.range(0, 40), rng.range(0, 50),
                  rng.range(0, 6), rng.range(1, 6));
      traffic_set(PORT_FLUSH, 4'(rng.range(1, 15)), rng.range(0, 40), rng.range(0, 50),
                  rng.range(0, 6), rng.range(1, 6));
      lookup_percent = rng.range(10, 60);
      for (int k = 0; k < CHANNELS; k++) begin
        credit_mode[k] = rng.chance(20) ? CREDIT_WITHHELD :
                         rng.chance(50) ? CREDIT_RANDOM : CREDIT_CONTINUOUS;
        credit_percent[k] = rng.range(20, 90);
        credit_window[k] = rng.range(1, LINK_CREDIT_MAX);
        bank_mode[k] = rng.chance(50) ? BANKS_BUSY_AFTER_LINE : BANKS_IDLE;
      end
      cycles(rng.range(150, 400));
      case (event_kind)
        0: cache_reset(rng.range(4, 12), 0.05 + 0.001 * rng.below(900));
        1: begin
          int k = rng.below(CHANNELS);
          channel_reset(k, rng.range(4, 12), 0.05 + 0.001 * rng.below(1100));
        end
        2: apb_reset(rng.range(4, 6), 0.1 + 0.01 * rng.below(900));
        3: begin
          int k = rng.below(CHANNELS);
          set_rate_config(k, 16'(rng.below(1000)), 8'(rng.below(256)), 8'(rng.below(64)),
                          8'(rng.range(64, 255)));
          report_latency(k, 16'(rng.below(2000)));
          check_rate(k, " in a random run");
        end
        default: begin
          for (int k = 0; k < CHANNELS; k++) begin
            credit_mode[k] = CREDIT_CONTINUOUS;
          end
        end
      endcase
      cycles(rng.range(100, 300));
    end
    quiesce();
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    $fatal(1, "watchdog");
  end

  // main
  initial begin
    void'($value$plusargs("period_ns=%f", cache_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    sweep_reports = $test$plusargs("sweep_reports");
    rng = new(seed);
    model = new();
    model.cache_period = cache_period;
    model.stale_grace = 20 * cache_period;
    traffic[0].on = 1'b0;
    traffic[1].on = 1'b0;

    // hash examples
    if (channel_of(40'h12_3456_789A) != 2'd1 || bank_of(40'h12_3456_789A) != 5'd7 ||
        channel_of(40'h80_0000_0000) != 2'd2 || bank_of(40'h80_0000_0000) != 5'd17) begin
      fail("the bench's hash functions miss the worked examples");
    end

    fork
      traffic_process(PORT_DEMAND);
      traffic_process(PORT_FLUSH);
      lookup_process();
    join_none

    // every domain in reset with its clock running
    repeat (6) @(posedge apb_clk);
    #0.4;
    ch_rst_n = 4'b1111;
    #0.3;
    cache_rst_n = 1'b1;
    #0.5;
    apb_rst_n = 1'b1;
    reset_done = 1'b1;
    repeat (4) @(posedge apb_clk);
    cycles(20);

    case (test_name)
      "workload": run_workload();
      "lookup_races": run_lookup_races();
      "merge_issue": run_merge_issue();
      "reset_cache": run_reset_cache();
      "reset_channel": run_reset_channel();
      "reset_apb": run_reset_apb();
      "credits": run_credits();
      "bank_pending": run_bank_pending();
      "apb_regs": run_apb_regs();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    for (int k = 0; k < CHANNELS; k++) begin
      errors += controller_errors[k];
    end
    $display("FIGURE cycles %0d", cache_edge);
    $display("register wait states at most: status read %0d, configuration write %0d, one idle cycle after a write %0d, back to back after a write %0d (-1 for none)",
             status_read_waits, write_waits, following_write_waits, chained_write_waits);
    if (held_line_edge >= 0) begin
      $display("latest end of a line held before a cache reset: cache_clk edge %0d after the fall",
               held_line_edge);
    end
    $display("lines %0d accepted, %0d lookups (%0d hits)", model.accepted, lookups_done,
             lookup_hits);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
