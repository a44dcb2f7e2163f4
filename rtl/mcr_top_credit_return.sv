module mcr_top_credit_return #(
  parameter int ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic freed,
  output logic credit
);

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [COUNT_WIDTH-1:0] owed;
  logic                   send;

  // every entry is owed once after reset, then once each time it is freed
  assign send = enable & (freed | (owed != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_WIDTH'(ENTRIES);
      credit <= 1'b0;
    end else begin
      if (send && !freed) begin
        owed <= owed - 1'b1;
      end else if (freed && !send) begin
        owed <= owed + 1'b1;
      end
      credit <= send;
    end
  end

endmodule
