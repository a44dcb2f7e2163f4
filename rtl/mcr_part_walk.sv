module mcr_part_walk #(
  parameter int WALK_CONTEXTS = 16,
  parameter int CONTEXT_BITS = 4,
  parameter int WALK_RECORDS = 32,
  parameter int RING_SLOTS = 64,
  parameter int SLOT_BITS = 6,
  parameter int FENCE_BITS = 6
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     dispatch_valid,
  input  logic [9:0]                               dispatch_node,
  input  logic [5:0]                               dispatch_count,
  input  logic [23:0]                              dispatch_handle,
  input  logic [2:0]                               dispatch_tc,
  output logic                                     dispatch_accept,

  output logic [3:0][WALK_CONTEXTS-1:0]            bank_request,
  output logic [WALK_CONTEXTS-1:0][7:0]            request_node,
  input  logic [3:0][WALK_CONTEXTS-1:0]            bank_grant,
  output logic [WALK_CONTEXTS-1:0][SLOT_BITS-1:0]  context_slot,
  output logic [WALK_CONTEXTS-1:0][SLOT_BITS-1:0]  context_end,

  input  logic [3:0]                               read_walk,
  input  logic [3:0][CONTEXT_BITS-1:0]             read_context,
  input  logic [3:0][9:0]                          read_next_node,
  input  logic [3:0]                               read_good,
  input  logic [3:0][SLOT_BITS-1:0]                read_next_slot,
  input  logic [3:0]                               read_last,

  input  logic                                     slot_freed,
  input  logic                                     walk_retire,
  output logic [23:0]                              head_handle,
  output logic [2:0]                               head_tc,
  output logic [SLOT_BITS-1:0]                     head_end,
  output logic [FENCE_BITS-1:0]                    retired_count
);

  localparam int RECORD_BITS = $clog2(WALK_RECORDS);
  localparam int HELD_BITS = $clog2(WALK_RECORDS + 1);
  localparam int FREE_BITS = SLOT_BITS + 1;

  logic [FREE_BITS-1:0]      ring_free;
  logic [SLOT_BITS-1:0]      alloc_slot;
  logic [SLOT_BITS-1:0]      alloc_end;
  logic [FREE_BITS-1:0]      alloc_sum;
  logic [HELD_BITS-1:0]      records_held;
  logic                      record_free;
  logic [RECORD_BITS-1:0]    record_tail;
  logic [RECORD_BITS-1:0]    record_head;
  logic                      retire_seen;
  logic [CONTEXT_BITS-1:0]   dispatch_context;

  logic [WALK_CONTEXTS-1:0]  busy;
  logic                      context_free;
  logic [WALK_CONTEXTS-1:0]  start_here;
  logic [WALK_CONTEXTS-1:0]  load_here;
  logic [WALK_CONTEXTS-1:0]  step_here;
  logic [WALK_CONTEXTS-1:0]  walk_goes_on;
  logic [WALK_CONTEXTS-1:0]  walk_ends;
  logic [WALK_CONTEXTS-1:0][9:0]            step_node;
  logic [WALK_CONTEXTS-1:0][SLOT_BITS-1:0]  step_slot;
  logic [WALK_CONTEXTS-1:0][3:0]            hit;

  logic [WALK_RECORDS-1:0]                  record_load;
  logic [WALK_RECORDS-1:0][23:0]            record_handle;
  logic [WALK_RECORDS-1:0][2:0]             record_tc;
  logic [WALK_RECORDS-1:0][SLOT_BITS-1:0]   record_end;

  // a walk needs a free context, a free record and its ring slots
  always_comb begin
    dispatch_context = '0;
    for (int c = WALK_CONTEXTS - 1; c >= 0; c--) begin
      if (!busy[c]) begin
        dispatch_context = CONTEXT_BITS'(c);
      end
    end
  end

  assign context_free = ~&busy;
  assign record_free = records_held != HELD_BITS'(WALK_RECORDS);
  assign dispatch_accept = dispatch_valid & context_free & record_free & (FREE_BITS'(dispatch_count) <= ring_free);

  assign alloc_sum = FREE_BITS'(alloc_slot) + FREE_BITS'(dispatch_count);
  assign alloc_end = (alloc_sum >= FREE_BITS'(RING_SLOTS)) ? SLOT_BITS'(alloc_sum - FREE_BITS'(RING_SLOTS)) : SLOT_BITS'(alloc_sum);

  // ring space returns a cycle after the slot leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free <= FREE_BITS'(RING_SLOTS);
      alloc_slot <= '0;
    end else begin
      ring_free <= ring_free + FREE_BITS'(slot_freed) - (dispatch_accept ? FREE_BITS'(dispatch_count) : '0);
      if (dispatch_accept) begin
        alloc_slot <= alloc_end;
      end
    end
  end

  // a context is free again once its last node has been read, and a record once its last copy has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      records_held <= '0;
      retire_seen <= 1'b0;
      record_tail <= '0;
      record_head <= '0;
      retired_count <= '0;
    end else begin
      busy <= (busy & ~walk_ends) | start_here;
      retire_seen <= walk_retire;
      records_held <= records_held + HELD_BITS'(dispatch_accept) - HELD_BITS'(retire_seen);
      if (dispatch_accept) begin
        record_tail <= (record_tail == RECORD_BITS'(WALK_RECORDS - 1)) ? '0 : record_tail + 1'b1;
      end
      if (walk_retire) begin
        record_head <= (record_head == RECORD_BITS'(WALK_RECORDS - 1)) ? '0 : record_head + 1'b1;
        retired_count <= retired_count + 1'b1;
      end
    end
  end

  // handle, class and last slot of each walk, in descriptor order
  for (genvar r = 0; r < WALK_RECORDS; r++) begin : g_record
    logic record_clk;

    assign record_load[r] = dispatch_valid & record_free & (record_tail == RECORD_BITS'(r));

    mcr_clock_gate u_record_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (record_load[r]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_handle[r] <= dispatch_handle;
      record_tc[r] <= dispatch_tc;
      record_end[r] <= alloc_end;
    end
  end

  assign head_handle = record_handle[record_head];
  assign head_tc = record_tc[record_head];
  assign head_end = record_end[record_head];

  // h3 words back to their contexts
  always_comb begin
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      step_node[c] = '0;
      step_slot[c] = '0;
      walk_goes_on[c] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        hit[c][b] = read_walk[b] & (read_context[b] == CONTEXT_BITS'(c));
        step_node[c] = step_node[c] | ({10{hit[c][b]}} & read_next_node[b]);
        step_slot[c] = step_slot[c] | ({SLOT_BITS{hit[c][b]}} & read_next_slot[b]);
        walk_goes_on[c] = walk_goes_on[c] | (hit[c][b] & read_good[b] & ~read_last[b]);
      end
      start_here[c] = dispatch_accept & (dispatch_context == CONTEXT_BITS'(c));
      load_here[c] = dispatch_valid & context_free & (dispatch_context == CONTEXT_BITS'(c));
      step_here[c] = |hit[c];
      walk_ends[c] = step_here[c] & ~walk_goes_on[c];
    end
  end

  for (genvar c = 0; c < WALK_CONTEXTS; c++) begin : g_context
    logic                 start_clk;
    logic                 step_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [SLOT_BITS-1:0] end_slot;
    logic [7:0]           node;

    // bank request, cleared at the grant
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_request[b][c] <= 1'b0;
        end else if (start_here[c]) begin
          bank_request[b][c] <= dispatch_node[1:0] == 2'(b);
        end else if (step_here[c]) begin
          bank_request[b][c] <= walk_goes_on[c] & (step_node[c][1:0] == 2'(b));
        end else if (bank_grant[b][c]) begin
          bank_request[b][c] <= 1'b0;
        end
      end
    end

    // walk data of the next free context, loaded while the descriptor waits for ring space,
    // so that the ring comparison stays out of the enables
    mcr_clock_gate u_start_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load_here[c]),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk) begin
      end_slot <= alloc_end;
    end

    assign context_end[c] = end_slot;

    // node and slot, written at dispatch and at every hop
    mcr_clock_gate u_step_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load_here[c] | step_here[c]),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
      node <= load_here[c] ? dispatch_node[9:2] : step_node[c][9:2];
      slot <= load_here[c] ? alloc_slot : step_slot[c];
    end

    assign request_node[c] = node;
    assign context_slot[c] = slot;
  end

endmodule
