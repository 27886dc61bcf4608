module wbs_status_cross
  import wbs_pkg::*;
(
  input  logic                 cache_clk,
  input  logic                 cache_rst_n,
  input  logic                 ch_clk,
  input  logic                 ch_rst_n,
  input  logic                 run,
  input  logic                 ch_reset_seen,
  output logic [BANKS-1:0]     bank_idle,
  output logic                 latency_valid,
  output logic [LATENCY_W-1:0] latency,
  input  logic [BANKS-1:0]     ch_bank_idle,
  input  logic [LATENCY_W-1:0] ch_rd_latency,
  input  logic                 ch_rd_latency_valid
);

  logic [BANKS-1:0]     idle_port;
  logic [LATENCY_W-1:0] report_hold;
  logic                 report_toggle;
  logic                 report_ack_seen;
  logic                 report_busy;
  logic                 request_seen;
  logic                 request_delayed;
  logic                 request_late;
  logic                 request_taken;
  logic                 report_take;

  // channel side port registers
  assign report_busy = (report_toggle != report_ack_seen);

  always_ff @(posedge ch_clk) begin
    if (!ch_rst_n) begin
      idle_port <= '0;
      report_toggle <= 1'b0;
    end else begin
      idle_port <= ch_bank_idle;
      if (ch_rd_latency_valid && !report_busy) begin
        report_toggle <= !report_toggle;
      end
    end
  end

  // no reset on the held report, because a channel reset can come while the
  // cache side takes it and would turn it into a zero
  always_ff @(posedge ch_clk) begin
    if (ch_rst_n && ch_rd_latency_valid && !report_busy) begin
      report_hold <= ch_rd_latency;
    end
  end

  // bank idle levels
  wbs_sync #(.WIDTH(BANKS)) u_bank_idle_sync (
    .clk (cache_clk),
    .d   (idle_port),
    .q   (bank_idle)
  );

  // latency report handshake
  wbs_sync u_latency_req_sync (
    .clk (cache_clk),
    .d   (report_toggle),
    .q   (request_seen)
  );

  // delay the request two more cycles before it is taken, so that a toggle
  // moved by a channel reset arrives after ch_reset_seen and is dropped
  always_ff @(posedge cache_clk) begin
    request_delayed <= request_seen;
    request_late <= request_delayed;
    request_taken <= request_late;
  end

  assign report_take = run && !ch_reset_seen && (request_late != request_taken);

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      latency_valid <= 1'b0;
      latency <= '0;
    end else begin
      latency_valid <= report_take;
      if (report_take) begin
        latency <= report_hold;
      end
    end
  end

  wbs_sync u_latency_ack_sync (
    .clk (ch_clk),
    .d   (request_taken),
    .q   (report_ack_seen)
  );

endmodule
