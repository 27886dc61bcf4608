package wbs_pkg;

  // sizing
  localparam int DESCRIPTORS = 32;
  localparam int DESC_W = $clog2(DESCRIPTORS);
  localparam int BUF_AW = (DESCRIPTORS > 32) ? 7 : 6;
  localparam int DEMAND_RESERVE = 12;
  localparam int FLUSH_CAP = DESCRIPTORS - DEMAND_RESERVE;
  localparam int CREDIT_W = $clog2(DESCRIPTORS + 1);

  // crossing FIFO and link
  localparam int FIFO_BEATS = 16;
  localparam int FIFO_LINES = FIFO_BEATS / 2;
  localparam int PENDING_HOLD = 16;
  localparam int LINK_CREDIT_MAX = 32;

  // widths
  localparam int CHANNELS = 4;
  localparam int BANKS = 32;
  localparam int ADDR_W = 40;
  localparam int BEAT_W = 256;
  localparam int LATENCY_W = 16;
  localparam int RATE_W = 8;
  localparam int SCAN_CHAINS = 16;

  localparam bit CLASS_DEMAND = 1'b0;
  localparam bit CLASS_FLUSH = 1'b1;

  function automatic logic [1:0] channel_hash(input logic [ADDR_W-1:0] addr);
    logic [1:0] fold;
    fold = '0;
    for (int k = 0; k < ADDR_W / 2; k++) begin
      fold = fold ^ addr[2*k +: 2];
    end
    return fold;
  endfunction

  // fields of five bits from addr[2] are rotated by their number and odd fields
  // feed two bank bits, because a plain fold ties the bank parity to the channel
  function automatic logic [4:0] bank_hash(input logic [ADDR_W-1:0] addr);
    logic [4:0] fold;
    int field;
    int position;
    fold = '0;
    for (int i = 2; i < ADDR_W; i++) begin
      field = (i - 2) / 5;
      position = (i - 2) % 5;
      fold[(position + field) % 5] = fold[(position + field) % 5] ^ addr[i];
      if (field % 2 == 1) begin
        fold[(position + field + 1) % 5] = fold[(position + field + 1) % 5] ^ addr[i];
      end
    end
    return fold;
  endfunction

endpackage
