module mcr_part_intake (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [10:0] desc_group,
  input  logic [23:0] desc_handle,
  input  logic [2:0]  desc_tc,
  output logic        desc_credit,

  output logic        lookup_valid,
  output logic [10:0] lookup_group,
  output logic [3:0]  lookup_index,
  input  logic        lookup_issue,

  input  logic        result_valid,
  input  logic [3:0]  result_index,
  input  logic [9:0]  result_node,
  input  logic [5:0]  result_count,

  output logic        dispatch_valid,
  output logic [9:0]  dispatch_node,
  output logic [5:0]  dispatch_count,
  output logic [23:0] dispatch_handle,
  output logic [2:0]  dispatch_tc,
  input  logic        dispatch_accept
);

  logic        pin_valid;
  logic [10:0] pin_group;
  logic [23:0] pin_handle;
  logic [2:0]  pin_tc;

  logic [15:0]        entry_ready;
  logic [15:0][10:0]  entry_group;
  logic [15:0][23:0]  entry_handle;
  logic [15:0][2:0]   entry_tc;
  logic [15:0][9:0]   entry_node;
  logic [15:0][5:0]   entry_count;

  logic [3:0]  write_index;
  logic [3:0]  free_index;
  logic [4:0]  waiting;
  logic [4:0]  credit_owed;

  logic        head_ready;
  logic        head_drop;
  logic        move;
  logic        pop;
  logic        dispatch_clk;

  // pin registers
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_group <= desc_group;
    pin_handle <= desc_handle;
    pin_tc <= desc_tc;
  end

  // queue entries, looked up in place
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        arrive_clk;
    logic        result_clk;
    logic        arrive;
    logic        result;
    logic [10:0] group;
    logic [23:0] handle;
    logic [2:0]  tc;
    logic [9:0]  node;
    logic [5:0]  count;

    assign arrive = pin_valid & (write_index == 4'(e));
    assign result = result_valid & (result_index == 4'(e));

    mcr_clock_gate u_arrive_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (arrive),
      .scan_en   (scan_en),
      .gated_clk (arrive_clk)
    );

    always_ff @(posedge arrive_clk) begin
      group <= pin_group;
      handle <= pin_handle;
      tc <= pin_tc;
    end

    assign entry_group[e] = group;
    assign entry_handle[e] = handle;
    assign entry_tc[e] = tc;

    mcr_clock_gate u_result_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (result),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      node <= result_node;
      count <= result_count;
    end

    assign entry_node[e] = node;
    assign entry_count[e] = count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_ready[e] <= 1'b0;
      end else if (result) begin
        entry_ready[e] <= 1'b1;
      end else if (pop && free_index == 4'(e)) begin
        entry_ready[e] <= 1'b0;
      end
    end
  end

  // lookup order
  assign lookup_valid = waiting != '0;
  assign lookup_group = entry_group[lookup_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      lookup_index <= '0;
      waiting <= '0;
    end else begin
      if (pin_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (lookup_issue) begin
        lookup_index <= lookup_index + 1'b1;
      end
      waiting <= waiting + 5'(pin_valid) - 5'(lookup_issue);
    end
  end

  // queue head, dropped at a count of 0 or moved to the dispatch register
  assign head_ready = entry_ready[free_index];
  assign head_drop = entry_count[free_index] == '0;
  assign move = head_ready & ~head_drop & (~dispatch_valid | dispatch_accept);
  assign pop = move | (head_ready & head_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_index <= '0;
      dispatch_valid <= 1'b0;
    end else begin
      if (pop) begin
        free_index <= free_index + 1'b1;
      end
      dispatch_valid <= move | (dispatch_valid & ~dispatch_accept);
    end
  end

  mcr_clock_gate u_dispatch_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_node <= entry_node[free_index];
    dispatch_count <= entry_count[free_index];
    dispatch_handle <= entry_handle[free_index];
    dispatch_tc <= entry_tc[free_index];
  end

  // 16 credits after reset, then one per freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 5'd16;
      desc_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + 5'(pop) - 5'(credit_owed != '0);
      desc_credit <= credit_owed != '0;
    end
  end

endmodule
