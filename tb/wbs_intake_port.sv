`timescale 1ns/1ps

module wbs_intake_port
  import wbs_ref_model_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               valid,
  input  logic               ready,
  output logic [ADDR_W-1:0]  addr,
  output logic [BEAT_W-1:0]  data,
  output logic               last
);

  typedef struct {
    line_addr_t addr;
    beat_t beat0;
    beat_t beat1;
    int gap_before;
    int gap_between;
  } queued_line_t;

  queued_line_t queue[$];
  int beat;
  int idle_left;
  bit started;

  initial begin
    valid = 1'b0;
    addr = '0;
    data = '0;
    last = 1'b0;
    beat = 0;
    idle_left = 0;
    started = 1'b0;
  end

  function automatic void push(line_addr_t line, beat_t beat0, beat_t beat1, int gap_before = 0,
                     int gap_between = 0);
    queued_line_t entry;
    entry.addr = line;
    entry.beat0 = beat0;
    entry.beat1 = beat1;
    entry.gap_before = gap_before;
    entry.gap_between = gap_between;
    queue.push_back(entry);
  endfunction

  function automatic int depth();
    return queue.size();
  endfunction

  function automatic int head_channel();
    return queue.size() == 0 ? -1 : int'(channel_of(queue[0].addr));
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !valid;
  endfunction

  always @(posedge clk) begin
    // transfer at this edge
    if (valid && ready) begin
      if (beat == 1) begin
        void'(queue.pop_front());
        beat = 0;
        started = 1'b0;
      end else begin
        beat = 1;
        idle_left = queue[0].gap_between;
      end
    end

    // a line cut by the reset starts again from beat 0
    if (!rst_n && beat == 1) begin
      beat = 0;
      started = 1'b0;
    end

    // gap before beat 0
    if (queue.size() > 0 && beat == 0 && !started) begin
      idle_left = queue[0].gap_before;
      started = 1'b1;
    end

    if (queue.size() == 0) begin
      valid <= 1'b0;
      last <= 1'b0;
    end else if (idle_left > 0) begin
      idle_left--;
      valid <= 1'b0;
    end else begin
      valid <= 1'b1;
      addr <= queue[0].addr;
      data <= beat == 1 ? queue[0].beat1 : queue[0].beat0;
      last <= beat == 1;
    end
  end

endmodule
