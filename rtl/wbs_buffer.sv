module wbs_buffer
  import wbs_pkg::*;
#(
  parameter int STAGE_LINES = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               push,
  input  logic                               push_flush,
  input  logic [1:0][BEAT_W-1:0]             beat,

  input  logic                               buf_wen,
  input  logic [BUF_AW-1:0]                  buf_waddr,
  input  logic                               buf_ren,
  input  logic [BUF_AW-1:0]                  buf_raddr,
  output logic [BEAT_W-1:0]                  buf_rdata,

  output logic [STAGE_LINES-1:0][BEAT_W-1:0] stage_low,
  output logic [STAGE_LINES-1:0][BEAT_W-1:0] stage_high
);

  logic [STAGE_LINES-1:0] tail;
  logic [STAGE_LINES-1:0] fill_entry;
  logic                   fill_high;
  logic                   fill_flush;
  logic                   write_low;
  logic                   write_high;
  logic [STAGE_LINES-1:0] write_entry;

  // line order
  // the partition writes beat 0 at the falling edge after the second edge from
  // the push and beat 1 a cycle later, and the write register follows that
  // count without looking at buf_waddr
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= STAGE_LINES'(1);
      fill_high <= 1'b0;
      write_low <= 1'b0;
      write_high <= 1'b0;
      write_entry <= STAGE_LINES'(1);
    end else begin
      if (push) begin
        tail <= {tail[STAGE_LINES-2:0], tail[STAGE_LINES-1]};
      end
      fill_high <= push;
      write_low <= fill_high;
      write_high <= write_low;
      if (write_high) begin
        write_entry <= {write_entry[STAGE_LINES-2:0], write_entry[STAGE_LINES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= tail;
    fill_flush <= push_flush;
  end

  // staging entries
  logic [BEAT_W-1:0] arriving;

  assign arriving = (fill_high ? fill_flush : push_flush) ? beat[1] : beat[0];

  for (genvar e = 0; e < STAGE_LINES; e++) begin : g_entry
    logic              low_clk;
    logic              high_clk;
    logic [BEAT_W-1:0] low_q;
    logic [BEAT_W-1:0] high_q;

    wbs_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (push & tail[e]),
      .test_enable (scan_en),
      .gclk        (low_clk)
    );

    wbs_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (fill_high & fill_entry[e]),
      .test_enable (scan_en),
      .gclk        (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= arriving;
    end

    always_ff @(posedge high_clk) begin
      high_q <= arriving;
    end

    assign stage_low[e] = low_q;
    assign stage_high[e] = high_q;
  end

  // write data register beside the macros
  logic [BEAT_W-1:0] write_next;
  logic [BEAT_W-1:0] write_beat;
  logic              write_clk;

  always_comb begin
    write_next = '0;
    for (int e = 0; e < STAGE_LINES; e++) begin
      write_next = write_next | ({BEAT_W{write_entry[e]}} & (write_high ? stage_high[e] : stage_low[e]));
    end
  end

  wbs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_low | write_high),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_beat <= write_next;
  end

  // macros
  wbs_sram u_sram0 (
    .clk   (clk),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (write_beat[63:0]),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[63:0])
  );

  wbs_sram u_sram1 (
    .clk   (clk),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (write_beat[127:64]),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[127:64])
  );

  wbs_sram u_sram2 (
    .clk   (clk),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (write_beat[191:128]),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[191:128])
  );

  wbs_sram u_sram3 (
    .clk   (clk),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (write_beat[255:192]),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[255:192])
  );

endmodule
