module mcr_top_reset (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       reset_early_n,
  output logic       intake_reset_n,
  output logic       dispatch_reset_n,
  output logic [3:0] column_reset_n,
  output logic       unicast_reset_n,
  output logic [7:0] egress_reset_n,
  output logic       control_reset_n,
  output logic       credit_enable
);

  logic [3:0] settle;

  // second stage, one register for each unit so that no reset net spans the die
  always_ff @(posedge clk) begin
    reset_early_n <= core_rst_n;
    intake_reset_n <= reset_early_n;
    dispatch_reset_n <= reset_early_n;
    column_reset_n <= {4{reset_early_n}};
    unicast_reset_n <= reset_early_n;
    egress_reset_n <= {8{reset_early_n}};
    control_reset_n <= reset_early_n;
  end

  // copy credits wait four cycles so that the partitions have left reset before the first one arrives
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign credit_enable = settle[3];

endmodule
