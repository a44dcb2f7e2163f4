module mcr_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic clock_enable;

  // open while reset is asserted, so that gated registers take the synchronous reset
  assign clock_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (clock_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
