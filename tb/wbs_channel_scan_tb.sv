module wbs_channel_scan_tb;

  localparam int CHAINS = 16;
  localparam time HALF_PERIOD = 5ns;

  `include "ports.svh"

  wbs_channel u_dut (.*);

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int longest;
  int errors;
  int checked;

  initial begin
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int invert;
    string scan_in_name;
    string scan_out_name;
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
      if ($sscanf(line, "chain %d %s %s flops %d inverted %d", chain, scan_in_name, scan_out_name, flops, invert) == 5) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || invert != flops % 2) begin
          $fatal(1, "unreadable chain line: %s", line);
        end
        length[chain] = flops;
        inverted[chain] = invert[0];
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%0d chains in %s, %0d expected", found, path, CHAINS);
    end
    longest = 0;
    foreach (length[index]) begin
      longest = (length[index] > longest) ? length[index] : longest;
    end
  end

  // both clock ports run on the scan clock, as the top's muxes give them in shift mode
  initial begin
    cache_clk = 1'b0;
    forever begin
      #HALF_PERIOD cache_clk = ~cache_clk;
    end
  end
  assign ch_clk = cache_clk;

  // shift mode, resets off, functional inputs low
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    cache_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    in_req_valid = '0;
    in_req_addr = '0;
    in_req_class = '0;
    lk_valid = '0;
    lk_addr = '0;
    buf_rdata = '0;
    rate_flush = '0;
    ch_credit = '0;
    ch_bank_idle = '0;
    ch_rd_latency = '0;
    ch_rd_latency_valid = '0;
    scan_in = '0;
  end

  // New bits go in at the falling edge. After rising edge t the last flop of
  // a chain holds the bit sent before edge t - length + 1. The scan flops
  // drive QN alone, so a chain of an odd number of flops inverts.
  initial begin
    errors = 0;
    checked = 0;
    #1ps;
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      @(negedge cache_clk);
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
    $display("scan shift: %0d chains, longest %0d flops, %0d bits compared, %0d errors", CHAINS, longest, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
