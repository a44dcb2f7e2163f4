module mcr_part_lookup #(
  parameter int FENCE_BITS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lookup_valid,
  input  logic [10:0]            lookup_group,
  input  logic [3:0]             lookup_index,
  output logic                   lookup_issue,

  input  logic                   prog_take,
  input  logic                   prog_write,
  input  logic [8:0]             prog_word,

  output logic [6:0]             macro_row,
  output logic [3:0]             macro_ce,
  output logic                   macro_write,
  input  logic [3:0][63:0]       macro_rdata,

  output logic                   result_valid,
  output logic [3:0]             result_index,
  output logic [9:0]             result_node,
  output logic [5:0]             result_count,
  output logic [FENCE_BITS-1:0]  looked_up_count,

  output logic                   read_prog,
  output logic [63:0]            read_word
);

  logic        address_lookup;
  logic        address_prog;
  logic        address_write;
  logic [3:0]  address_ce;
  logic [6:0]  address_row;
  logic [3:0]  address_index;
  logic [1:0]  address_lane;
  logic [1:0]  address_macro;

  logic        tag_lookup;
  logic        tag_prog;
  logic [3:0]  tag_index;
  logic [1:0]  tag_lane;
  logic [1:0]  tag_macro;

  logic        data_lookup;
  logic        data_prog;
  logic [3:0]  data_index;
  logic [1:0]  data_lane;
  logic [63:0] data_word;
  logic [15:0] entry;

  // group address register, programming first
  assign lookup_issue = lookup_valid & ~prog_take;

  always_ff @(posedge clk) begin
    if (prog_take) begin
      address_row <= prog_word[6:0];
      address_macro <= prog_word[8:7];
    end else begin
      address_row <= lookup_group[8:2];
      address_macro <= lookup_group[10:9];
    end
    address_index <= lookup_index;
    address_lane <= lookup_group[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_lookup <= 1'b0;
      address_prog <= 1'b0;
      address_write <= 1'b0;
      address_ce <= '0;
    end else begin
      address_lookup <= lookup_issue;
      address_prog <= prog_take;
      address_write <= prog_take & prog_write;
      for (int m = 0; m < 4; m++) begin
        address_ce[m] <= prog_take ? prog_word[8:7] == 2'(m) : lookup_issue & (lookup_group[10:9] == 2'(m));
      end
    end
  end

  assign macro_row = address_row;
  assign macro_ce = address_ce;
  assign macro_write = address_write;

  // read tag, taken with the address
  always_ff @(posedge clk) begin
    tag_index <= address_index;
    tag_lane <= address_lane;
    tag_macro <= address_macro;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_lookup <= 1'b0;
      tag_prog <= 1'b0;
    end else begin
      tag_lookup <= address_lookup;
      tag_prog <= address_prog;
    end
  end

  // 4:1 macro mux into the data register
  always_ff @(posedge clk) begin
    data_word <= macro_rdata[tag_macro];
    data_index <= tag_index;
    data_lane <= tag_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_lookup <= 1'b0;
      data_prog <= 1'b0;
    end else begin
      data_lookup <= tag_lookup;
      data_prog <= tag_prog;
    end
  end

  // lane select
  assign entry = data_word[16 * data_lane +: 16];
  assign result_valid = data_lookup;
  assign result_index = data_index;
  assign result_node = entry[15:6];
  assign result_count = entry[5:0];

  // descriptors that will walk, for the fence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      looked_up_count <= '0;
    end else if (data_lookup && entry[5:0] != '0) begin
      looked_up_count <= looked_up_count + 1'b1;
    end
  end

  assign read_prog = data_prog;
  assign read_word = data_word;

endmodule
