module mcr_part_bank #(
  parameter int WALK_CONTEXTS = 16,
  parameter int CONTEXT_BITS = 4,
  parameter int RING_SLOTS = 64,
  parameter int SLOT_BITS = 6,
  parameter int SLOT_GROUPS = 8
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [WALK_CONTEXTS-1:0]                 request,
  input  logic [WALK_CONTEXTS-1:0][7:0]            request_node,
  output logic [WALK_CONTEXTS-1:0]                 grant,
  input  logic                                     prog_take,
  input  logic                                     prog_write,
  input  logic [7:0]                               prog_node,

  output logic [6:0]                               macro_row,
  output logic                                     macro_ce_lower,
  output logic                                     macro_ce_upper,
  output logic                                     macro_write,
  input  logic [63:0]                              macro_rdata_lower,
  input  logic [63:0]                              macro_rdata_upper,

  input  logic [WALK_CONTEXTS-1:0][SLOT_BITS-1:0]  context_slot,
  input  logic [WALK_CONTEXTS-1:0][SLOT_BITS-1:0]  context_end,

  output logic                                     read_walk,
  output logic                                     read_prog,
  output logic [CONTEXT_BITS-1:0]                  read_context,
  output logic [63:0]                              read_word,
  output logic                                     read_good,
  output logic [7:0]                               read_slot_low,
  output logic [SLOT_GROUPS-1:0]                   read_slot_high,
  output logic [SLOT_BITS-1:0]                     read_next_slot,
  output logic                                     read_last
);

  logic [7:0]              granted_node;
  logic [CONTEXT_BITS-1:0] granted_context;
  logic                    granted;

  logic                    h1_walk;
  logic                    h1_prog;
  logic                    h1_write;
  logic                    h1_upper;
  logic [6:0]              h1_row;
  logic [CONTEXT_BITS-1:0] h1_context;
  logic [SLOT_BITS-1:0]    h1_slot;
  logic [SLOT_BITS-1:0]    h1_end;

  logic                    h2_walk;
  logic                    h2_prog;
  logic                    h2_upper;
  logic [CONTEXT_BITS-1:0] h2_context;
  logic [SLOT_BITS-1:0]    h2_slot;
  logic [SLOT_BITS-1:0]    h2_end;
  logic [SLOT_BITS-1:0]    h2_next_slot;
  logic [63:0]             h2_word;

  logic                    h3_walk;
  logic                    h3_prog;
  logic [CONTEXT_BITS-1:0] h3_context;
  logic [63:0]             h3_word;
  logic                    h3_good;
  logic [7:0]              h3_slot_low;
  logic [SLOT_GROUPS-1:0]  h3_slot_high;
  logic [SLOT_BITS-1:0]    h3_next_slot;
  logic                    h3_last;

  // h0 arbitration, programming first
  mcr_part_arbiter #(
    .WIDTH (WALK_CONTEXTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .hold    (prog_take),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    granted_node = '0;
    granted_context = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      granted_node = granted_node | ({8{grant[c]}} & request_node[c]);
      granted_context = granted_context | ({CONTEXT_BITS{grant[c]}} & CONTEXT_BITS'(c));
    end
  end

  // the arbiter grants whenever a context asks and programming does not hold the bank
  assign granted = ~prog_take & (|request);

  // h1 bank address register
  always_ff @(posedge clk) begin
    if (prog_take) begin
      h1_row <= prog_node[6:0];
      h1_upper <= prog_node[7];
    end else begin
      h1_row <= granted_node[6:0];
      h1_upper <= granted_node[7];
    end
    h1_context <= granted_context;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_walk <= 1'b0;
      h1_prog <= 1'b0;
      h1_write <= 1'b0;
    end else begin
      h1_walk <= granted;
      h1_prog <= prog_take;
      h1_write <= prog_take & prog_write;
    end
  end

  assign macro_row = h1_row;
  assign macro_ce_lower = (h1_walk | h1_prog) & ~h1_upper;
  assign macro_ce_upper = (h1_walk | h1_prog) & h1_upper;
  assign macro_write = h1_write;

  // h2 tag, taken at the edge where the macros sample the address
  always_comb begin
    h1_slot = '0;
    h1_end = '0;
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      if (h1_context == CONTEXT_BITS'(c)) begin
        h1_slot = context_slot[c];
        h1_end = context_end[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    h2_upper <= h1_upper;
    h2_context <= h1_context;
    h2_slot <= h1_slot;
    h2_end <= h1_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_walk <= 1'b0;
      h2_prog <= 1'b0;
    end else begin
      h2_walk <= h1_walk;
      h2_prog <= h1_prog;
    end
  end

  assign h2_next_slot = (h2_slot == SLOT_BITS'(RING_SLOTS - 1)) ? '0 : h2_slot + 1'b1;

  // h2 half mux into the read data register
  assign h2_word = h2_upper ? macro_rdata_upper : macro_rdata_lower;

  // parity is taken ahead of the read data register, which fans out to every ring slot,
  // so that h3 keeps only the context update
  always_ff @(posedge clk) begin
    h3_word <= h2_word;
    h3_good <= ~^h2_word;
    h3_context <= h2_context;
    h3_slot_low <= 8'b1 << h2_slot[2:0];
    h3_slot_high <= SLOT_GROUPS'(1) << h2_slot[SLOT_BITS-1:3];
    h3_next_slot <= h2_next_slot;
    h3_last <= h2_next_slot == h2_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h3_walk <= 1'b0;
      h3_prog <= 1'b0;
    end else begin
      h3_walk <= h2_walk;
      h3_prog <= h2_prog;
    end
  end

  // h3 word, parity and tag
  assign read_walk = h3_walk;
  assign read_prog = h3_prog;
  assign read_context = h3_context;
  assign read_word = h3_word;
  assign read_good = h3_good;
  assign read_slot_low = h3_slot_low;
  assign read_slot_high = h3_slot_high;
  assign read_next_slot = h3_next_slot;
  assign read_last = h3_last;

endmodule
