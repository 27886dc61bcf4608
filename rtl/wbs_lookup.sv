module wbs_lookup
  import wbs_pkg::*;
#(
  parameter int STAGE_LINES = 3
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  input  logic                                             lkp_valid,
  output logic                                             lkp_ready,
  input  logic [ADDR_W-1:0]                                lkp_addr,
  output logic                                             lkp_rsp_valid,
  output logic                                             lkp_rsp_hit,
  output logic [BEAT_W-1:0]                                lkp_rsp_data,
  output logic                                             lkp_rsp_last,

  output logic [CHANNELS-1:0]                              lk_valid,
  output logic [ADDR_W-1:0]                                lk_addr,
  input  logic [CHANNELS-1:0]                              lk_hit,

  input  logic [3:0]                                       skid_complete,
  input  logic [3:0][ADDR_W-1:0]                           skid_addr,
  input  logic [3:0][BEAT_W-1:0]                           skid_low,
  input  logic [3:0][BEAT_W-1:0]                           skid_high,
  input  logic [3:0][3:0]                                  skid_newer,
  input  logic [CHANNELS-1:0][STAGE_LINES-1:0]             stage_complete,
  input  logic [CHANNELS-1:0][STAGE_LINES-1:0][ADDR_W-1:0] stage_addr,
  output logic [CHANNELS-1:0][STAGE_LINES-1:0]             stage_pick,
  input  logic [1:0][BEAT_W-1:0]                           pair_data
);

  // e0 request register
  logic       accept;
  logic       valid_e0;
  logic       pair_e0;
  logic [1:0] lkp_channel;

  assign accept = lkp_valid & lkp_ready;
  assign lkp_channel = channel_hash(lkp_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready <= 1'b0;
      valid_e0 <= 1'b0;
      lk_valid <= '0;
    end else begin
      lkp_ready <= !accept;
      valid_e0 <= accept;
      for (int c = 0; c < CHANNELS; c++) begin
        lk_valid[c] <= accept & (lkp_channel == c[1:0]);
      end
    end
  end

  // loaded whenever ready, to keep lkp_valid off the enable of these flops
  always_ff @(posedge clk) begin
    if (lkp_ready) begin
      lk_addr <= lkp_addr;
      pair_e0 <= lkp_channel[1];
    end
  end

  // compare with the lines held at the top
  // a complete skid line is newer than any staged line of its address, and
  // staging holds at most one line of an address
  logic [3:0]                           skid_match;
  logic [3:0]                           skid_pick_next;
  logic [CHANNELS-1:0][STAGE_LINES-1:0] stage_pick_next;
  logic [3:0]                           skid_pick;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      skid_match[i] = skid_complete[i] & (skid_addr[i] == lk_addr);
    end
    for (int i = 0; i < 4; i++) begin
      skid_pick_next[i] = valid_e0 & skid_match[i] & !(|(skid_match & skid_newer[i]));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < STAGE_LINES; e++) begin
        stage_pick_next[c][e] = valid_e0 & stage_complete[c][e] & (stage_addr[c][e] == lk_addr) & !(|skid_match);
      end
    end
  end

  // the staging picks go to the buffer pairs, which copy the line themselves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_pick <= '0;
      stage_pick <= '0;
    end else begin
      skid_pick <= skid_pick_next;
      stage_pick <= stage_pick_next;
    end
  end

  // request pipeline
  logic                      valid_e1;
  logic                      valid_e2;
  logic                      valid_e3;
  logic                      valid_e4;
  logic                      valid_e5;
  logic                      valid_e6;
  logic                      pair_e1;
  logic                      pair_e2;
  logic                      pair_e3;
  logic                      pair_e4;
  logic                      pair_e5;
  logic                      top_e2;
  logic                      top_e3;
  logic                      skid_e2;
  logic                      skid_e3;
  logic                      skid_e4;
  logic                      skid_e5;
  logic [CHANNELS-1:0]       lk_hit_e3;
  logic                      hit_e4;
  logic                      hit_e5;
  logic                      hit_e6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      top_e2 <= 1'b0;
      top_e3 <= 1'b0;
      skid_e2 <= 1'b0;
      skid_e3 <= 1'b0;
      skid_e4 <= 1'b0;
      skid_e5 <= 1'b0;
      lk_hit_e3 <= '0;
      hit_e4 <= 1'b0;
      hit_e5 <= 1'b0;
      hit_e6 <= 1'b0;
    end else begin
      valid_e1 <= valid_e0;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
      top_e2 <= (|skid_pick) | (|stage_pick);
      top_e3 <= top_e2;
      skid_e2 <= |skid_pick;
      skid_e3 <= skid_e2;
      skid_e4 <= skid_e3;
      skid_e5 <= skid_e4;
      lk_hit_e3 <= lk_hit;
      hit_e4 <= valid_e3 & (top_e3 | (|lk_hit_e3));
      hit_e5 <= hit_e4;
      hit_e6 <= hit_e5;
    end
  end

  always_ff @(posedge clk) begin
    pair_e1 <= pair_e0;
    pair_e2 <= pair_e1;
    pair_e3 <= pair_e2;
    pair_e4 <= pair_e3;
    pair_e5 <= pair_e4;
  end

  // skid line copy
  logic [BEAT_W-1:0] skid_snapshot_low;
  logic [BEAT_W-1:0] skid_snapshot_high;

  wbs_snapshot #(
    .LINES (4)
  ) u_skid_snapshot (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pick      (skid_pick),
    .low       (skid_low),
    .high      (skid_high),
    .snapshot_low  (skid_snapshot_low),
    .snapshot_high (skid_snapshot_high)
  );

  // skid data register, in step with the pairs' e4 registers
  logic [BEAT_W-1:0] skid_data;
  logic              skid_data_clk;

  wbs_clock_gate u_skid_data_gate (
    .clk         (clk),
    .enable      (skid_e3 | skid_e4),
    .test_enable (scan_en),
    .gclk        (skid_data_clk)
  );

  always_ff @(posedge skid_data_clk) begin
    skid_data <= skid_e3 ? skid_snapshot_low : skid_snapshot_high;
  end

  // e5 data register near the pins, beat 0 at e5 and beat 1 at e6
  logic [BEAT_W-1:0] pin_data;
  logic [BEAT_W-1:0] pin_next;
  logic              pin_pair;
  logic              pin_clk;

  assign pin_pair = valid_e4 ? pair_e4 : pair_e5;

  always_comb begin
    if (skid_e4 | skid_e5) begin
      pin_next = skid_data;
    end else begin
      pin_next = pair_data[pin_pair];
    end
  end

  wbs_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (valid_e4 | valid_e5),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= pin_next;
  end

  // response registers
  // the data register is cleared through its gate, which stays open during
  // reset and for one cycle after each beat
  logic beat_load;
  logic beat_shown;
  logic response_clk;

  assign beat_load = (valid_e5 & hit_e5) | (valid_e6 & hit_e6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_rsp_valid <= 1'b0;
      lkp_rsp_hit <= 1'b0;
      lkp_rsp_last <= 1'b0;
      beat_shown <= 1'b0;
    end else begin
      lkp_rsp_valid <= valid_e4;
      lkp_rsp_hit <= valid_e4 & hit_e4;
      lkp_rsp_last <= valid_e6 & hit_e6;
      beat_shown <= beat_load;
    end
  end

  wbs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (beat_load | beat_shown | !rst_n),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    lkp_rsp_data <= (beat_load & rst_n) ? pin_data : '0;
  end

endmodule
