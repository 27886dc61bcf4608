`timescale 1ns/1ps

module wbs_apb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // a transfer that has waited this long has failed
  localparam int WAIT_LIMIT = 400;

  bit busy;

  // with back_to_back set, a transfer called at the falling edge that ended the one before
  // presents its setup phase there, right after that access phase
  bit back_to_back;
  bit chained;
  realtime ended;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    busy = 1'b0;
    back_to_back = 1'b0;
    chained = 1'b0;
    ended = -1.0;
  end

  // waits is -1 when no answer came and -2 when the reset cut the transfer
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                          input bit [3:0] strobes, input bit [2:0] prot, output bit [31:0] rdata,
                          output bit error, output int waits);
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;

    // outputs change on the falling edge, away from the edge that samples them
    chained = back_to_back && $realtime == ended && clk === 1'b0;
    if (!chained) begin
      @(negedge clk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    pstrb = write ? strobes : 4'h0;
    pprot = prot;
    @(posedge clk);
    waits = 0;

    // a reset seen at the setup edge abandons the transfer before its access phase
    if (rst_n) begin
      @(negedge clk);
      penable = 1'b1;
      do begin
        @(posedge clk);
        if (!pready) begin
          waits++;
        end
      end while (!pready && rst_n && waits < WAIT_LIMIT);
    end
    rdata = prdata;
    error = pslverr;
    if (!rst_n) begin
      waits = -2;
    end else if (!pready) begin
      waits = -1;
    end

    @(negedge clk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    ended = $realtime;
    busy = 1'b0;
  endtask

endmodule
