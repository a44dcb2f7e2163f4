module mcr_top_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [4:0]       request_index,
  input  logic             request_write,
  // bit 7 belongs to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]       request_table_address,
  input  logic [63:0]      request_table_wdata,
  output logic             acknowledge,
  output logic [31:0]      response_rdata,
  output logic             response_error,
  output logic             core_in_reset,
  output logic [7:0][3:0]  weight_unicast,
  output logic [7:0][3:0]  weight_multicast,
  input  logic [7:0]       err_parity,
  output logic [7:0]       prog_valid,
  output logic [2:0]       prog_op,
  output logic [9:0]       prog_addr,
  output logic [63:0]      prog_wdata,
  input  logic [7:0]       prog_done,
  input  logic [7:0][63:0] prog_rdata
);

  localparam logic [4:0] INDEX_TBL_CMD = 5'd3;
  localparam logic [4:0] INDEX_TBL_STATUS = 5'd4;
  localparam logic [4:0] INDEX_TBL_RDATA_LO = 5'd5;
  localparam logic [4:0] INDEX_TBL_RDATA_HI = 5'd6;
  localparam logic [4:0] INDEX_CORE_STATUS = 5'd7;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ACKNOWLEDGE
  } handshake_state_t;

  handshake_state_t state;
  logic             request_seen;
  logic             execute;
  logic             write_access;
  logic             weight_access;
  logic             parity_access;
  logic [2:0]       access_unit;
  logic [2:0]       command_op;
  logic             command_write;
  logic             command_error;
  logic             command_start;
  logic [31:0]      read_value;
  logic             busy;
  logic [2:0]       program_partition;
  logic             program_clk;
  logic             program_done;
  logic             rdata_load;
  logic             rdata_clk;
  logic [63:0]      table_rdata;
  logic             core_reset_seen;
  logic [7:0][15:0] parity_count;

  // request from the hclk domain
  mcr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // the held data is read only in the execute cycle, two or more cycles after the request rose
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          // a request that fell during the access gets no acknowledge
          if (request_seen) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign execute = state == EXECUTE;
  assign write_access = execute & request_write;
  assign weight_access = request_index[4:3] == 2'b01;
  assign parity_access = request_index[4:3] == 2'b10;
  assign access_unit = request_index[2:0];

  // table command
  assign command_op = request_wdata[6:4];
  assign command_write = write_access & (request_index == INDEX_TBL_CMD);
  assign command_error = busy | (command_op > 3'd4);
  assign command_start = command_write & ~command_error;

  // response, held while the acknowledge is high
  always_comb begin
    read_value = '0;
    if (weight_access) begin
      read_value[3:0] = weight_unicast[access_unit];
      read_value[11:8] = weight_multicast[access_unit];
    end else if (parity_access) begin
      read_value[15:0] = parity_count[access_unit];
    end else begin
      case (request_index)
        INDEX_TBL_STATUS: read_value[0] = busy;
        INDEX_TBL_RDATA_LO: read_value = table_rdata[31:0];
        INDEX_TBL_RDATA_HI: read_value = table_rdata[63:32];
        INDEX_CORE_STATUS: read_value[0] = core_reset_seen;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_rdata <= read_value;
      response_error <= command_write & command_error;
    end
  end

  // core reset status for software and for the slave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
      if (write_access && request_index == INDEX_CORE_STATUS && request_wdata[0]) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

  // weights and parity counts
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        weight_unicast[i] <= '0;
        weight_multicast[i] <= '0;
        parity_count[i] <= '0;
      end else begin
        if (write_access && weight_access && access_unit == 3'(i)) begin
          weight_unicast[i] <= request_wdata[3:0];
          weight_multicast[i] <= request_wdata[11:8];
        end
        if (write_access && parity_access && access_unit == 3'(i)) begin
          parity_count[i] <= '0;
        end else if (err_parity[i] && parity_count[i] != 16'hffff) begin
          parity_count[i] <= parity_count[i] + 1'b1;
        end
      end
    end
  end

  // table command sequencer
  assign program_done = busy & prog_done[program_partition];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      program_partition <= '0;
      prog_valid <= '0;
    end else begin
      prog_valid <= '0;
      if (command_start) begin
        busy <= 1'b1;
        program_partition <= request_wdata[2:0];
        prog_valid[request_wdata[2:0]] <= 1'b1;
      end else if (program_done) begin
        busy <= 1'b0;
      end
    end
  end

  // the command carries its own copy of the staged address and data
  mcr_clock_gate u_program_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (command_start),
    .scan_en   (scan_en),
    .gated_clk (program_clk)
  );

  always_ff @(posedge program_clk) begin
    prog_op <= command_op;
    prog_addr <= request_table_address;
    prog_wdata <= request_table_wdata;
  end

  assign rdata_load = program_done & (prog_op[2:1] == 2'b01);

  mcr_clock_gate u_rdata_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else begin
      table_rdata <= prog_rdata[program_partition];
    end
  end

endmodule
