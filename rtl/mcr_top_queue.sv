module mcr_top_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 63
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_clk;
  logic [WIDTH-1:0]         entry [DEPTH];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (push) begin
        not_empty <= 1'b1;
      end else if (pop && count == (POINTER_WIDTH + 1)'(1)) begin
        not_empty <= 1'b0;
      end
    end
  end

  assign head = entry[read_pointer];

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = push & (write_pointer == POINTER_WIDTH'(i));

    mcr_clock_gate u_clock_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

endmodule
