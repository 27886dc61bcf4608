module wbs_buffer
  import wbs_pkg::*;
#(
  parameter int STAGE_LINES = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 push,
  input  logic                                 push_flush,
  input  logic [1:0][ADDR_W-1:0]               head_addr,
  input  logic [1:0][2*BEAT_W-1:0]             head_line,
  input  logic                                 commit,

  input  logic                                 buf_wen,
  input  logic [BUF_AW-1:0]                    buf_waddr,
  input  logic                                 buf_ren,
  input  logic [BUF_AW-1:0]                    buf_raddr,
  output logic [BEAT_W-1:0]                    buf_rdata,

  output logic [STAGE_LINES-1:0]               stage_valid,
  output logic [STAGE_LINES-1:0][ADDR_W-1:0]   stage_addr,
  output logic [STAGE_LINES-1:0][2*BEAT_W-1:0] stage_line
);

  logic [STAGE_LINES-1:0] tail;
  logic [STAGE_LINES-1:0] head;
  logic [STAGE_LINES-1:0] write_entry;
  logic                   written;

  assign written = buf_wen & buf_waddr[0];

  // staging order, one-hot rings
  // the entry being written is tracked apart from the head, because the next
  // line's beat 0 is written while the head still waits for its commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= STAGE_LINES'(1);
      head <= STAGE_LINES'(1);
      write_entry <= STAGE_LINES'(1);
      stage_valid <= '0;
    end else begin
      if (push) begin
        tail <= {tail[STAGE_LINES-2:0], tail[STAGE_LINES-1]};
      end
      if (commit) begin
        head <= {head[STAGE_LINES-2:0], head[STAGE_LINES-1]};
      end
      if (written) begin
        write_entry <= {write_entry[STAGE_LINES-2:0], write_entry[STAGE_LINES-1]};
      end
      stage_valid <= (stage_valid | (tail & {STAGE_LINES{push}})) & ~(head & {STAGE_LINES{commit}});
    end
  end

  // staging entries
  for (genvar e = 0; e < STAGE_LINES; e++) begin : g_entry
    logic                entry_clk;
    logic [ADDR_W-1:0]   addr_q;
    logic [2*BEAT_W-1:0] line_q;

    wbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & tail[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= head_addr[push_flush];
      line_q <= head_line[push_flush];
    end

    assign stage_addr[e] = addr_q;
    assign stage_line[e] = line_q;
  end

  // write data
  logic [2*BEAT_W-1:0] write_line;
  logic [BEAT_W-1:0]   write_beat;

  always_comb begin
    write_line = '0;
    for (int e = 0; e < STAGE_LINES; e++) begin
      write_line = write_line | ({2*BEAT_W{write_entry[e]}} & stage_line[e]);
    end
  end

  assign write_beat = buf_waddr[0] ? write_line[2*BEAT_W-1:BEAT_W] : write_line[BEAT_W-1:0];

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
