module wbs_cross_fifo
  import wbs_pkg::*;
(
  input  logic              cache_clk,
  input  logic              cache_rst_n,
  input  logic              ch_clk,
  input  logic              scan_en,
  input  logic              run,
  input  logic              clear,
  input  logic              wr_valid,
  input  logic              wr_last,
  input  logic [BEAT_W-1:0] wr_data,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic              wr_class,
  input  logic              reserve,
  output logic              line_room,
  output logic              departed,
  input  logic              read_clear,
  input  logic              load,
  input  logic              sent,
  output logic              line_ready,
  output logic [BEAT_W-1:0] line_beat0,
  output logic [BEAT_W-1:0] line_beat1,
  output logic [ADDR_W-1:0] line_addr,
  output logic              line_class
);

  localparam int WORD_AW = $clog2(FIFO_BEATS);
  localparam int LINE_AW = $clog2(FIFO_LINES);
  localparam int WR_PTR_W = WORD_AW + 1;
  localparam int LINE_PTR_W = LINE_AW + 1;
  localparam int HELD_W = $clog2(FIFO_LINES + 1);

  logic [FIFO_BEATS-1:0][BEAT_W-1:0] beat_store;
  logic [FIFO_LINES-1:0][ADDR_W-1:0] addr_store;
  logic [FIFO_LINES-1:0]             class_store;
  logic [FIFO_BEATS-1:0]             word_write;
  logic [FIFO_BEATS-1:0]             word_clk;

  logic [WR_PTR_W-1:0]   wr_ptr;
  logic [WR_PTR_W-1:0]   wr_next;
  logic [LINE_PTR_W-1:0] wr_gray;
  logic [LINE_PTR_W-1:0] wr_gray_seen;
  logic [LINE_PTR_W-1:0] wr_lines_seen;
  logic                  write;
  logic [LINE_PTR_W-1:0] sent_gray_seen;
  logic [LINE_PTR_W-1:0] sent_seen;
  logic [LINE_PTR_W-1:0] departed_count;
  logic                  departing;
  logic                  reserving;
  logic [HELD_W-1:0]     lines_held;
  logic [HELD_W-1:0]     lines_held_next;

  logic [LINE_PTR_W-1:0] load_ptr;
  logic [LINE_PTR_W-1:0] sent_ptr;
  logic [LINE_PTR_W-1:0] sent_ptr_next;
  logic [LINE_PTR_W-1:0] sent_gray;

  // storage, one gated word per beat
  assign write = run && wr_valid;

  for (genvar word = 0; word < FIFO_BEATS; word++) begin : g_word
    assign word_write[word] = write && (wr_ptr[WORD_AW-1:1] == LINE_AW'(word / 2)) && (wr_last == 1'(word % 2));

    wbs_clock_gate u_word_gate (
      .clk         (cache_clk),
      .enable      (word_write[word]),
      .test_enable (scan_en),
      .gclk        (word_clk[word])
    );

    logic [BEAT_W-1:0] stored;

    always_ff @(posedge word_clk[word]) begin
      stored <= wr_data;
    end

    assign beat_store[word] = stored;
  end

  // address and class go with beat 0
  for (genvar line = 0; line < FIFO_LINES; line++) begin : g_line
    logic [ADDR_W-1:0] stored_addr;
    logic              stored_class;

    always_ff @(posedge word_clk[2 * line]) begin
      stored_addr <= wr_addr;
      stored_class <= wr_class;
    end

    assign addr_store[line] = stored_addr;
    assign class_store[line] = stored_class;
  end

  // write pointer, frozen outside RUN and cleared by the handshake
  // only whole lines cross, so the Gray count is of lines, not beats
  assign wr_next = wr_ptr + 1'b1;

  always_ff @(posedge cache_clk) begin
    if (clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr <= wr_next;
      wr_gray <= wr_next[WR_PTR_W-1:1] ^ (wr_next[WR_PTR_W-1:1] >> 1);
    end
  end

  wbs_sync #(.WIDTH(LINE_PTR_W)) u_sent_gray_sync (
    .clk (cache_clk),
    .d   (sent_gray),
    .q   (sent_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < LINE_PTR_W; bit_index++) begin
      sent_seen[bit_index] = ^(sent_gray_seen >> bit_index);
    end
  end

  // departures and room
  assign departing = run && (sent_seen != departed_count);
  assign reserving = run && reserve;
  assign lines_held_next = lines_held + HELD_W'(reserving) - HELD_W'(departing);

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n || clear) begin
      departed_count <= '0;
      lines_held <= '0;
      line_room <= 1'b0;
      departed <= 1'b0;
    end else begin
      departed_count <= departed_count + LINE_PTR_W'(departing);
      lines_held <= lines_held_next;
      line_room <= (lines_held_next < HELD_W'(FIFO_LINES));
      departed <= departing;
    end
  end

  // channel side pointers
  wbs_sync #(.WIDTH(LINE_PTR_W)) u_wr_gray_sync (
    .clk (ch_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  // complete lines written
  always_comb begin
    for (int bit_index = 0; bit_index < LINE_PTR_W; bit_index++) begin
      wr_lines_seen[bit_index] = ^(wr_gray_seen >> bit_index);
    end
  end

  assign line_ready = (wr_lines_seen != load_ptr);
  assign sent_ptr_next = sent_ptr + 1'b1;

  always_ff @(posedge ch_clk) begin
    if (read_clear) begin
      load_ptr <= '0;
      sent_ptr <= '0;
      sent_gray <= '0;
    end else begin
      if (load) begin
        load_ptr <= load_ptr + 1'b1;
      end
      if (sent) begin
        sent_ptr <= sent_ptr_next;
        sent_gray <= sent_ptr_next ^ (sent_ptr_next >> 1);
      end
    end
  end

  // read port
  assign line_beat0 = beat_store[{load_ptr[LINE_AW-1:0], 1'b0}];
  assign line_beat1 = beat_store[{load_ptr[LINE_AW-1:0], 1'b1}];
  assign line_addr = addr_store[load_ptr[LINE_AW-1:0]];
  assign line_class = class_store[load_ptr[LINE_AW-1:0]];

endmodule
