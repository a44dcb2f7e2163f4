module mcr_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // macro clock runs only in cycles with an access
  mcr_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
