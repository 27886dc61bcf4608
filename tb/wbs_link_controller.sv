`timescale 1ns/1ps

module wbs_link_controller
  import wbs_ref_model_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        seed,

  input  logic               ch_valid,
  input  logic               ch_first,
  input  logic [ADDR_W-1:0]  ch_addr,
  output logic               ch_credit,
  output logic [BANKS-1:0]   ch_bank_idle,
  output logic [15:0]        ch_rd_latency,
  output logic               ch_rd_latency_valid,

  input  int                 credit_mode,
  input  int                 credit_percent,
  input  int                 credit_grants,
  input  int                 credit_window,
  input  int                 start_edges,
  input  int                 bank_mode,
  input  logic [BANKS-1:0]   forced_busy,
  input  int                 latency_requests,
  input  logic [15:0]        latency_value,

  output logic [BANKS-1:0]   busy_from_line,
  output int                 outstanding,
  output int                 lines_started,
  output int                 errors
);

  localparam int CREDIT_CONTINUOUS = 0;
  localparam int CREDIT_WITHHELD = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int BANKS_IDLE = 0;
  localparam int BANKS_BUSY_AFTER_LINE = 1;

  bench_random random;
  int granted;
  int latency_served;
  int release_left;
  bit in_line;
  bit [4:0] line_bank;
  int drop_in[BANKS];
  int busy_left[BANKS];
  int max_errors;

  initial begin
    ch_credit = 1'b0;
    ch_bank_idle = '1;
    ch_rd_latency = '0;
    ch_rd_latency_valid = 1'b0;
    busy_from_line = '0;
    outstanding = 0;
    lines_started = 0;
    errors = 0;
    granted = 0;
    latency_served = 0;
    release_left = 0;
    in_line = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      drop_in[b] = 0;
      busy_left[b] = 0;
    end
    max_errors = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL channel %0d at %0.3f ns: %s", CHANNEL, $realtime, reason);
    errors++;
    if (errors >= max_errors) begin
      $fatal(1, "channel %0d: %s", CHANNEL, reason);
    end
  endfunction

  always @(posedge clk) begin
    if (random == null) begin
      random = new(seed + 64'(CHANNEL) * 64'h1000_0001);
    end
    if (!rst_n) begin
      ch_credit <= 1'b0;
      ch_rd_latency_valid <= 1'b0;
      outstanding = 0;
      in_line = 1'b0;
      // the first credit is driven so that it is sampled at edge start_edges after the release
      release_left = start_edges > 2 ? start_edges - 2 : 0;
      granted = credit_grants;
      latency_served = latency_requests;
      busy_from_line <= '0;
      for (int b = 0; b < BANKS; b++) begin
        drop_in[b] = 0;
        busy_left[b] = 0;
      end
      ch_bank_idle <= ~forced_busy;
    end else begin
      // line start takes a credit counted at an earlier edge
      if (ch_valid && ch_first) begin
        if (outstanding == 0) begin
          fail($sformatf("line %h started without a link credit", ch_addr));
        end else begin
          outstanding--;
        end
        lines_started++;
        in_line = 1'b1;
        line_bank = bank_of(ch_addr);
      end else if (ch_valid && in_line) begin
        in_line = 1'b0;
        if (bank_mode == BANKS_BUSY_AFTER_LINE) begin
          drop_in[line_bank] = random.range(1, BANK_BUSY_DEADLINE);
        end
      end
      if (ch_credit) begin
        outstanding++;
      end

      // bank idle per the controller contract
      for (int b = 0; b < BANKS; b++) begin
        if (drop_in[b] > 0) begin
          drop_in[b]--;
          if (drop_in[b] == 0) begin
            busy_left[b] = random.range(8, 40);
          end
        end else if (busy_left[b] > 0) begin
          busy_left[b]--;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        busy_from_line[b] <= busy_left[b] > 0;
        ch_bank_idle[b] <= !(busy_left[b] > 0 || forced_busy[b]);
      end

      // credits
      if (release_left > 0) begin
        release_left--;
        ch_credit <= 1'b0;
      end else if (outstanding >= credit_window || outstanding >= LINK_CREDIT_MAX) begin
        ch_credit <= 1'b0;
      end else begin
        case (credit_mode)
          CREDIT_CONTINUOUS: ch_credit <= 1'b1;
          CREDIT_RANDOM: ch_credit <= random.chance(credit_percent);
          default: ch_credit <= 1'b0;
        endcase
        if (credit_mode == CREDIT_WITHHELD && granted < credit_grants) begin
          ch_credit <= 1'b1;
          granted++;
        end
      end
      if (credit_mode != CREDIT_WITHHELD) begin
        granted = credit_grants;
      end

      // read-latency report
      ch_rd_latency_valid <= 1'b0;
      if (latency_served != latency_requests) begin
        latency_served = latency_requests;
        ch_rd_latency <= latency_value;
        ch_rd_latency_valid <= 1'b1;
      end
    end
  end

endmodule
