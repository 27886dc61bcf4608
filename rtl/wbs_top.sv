module wbs_top
  import wbs_pkg::*;
(
  input  logic                   cache_clk,
  input  logic                   ch_clk0,
  input  logic                   ch_clk1,
  input  logic                   ch_clk2,
  input  logic                   ch_clk3,
  input  logic                   apb_clk,
  input  logic                   scan_clk,
  input  logic                   cache_rst_n,
  input  logic                   ch_rst_n0,
  input  logic                   ch_rst_n1,
  input  logic                   ch_rst_n2,
  input  logic                   ch_rst_n3,
  input  logic                   apb_rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   wbd_valid,
  output logic                   wbd_ready,
  input  logic [ADDR_W-1:0]      wbd_addr,
  input  logic [BEAT_W-1:0]      wbd_data,
  input  logic                   wbd_last,

  input  logic                   wbf_valid,
  output logic                   wbf_ready,
  input  logic [ADDR_W-1:0]      wbf_addr,
  input  logic [BEAT_W-1:0]      wbf_data,
  input  logic                   wbf_last,

  input  logic                   lkp_valid,
  output logic                   lkp_ready,
  input  logic [ADDR_W-1:0]      lkp_addr,
  output logic                   lkp_rsp_valid,
  output logic                   lkp_rsp_hit,
  output logic [BEAT_W-1:0]      lkp_rsp_data,
  output logic                   lkp_rsp_last,

  output logic                   ch0_valid,
  output logic                   ch0_first,
  output logic                   ch0_class,
  output logic [ADDR_W-1:0]      ch0_addr,
  output logic [BEAT_W-1:0]      ch0_data,
  input  logic                   ch0_credit,
  input  logic [BANKS-1:0]       ch0_bank_idle,
  input  logic [LATENCY_W-1:0]   ch0_rd_latency,
  input  logic                   ch0_rd_latency_valid,

  output logic                   ch1_valid,
  output logic                   ch1_first,
  output logic                   ch1_class,
  output logic [ADDR_W-1:0]      ch1_addr,
  output logic [BEAT_W-1:0]      ch1_data,
  input  logic                   ch1_credit,
  input  logic [BANKS-1:0]       ch1_bank_idle,
  input  logic [LATENCY_W-1:0]   ch1_rd_latency,
  input  logic                   ch1_rd_latency_valid,

  output logic                   ch2_valid,
  output logic                   ch2_first,
  output logic                   ch2_class,
  output logic [ADDR_W-1:0]      ch2_addr,
  output logic [BEAT_W-1:0]      ch2_data,
  input  logic                   ch2_credit,
  input  logic [BANKS-1:0]       ch2_bank_idle,
  input  logic [LATENCY_W-1:0]   ch2_rd_latency,
  input  logic                   ch2_rd_latency_valid,

  output logic                   ch3_valid,
  output logic                   ch3_first,
  output logic                   ch3_class,
  output logic [ADDR_W-1:0]      ch3_addr,
  output logic [BEAT_W-1:0]      ch3_data,
  input  logic                   ch3_credit,
  input  logic [BANKS-1:0]       ch3_bank_idle,
  input  logic [LATENCY_W-1:0]   ch3_rd_latency,
  input  logic                   ch3_rd_latency_valid,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // clocks and resets
  logic                muxed_cache_clk;
  logic [CHANNELS-1:0] muxed_ch_clk;
  logic                muxed_apb_clk;
  logic                cache_rst_n_top;
  logic [CHANNELS-1:0] cache_rst_n_channel;
  logic [CHANNELS-1:0] ch_rst_n_sync;
  logic                apb_rst_n_sync;

  wbs_clocking u_clocking (
    .cache_clk_in        (cache_clk),
    .ch_clk_in           ({ch_clk3, ch_clk2, ch_clk1, ch_clk0}),
    .apb_clk_in          (apb_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .cache_rst_n_in      (cache_rst_n),
    .ch_rst_n_in         ({ch_rst_n3, ch_rst_n2, ch_rst_n1, ch_rst_n0}),
    .apb_rst_n_in        (apb_rst_n),
    .cache_clk           (muxed_cache_clk),
    .ch_clk              (muxed_ch_clk),
    .apb_clk             (muxed_apb_clk),
    .cache_rst_n_top     (cache_rst_n_top),
    .cache_rst_n_channel (cache_rst_n_channel),
    .ch_rst_n            (ch_rst_n_sync),
    .apb_rst_n           (apb_rst_n_sync)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // partition links
  logic [CHANNELS-1:0]                    in_req_valid;
  logic [CHANNELS-1:0][ADDR_W-1:0]        in_req_addr;
  logic [CHANNELS-1:0]                    in_req_class;
  logic [CHANNELS-1:0]                    in_commit;
  logic [CHANNELS-1:0][1:0]               in_rtn_demand;
  logic [CHANNELS-1:0][1:0]               in_rtn_flush;
  logic [CHANNELS-1:0]                    lk_valid;
  logic [ADDR_W-1:0]                      lk_addr;
  logic [CHANNELS-1:0]                    lk_hit;
  logic [CHANNELS-1:0]                    buf_wen;
  logic [CHANNELS-1:0][BUF_AW-1:0]        buf_waddr;
  logic [CHANNELS-1:0]                    buf_ren;
  logic [CHANNELS-1:0][BUF_AW-1:0]        buf_raddr;
  logic [CHANNELS-1:0][BEAT_W-1:0]        buf_rdata;
  logic [CHANNELS-1:0]                    rate_latency_valid;
  logic [CHANNELS-1:0][LATENCY_W-1:0]     rate_latency;
  logic [CHANNELS-1:0]                    rate_sent_flush;
  logic [CHANNELS-1:0]                    rate_sent_demand;
  logic [CHANNELS-1:0][RATE_W-1:0]        rate_flush;

  // intake
  // a line stays staged for five cycles, from its request until its commit is
  // registered, and a channel takes a request every other cycle, so three are staged
  localparam int STAGE_LINES = 3;

  logic [1:0][BEAT_W-1:0]                           intake_beat;
  logic [CHANNELS-1:0]                              stage_push;
  logic [CHANNELS-1:0]                              stage_push_flush;
  logic [CHANNELS-1:0][STAGE_LINES-1:0]             stage_complete;
  logic [CHANNELS-1:0][STAGE_LINES-1:0][ADDR_W-1:0] stage_addr;
  logic [CHANNELS-1:0][STAGE_LINES-1:0]             stage_pick;
  logic [CHANNELS-1:0][STAGE_LINES-1:0][BEAT_W-1:0] stage_low;
  logic [CHANNELS-1:0][STAGE_LINES-1:0][BEAT_W-1:0] stage_high;
  logic [3:0]                                       skid_complete;
  logic [3:0][ADDR_W-1:0]                           skid_addr;
  logic [3:0][BEAT_W-1:0]                           skid_low;
  logic [3:0][BEAT_W-1:0]                           skid_high;
  logic [3:0][3:0]                                  skid_newer;
  logic [1:0][BEAT_W-1:0]                           pair_data;

  wbs_intake #(
    .STAGE_LINES (STAGE_LINES)
  ) u_intake (
    .clk              (muxed_cache_clk),
    .rst_n            (cache_rst_n_top),
    .scan_en          (scan_en),
    .wbd_valid        (wbd_valid),
    .wbd_ready        (wbd_ready),
    .wbd_addr         (wbd_addr),
    .wbd_data         (wbd_data),
    .wbd_last         (wbd_last),
    .wbf_valid        (wbf_valid),
    .wbf_ready        (wbf_ready),
    .wbf_addr         (wbf_addr),
    .wbf_data         (wbf_data),
    .wbf_last         (wbf_last),
    .in_req_valid     (in_req_valid),
    .in_req_addr      (in_req_addr),
    .in_req_class     (in_req_class),
    .in_commit        (in_commit),
    .in_rtn_demand    (in_rtn_demand),
    .in_rtn_flush     (in_rtn_flush),
    .beat             (intake_beat),
    .stage_push       (stage_push),
    .stage_push_flush (stage_push_flush),
    .stage_complete   (stage_complete),
    .stage_addr       (stage_addr),
    .skid_complete    (skid_complete),
    .skid_addr        (skid_addr),
    .skid_low         (skid_low),
    .skid_high        (skid_high),
    .skid_newer       (skid_newer)
  );

  // lookup
  wbs_lookup #(
    .STAGE_LINES (STAGE_LINES)
  ) u_lookup (
    .clk            (muxed_cache_clk),
    .rst_n          (cache_rst_n_top),
    .scan_en        (scan_en),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_addr       (lkp_addr),
    .lkp_rsp_valid  (lkp_rsp_valid),
    .lkp_rsp_hit    (lkp_rsp_hit),
    .lkp_rsp_data   (lkp_rsp_data),
    .lkp_rsp_last   (lkp_rsp_last),
    .lk_valid       (lk_valid),
    .lk_addr        (lk_addr),
    .lk_hit         (lk_hit),
    .skid_complete  (skid_complete),
    .skid_addr      (skid_addr),
    .skid_low       (skid_low),
    .skid_high      (skid_high),
    .skid_newer     (skid_newer),
    .stage_complete (stage_complete),
    .stage_addr     (stage_addr),
    .stage_pick     (stage_pick),
    .pair_data      (pair_data)
  );

  // lookup data beside each buffer pair
  wbs_lookup_pair #(
    .STAGE_LINES (STAGE_LINES)
  ) u_lookup_pair0 (
    .clk        (muxed_cache_clk),
    .rst_n      (cache_rst_n_top),
    .scan_en    (scan_en),
    .lk_valid   (lk_valid[1:0]),
    .stage_pick (stage_pick[1:0]),
    .stage_low  (stage_low[1:0]),
    .stage_high (stage_high[1:0]),
    .buf_rdata  (buf_rdata[1:0]),
    .near_data  (pair_data[0])
  );

  wbs_lookup_pair #(
    .STAGE_LINES (STAGE_LINES)
  ) u_lookup_pair1 (
    .clk        (muxed_cache_clk),
    .rst_n      (cache_rst_n_top),
    .scan_en    (scan_en),
    .lk_valid   (lk_valid[3:2]),
    .stage_pick (stage_pick[3:2]),
    .stage_low  (stage_low[3:2]),
    .stage_high (stage_high[3:2]),
    .buf_rdata  (buf_rdata[3:2]),
    .near_data  (pair_data[1])
  );

  // rate controller and register file
  wbs_control u_control (
    .cache_clk     (muxed_cache_clk),
    .cache_rst_n   (cache_rst_n_top),
    .apb_clk       (muxed_apb_clk),
    .apb_rst_n     (apb_rst_n_sync),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .latency_valid (rate_latency_valid),
    .latency       (rate_latency),
    .sent_flush    (rate_sent_flush),
    .sent_demand   (rate_sent_demand),
    .rate_flush    (rate_flush)
  );

  // write buffers

  wbs_buffer #(
    .STAGE_LINES (STAGE_LINES)
  ) u_buffer0 (
    .clk        (muxed_cache_clk),
    .rst_n      (cache_rst_n_top),
    .scan_en    (scan_en),
    .push       (stage_push[0]),
    .push_flush (stage_push_flush[0]),
    .beat       (intake_beat),
    .buf_wen    (buf_wen[0]),
    .buf_waddr  (buf_waddr[0]),
    .buf_ren    (buf_ren[0]),
    .buf_raddr  (buf_raddr[0]),
    .buf_rdata  (buf_rdata[0]),
    .stage_low  (stage_low[0]),
    .stage_high (stage_high[0])
  );

  wbs_buffer #(
    .STAGE_LINES (STAGE_LINES)
  ) u_buffer1 (
    .clk        (muxed_cache_clk),
    .rst_n      (cache_rst_n_top),
    .scan_en    (scan_en),
    .push       (stage_push[1]),
    .push_flush (stage_push_flush[1]),
    .beat       (intake_beat),
    .buf_wen    (buf_wen[1]),
    .buf_waddr  (buf_waddr[1]),
    .buf_ren    (buf_ren[1]),
    .buf_raddr  (buf_raddr[1]),
    .buf_rdata  (buf_rdata[1]),
    .stage_low  (stage_low[1]),
    .stage_high (stage_high[1])
  );

  wbs_buffer #(
    .STAGE_LINES (STAGE_LINES)
  ) u_buffer2 (
    .clk        (muxed_cache_clk),
    .rst_n      (cache_rst_n_top),
    .scan_en    (scan_en),
    .push       (stage_push[2]),
    .push_flush (stage_push_flush[2]),
    .beat       (intake_beat),
    .buf_wen    (buf_wen[2]),
    .buf_waddr  (buf_waddr[2]),
    .buf_ren    (buf_ren[2]),
    .buf_raddr  (buf_raddr[2]),
    .buf_rdata  (buf_rdata[2]),
    .stage_low  (stage_low[2]),
    .stage_high (stage_high[2])
  );

  wbs_buffer #(
    .STAGE_LINES (STAGE_LINES)
  ) u_buffer3 (
    .clk        (muxed_cache_clk),
    .rst_n      (cache_rst_n_top),
    .scan_en    (scan_en),
    .push       (stage_push[3]),
    .push_flush (stage_push_flush[3]),
    .beat       (intake_beat),
    .buf_wen    (buf_wen[3]),
    .buf_waddr  (buf_waddr[3]),
    .buf_ren    (buf_ren[3]),
    .buf_raddr  (buf_raddr[3]),
    .buf_rdata  (buf_rdata[3]),
    .stage_low  (stage_low[3]),
    .stage_high (stage_high[3])
  );

  // partitions

  wbs_channel u_channel0 (
    .cache_clk           (muxed_cache_clk),
    .ch_clk              (muxed_ch_clk[0]),
    .cache_rst_n         (cache_rst_n_channel[0]),
    .ch_rst_n            (ch_rst_n_sync[0]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .in_req_valid        (in_req_valid[0]),
    .in_req_addr         (in_req_addr[0]),
    .in_req_class        (in_req_class[0]),
    .in_commit           (in_commit[0]),
    .in_rtn_demand       (in_rtn_demand[0]),
    .in_rtn_flush        (in_rtn_flush[0]),
    .lk_valid            (lk_valid[0]),
    .lk_addr             (lk_addr),
    .lk_hit              (lk_hit[0]),
    .buf_wen             (buf_wen[0]),
    .buf_waddr           (buf_waddr[0]),
    .buf_ren             (buf_ren[0]),
    .buf_raddr           (buf_raddr[0]),
    .buf_rdata           (buf_rdata[0]),
    .rate_flush          (rate_flush[0]),
    .rate_latency_valid  (rate_latency_valid[0]),
    .rate_latency        (rate_latency[0]),
    .rate_sent_demand    (rate_sent_demand[0]),
    .rate_sent_flush     (rate_sent_flush[0]),
    .ch_valid            (ch0_valid),
    .ch_first            (ch0_first),
    .ch_class            (ch0_class),
    .ch_addr             (ch0_addr),
    .ch_data             (ch0_data),
    .ch_credit           (ch0_credit),
    .ch_bank_idle        (ch0_bank_idle),
    .ch_rd_latency       (ch0_rd_latency),
    .ch_rd_latency_valid (ch0_rd_latency_valid)
  );

  wbs_channel u_channel1 (
    .cache_clk           (muxed_cache_clk),
    .ch_clk              (muxed_ch_clk[1]),
    .cache_rst_n         (cache_rst_n_channel[1]),
    .ch_rst_n            (ch_rst_n_sync[1]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .in_req_valid        (in_req_valid[1]),
    .in_req_addr         (in_req_addr[1]),
    .in_req_class        (in_req_class[1]),
    .in_commit           (in_commit[1]),
    .in_rtn_demand       (in_rtn_demand[1]),
    .in_rtn_flush        (in_rtn_flush[1]),
    .lk_valid            (lk_valid[1]),
    .lk_addr             (lk_addr),
    .lk_hit              (lk_hit[1]),
    .buf_wen             (buf_wen[1]),
    .buf_waddr           (buf_waddr[1]),
    .buf_ren             (buf_ren[1]),
    .buf_raddr           (buf_raddr[1]),
    .buf_rdata           (buf_rdata[1]),
    .rate_flush          (rate_flush[1]),
    .rate_latency_valid  (rate_latency_valid[1]),
    .rate_latency        (rate_latency[1]),
    .rate_sent_demand    (rate_sent_demand[1]),
    .rate_sent_flush     (rate_sent_flush[1]),
    .ch_valid            (ch1_valid),
    .ch_first            (ch1_first),
    .ch_class            (ch1_class),
    .ch_addr             (ch1_addr),
    .ch_data             (ch1_data),
    .ch_credit           (ch1_credit),
    .ch_bank_idle        (ch1_bank_idle),
    .ch_rd_latency       (ch1_rd_latency),
    .ch_rd_latency_valid (ch1_rd_latency_valid)
  );

  wbs_channel u_channel2 (
    .cache_clk           (muxed_cache_clk),
    .ch_clk              (muxed_ch_clk[2]),
    .cache_rst_n         (cache_rst_n_channel[2]),
    .ch_rst_n            (ch_rst_n_sync[2]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .in_req_valid        (in_req_valid[2]),
    .in_req_addr         (in_req_addr[2]),
    .in_req_class        (in_req_class[2]),
    .in_commit           (in_commit[2]),
    .in_rtn_demand       (in_rtn_demand[2]),
    .in_rtn_flush        (in_rtn_flush[2]),
    .lk_valid            (lk_valid[2]),
    .lk_addr             (lk_addr),
    .lk_hit              (lk_hit[2]),
    .buf_wen             (buf_wen[2]),
    .buf_waddr           (buf_waddr[2]),
    .buf_ren             (buf_ren[2]),
    .buf_raddr           (buf_raddr[2]),
    .buf_rdata           (buf_rdata[2]),
    .rate_flush          (rate_flush[2]),
    .rate_latency_valid  (rate_latency_valid[2]),
    .rate_latency        (rate_latency[2]),
    .rate_sent_demand    (rate_sent_demand[2]),
    .rate_sent_flush     (rate_sent_flush[2]),
    .ch_valid            (ch2_valid),
    .ch_first            (ch2_first),
    .ch_class            (ch2_class),
    .ch_addr             (ch2_addr),
    .ch_data             (ch2_data),
    .ch_credit           (ch2_credit),
    .ch_bank_idle        (ch2_bank_idle),
    .ch_rd_latency       (ch2_rd_latency),
    .ch_rd_latency_valid (ch2_rd_latency_valid)
  );

  wbs_channel u_channel3 (
    .cache_clk           (muxed_cache_clk),
    .ch_clk              (muxed_ch_clk[3]),
    .cache_rst_n         (cache_rst_n_channel[3]),
    .ch_rst_n            (ch_rst_n_sync[3]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .in_req_valid        (in_req_valid[3]),
    .in_req_addr         (in_req_addr[3]),
    .in_req_class        (in_req_class[3]),
    .in_commit           (in_commit[3]),
    .in_rtn_demand       (in_rtn_demand[3]),
    .in_rtn_flush        (in_rtn_flush[3]),
    .lk_valid            (lk_valid[3]),
    .lk_addr             (lk_addr),
    .lk_hit              (lk_hit[3]),
    .buf_wen             (buf_wen[3]),
    .buf_waddr           (buf_waddr[3]),
    .buf_ren             (buf_ren[3]),
    .buf_raddr           (buf_raddr[3]),
    .buf_rdata           (buf_rdata[3]),
    .rate_flush          (rate_flush[3]),
    .rate_latency_valid  (rate_latency_valid[3]),
    .rate_latency        (rate_latency[3]),
    .rate_sent_demand    (rate_sent_demand[3]),
    .rate_sent_flush     (rate_sent_flush[3]),
    .ch_valid            (ch3_valid),
    .ch_first            (ch3_first),
    .ch_class            (ch3_class),
    .ch_addr             (ch3_addr),
    .ch_data             (ch3_data),
    .ch_credit           (ch3_credit),
    .ch_bank_idle        (ch3_bank_idle),
    .ch_rd_latency       (ch3_rd_latency),
    .ch_rd_latency_valid (ch3_rd_latency_valid)
  );

endmodule
