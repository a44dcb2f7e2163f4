module mcr_part_prog #(
  parameter int FENCE_BITS = 6
) (
  input  logic                   clk,
  input  logic                   pin_rst_n,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   prog_valid,
  input  logic [2:0]             prog_op,
  input  logic [9:0]             prog_addr,
  input  logic [63:0]            prog_wdata,
  output logic                   prog_done,
  output logic [63:0]            prog_rdata,

  output logic [3:0]             take_bank,
  output logic                   take_group,
  output logic                   table_write,
  output logic [9:0]             table_address,
  output logic [63:0]            table_wdata,

  input  logic [3:0]             bank_return,
  input  logic [3:0][63:0]       bank_word,
  input  logic                   group_return,
  input  logic [63:0]            group_word,

  input  logic [FENCE_BITS-1:0]  looked_up_count,
  input  logic [FENCE_BITS-1:0]  retired_count
);

  logic                   pin_valid;
  logic [2:0]             pin_op;
  logic                   pin_clk;
  logic                   node_op;
  logic                   group_op;
  logic                   fence_op;
  logic                   read_op;

  logic                   table_return;
  logic [63:0]            return_word;
  logic                   rdata_clk;

  logic [2:0]             fence_delay;
  logic                   fence_waiting;
  logic [FENCE_BITS-1:0]  fence_target;
  logic                   fence_complete;

  // pin registers, held for the whole operation
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= prog_valid;
    end
  end

  mcr_clock_gate u_pin_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (prog_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_op <= prog_op;
    table_address <= prog_addr;
    table_wdata <= prog_wdata;
  end

  // operation decode
  assign node_op = pin_op == 3'd0 || pin_op == 3'd2;
  assign group_op = pin_op == 3'd1 || pin_op == 3'd3;
  assign fence_op = pin_op == 3'd4;
  assign read_op = pin_op == 3'd2 || pin_op == 3'd3;
  assign table_write = ~pin_op[1];

  // the table is taken in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_bank <= '0;
      take_group <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        take_bank[b] <= pin_valid & node_op & (table_address[1:0] == 2'(b));
      end
      take_group <= pin_valid & group_op;
    end
  end

  // read data
  always_comb begin
    table_return = group_return;
    return_word = {64{group_return}} & group_word;
    for (int b = 0; b < 4; b++) begin
      table_return = table_return | bank_return[b];
      return_word = return_word | ({64{bank_return[b]}} & bank_word[b]);
    end
  end

  mcr_clock_gate u_rdata_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (table_return & read_op),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    prog_rdata <= return_word;
  end

  // a fence waits four cycles for lookups in flight to be counted, then for every counted walk to retire
  assign fence_complete = fence_waiting & (retired_count == fence_target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_delay <= '0;
      fence_waiting <= 1'b0;
    end else begin
      if (pin_valid && fence_op) begin
        fence_delay <= 3'd4;
      end else if (fence_delay != '0) begin
        fence_delay <= fence_delay - 1'b1;
      end
      if (fence_delay == 3'd1) begin
        fence_waiting <= 1'b1;
      end else if (fence_complete) begin
        fence_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fence_delay == 3'd1) begin
      fence_target <= looked_up_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_done <= 1'b0;
    end else begin
      prog_done <= table_return | fence_complete;
    end
  end

endmodule
