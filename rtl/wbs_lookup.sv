module wbs_lookup
  import wbs_pkg::*;
#(
  parameter int STAGE_LINES = 3
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  input  logic                                               lkp_valid,
  output logic                                               lkp_ready,
  input  logic [ADDR_W-1:0]                                  lkp_addr,
  output logic                                               lkp_rsp_valid,
  output logic                                               lkp_rsp_hit,
  output logic [BEAT_W-1:0]                                  lkp_rsp_data,
  output logic                                               lkp_rsp_last,

  output logic [CHANNELS-1:0]                                lk_valid,
  output logic [ADDR_W-1:0]                                  lk_addr,
  input  logic [CHANNELS-1:0]                                lk_hit,

  input  logic [3:0]                                         skid_complete,
  input  logic [3:0][ADDR_W-1:0]                             skid_addr,
  input  logic [3:0][2*BEAT_W-1:0]                           skid_line,
  input  logic [3:0][3:0]                                    skid_newer,
  input  logic [CHANNELS-1:0][STAGE_LINES-1:0]               stage_valid,
  input  logic [CHANNELS-1:0][STAGE_LINES-1:0][ADDR_W-1:0]   stage_addr,
  input  logic [CHANNELS-1:0][STAGE_LINES-1:0][2*BEAT_W-1:0] stage_line,
  input  logic [CHANNELS-1:0][BEAT_W-1:0]                    buf_rdata
);

  // e0 request register
  logic       accept;
  logic       valid_e1;
  logic [1:0] channel_e0;
  logic       valid_e0;

  assign accept = lkp_valid & lkp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready <= 1'b0;
      valid_e0 <= 1'b0;
      lk_valid <= '0;
    end else begin
      lkp_ready <= !accept;
      valid_e0 <= accept;
      for (int c = 0; c < CHANNELS; c++) begin
        lk_valid[c] <= accept & (channel_hash(lkp_addr) == c[1:0]);
      end
    end
  end

  // loaded whenever ready, to keep lkp_valid off the enable of these flops
  always_ff @(posedge clk) begin
    if (lkp_ready) begin
      lk_addr <= lkp_addr;
      channel_e0 <= channel_hash(lkp_addr);
    end
  end

  // compare with the lines held at the top
  // a complete skid line is newer than any staged line of its address, and
  // staging holds at most one line of an address
  logic [3:0]                      skid_match;
  logic [3:0]                      skid_pick;
  logic [CHANNELS-1:0][STAGE_LINES-1:0] stage_pick;
  logic                            top_match;
  logic [2*BEAT_W-1:0]             snapshot_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      skid_match[i] = skid_complete[i] & (skid_addr[i] == lk_addr);
    end
    for (int i = 0; i < 4; i++) begin
      skid_pick[i] = skid_match[i] & !(|(skid_match & skid_newer[i]));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < STAGE_LINES; e++) begin
        stage_pick[c][e] = stage_valid[c][e] & (stage_addr[c][e] == lk_addr) & !(|skid_match);
      end
    end
    top_match = (|skid_match) | (|stage_pick);
    snapshot_next = '0;
    for (int i = 0; i < 4; i++) begin
      snapshot_next = snapshot_next | ({2*BEAT_W{skid_pick[i]}} & skid_line[i]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < STAGE_LINES; e++) begin
        snapshot_next = snapshot_next | ({2*BEAT_W{stage_pick[c][e]}} & stage_line[c][e]);
      end
    end
  end

  // request pipeline
  logic       valid_e2;
  logic       valid_e3;
  logic       valid_e4;
  logic       valid_e5;
  logic       valid_e6;
  logic [1:0] channel_e1;
  logic [1:0] channel_e2;
  logic       top_e1;
  logic       top_e2;
  logic       hit_e4;
  logic       hit_e5;
  logic       hit_e6;
  logic [CHANNELS-1:0] lk_hit_e3;
  logic [1:0] data_channel;
  logic       data_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      top_e1 <= 1'b0;
      top_e2 <= 1'b0;
      data_top <= 1'b0;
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
      top_e1 <= valid_e0 & top_match;
      top_e2 <= top_e1;
      if (valid_e2) begin
        data_top <= top_e2;
      end
      lk_hit_e3 <= lk_hit;
      hit_e4 <= valid_e3 & (data_top | (|lk_hit_e3));
      hit_e5 <= hit_e4;
      hit_e6 <= hit_e5;
    end
  end

  always_ff @(posedge clk) begin
    channel_e1 <= channel_e0;
    channel_e2 <= channel_e1;
    if (valid_e2) begin
      data_channel <= channel_e2;
    end
  end

  // snapshots
  // a second copy holds a match until its beat 1 is taken, because the next
  // request reloads the first copy two cycles after it was loaded
  logic [2*BEAT_W-1:0] snapshot;
  logic [2*BEAT_W-1:0] snapshot_held;
  logic                snapshot_clk;
  logic                snapshot_held_clk;

  wbs_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (valid_e0),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_next;
  end

  wbs_clock_gate u_snapshot_held_gate (
    .clk         (clk),
    .enable      (valid_e2 & top_e2),
    .test_enable (scan_en),
    .gclk        (snapshot_held_clk)
  );

  always_ff @(posedge snapshot_held_clk) begin
    snapshot_held <= snapshot;
  end

  // data near the buffers
  // beat 0 is taken at e4 and beat 1 at e5, selected by the e0 hash and not by the hit
  logic [BEAT_W-1:0] near_data;
  logic [BEAT_W-1:0] near_next;
  logic              near_clk;

  always_comb begin
    if (data_top) begin
      near_next = valid_e4 ? snapshot_held[2*BEAT_W-1:BEAT_W] : snapshot_held[BEAT_W-1:0];
    end else begin
      near_next = buf_rdata[data_channel];
    end
  end

  wbs_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (valid_e3 | valid_e4),
    .test_enable (scan_en),
    .gclk        (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_data <= near_next;
  end

  // data near the pins
  logic [BEAT_W-1:0] pin_data;
  logic              pin_clk;

  wbs_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (valid_e4 | valid_e5),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= near_data;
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
