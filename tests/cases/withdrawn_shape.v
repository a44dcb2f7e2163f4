module withdrawn_shape (
  input  wire        clk,
  input  wire        ce,
  input  wire [7:0]  addr,
  output wire [63:0] data
);

  fakeram_256x64 u_table (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (1'b0),
    .addr_in (addr),
    .wd_in   (64'd0),
    .rd_out  (data)
  );

endmodule
