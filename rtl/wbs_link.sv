module wbs_link
  import wbs_pkg::*;
(
  input  logic              ch_clk,
  input  logic              ch_rst_n,
  input  logic              scan_en,
  input  logic              read_enable,
  input  logic              read_clear,
  input  logic              line_ready,
  input  logic [BEAT_W-1:0] line_beat0,
  input  logic [BEAT_W-1:0] line_beat1,
  input  logic [ADDR_W-1:0] line_addr,
  input  logic              line_class,
  output logic              load,
  output logic              sent,
  output logic              ch_valid,
  output logic              ch_first,
  output logic              ch_class,
  output logic [ADDR_W-1:0] ch_addr,
  output logic [BEAT_W-1:0] ch_data,
  input  logic              ch_credit
);

  localparam int CREDIT_COUNT_W = $clog2(LINK_CREDIT_MAX + 1);

  logic                      held_full;
  logic                      held_counted;
  logic [BEAT_W-1:0]         held_beat0;
  logic [BEAT_W-1:0]         held_beat1;
  logic [ADDR_W-1:0]         held_addr;
  logic                      held_class;
  logic                      held_clk;
  logic                      second_beat;
  logic                      wire_counted;
  logic                      start;
  logic                      send;
  logic                      data_clk;
  logic                      credit_in;
  logic [CREDIT_COUNT_W-1:0] credits;

  assign start = ch_rst_n && held_full && !second_beat && (credits != '0) && !read_clear;
  assign send = start || (ch_rst_n && second_beat);
  assign load = read_enable && line_ready && (!held_full || second_beat);

  // count a line at the edge that samples its beat 1, and only out of reset,
  // because a controller in reset drops it. a line sent after a clear leaves
  // the sent pointer alone.
  assign sent = ch_rst_n && ch_valid && !ch_first && wire_counted;

  // line register
  // A line that has not started when the FIFO clear arrives is dropped, since
  // the cache side has already forgotten its bank and would not wait for it.
  wbs_clock_gate u_held_gate (
    .clk         (ch_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_beat0 <= line_beat0;
    held_beat1 <= line_beat1;
    held_addr <= line_addr;
    held_class <= line_class;
  end

  always_ff @(posedge ch_clk) begin
    if (!ch_rst_n) begin
      held_full <= 1'b0;
      held_counted <= 1'b0;
    end else if (load) begin
      held_full <= 1'b1;
      held_counted <= 1'b1;
    end else begin
      if (second_beat || read_clear) begin
        held_full <= 1'b0;
      end
      if (read_clear) begin
        held_counted <= 1'b0;
      end
    end
  end

  // output register
  wbs_clock_gate u_data_gate (
    .clk         (ch_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ch_data <= second_beat ? held_beat1 : held_beat0;
  end

  always_ff @(posedge ch_clk) begin
    if (start) begin
      ch_addr <= held_addr;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (!ch_rst_n) begin
      second_beat <= 1'b0;
      wire_counted <= 1'b0;
      ch_valid <= 1'b0;
      ch_first <= 1'b0;
      ch_class <= 1'b0;
    end else begin
      second_beat <= start;
      ch_valid <= start || second_beat;
      if (start) begin
        wire_counted <= held_counted;
        ch_first <= 1'b1;
        ch_class <= held_class;
      end else begin
        if (read_clear) begin
          wire_counted <= 1'b0;
        end
        if (second_beat) begin
          ch_first <= 1'b0;
        end
      end
    end
  end

  // credits
  always_ff @(posedge ch_clk) begin
    if (!ch_rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= ch_credit;
      credits <= credits + CREDIT_COUNT_W'(credit_in) - CREDIT_COUNT_W'(start);
    end
  end

endmodule
