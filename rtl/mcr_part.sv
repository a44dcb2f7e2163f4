module mcr_part #(
  parameter int WALK_CONTEXTS = 18
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        desc_valid,
  input  logic [10:0] desc_group,
  input  logic [23:0] desc_handle,
  input  logic [2:0]  desc_tc,
  output logic        desc_credit,

  output logic        copy_valid,
  output logic [63:0] copy_data,
  input  logic        copy_credit,

  input  logic        prog_valid,
  input  logic [2:0]  prog_op,
  input  logic [9:0]  prog_addr,
  input  logic [63:0] prog_wdata,
  output logic        prog_done,
  output logic [63:0] prog_rdata,

  output logic        err_parity,

  input  logic        scan_en,
  // read only by the chains stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int RING_SLOTS = (4 * WALK_CONTEXTS > 64) ? 4 * WALK_CONTEXTS : 64;
  localparam int SLOT_BITS = $clog2(RING_SLOTS);
  localparam int CONTEXT_BITS = $clog2(WALK_CONTEXTS);
  // a record for every ring slot, so that records never stop a walk that the ring has
  // room for. The fence counts the walks between lookup and retirement, at most 16 in
  // the intake queue, one in dispatch and one a record, so 113 at 24 contexts
  localparam int WALK_RECORDS = RING_SLOTS;
  localparam int FENCE_BITS = 7;
  localparam int SLOT_GROUPS = 1 << (SLOT_BITS - 3);
  localparam int PENDING_BITS = $clog2(WALK_CONTEXTS + 8);

  logic        reset_n;

  logic        lookup_valid;
  logic [10:0] lookup_group;
  logic [3:0]  lookup_index;
  logic        lookup_issue;
  logic        result_valid;
  logic [3:0]  result_index;
  logic [9:0]  result_node;
  logic [5:0]  result_count;

  logic        dispatch_valid;
  logic [9:0]  dispatch_node;
  logic [5:0]  dispatch_count;
  logic [23:0] dispatch_handle;
  logic [2:0]  dispatch_tc;
  logic        dispatch_accept;

  logic [3:0]        take_bank;
  logic              take_group;
  logic              table_write;
  logic [9:0]        table_address;
  logic [63:0]       table_wdata;
  logic              group_return;
  logic [63:0]       group_word;
  logic [FENCE_BITS-1:0] looked_up_count;
  logic [FENCE_BITS-1:0] retired_count;

  logic [6:0]        group_row;
  logic [3:0]        group_ce;
  logic              group_write;
  logic [3:0][63:0]  group_rdata;

  logic [3:0][WALK_CONTEXTS-1:0]            bank_request;
  logic [3:0][WALK_CONTEXTS-1:0]            bank_grant;
  logic [WALK_CONTEXTS-1:0][7:0]            request_node;
  logic [WALK_CONTEXTS-1:0][SLOT_BITS-1:0]  context_slot;
  logic [WALK_CONTEXTS-1:0][SLOT_BITS-1:0]  context_end;

  logic [3:0][6:0]   node_row;
  logic [3:0]        node_ce_lower;
  logic [3:0]        node_ce_upper;
  logic [3:0]        node_write;
  logic [3:0][63:0]  node_rdata_lower;
  logic [3:0][63:0]  node_rdata_upper;

  logic [3:0]                     read_walk;
  logic [3:0]                     read_prog;
  logic [3:0][CONTEXT_BITS-1:0]   read_context;
  logic [3:0][63:0]               read_word;
  logic [3:0]                     read_good;
  logic [3:0][7:0]                read_slot_low;
  logic [3:0][SLOT_GROUPS-1:0]    read_slot_high;
  logic [3:0][SLOT_BITS-1:0]      read_next_slot;
  logic [3:0]                     read_last;
  logic [3:0][9:0]                read_next_node;
  logic [3:0]                     read_abort;
  logic [3:0][35:0]               read_copy;

  logic [23:0]          head_handle;
  logic [2:0]           head_tc;
  logic [SLOT_BITS-1:0] head_end;
  logic                 walk_retire;
  logic                 slot_freed;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // the reset is registered like every other input. The input pin registers take core_rst_n
  // itself, so a transfer in the first cycle after reset waits there for the logic behind them.
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // intake queue
  mcr_part_intake u_intake (
    .clk             (core_clk),
    .pin_rst_n       (core_rst_n),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_group      (desc_group),
    .desc_handle     (desc_handle),
    .desc_tc         (desc_tc),
    .desc_credit     (desc_credit),
    .lookup_valid    (lookup_valid),
    .lookup_group    (lookup_group),
    .lookup_index    (lookup_index),
    .lookup_issue    (lookup_issue),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_node     (result_node),
    .result_count    (result_count),
    .dispatch_valid  (dispatch_valid),
    .dispatch_node   (dispatch_node),
    .dispatch_count  (dispatch_count),
    .dispatch_handle (dispatch_handle),
    .dispatch_tc     (dispatch_tc),
    .dispatch_accept (dispatch_accept)
  );

  // group lookup
  mcr_part_lookup #(
    .FENCE_BITS (FENCE_BITS)
  ) u_lookup (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .lookup_valid    (lookup_valid),
    .lookup_group    (lookup_group),
    .lookup_index    (lookup_index),
    .lookup_issue    (lookup_issue),
    .prog_take       (take_group),
    .prog_write      (table_write),
    .prog_word       (table_address[8:0]),
    .macro_row       (group_row),
    .macro_ce        (group_ce),
    .macro_write     (group_write),
    .macro_rdata     (group_rdata),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_node     (result_node),
    .result_count    (result_count),
    .looked_up_count (looked_up_count),
    .read_prog       (group_return),
    .read_word       (group_word)
  );

  mcr_sram_128x64 u_group_m0 (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (group_ce[0]),
    .we      (group_write),
    .addr    (group_row),
    .wdata   (table_wdata),
    .rdata   (group_rdata[0])
  );

  mcr_sram_128x64 u_group_m1 (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (group_ce[1]),
    .we      (group_write),
    .addr    (group_row),
    .wdata   (table_wdata),
    .rdata   (group_rdata[1])
  );

  mcr_sram_128x64 u_group_m2 (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (group_ce[2]),
    .we      (group_write),
    .addr    (group_row),
    .wdata   (table_wdata),
    .rdata   (group_rdata[2])
  );

  mcr_sram_128x64 u_group_m3 (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (group_ce[3]),
    .we      (group_write),
    .addr    (group_row),
    .wdata   (table_wdata),
    .rdata   (group_rdata[3])
  );

  // walk contexts and dispatch
  mcr_part_walk #(
    .WALK_CONTEXTS (WALK_CONTEXTS),
    .CONTEXT_BITS  (CONTEXT_BITS),
    .WALK_RECORDS  (WALK_RECORDS),
    .RING_SLOTS    (RING_SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .FENCE_BITS    (FENCE_BITS)
  ) u_walk (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .dispatch_valid  (dispatch_valid),
    .dispatch_node   (dispatch_node),
    .dispatch_count  (dispatch_count),
    .dispatch_handle (dispatch_handle),
    .dispatch_tc     (dispatch_tc),
    .dispatch_accept (dispatch_accept),
    .bank_request    (bank_request),
    .request_node    (request_node),
    .bank_grant      (bank_grant),
    .context_slot    (context_slot),
    .context_end     (context_end),
    .read_walk       (read_walk),
    .read_context    (read_context),
    .read_next_node  (read_next_node),
    .read_good       (read_good),
    .read_next_slot  (read_next_slot),
    .read_last       (read_last),
    .slot_freed      (slot_freed),
    .walk_retire     (walk_retire),
    .head_handle     (head_handle),
    .head_tc         (head_tc),
    .head_end        (head_end),
    .retired_count   (retired_count)
  );

  // node banks, b = n[1:0]
  mcr_part_bank #(
    .WALK_CONTEXTS (WALK_CONTEXTS),
    .CONTEXT_BITS  (CONTEXT_BITS),
    .RING_SLOTS    (RING_SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .SLOT_GROUPS   (SLOT_GROUPS)
  ) u_bank0 (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .request           (bank_request[0]),
    .request_node      (request_node),
    .grant             (bank_grant[0]),
    .prog_take         (take_bank[0]),
    .prog_write        (table_write),
    .prog_node         (table_address[9:2]),
    .macro_row         (node_row[0]),
    .macro_ce_lower    (node_ce_lower[0]),
    .macro_ce_upper    (node_ce_upper[0]),
    .macro_write       (node_write[0]),
    .macro_rdata_lower (node_rdata_lower[0]),
    .macro_rdata_upper (node_rdata_upper[0]),
    .context_slot      (context_slot),
    .context_end       (context_end),
    .read_walk         (read_walk[0]),
    .read_prog         (read_prog[0]),
    .read_context      (read_context[0]),
    .read_word         (read_word[0]),
    .read_good         (read_good[0]),
    .read_slot_low     (read_slot_low[0]),
    .read_slot_high    (read_slot_high[0]),
    .read_next_slot    (read_next_slot[0]),
    .read_last         (read_last[0])
  );

  mcr_part_bank #(
    .WALK_CONTEXTS (WALK_CONTEXTS),
    .CONTEXT_BITS  (CONTEXT_BITS),
    .RING_SLOTS    (RING_SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .SLOT_GROUPS   (SLOT_GROUPS)
  ) u_bank1 (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .request           (bank_request[1]),
    .request_node      (request_node),
    .grant             (bank_grant[1]),
    .prog_take         (take_bank[1]),
    .prog_write        (table_write),
    .prog_node         (table_address[9:2]),
    .macro_row         (node_row[1]),
    .macro_ce_lower    (node_ce_lower[1]),
    .macro_ce_upper    (node_ce_upper[1]),
    .macro_write       (node_write[1]),
    .macro_rdata_lower (node_rdata_lower[1]),
    .macro_rdata_upper (node_rdata_upper[1]),
    .context_slot      (context_slot),
    .context_end       (context_end),
    .read_walk         (read_walk[1]),
    .read_prog         (read_prog[1]),
    .read_context      (read_context[1]),
    .read_word         (read_word[1]),
    .read_good         (read_good[1]),
    .read_slot_low     (read_slot_low[1]),
    .read_slot_high    (read_slot_high[1]),
    .read_next_slot    (read_next_slot[1]),
    .read_last         (read_last[1])
  );

  mcr_part_bank #(
    .WALK_CONTEXTS (WALK_CONTEXTS),
    .CONTEXT_BITS  (CONTEXT_BITS),
    .RING_SLOTS    (RING_SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .SLOT_GROUPS   (SLOT_GROUPS)
  ) u_bank2 (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .request           (bank_request[2]),
    .request_node      (request_node),
    .grant             (bank_grant[2]),
    .prog_take         (take_bank[2]),
    .prog_write        (table_write),
    .prog_node         (table_address[9:2]),
    .macro_row         (node_row[2]),
    .macro_ce_lower    (node_ce_lower[2]),
    .macro_ce_upper    (node_ce_upper[2]),
    .macro_write       (node_write[2]),
    .macro_rdata_lower (node_rdata_lower[2]),
    .macro_rdata_upper (node_rdata_upper[2]),
    .context_slot      (context_slot),
    .context_end       (context_end),
    .read_walk         (read_walk[2]),
    .read_prog         (read_prog[2]),
    .read_context      (read_context[2]),
    .read_word         (read_word[2]),
    .read_good         (read_good[2]),
    .read_slot_low     (read_slot_low[2]),
    .read_slot_high    (read_slot_high[2]),
    .read_next_slot    (read_next_slot[2]),
    .read_last         (read_last[2])
  );

  mcr_part_bank #(
    .WALK_CONTEXTS (WALK_CONTEXTS),
    .CONTEXT_BITS  (CONTEXT_BITS),
    .RING_SLOTS    (RING_SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .SLOT_GROUPS   (SLOT_GROUPS)
  ) u_bank3 (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .request           (bank_request[3]),
    .request_node      (request_node),
    .grant             (bank_grant[3]),
    .prog_take         (take_bank[3]),
    .prog_write        (table_write),
    .prog_node         (table_address[9:2]),
    .macro_row         (node_row[3]),
    .macro_ce_lower    (node_ce_lower[3]),
    .macro_ce_upper    (node_ce_upper[3]),
    .macro_write       (node_write[3]),
    .macro_rdata_lower (node_rdata_lower[3]),
    .macro_rdata_upper (node_rdata_upper[3]),
    .context_slot      (context_slot),
    .context_end       (context_end),
    .read_walk         (read_walk[3]),
    .read_prog         (read_prog[3]),
    .read_context      (read_context[3]),
    .read_word         (read_word[3]),
    .read_good         (read_good[3]),
    .read_slot_low     (read_slot_low[3]),
    .read_slot_high    (read_slot_high[3]),
    .read_next_slot    (read_next_slot[3]),
    .read_last         (read_last[3])
  );

  mcr_sram_128x64 u_node_b0_lo (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_lower[0]),
    .we      (node_write[0]),
    .addr    (node_row[0]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_lower[0])
  );

  mcr_sram_128x64 u_node_b0_hi (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_upper[0]),
    .we      (node_write[0]),
    .addr    (node_row[0]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_upper[0])
  );

  mcr_sram_128x64 u_node_b1_lo (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_lower[1]),
    .we      (node_write[1]),
    .addr    (node_row[1]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_lower[1])
  );

  mcr_sram_128x64 u_node_b1_hi (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_upper[1]),
    .we      (node_write[1]),
    .addr    (node_row[1]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_upper[1])
  );

  mcr_sram_128x64 u_node_b2_lo (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_lower[2]),
    .we      (node_write[2]),
    .addr    (node_row[2]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_lower[2])
  );

  mcr_sram_128x64 u_node_b2_hi (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_upper[2]),
    .we      (node_write[2]),
    .addr    (node_row[2]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_upper[2])
  );

  mcr_sram_128x64 u_node_b3_lo (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_lower[3]),
    .we      (node_write[3]),
    .addr    (node_row[3]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_lower[3])
  );

  mcr_sram_128x64 u_node_b3_hi (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .ce      (node_ce_upper[3]),
    .we      (node_write[3]),
    .addr    (node_row[3]),
    .wdata   (table_wdata),
    .rdata   (node_rdata_upper[3])
  );

  // h3 next pointer to the contexts, copy to the ring
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_next_node[b] = read_word[b][62:53];
    assign read_abort[b] = ~read_good[b];
    assign read_copy[b] = read_word[b][52:17];
  end

  // reorder ring and copy output
  mcr_part_ring #(
    .RING_SLOTS   (RING_SLOTS),
    .SLOT_BITS    (SLOT_BITS),
    .SLOT_GROUPS  (SLOT_GROUPS),
    .PENDING_BITS (PENDING_BITS)
  ) u_ring (
    .clk             (core_clk),
    .pin_rst_n       (core_rst_n),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write_valid     (read_walk),
    .write_slot_low  (read_slot_low),
    .write_slot_high (read_slot_high),
    .write_abort     (read_abort),
    .write_copy      (read_copy),
    .head_handle     (head_handle),
    .head_tc         (head_tc),
    .head_end        (head_end),
    .walk_retire     (walk_retire),
    .slot_freed      (slot_freed),
    .copy_credit     (copy_credit),
    .copy_valid      (copy_valid),
    .copy_data       (copy_data),
    .err_parity      (err_parity)
  );

  // programming path
  mcr_part_prog #(
    .FENCE_BITS (FENCE_BITS)
  ) u_prog (
    .clk             (core_clk),
    .pin_rst_n       (core_rst_n),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .prog_valid      (prog_valid),
    .prog_op         (prog_op),
    .prog_addr       (prog_addr),
    .prog_wdata      (prog_wdata),
    .prog_done       (prog_done),
    .prog_rdata      (prog_rdata),
    .take_bank       (take_bank),
    .take_group      (take_group),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .bank_return     (read_prog),
    .bank_word       (read_word),
    .group_return    (group_return),
    .group_word      (group_word),
    .looked_up_count (looked_up_count),
    .retired_count   (retired_count)
  );

endmodule
