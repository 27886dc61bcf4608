module wbs_sram
  import wbs_pkg::*;
(
  input  logic              clk,
  input  logic              wen,
  input  logic [BUF_AW-1:0] waddr,
  input  logic [63:0]       wdata,
  input  logic              ren,
  input  logic [BUF_AW-1:0] raddr,
  output logic [63:0]       rdata
);

  // The write port samples on the falling edge, which gives the registered
  // write address, enable and data half a cycle of setup and of hold.
  logic write_clk;

  assign write_clk = ~clk;

  if (DESCRIPTORS <= 32) begin : gen_macro
    fakeregfile_64x64 u_regfile (
      .wclk      (write_clk),
      .rclk      (clk),
      .wen_in    (wen),
      .ren_in    (ren),
      .waddr_in  (waddr),
      .raddr_in  (raddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (rdata)
    );
  end else begin : gen_macro
    fakeregfile_128x64 u_regfile (
      .wclk      (write_clk),
      .rclk      (clk),
      .wen_in    (wen),
      .ren_in    (ren),
      .waddr_in  (waddr),
      .raddr_in  (raddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (rdata)
    );
  end

endmodule
