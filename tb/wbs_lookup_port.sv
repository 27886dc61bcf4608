`timescale 1ns/1ps

module wbs_lookup_port
  import wbs_ref_model_pkg::*;
(
  input  logic               clk,
  output logic               valid,
  input  logic               ready,
  output logic [ADDR_W-1:0]  addr
);

  line_addr_t queue[$];
  int gaps[$];
  int idle_left;

  initial begin
    valid = 1'b0;
    addr = '0;
    idle_left = 0;
  end

  function automatic void push(line_addr_t line, int gap_before = 0);
    queue.push_back(line);
    gaps.push_back(gap_before);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !valid;
  endfunction

  always @(posedge clk) begin
    if (valid && ready) begin
      void'(queue.pop_front());
      void'(gaps.pop_front());
      if (gaps.size() > 0) begin
        idle_left = gaps[0];
      end
    end

    if (queue.size() == 0) begin
      valid <= 1'b0;
    end else if (idle_left > 0) begin
      idle_left--;
      valid <= 1'b0;
    end else begin
      valid <= 1'b1;
      addr <= queue[0];
    end
  end

endmodule
