module mcr_part_ring #(
  parameter int RING_SLOTS = 64,
  parameter int SLOT_BITS = 6,
  parameter int SLOT_GROUPS = 8,
  parameter int PENDING_BITS = 5
) (
  input  logic                            clk,
  input  logic                            pin_rst_n,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [3:0]                      write_valid,
  input  logic [3:0][7:0]                 write_slot_low,
  input  logic [3:0][SLOT_GROUPS-1:0]     write_slot_high,
  input  logic [3:0]                      write_abort,
  input  logic [3:0][35:0]                write_copy,

  input  logic [23:0]                     head_handle,
  input  logic [2:0]                      head_tc,
  input  logic [SLOT_BITS-1:0]            head_end,
  output logic                            walk_retire,
  output logic                            slot_freed,

  input  logic                            copy_credit,
  output logic                            copy_valid,
  output logic [63:0]                     copy_data,
  output logic                            err_parity
);

  logic [RING_SLOTS-1:0]        slot_filled;
  logic [RING_SLOTS-1:0][36:0]  slot_entry;
  logic [RING_SLOTS-1:0]        slot_write;
  logic [RING_SLOTS-1:0][36:0]  slot_input;

  logic [SLOT_BITS-1:0]         head_slot;
  logic [SLOT_BITS-1:0]         freed_slot;
  logic [RING_SLOTS-1:0]        head_select;
  logic [SLOT_BITS-1:0]         head_step;
  logic                         head_filled;
  logic [36:0]                  head_entry;
  logic                         skipping;
  logic                         advance;
  logic                         emit;
  logic                         walk_end;

  logic                         copy_credit_pin;
  logic [3:0]                   credit_count;
  logic                         credit_available;

  logic [2:0]                   new_errors;
  logic [PENDING_BITS-1:0]      errors_pending;

  // slot write ports, one per bank
  always_comb begin
    for (int s = 0; s < RING_SLOTS; s++) begin
      slot_write[s] = 1'b0;
      slot_input[s] = '0;
      for (int b = 0; b < 4; b++) begin
        if (write_valid[b] && write_slot_low[b][s % 8] && write_slot_high[b][s / 8]) begin
          slot_write[s] = 1'b1;
          slot_input[s] = slot_input[s] | {write_abort[b], write_copy[b]};
        end
      end
    end
  end

  for (genvar s = 0; s < RING_SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [36:0] entry;

    mcr_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= slot_input[s];
    end

    assign slot_entry[s] = entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_filled[s] <= 1'b0;
      end else if (slot_write[s]) begin
        slot_filled[s] <= 1'b1;
      end else if (slot_freed && freed_slot == SLOT_BITS'(s)) begin
        slot_filled[s] <= 1'b0;
      end
    end
  end

  // ring head, selected by its one-hot copy
  always_comb begin
    head_filled = 1'b0;
    head_entry = '0;
    for (int s = 0; s < RING_SLOTS; s++) begin
      head_filled = head_filled | (head_select[s] & slot_filled[s]);
      head_entry = head_entry | ({37{head_select[s]}} & slot_entry[s]);
    end
  end

  assign head_step = (head_slot == SLOT_BITS'(RING_SLOTS - 1)) ? '0 : head_slot + 1'b1;
  assign walk_end = head_step == head_end;
  assign credit_available = credit_count != '0;

  // an aborted walk's unwritten slots are passed over one a cycle
  assign emit = ~skipping & head_filled & ~head_entry[36] & credit_available;
  assign advance = skipping | (head_filled & (head_entry[36] | credit_available));
  assign walk_retire = advance & walk_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
      head_select <= RING_SLOTS'(1);
      skipping <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      slot_freed <= advance;
      if (advance) begin
        head_slot <= head_step;
        head_select <= {head_select[RING_SLOTS-2:0], head_select[RING_SLOTS-1]};
        skipping <= (skipping | head_entry[36]) & ~walk_end;
      end
    end
  end

  // the filled flag of a slot that the head left is cleared a cycle later, before its space is offered again
  always_ff @(posedge clk) begin
    freed_slot <= head_slot;
  end

  // copy register and credits
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      copy_credit_pin <= 1'b0;
    end else begin
      copy_credit_pin <= copy_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      copy_valid <= 1'b0;
    end else begin
      credit_count <= credit_count + 4'(copy_credit_pin) - 4'(emit);
      copy_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    copy_data <= {head_handle, head_tc, 1'b1, head_entry[35:0]};
  end

  // one err_parity pulse per bad node
  assign new_errors = 3'(write_valid[0] & write_abort[0]) + 3'(write_valid[1] & write_abort[1]) + 3'(write_valid[2] & write_abort[2]) + 3'(write_valid[3] & write_abort[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_pending <= '0;
      err_parity <= 1'b0;
    end else begin
      errors_pending <= errors_pending + PENDING_BITS'(new_errors) - PENDING_BITS'(errors_pending != '0);
      err_parity <= errors_pending != '0;
    end
  end

endmodule
