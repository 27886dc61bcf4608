module wbs_clocking (
  input  logic       cache_clk_in,
  input  logic [3:0] ch_clk_in,
  input  logic       apb_clk_in,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       cache_rst_n_in,
  input  logic [3:0] ch_rst_n_in,
  input  logic       apb_rst_n_in,
  output logic       cache_clk,
  output logic [3:0] ch_clk,
  output logic       apb_clk,
  output logic       cache_rst_n_top,
  output logic [3:0] cache_rst_n_channel,
  output logic [3:0] ch_rst_n,
  output logic       apb_rst_n
);

  logic cache_rst_n_sync;
  logic cache_rst_n_centre;

  // scan clock muxes
  wbs_clock_mux u_cache_clk_mux (
    .clk_func  (cache_clk_in),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cache_clk)
  );

  wbs_clock_mux u_apb_clk_mux (
    .clk_func  (apb_clk_in),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk)
  );

  wbs_clock_mux u_ch_clk_mux0 (
    .clk_func  (ch_clk_in[0]),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clk[0])
  );

  wbs_clock_mux u_ch_clk_mux1 (
    .clk_func  (ch_clk_in[1]),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clk[1])
  );

  wbs_clock_mux u_ch_clk_mux2 (
    .clk_func  (ch_clk_in[2]),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clk[2])
  );

  wbs_clock_mux u_ch_clk_mux3 (
    .clk_func  (ch_clk_in[3]),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ch_clk[3])
  );

  // reset synchronizers
  wbs_reset_sync u_cache_rst_sync (
    .clk       (cache_clk),
    .raw_rst_n (cache_rst_n_in),
    .scan_mode (scan_mode),
    .rst_n     (cache_rst_n_sync)
  );

  wbs_reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .raw_rst_n (apb_rst_n_in),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  wbs_reset_sync u_ch_rst_sync0 (
    .clk       (ch_clk[0]),
    .raw_rst_n (ch_rst_n_in[0]),
    .scan_mode (scan_mode),
    .rst_n     (ch_rst_n[0])
  );

  wbs_reset_sync u_ch_rst_sync1 (
    .clk       (ch_clk[1]),
    .raw_rst_n (ch_rst_n_in[1]),
    .scan_mode (scan_mode),
    .rst_n     (ch_rst_n[1])
  );

  wbs_reset_sync u_ch_rst_sync2 (
    .clk       (ch_clk[2]),
    .raw_rst_n (ch_rst_n_in[2]),
    .scan_mode (scan_mode),
    .rst_n     (ch_rst_n[2])
  );

  wbs_reset_sync u_ch_rst_sync3 (
    .clk       (ch_clk[3]),
    .raw_rst_n (ch_rst_n_in[3]),
    .scan_mode (scan_mode),
    .rst_n     (ch_rst_n[3])
  );

  // cache reset distribution
  // Two equal stages follow the synchronizer on every branch, so the top and
  // all four partitions leave reset on the same cache_clk edge. The five last
  // stages have the same input and must be kept apart in synthesis.
  always_ff @(posedge cache_clk) begin
    cache_rst_n_centre <= cache_rst_n_sync;
  end

  always_ff @(posedge cache_clk) begin
    cache_rst_n_top <= cache_rst_n_centre;
    cache_rst_n_channel <= {4{cache_rst_n_centre}};
  end

endmodule
