module wbs_top_scan_tb;

  localparam int CHAINS = 16;
  localparam int PARTITIONS = 4;
  localparam time HALF_PERIOD = 5ns;

  `include "ports.svh"

  wbs_top u_dut (.*);

  int length [CHAINS];
  int top_flops [CHAINS];
  int partition_flops [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int longest;
  int errors;
  int checked;

  // A chain's length is its top flops and its segment in each of the four
  // partitions, whose own record gives the segment's length.
  initial begin
    string path;
    string line;
    string scan_in_name;
    string scan_out_name;
    string through;
    int file;
    int chain;
    int flops;
    int invert;
    int found;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %s top_flops %d partitions %s", chain, scan_in_name, scan_out_name, flops, through) == 5) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || through != "u_channel0,u_channel1,u_channel2,u_channel3") begin
          $fatal(1, "unreadable chain line: %s", line);
        end
        top_flops[chain] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%0d chains in %s, %0d expected", found, path, CHAINS);
    end

    if (!$value$plusargs("partition_chains=%s", path)) begin
      $fatal(1, "no +partition_chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %s flops %d inverted %d", chain, scan_in_name, scan_out_name, flops, invert) == 5) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || invert != flops % 2) begin
          $fatal(1, "unreadable partition chain line: %s", line);
        end
        partition_flops[chain] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%0d partition chains in %s, %0d expected", found, path, CHAINS);
    end

    longest = 0;
    foreach (length[index]) begin
      length[index] = top_flops[index] + PARTITIONS * partition_flops[index];
      inverted[index] = length[index] % 2;
      longest = (length[index] > longest) ? length[index] : longest;
    end
  end

  // every clock mux selects scan_clk in shift mode, so the functional clocks stay low
  initial begin
    scan_clk = 1'b0;
    forever begin
      #HALF_PERIOD scan_clk = ~scan_clk;
    end
  end

  initial begin
    cache_clk = 1'b0;
    ch_clk0 = 1'b0;
    ch_clk1 = 1'b0;
    ch_clk2 = 1'b0;
    ch_clk3 = 1'b0;
    apb_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    cache_rst_n = 1'b1;
    ch_rst_n0 = 1'b1;
    ch_rst_n1 = 1'b1;
    ch_rst_n2 = 1'b1;
    ch_rst_n3 = 1'b1;
    apb_rst_n = 1'b1;
    wbd_valid = '0;
    wbd_addr = '0;
    wbd_data = '0;
    wbd_last = '0;
    wbf_valid = '0;
    wbf_addr = '0;
    wbf_data = '0;
    wbf_last = '0;
    lkp_valid = '0;
    lkp_addr = '0;
    ch0_credit = '0;
    ch0_bank_idle = '0;
    ch0_rd_latency = '0;
    ch0_rd_latency_valid = '0;
    ch1_credit = '0;
    ch1_bank_idle = '0;
    ch1_rd_latency = '0;
    ch1_rd_latency_valid = '0;
    ch2_credit = '0;
    ch2_bank_idle = '0;
    ch2_rd_latency = '0;
    ch2_rd_latency_valid = '0;
    ch3_credit = '0;
    ch3_bank_idle = '0;
    ch3_rd_latency = '0;
    ch3_rd_latency_valid = '0;
    apb_psel = '0;
    apb_penable = '0;
    apb_pwrite = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_in = '0;
  end

  // New bits go in at the falling edge. After rising edge t the last flop of
  // a chain holds the bit sent before edge t - length + 1. The lockup latches
  // between the trees add no cycle.
  initial begin
    errors = 0;
    checked = 0;
    #1ps;
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     sent[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
          checked++;
        end
        scan_in[chain] = $urandom_range(1, 0);
        sent[chain].push_back(scan_in[chain]);
      end
    end
    $display("scan shift: %0d chains through %0d partitions, longest %0d flops, %0d bits compared, %0d errors",
             CHAINS, PARTITIONS, longest, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
