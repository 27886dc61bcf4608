module wbs_skid
  import wbs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   valid,
  output logic                   ready,
  input  logic [ADDR_W-1:0]      addr,
  input  logic [BEAT_W-1:0]      data,
  input  logic                   last,
  input  logic                   grant,
  output logic                   head,
  output logic                   moving,
  output logic [1:0]             complete,
  output logic [1:0]             completing,
  output logic [1:0][ADDR_W-1:0] slot_addr,
  output logic [1:0][1:0]        slot_channel,
  output logic [1:0][BEAT_W-1:0] slot_low,
  output logic [1:0][BEAT_W-1:0] slot_high,
  output logic [BEAT_W-1:0]      beat
);

  logic       tail;
  logic       accept;
  logic [1:0] filled;
  logic [1:0] load_low;
  logic [1:0] load_high;
  logic [1:0] emptying;
  logic [1:0] complete_next;

  assign accept = valid & ready;

  // slot selects
  // a beat 1 without its beat 0, as after a cache reset in mid-line, is taken and dropped
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load_low[s] = accept & !last & (tail == s[0]);
      load_high[s] = accept & last & (tail == s[0]) & filled[s];
      emptying[s] = moving & (head == s[0]);
    end
  end

  assign completing = load_high;
  assign complete_next = (complete | load_high) & ~emptying;

  // pointers and slot state
  // a granted line sends beat 0 in its grant cycle and beat 1 in the next, and
  // its slot is freed only after beat 1, so that lookup still finds it here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      moving <= 1'b0;
      filled <= '0;
      complete <= '0;
      ready <= 1'b0;
    end else begin
      filled <= (filled | load_low) & ~load_high;
      head <= head ^ moving;
      tail <= tail ^ (|load_high);
      moving <= grant;
      complete <= complete_next;
      ready <= !(&complete_next);
    end
  end

  // line storage
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic              low_clk;
    logic              high_clk;
    logic [ADDR_W-1:0] addr_q;
    logic [1:0]        channel_q;
    logic [BEAT_W-1:0] low_q;
    logic [BEAT_W-1:0] high_q;

    wbs_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (load_low[s]),
      .test_enable (scan_en),
      .gclk        (low_clk)
    );

    wbs_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (load_high[s]),
      .test_enable (scan_en),
      .gclk        (high_clk)
    );

    always_ff @(posedge low_clk) begin
      addr_q <= addr;
      channel_q <= channel_hash(addr);
      low_q <= data;
    end

    always_ff @(posedge high_clk) begin
      high_q <= data;
    end

    assign slot_addr[s] = addr_q;
    assign slot_channel[s] = channel_q;
    assign slot_low[s] = low_q;
    assign slot_high[s] = high_q;
  end

  // beat bus to the staging
  always_comb begin
    if (moving) begin
      beat = slot_high[head];
    end else begin
      beat = slot_low[head];
    end
  end

endmodule
