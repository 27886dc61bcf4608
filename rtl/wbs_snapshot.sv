module wbs_snapshot
  import wbs_pkg::*;
#(
  parameter int LINES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [LINES-1:0]             pick,
  input  logic [LINES-1:0][BEAT_W-1:0] low,
  input  logic [LINES-1:0][BEAT_W-1:0] high,
  output logic [BEAT_W-1:0]            snapshot_low,
  output logic [BEAT_W-1:0]            snapshot_high
);

  // beat 0 of the picked line is copied at the next edge and beat 1 at the one
  // after, which is still before its source can be refilled
  logic [LINES-1:0]  pick_high;
  logic [BEAT_W-1:0] low_next;
  logic [BEAT_W-1:0] high_next;
  logic              low_clk;
  logic              high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_high <= '0;
    end else begin
      pick_high <= pick;
    end
  end

  always_comb begin
    low_next = '0;
    high_next = '0;
    for (int i = 0; i < LINES; i++) begin
      low_next = low_next | ({BEAT_W{pick[i]}} & low[i]);
      high_next = high_next | ({BEAT_W{pick_high[i]}} & high[i]);
    end
  end

  wbs_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (|pick),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  wbs_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (|pick_high),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge low_clk) begin
    snapshot_low <= low_next;
  end

  always_ff @(posedge high_clk) begin
    snapshot_high <= high_next;
  end

endmodule
