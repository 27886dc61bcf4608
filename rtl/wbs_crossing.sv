module wbs_crossing
  import wbs_pkg::*;
(
  input  logic                 cache_clk,
  input  logic                 cache_rst_n,
  input  logic                 ch_clk,
  input  logic                 ch_rst_n,
  input  logic                 scan_en,
  input  logic                 wr_valid,
  input  logic                 wr_last,
  input  logic [BEAT_W-1:0]    wr_data,
  input  logic [ADDR_W-1:0]    wr_addr,
  input  logic                 wr_class,
  input  logic                 reserve,
  output logic                 line_room,
  output logic                 departed,
  output logic                 run,
  output logic                 clear,
  output logic [BANKS-1:0]     bank_idle,
  output logic                 latency_valid,
  output logic [LATENCY_W-1:0] latency,
  output logic                 ch_valid,
  output logic                 ch_first,
  output logic                 ch_class,
  output logic [ADDR_W-1:0]    ch_addr,
  output logic [BEAT_W-1:0]    ch_data,
  input  logic                 ch_credit,
  input  logic [BANKS-1:0]     ch_bank_idle,
  input  logic [LATENCY_W-1:0] ch_rd_latency,
  input  logic                 ch_rd_latency_valid
);

  logic              ch_reset_seen;
  logic              read_enable;
  logic              read_clear;
  logic              load;
  logic              sent;
  logic              line_ready;
  logic [BEAT_W-1:0] line_beat0;
  logic [BEAT_W-1:0] line_beat1;
  logic [ADDR_W-1:0] line_addr;
  logic              line_class;

  wbs_fifo_reset u_fifo_reset (
    .cache_clk     (cache_clk),
    .cache_rst_n   (cache_rst_n),
    .ch_clk        (ch_clk),
    .ch_rst_n      (ch_rst_n),
    .run           (run),
    .clear         (clear),
    .ch_reset_seen (ch_reset_seen),
    .read_enable   (read_enable),
    .read_clear    (read_clear)
  );

  wbs_cross_fifo u_fifo (
    .cache_clk   (cache_clk),
    .cache_rst_n (cache_rst_n),
    .ch_clk      (ch_clk),
    .scan_en     (scan_en),
    .run         (run),
    .clear       (clear),
    .wr_valid    (wr_valid),
    .wr_last     (wr_last),
    .wr_data     (wr_data),
    .wr_addr     (wr_addr),
    .wr_class    (wr_class),
    .reserve     (reserve),
    .line_room   (line_room),
    .departed    (departed),
    .read_clear  (read_clear),
    .load        (load),
    .sent        (sent),
    .line_ready  (line_ready),
    .line_beat0  (line_beat0),
    .line_beat1  (line_beat1),
    .line_addr   (line_addr),
    .line_class  (line_class)
  );

  wbs_link u_link (
    .ch_clk      (ch_clk),
    .ch_rst_n    (ch_rst_n),
    .scan_en     (scan_en),
    .read_enable (read_enable),
    .read_clear  (read_clear),
    .line_ready  (line_ready),
    .line_beat0  (line_beat0),
    .line_beat1  (line_beat1),
    .line_addr   (line_addr),
    .line_class  (line_class),
    .load        (load),
    .sent        (sent),
    .ch_valid    (ch_valid),
    .ch_first    (ch_first),
    .ch_class    (ch_class),
    .ch_addr     (ch_addr),
    .ch_data     (ch_data),
    .ch_credit   (ch_credit)
  );

  wbs_status_cross u_status (
    .cache_clk           (cache_clk),
    .cache_rst_n         (cache_rst_n),
    .ch_clk              (ch_clk),
    .ch_rst_n            (ch_rst_n),
    .run                 (run),
    .ch_reset_seen       (ch_reset_seen),
    .bank_idle           (bank_idle),
    .latency_valid       (latency_valid),
    .latency             (latency),
    .ch_bank_idle        (ch_bank_idle),
    .ch_rd_latency       (ch_rd_latency),
    .ch_rd_latency_valid (ch_rd_latency_valid)
  );

endmodule
