module wbs_control
  import wbs_pkg::*;
(
  input  logic        cache_clk,
  input  logic        cache_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [3:0]  latency_valid,
  input  logic [63:0] latency,
  input  logic [3:0]  sent_flush,
  input  logic [3:0]  sent_demand,
  output logic [31:0] rate_flush
);

  logic [CHANNELS-1:0][LATENCY_W-1:0] target;
  logic [CHANNELS-1:0][7:0] gain;
  logic [CHANNELS-1:0][RATE_W-1:0] floor;
  logic [CHANNELS-1:0][RATE_W-1:0] ceil;
  logic config_toggle;
  logic config_ack;
  logic config_stale;
  logic snapshot_toggle;
  logic [1:0] snapshot_channel;
  logic [1:0] snapshot_register;
  logic snapshot_ack;
  logic [31:0] snapshot_value;
  logic snapshot_error;
  logic [CHANNELS-1:0] report_valid;
  logic [CHANNELS-1:0][LATENCY_W-1:0] report;

  // partition reports
  // the reports come from as far as the east end of the strip, so they are
  // registered here before any logic uses them
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= latency_valid;
    end
  end

  always_ff @(posedge cache_clk) begin
    report <= latency;
  end

  wbs_regfile u_regfile (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata[15:0]),
    .apb_pstrb         (apb_pstrb[1:0]),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cache_rst_n       (cache_rst_n),
    .target            (target),
    .gain              (gain),
    .floor             (floor),
    .ceil              (ceil),
    .config_toggle     (config_toggle),
    .config_ack        (config_ack),
    .config_stale      (config_stale),
    .snapshot_toggle   (snapshot_toggle),
    .snapshot_channel  (snapshot_channel),
    .snapshot_register (snapshot_register),
    .snapshot_ack      (snapshot_ack),
    .snapshot_value    (snapshot_value),
    .snapshot_error    (snapshot_error)
  );

  wbs_rate_ctrl u_rate_ctrl (
    .cache_clk         (cache_clk),
    .cache_rst_n       (cache_rst_n),
    .latency_valid     (report_valid),
    .latency           (report),
    .sent_flush        (sent_flush),
    .sent_demand       (sent_demand),
    .rate              (rate_flush),
    .config_toggle     (config_toggle),
    .target            (target),
    .gain              (gain),
    .floor             (floor),
    .ceil              (ceil),
    .config_ack        (config_ack),
    .config_stale      (config_stale),
    .snapshot_toggle   (snapshot_toggle),
    .snapshot_channel  (snapshot_channel),
    .snapshot_register (snapshot_register),
    .snapshot_ack      (snapshot_ack),
    .snapshot_value    (snapshot_value),
    .snapshot_error    (snapshot_error)
  );

endmodule
