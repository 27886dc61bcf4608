module wbs_fifo_reset (
  input  logic cache_clk,
  input  logic cache_rst_n,
  input  logic ch_clk,
  input  logic ch_rst_n,
  output logic run,
  output logic clear,
  output logic ch_reset_seen,
  output logic read_enable,
  output logic read_clear
);

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_REQ,
    STATE_CLEARED,
    STATE_DONE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       creq;
  logic       creq_seen;
  logic       hack;
  logic       hack_seen;
  logic       ch_in_reset;
  logic       hold;

  // channel side state into cache_clk
  wbs_sync u_hack_sync (
    .clk (cache_clk),
    .d   (hack),
    .q   (hack_seen)
  );

  wbs_sync u_ch_reset_sync (
    .clk (cache_clk),
    .d   (ch_in_reset),
    .q   (ch_reset_seen)
  );

  // cache side
  // return to REQ on a channel reset in any state, because the reset also
  // drops hack and only a hack raised after it shows that the channel side
  // has cleared
  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      STATE_RUN: begin
        if (ch_reset_seen) begin
          state_next = STATE_REQ;
        end
      end
      STATE_REQ: begin
        count_next = '0;
        if (hack_seen && !ch_reset_seen) begin
          state_next = STATE_CLEARED;
        end
      end
      STATE_CLEARED: begin
        // stay four cycles, so the cleared pointers have crossed both ways
        // before creq falls
        count_next = count + 2'd1;
        if (ch_reset_seen) begin
          state_next = STATE_REQ;
        end else if (count == 2'd3) begin
          state_next = STATE_DONE;
        end
      end
      STATE_DONE: begin
        // wait for three cycles of hack = 0 in a row, because the two
        // synchronizers can differ by two cycles and a hack dropped by a
        // channel reset must meet ch_reset_seen before it starts RUN
        count_next = count + 2'd1;
        if (ch_reset_seen) begin
          state_next = STATE_REQ;
        end else if (hack_seen) begin
          count_next = '0;
        end else if (count == 2'd2) begin
          state_next = STATE_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      state <= STATE_REQ;
      count <= '0;
      run <= 1'b0;
      creq <= 1'b1;
      clear <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      run <= (state_next == STATE_RUN);
      creq <= (state_next == STATE_REQ) || (state_next == STATE_CLEARED);
      clear <= (state == STATE_REQ) && (state_next == STATE_CLEARED);
    end
  end

  // channel side
  wbs_sync u_creq_sync (
    .clk (ch_clk),
    .d   (creq),
    .q   (creq_seen)
  );

  // hold stops reading from a channel reset until a whole handshake has been
  // seen, so the frozen read pointer is never used before it is cleared
  always_ff @(posedge ch_clk) begin
    ch_in_reset <= !ch_rst_n;
    if (!ch_rst_n) begin
      hack <= 1'b0;
      hold <= 1'b1;
    end else if (creq_seen) begin
      hack <= 1'b1;
      hold <= 1'b1;
    end else if (hack) begin
      hack <= 1'b0;
      hold <= 1'b0;
    end
  end

  assign read_clear = ch_rst_n && creq_seen;
  assign read_enable = ch_rst_n && !creq_seen && !hold;

endmodule
