module mcr_top_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        ing_valid,
  input  logic [70:0] ing_desc,
  output logic        ing_credit,
  input  logic        pop,
  output logic        head_valid,
  output logic [70:0] head
);

  logic        capture_valid;
  logic [70:0] capture_desc;
  logic        stored_valid;
  logic [70:0] stored_head;
  logic        head_load;
  logic        bypass;
  logic        head_clk;
  logic [2:0]  settle;
  logic        credits_open;

  // pin registers, with no logic and no reset ahead of them
  always_ff @(posedge clk) begin
    capture_valid <= ing_valid;
    capture_desc <= ing_desc;
  end

  // the head register is the sixteenth entry, so that the dispatcher decides from flops
  assign head_load = pop | ~head_valid;
  assign bypass = head_load & ~stored_valid;

  mcr_top_queue #(
    .DEPTH (15),
    .WIDTH (71)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (capture_valid & ~bypass),
    .push_data (capture_desc),
    .pop       (head_load & stored_valid),
    .not_empty (stored_valid),
    .head      (stored_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= stored_valid | capture_valid;
    end
  end

  mcr_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= stored_valid ? stored_head : capture_desc;
  end

  // The first credit goes out 8 cycles after the reset ends, because the sender may leave its reset up to 4
  // cycles later than the block and take another 4 to count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!credits_open) begin
      settle <= settle + 1'b1;
    end
  end

  assign credits_open = settle == 3'd6;

  // the raw reset port stops credits from the first edge of a reset, two cycles ahead of the reset pipeline
  mcr_top_credit_return #(
    .ENTRIES (16)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (port_rst_n & credits_open),
    .freed  (pop),
    .credit (ing_credit)
  );

endmodule
