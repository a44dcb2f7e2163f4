module mcr_top_unicast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dispatch_valid,
  input  logic [2:0]  dispatch_link,
  input  logic [62:0] dispatch_copy,
  output logic [7:0]  push,
  output logic [62:0] copy,
  input  logic [7:0]  link_freed,
  output logic [7:0]  freed
);

  logic        middle_valid;
  logic [2:0]  middle_link;
  logic [62:0] middle_copy;
  logic        middle_clk;
  logic        east_clk;

  // middle of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      freed <= '0;
    end else begin
      middle_valid <= dispatch_valid;
      freed <= link_freed;
    end
  end

  mcr_clock_gate u_middle_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (dispatch_valid),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_link <= dispatch_link;
    middle_copy <= dispatch_copy;
  end

  // east column, one push per link
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        push[i] <= 1'b0;
      end else begin
        push[i] <= middle_valid & (middle_link == 3'(i));
      end
    end
  end

  mcr_clock_gate u_east_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (middle_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    copy <= middle_copy;
  end

endmodule
