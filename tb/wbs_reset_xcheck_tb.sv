`timescale 1ns/1ps

module wbs_reset_xcheck_tb;

  localparam int CHECK_CYCLES = 400;

  logic cache_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] ch_clk = '0;
  logic cache_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] ch_rst_n = '0;
  logic [15:0] scan_out;

  logic wbd_valid = 1'b0;
  logic wbd_last = 1'b0;
  logic [39:0] wbd_addr = '0;
  logic [255:0] wbd_data = '0;
  logic wbf_valid = 1'b0;
  logic wbf_last = 1'b0;
  logic [39:0] wbf_addr = '0;
  logic [255:0] wbf_data = '0;
  logic lkp_valid = 1'b0;
  logic [39:0] lkp_addr = '0;
  logic wbd_ready, wbf_ready, lkp_ready;
  logic lkp_rsp_valid, lkp_rsp_hit, lkp_rsp_last;
  logic [255:0] lkp_rsp_data;

  logic [3:0] ch_valid, ch_first, ch_class;
  logic [39:0] ch_addr [4];
  logic [255:0] ch_data [4];
  logic [3:0] ch_credit = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pready, apb_pslverr;
  logic [31:0] apb_prdata;

  wbs_top dut (
    .cache_clk            (cache_clk),
    .ch_clk0              (ch_clk[0]),
    .ch_clk1              (ch_clk[1]),
    .ch_clk2              (ch_clk[2]),
    .ch_clk3              (ch_clk[3]),
    .apb_clk              (apb_clk),
    .scan_clk             (scan_clk),
    .cache_rst_n          (cache_rst_n),
    .ch_rst_n0            (ch_rst_n[0]),
    .ch_rst_n1            (ch_rst_n[1]),
    .ch_rst_n2            (ch_rst_n[2]),
    .ch_rst_n3            (ch_rst_n[3]),
    .apb_rst_n            (apb_rst_n),
    .scan_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (16'h0),
    .scan_out             (scan_out),
    .wbd_valid            (wbd_valid),
    .wbd_ready            (wbd_ready),
    .wbd_addr             (wbd_addr),
    .wbd_data             (wbd_data),
    .wbd_last             (wbd_last),
    .wbf_valid            (wbf_valid),
    .wbf_ready            (wbf_ready),
    .wbf_addr             (wbf_addr),
    .wbf_data             (wbf_data),
    .wbf_last             (wbf_last),
    .lkp_valid            (lkp_valid),
    .lkp_ready            (lkp_ready),
    .lkp_addr             (lkp_addr),
    .lkp_rsp_valid        (lkp_rsp_valid),
    .lkp_rsp_hit          (lkp_rsp_hit),
    .lkp_rsp_data         (lkp_rsp_data),
    .lkp_rsp_last         (lkp_rsp_last),
    .ch0_valid            (ch_valid[0]),
    .ch0_first            (ch_first[0]),
    .ch0_class            (ch_class[0]),
    .ch0_addr             (ch_addr[0]),
    .ch0_data             (ch_data[0]),
    .ch0_credit           (ch_credit[0]),
    .ch0_bank_idle        (32'hFFFF_FFFF),
    .ch0_rd_latency       (16'h0),
    .ch0_rd_latency_valid (1'b0),
    .ch1_valid            (ch_valid[1]),
    .ch1_first            (ch_first[1]),
    .ch1_class            (ch_class[1]),
    .ch1_addr             (ch_addr[1]),
    .ch1_data             (ch_data[1]),
    .ch1_credit           (ch_credit[1]),
    .ch1_bank_idle        (32'hFFFF_FFFF),
    .ch1_rd_latency       (16'h0),
    .ch1_rd_latency_valid (1'b0),
    .ch2_valid            (ch_valid[2]),
    .ch2_first            (ch_first[2]),
    .ch2_class            (ch_class[2]),
    .ch2_addr             (ch_addr[2]),
    .ch2_data             (ch_data[2]),
    .ch2_credit           (ch_credit[2]),
    .ch2_bank_idle        (32'hFFFF_FFFF),
    .ch2_rd_latency       (16'h0),
    .ch2_rd_latency_valid (1'b0),
    .ch3_valid            (ch_valid[3]),
    .ch3_first            (ch_first[3]),
    .ch3_class            (ch_class[3]),
    .ch3_addr             (ch_addr[3]),
    .ch3_data             (ch_data[3]),
    .ch3_credit           (ch_credit[3]),
    .ch3_bank_idle        (32'hFFFF_FFFF),
    .ch3_rd_latency       (16'h0),
    .ch3_rd_latency_valid (1'b0),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (1'b0),
    .apb_paddr            (12'h010),
    .apb_pwdata           (32'h0),
    .apb_pstrb            (4'h0),
    .apb_pprot            (3'h0),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr)
  );

  // clocks
  initial begin
    #0.2;
    forever begin
      cache_clk = 1'b1;
      #0.555;
      cache_clk = 1'b0;
      #0.556;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_ch_clock
    initial begin
      #(0.137 + 0.283 * k);
      forever begin
        ch_clk[k] = 1'b1;
        #0.625;
        ch_clk[k] = 1'b0;
        #0.625;
      end
    end
  end

  initial begin
    #0.31;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // control outputs, without the data buses
  function automatic logic [31:0] controls();
    return {wbd_ready, wbf_ready, lkp_ready, lkp_rsp_valid, lkp_rsp_hit, lkp_rsp_last, ch_valid,
            ch_first, apb_pready, apb_pslverr, scan_out};
  endfunction

  int errors = 0;
  bit checking = 1'b0;

  always @(posedge cache_clk) begin
    if (checking && $isunknown(controls())) begin
      errors++;
      if (errors <= 5) begin
        $display("BENCH FAIL unknown control output at %0.3f ns: ready %b%b%b rsp %b%b%b ch_valid %b ch_first %b pready %b pslverr %b scan_out %h",
                 $realtime, wbd_ready, wbf_ready, lkp_ready, lkp_rsp_valid, lkp_rsp_hit,
                 lkp_rsp_last, ch_valid, ch_first, apb_pready, apb_pslverr, scan_out);
      end
    end
  end

  initial begin
    // every reset held for eight cycles of the slowest clock
    repeat (8) @(posedge apb_clk);
    checking = 1'b1;
    #0.4;
    ch_rst_n = 4'b1111;
    #0.3;
    cache_rst_n = 1'b1;
    #0.5;
    apb_rst_n = 1'b1;

    // one line on each port, a lookup of it, credits on every link and one register read
    repeat (10) @(posedge cache_clk);
    @(negedge cache_clk);
    wbd_valid = 1'b1;
    wbd_addr = 40'h12_3456_789A;
    wbd_data = {8{32'hA5A5_0001}};
    wbf_valid = 1'b1;
    wbf_addr = 40'h80_0000_0000;
    wbf_data = {8{32'h5A5A_0002}};
    @(negedge cache_clk);
    wbd_last = 1'b1;
    wbf_last = 1'b1;
    @(negedge cache_clk);
    wbd_valid = 1'b0;
    wbf_valid = 1'b0;
    wbd_last = 1'b0;
    wbf_last = 1'b0;
    lkp_valid = 1'b1;
    lkp_addr = 40'h12_3456_789A;
    @(negedge cache_clk);
    lkp_valid = 1'b0;
    ch_credit = 4'b1111;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int waited = 0; apb_pready !== 1'b1; waited++) begin
      if (waited == 50) begin
        $display("BENCH FAIL no pready");
        $fatal(1, "no pready");
      end
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    ch_credit = 4'b0000;

    repeat (CHECK_CYCLES) @(posedge cache_clk);
    if (errors != 0) begin
      $display("BENCH FAIL %0d cycles with an unknown control output", errors);
      $fatal(1, "unknown control outputs");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
