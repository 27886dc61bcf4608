module wbs_drain
  import wbs_pkg::*;
(
  input  logic                               cache_clk,
  input  logic                               cache_rst_n,

  input  logic                               lookup_read,
  input  logic [DESC_W-1:0]                  lookup_slot,
  input  logic                               issue,
  input  logic [DESC_W-1:0]                  issue_slot,
  input  logic                               issue_class,
  input  logic [$clog2(BANKS)-1:0]           issue_bank,
  input  logic [DESCRIPTORS-1:0][ADDR_W-1:0] line_addr,
  input  logic [DESCRIPTORS-1:0]             line_class,
  output logic                               queue_room,
  output logic [DESC_W-1:0]                  depart_slot,
  output logic                               depart_class,
  output logic [$clog2(BANKS)-1:0]           depart_bank,

  output logic                               buf_ren,
  output logic [BUF_AW-1:0]                  buf_raddr,
  input  logic [BEAT_W-1:0]                  buf_rdata,

  input  logic                               run,
  input  logic                               clear,
  input  logic                               departed,
  output logic                               wr_valid,
  output logic                               wr_last,
  output logic [BEAT_W-1:0]                  wr_data,
  output logic [ADDR_W-1:0]                  wr_addr,
  output logic                               wr_class
);

  localparam int QUEUE_W = $clog2(FIFO_LINES);

  // issue order queue
  // head is the oldest line not yet departed, next is the next line to read.
  // class and bank are kept beside the index to keep the free path short.
  logic [FIFO_LINES-1:0][DESC_W-1:0]        queue;
  logic [FIFO_LINES-1:0]                    queue_class;
  logic [FIFO_LINES-1:0][$clog2(BANKS)-1:0] queue_bank;
  logic [QUEUE_W:0]                         head;
  logic [QUEUE_W:0]                         next;
  logic [QUEUE_W:0]                         tail;
  logic                                     next_beat;

  assign depart_slot = queue[head[QUEUE_W-1:0]];
  assign depart_class = queue_class[head[QUEUE_W-1:0]];
  assign depart_bank = queue_bank[head[QUEUE_W-1:0]];

  always_ff @(posedge cache_clk) begin
    if (issue) begin
      queue[tail[QUEUE_W-1:0]] <= issue_slot;
      queue_class[tail[QUEUE_W-1:0]] <= issue_class;
      queue_bank[tail[QUEUE_W-1:0]] <= issue_bank;
    end
  end

  // read port arbitration
  // a lookup hit takes the port for two edges. The drain waits and resumes
  // with the beat it would have read.
  logic              lookup_second;
  logic [DESC_W-1:0] lookup_second_slot;
  logic              drain_read;
  logic [DESC_W-1:0] drain_slot;

  assign drain_slot = queue[next[QUEUE_W-1:0]];
  assign drain_read = run && (next != tail) && !lookup_read && !lookup_second;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      lookup_second <= 1'b0;
    end else begin
      lookup_second <= lookup_read;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (lookup_read) begin
      lookup_second_slot <= lookup_slot;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      buf_ren <= 1'b0;
      buf_raddr <= '0;
    end else begin
      buf_ren <= lookup_read || lookup_second || drain_read;
      if (lookup_read) begin
        buf_raddr <= {lookup_slot, 1'b0};
      end else if (lookup_second) begin
        buf_raddr <= {lookup_second_slot, 1'b1};
      end else if (drain_read) begin
        buf_raddr <= {drain_slot, next_beat};
      end
    end
  end

  // queue pointers
  logic [QUEUE_W:0] head_next;
  logic [QUEUE_W:0] tail_next;

  assign head_next = head + (QUEUE_W + 1)'(departed);
  assign tail_next = tail + (QUEUE_W + 1)'(issue);

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n || clear) begin
      head <= '0;
      next <= '0;
      tail <= '0;
      next_beat <= 1'b0;
      queue_room <= 1'b1;
    end else begin
      head <= head_next;
      tail <= tail_next;
      queue_room <= (head_next[QUEUE_W] == tail_next[QUEUE_W])
                 || (head_next[QUEUE_W-1:0] != tail_next[QUEUE_W-1:0]);
      if (drain_read) begin
        next_beat <= !next_beat;
      end
      if (drain_read && next_beat) begin
        next <= next + 1'b1;
      end
    end
  end

  // beats into the crossing FIFO
  // buf_raddr still names the beat at the edge after the read, and the macro
  // output is written at the edge after that.
  logic read_pending;
  logic write_pending;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n || clear) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending <= drain_read;
      write_pending <= read_pending;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (read_pending) begin
      wr_last <= buf_raddr[0];
      wr_addr <= line_addr[buf_raddr[BUF_AW-1:1]];
      wr_class <= line_class[buf_raddr[BUF_AW-1:1]];
    end
  end

  assign wr_valid = write_pending && run;
  assign wr_data = buf_rdata;

endmodule
