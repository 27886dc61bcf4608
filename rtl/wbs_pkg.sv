package wbs_pkg;

  // sizing
  localparam int DESCRIPTORS = 34;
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

  // the bank fold starts at addr[2] to keep the bank independent of the channel
  function automatic logic [4:0] bank_hash(input logic [ADDR_W-1:0] addr);
    logic [ADDR_W+1:0] padded;
    logic [4:0] fold;
    padded = {2'b00, addr};
    fold = '0;
    for (int k = 0; k < (ADDR_W + 3) / 5; k++) begin
      fold = fold ^ padded[5*k+2 +: 5];
    end
    return fold;
  endfunction

endpackage
