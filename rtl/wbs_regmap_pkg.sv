package wbs_regmap_pkg;

  // register index, paddr[4:2]
  localparam logic [2:0] REG_TARGET = 3'd0;
  localparam logic [2:0] REG_GAIN = 3'd1;
  localparam logic [2:0] REG_FLOOR = 3'd2;
  localparam logic [2:0] REG_CEIL = 3'd3;
  localparam logic [2:0] REG_RATE = 3'd4;
  localparam logic [2:0] REG_LATENCY = 3'd5;
  localparam logic [2:0] REG_FLUSH_LINES = 3'd6;
  localparam logic [2:0] REG_DEMAND_LINES = 3'd7;

  // reset values
  localparam logic [15:0] TARGET_RESET = 16'h00C8;
  localparam logic [7:0] GAIN_RESET = 8'h10;
  localparam logic [7:0] FLOOR_RESET = 8'h20;
  localparam logic [7:0] CEIL_RESET = 8'hC0;
  localparam logic [7:0] RATE_RESET = 8'h20;

endpackage
