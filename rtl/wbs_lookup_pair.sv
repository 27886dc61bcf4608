module wbs_lookup_pair
  import wbs_pkg::*;
#(
  parameter int STAGE_LINES = 3
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [1:0]                              lk_valid,
  input  logic [1:0][STAGE_LINES-1:0]             stage_pick,
  input  logic [1:0][STAGE_LINES-1:0][BEAT_W-1:0] stage_low,
  input  logic [1:0][STAGE_LINES-1:0][BEAT_W-1:0] stage_high,
  input  logic [1:0][BEAT_W-1:0]                  buf_rdata,
  output logic [BEAT_W-1:0]                       near_data
);

  // staged line
  logic [BEAT_W-1:0] snapshot_low;
  logic [BEAT_W-1:0] snapshot_high;

  wbs_snapshot #(
    .LINES (2 * STAGE_LINES)
  ) u_snapshot (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pick      (stage_pick),
    .low       (stage_low),
    .high      (stage_high),
    .snapshot_low  (snapshot_low),
    .snapshot_high (snapshot_high)
  );

  // request pipeline
  // lk_valid is the request register's output to the owning partition, so it
  // names the channel of this pair that the lookup reads
  logic [1:0] channel_e1;
  logic [1:0] channel_e2;
  logic [1:0] channel_e3;
  logic [1:0] channel_e4;
  logic       staged_e2;
  logic       staged_e3;
  logic       staged_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_e1 <= '0;
      channel_e2 <= '0;
      channel_e3 <= '0;
      channel_e4 <= '0;
      staged_e2 <= 1'b0;
      staged_e3 <= 1'b0;
      staged_e4 <= 1'b0;
    end else begin
      channel_e1 <= lk_valid;
      channel_e2 <= channel_e1;
      channel_e3 <= channel_e2;
      channel_e4 <= channel_e3;
      staged_e2 <= |stage_pick;
      staged_e3 <= staged_e2;
      staged_e4 <= staged_e3;
    end
  end

  // e4 data register, beat 0 at e4 and beat 1 at e5
  logic [BEAT_W-1:0] near_next;
  logic              near_clk;

  always_comb begin
    if (|channel_e3) begin
      near_next = staged_e3 ? snapshot_low : buf_rdata[channel_e3[1]];
    end else begin
      near_next = staged_e4 ? snapshot_high : buf_rdata[channel_e4[1]];
    end
  end

  wbs_clock_gate u_near_gate (
    .clk         (clk),
    .enable      ((|channel_e3) | (|channel_e4)),
    .test_enable (scan_en),
    .gclk        (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_data <= near_next;
  end

endmodule
