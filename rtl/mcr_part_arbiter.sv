module mcr_part_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // bit i of the result is set when any bit below i is set
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] span;
    span = value << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  logic [WIDTH-1:1] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic             masked_any;

  // round robin over the requesting contexts
  assign masked = request & {priority_mask, 1'b0};
  assign masked_any = |masked;
  assign masked_below = any_below(masked);
  assign request_below = any_below(request);

  always_comb begin
    if (hold) begin
      grant = '0;
    end else if (masked_any) begin
      grant = masked & ~masked_below;
    end else begin
      grant = request & ~request_below;
    end
  end

  // next search starts above the winner, which the prefix of the searched requests marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (!hold && request != '0) begin
      priority_mask <= masked_any ? masked_below[WIDTH-1:1] : request_below[WIDTH-1:1];
    end
  end

endmodule
