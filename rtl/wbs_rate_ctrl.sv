module wbs_rate_ctrl
  import wbs_pkg::*;
  import wbs_regmap_pkg::*;
(
  input  logic                               cache_clk,
  input  logic                               cache_rst_n,
  input  logic [CHANNELS-1:0]                latency_valid,
  input  logic [CHANNELS-1:0][LATENCY_W-1:0] latency,
  input  logic [CHANNELS-1:0]                sent_flush,
  input  logic [CHANNELS-1:0]                sent_demand,
  output logic [CHANNELS-1:0][RATE_W-1:0]    rate,
  input  logic                               config_toggle,
  input  logic [CHANNELS-1:0][LATENCY_W-1:0] target,
  input  logic [CHANNELS-1:0][7:0]           gain,
  input  logic [CHANNELS-1:0][RATE_W-1:0]    floor,
  input  logic [CHANNELS-1:0][RATE_W-1:0]    ceil,
  output logic                               config_ack,
  output logic                               config_stale,
  input  logic                               snapshot_toggle,
  input  logic [1:0]                         snapshot_channel,
  input  logic [1:0]                         snapshot_register,
  output logic                               snapshot_ack,
  output logic [31:0]                        snapshot_value,
  output logic                               snapshot_error
);

  logic config_request;
  logic config_load;
  logic [CHANNELS-1:0][LATENCY_W-1:0] work_target;
  logic [CHANNELS-1:0][7:0] work_gain;
  logic [CHANNELS-1:0][RATE_W-1:0] work_floor;
  logic [CHANNELS-1:0][RATE_W-1:0] work_ceil;
  logic [CHANNELS-1:0][LATENCY_W-1:0] last_latency;
  logic [CHANNELS-1:0] report_pending;
  logic [CHANNELS-1:0] flush_sent;
  logic [CHANNELS-1:0] demand_sent;
  logic [CHANNELS-1:0][31:0] flush_lines;
  logic [CHANNELS-1:0][31:0] demand_lines;
  logic [1:0] visit;
  logic [CHANNELS-1:0] visit_hot;
  logic visit_report;
  logic [LATENCY_W-1:0] visit_latency;
  logic [LATENCY_W-1:0] visit_target;
  logic [7:0] visit_gain;
  logic take;
  logic take_valid;
  logic [1:0] take_channel;
  logic signed [16:0] take_error;
  logic [7:0] take_gain;
  logic product_valid;
  logic [1:0] product_channel;
  logic signed [21:0] product_low;
  logic signed [21:0] product_high;
  logic signed [25:0] scaled_sum;
  logic sum_valid;
  logic [1:0] sum_channel;
  logic signed [19:0] sum_rate;
  logic [RATE_W-1:0] floor_value;
  logic [RATE_W-1:0] ceil_value;
  logic above_ceil;
  logic below_floor;
  logic [RATE_W-1:0] clamped_rate;
  logic snapshot_request;
  logic snapshot_take;
  logic [31:0] snapshot_source;

  // configuration from apb_clk
  // The acknowledge follows the request even in reset, so a cache reset never
  // stalls the register file. The values pushed meanwhile are dropped.
  wbs_sync u_config_request_sync (
    .clk (cache_clk),
    .d   (config_toggle),
    .q   (config_request)
  );

  always_ff @(posedge cache_clk) begin
    config_ack <= config_request;
  end

  assign config_load = config_request ^ config_ack;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      config_stale <= 1'b1;
      work_target <= {CHANNELS{TARGET_RESET}};
      work_gain <= {CHANNELS{GAIN_RESET}};
      work_floor <= {CHANNELS{FLOOR_RESET}};
      work_ceil <= {CHANNELS{CEIL_RESET}};
    end else if (config_load) begin
      config_stale <= 1'b0;
      work_target <= target;
      work_gain <= gain;
      work_floor <= floor;
      work_ceil <= ceil;
    end
  end

  // latency reports, latest wins
  // a report is used in the cycle it arrives when its channel is visited
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      last_latency <= '0;
      report_pending <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (latency_valid[k]) begin
          last_latency[k] <= latency[k];
        end
        if (take && visit_hot[k]) begin
          report_pending[k] <= 1'b0;
        end else if (latency_valid[k]) begin
          report_pending[k] <= 1'b1;
        end
      end
    end
  end

  // channel visit
  // Reports wait while config_stale is set, so the first update after a cache
  // reset uses the register file's values and not the reset values. The
  // one-hot copy of the visit drives the operand selects.
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      visit <= '0;
      visit_hot <= CHANNELS'(1);
    end else begin
      visit <= visit + 2'd1;
      visit_hot <= {visit_hot[CHANNELS-2:0], visit_hot[CHANNELS-1]};
    end
  end

  always_comb begin
    visit_report = 1'b0;
    visit_latency = '0;
    visit_target = '0;
    visit_gain = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (visit_hot[k]) begin
        visit_report = visit_report | report_pending[k] | latency_valid[k];
        visit_latency = visit_latency | (latency_valid[k] ? latency[k] : last_latency[k]);
        visit_target = visit_target | work_target[k];
        visit_gain = visit_gain | work_gain[k];
      end
    end
  end

  assign take = visit_report & ~config_stale;

  // latency error
  // every visit runs through the datapath, and a visit without a report gets
  // a gain of 0, which leaves the rate as it is and only clamps it again
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= 1'b1;
    end
  end

  always_ff @(posedge cache_clk) begin
    take_channel <= visit;
    take_error <= $signed({1'b0, visit_target}) - $signed({1'b0, visit_latency});
    take_gain <= take ? visit_gain : '0;
  end

  // multiply by gain
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= take_valid;
    end
  end

  always_ff @(posedge cache_clk) begin
    product_channel <= take_channel;
    product_low <= take_error * $signed({1'b0, take_gain[3:0]});
    product_high <= take_error * $signed({1'b0, take_gain[7:4]});
  end

  // add to rate, shift by 6
  // The rate enters at weight 64 so that a single sum gives rate plus the
  // floored quotient of the product by 64.
  assign scaled_sum = 26'(product_low) + (26'(product_high) <<< 4) + 26'($signed({1'b0, rate[product_channel], 6'b0}));

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge cache_clk) begin
    sum_channel <= product_channel;
    sum_rate <= 20'(scaled_sum >>> 6);
  end

  // clamp, floor wins
  assign floor_value = work_floor[sum_channel];
  assign ceil_value = work_ceil[sum_channel];
  assign above_ceil = sum_rate > $signed(20'(ceil_value));
  assign below_floor = sum_rate < $signed(20'(floor_value));

  always_comb begin
    if (above_ceil) begin
      clamped_rate = (floor_value > ceil_value) ? floor_value : ceil_value;
    end else if (below_floor) begin
      clamped_rate = floor_value;
    end else begin
      clamped_rate = sum_rate[RATE_W-1:0];
    end
  end

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      rate <= {CHANNELS{RATE_RESET}};
    end else if (sum_valid) begin
      rate[sum_channel] <= clamped_rate;
    end
  end

  // line counters
  // Departures are registered first because the incrementers are too deep
  // to follow the wire from the partition in the same cycle.
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      flush_sent <= '0;
      demand_sent <= '0;
    end else begin
      flush_sent <= sent_flush;
      demand_sent <= sent_demand;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      flush_lines <= '0;
      demand_lines <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (flush_sent[k]) begin
          flush_lines[k] <= flush_lines[k] + 32'd1;
        end
        if (demand_sent[k]) begin
          demand_lines[k] <= demand_lines[k] + 32'd1;
        end
      end
    end
  end

  // status snapshot for apb_clk
  wbs_sync u_snapshot_request_sync (
    .clk (cache_clk),
    .d   (snapshot_toggle),
    .q   (snapshot_request)
  );

  always_ff @(posedge cache_clk) begin
    snapshot_ack <= snapshot_request;
  end

  assign snapshot_take = snapshot_request ^ snapshot_ack;

  always_comb begin
    case (snapshot_register)
      REG_RATE[1:0]: snapshot_source = 32'(rate[snapshot_channel]);
      REG_LATENCY[1:0]: snapshot_source = 32'(last_latency[snapshot_channel]);
      REG_FLUSH_LINES[1:0]: snapshot_source = flush_lines[snapshot_channel];
      default: snapshot_source = demand_lines[snapshot_channel];
    endcase
  end

  always_ff @(posedge cache_clk) begin
    if (snapshot_take) begin
      snapshot_value <= cache_rst_n ? snapshot_source : '0;
      snapshot_error <= ~cache_rst_n;
    end
  end

endmodule
