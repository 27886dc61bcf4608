module wbs_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic released;

  wbs_sync u_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (released)
  );

  // assertion passes at once, release waits two edges; scan shift holds it off
  assign rst_n = scan_mode | (raw_rst_n & released);

endmodule
