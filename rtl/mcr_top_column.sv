module mcr_top_column (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset_early_n,
  input  logic            scan_en,
  input  logic            broadcast_valid,
  input  logic [10:0]     broadcast_group,
  input  logic [23:0]     broadcast_handle,
  input  logic [2:0]      broadcast_tc,
  output logic            partition_rst_n,
  output logic            desc_valid,
  output logic [10:0]     desc_group,
  output logic [23:0]     desc_handle,
  output logic [2:0]      desc_tc,
  input  logic [1:0]      partition_desc_credit,
  output logic [1:0]      desc_credit,
  input  logic [1:0]      partition_err_parity,
  output logic [1:0]      err_parity,
  input  logic [1:0]      partition_copy_valid,
  input  logic [1:0][62:0] partition_copy_data,
  output logic [1:0]      copy_valid,
  output logic [1:0][62:0] copy_data,
  input  logic [1:0]      link_copy_credit,
  output logic [1:0]      copy_credit
);

  logic       desc_clk;
  logic [1:0] copy_clk;

  // reset for the two partitions of this column, in step with the core reset of the top
  always_ff @(posedge clk) begin
    partition_rst_n <= reset_early_n;
  end

  // broadcast stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= broadcast_valid;
    end
  end

  mcr_clock_gate u_desc_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (broadcast_valid),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_group <= broadcast_group;
    desc_handle <= broadcast_handle;
    desc_tc <= broadcast_tc;
  end

  // credits and errors in both directions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_credit <= '0;
      err_parity <= '0;
      copy_credit <= '0;
      copy_valid <= '0;
    end else begin
      desc_credit <= partition_desc_credit;
      err_parity <= partition_err_parity;
      copy_credit <= link_copy_credit;
      copy_valid <= partition_copy_valid;
    end
  end

  // copy return stage, row 0 for the partition above the spine and row 1 for the one below
  for (genvar row = 0; row < 2; row++) begin : g_row
    mcr_clock_gate u_copy_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (partition_copy_valid[row]),
      .scan_en   (scan_en),
      .gated_clk (copy_clk[row])
    );

    logic [62:0] stored;

    always_ff @(posedge copy_clk[row]) begin
      stored <= partition_copy_data[row];
    end

    assign copy_data[row] = stored;
  end

endmodule
