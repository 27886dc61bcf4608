module wbs_channel
  import wbs_pkg::*;
(
  input  logic                   cache_clk,
  input  logic                   ch_clk,
  input  logic                   cache_rst_n,
  input  logic                   ch_rst_n,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   in_req_valid,
  input  logic [ADDR_W-1:0]      in_req_addr,
  input  logic                   in_req_class,
  output logic                   in_commit,
  output logic [1:0]             in_rtn_demand,
  output logic [1:0]             in_rtn_flush,

  input  logic                   lk_valid,
  input  logic [ADDR_W-1:0]      lk_addr,
  output logic                   lk_hit,

  output logic                   buf_wen,
  output logic [BUF_AW-1:0]      buf_waddr,
  output logic                   buf_ren,
  output logic [BUF_AW-1:0]      buf_raddr,
  input  logic [BEAT_W-1:0]      buf_rdata,

  input  logic [RATE_W-1:0]      rate_flush,
  output logic                   rate_latency_valid,
  output logic [LATENCY_W-1:0]   rate_latency,
  output logic                   rate_sent_demand,
  output logic                   rate_sent_flush,

  output logic                   ch_valid,
  output logic                   ch_first,
  output logic                   ch_class,
  output logic [ADDR_W-1:0]      ch_addr,
  output logic [BEAT_W-1:0]      ch_data,
  input  logic                   ch_credit,
  input  logic [BANKS-1:0]       ch_bank_idle,
  input  logic [LATENCY_W-1:0]   ch_rd_latency,
  input  logic                   ch_rd_latency_valid
);

  // chains are stitched in the layout
  assign scan_out = '0;

  logic [DESCRIPTORS-1:0]                   ready;
  logic [DESCRIPTORS-1:0]                   superseding;
  logic [DESCRIPTORS-1:0][DESCRIPTORS-1:0]  older;
  logic [DESCRIPTORS-1:0]                   line_class;
  logic [DESCRIPTORS-1:0][$clog2(BANKS)-1:0] line_bank;
  logic [DESCRIPTORS-1:0][ADDR_W-1:0]       line_addr;
  logic [DESCRIPTORS-1:0]                   picked;
  logic                                     issue;
  logic [DESC_W-1:0]                        issue_slot;
  logic                                     issue_class;
  logic [$clog2(BANKS)-1:0]                 issue_bank;
  logic                                     lookup_read;
  logic [DESC_W-1:0]                        lookup_slot;
  logic                                     queue_room;
  logic [DESC_W-1:0]                        depart_slot;
  logic                                     depart_class;
  logic [$clog2(BANKS)-1:0]                 depart_bank;

  logic                   wr_valid;
  logic                   wr_last;
  logic [BEAT_W-1:0]      wr_data;
  logic [ADDR_W-1:0]      wr_addr;
  logic                   wr_class;
  logic                   line_room;
  logic                   departed;
  logic                   run;
  logic                   clear;
  logic [BANKS-1:0]       bank_idle;
  logic                   latency_valid;
  logic [LATENCY_W-1:0]   latency;

  wbs_desc_table u_desc_table (
    .cache_clk        (cache_clk),
    .cache_rst_n      (cache_rst_n),
    .scan_en          (scan_en),
    .in_req_valid     (in_req_valid),
    .in_req_addr      (in_req_addr),
    .in_req_class     (in_req_class),
    .in_commit        (in_commit),
    .in_rtn_demand    (in_rtn_demand),
    .in_rtn_flush     (in_rtn_flush),
    .buf_wen          (buf_wen),
    .buf_waddr        (buf_waddr),
    .lk_valid         (lk_valid),
    .lk_addr          (lk_addr),
    .lk_hit           (lk_hit),
    .lookup_read      (lookup_read),
    .lookup_slot      (lookup_slot),
    .ready            (ready),
    .superseding      (superseding),
    .older            (older),
    .line_class       (line_class),
    .line_bank        (line_bank),
    .line_addr        (line_addr),
    .picked           (picked),
    .issue            (issue),
    .depart           (departed),
    .depart_slot      (depart_slot),
    .depart_class     (depart_class),
    .clear            (clear),
    .rate_sent_demand (rate_sent_demand),
    .rate_sent_flush  (rate_sent_flush)
  );

  wbs_scheduler u_scheduler (
    .cache_clk   (cache_clk),
    .cache_rst_n (cache_rst_n),
    .ready       (ready),
    .superseding (superseding),
    .older       (older),
    .line_class  (line_class),
    .line_bank   (line_bank),
    .bank_idle   (bank_idle),
    .rate_flush  (rate_flush),
    .run         (run),
    .line_room   (line_room),
    .queue_room  (queue_room),
    .clear       (clear),
    .depart      (departed),
    .depart_bank (depart_bank),
    .picked      (picked),
    .issue       (issue),
    .issue_slot  (issue_slot),
    .issue_class (issue_class),
    .issue_bank  (issue_bank)
  );

  wbs_drain u_drain (
    .cache_clk    (cache_clk),
    .cache_rst_n  (cache_rst_n),
    .lookup_read  (lookup_read),
    .lookup_slot  (lookup_slot),
    .issue        (issue),
    .issue_slot   (issue_slot),
    .issue_class  (issue_class),
    .issue_bank   (issue_bank),
    .line_addr    (line_addr),
    .line_class   (line_class),
    .queue_room   (queue_room),
    .depart_slot  (depart_slot),
    .depart_class (depart_class),
    .depart_bank  (depart_bank),
    .buf_ren      (buf_ren),
    .buf_raddr    (buf_raddr),
    .buf_rdata    (buf_rdata),
    .run          (run),
    .clear        (clear),
    .departed     (departed),
    .wr_valid     (wr_valid),
    .wr_last      (wr_last),
    .wr_data      (wr_data),
    .wr_addr      (wr_addr),
    .wr_class     (wr_class)
  );

  wbs_crossing u_crossing (
    .cache_clk           (cache_clk),
    .cache_rst_n         (cache_rst_n),
    .ch_clk              (ch_clk),
    .ch_rst_n            (ch_rst_n),
    .scan_en             (scan_en),
    .wr_valid            (wr_valid),
    .wr_last             (wr_last),
    .wr_data             (wr_data),
    .wr_addr             (wr_addr),
    .wr_class            (wr_class),
    .reserve             (issue),
    .line_room           (line_room),
    .departed            (departed),
    .run                 (run),
    .clear               (clear),
    .bank_idle           (bank_idle),
    .latency_valid       (latency_valid),
    .latency             (latency),
    .ch_valid            (ch_valid),
    .ch_first            (ch_first),
    .ch_class            (ch_class),
    .ch_addr             (ch_addr),
    .ch_data             (ch_data),
    .ch_credit           (ch_credit),
    .ch_bank_idle        (ch_bank_idle),
    .ch_rd_latency       (ch_rd_latency),
    .ch_rd_latency_valid (ch_rd_latency_valid)
  );

  // latency report at the partition edge
  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      rate_latency_valid <= 1'b0;
      rate_latency <= '0;
    end else begin
      rate_latency_valid <= latency_valid;
      if (latency_valid) begin
        rate_latency <= latency;
      end
    end
  end

endmodule
