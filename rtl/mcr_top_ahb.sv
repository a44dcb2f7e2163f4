module mcr_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are answered alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [11:0] request_wdata,
  output logic [9:0]  request_table_address,
  output logic [63:0] request_table_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_in_reset
);

  localparam logic [4:0] INDEX_TBL_ADDR = 5'd0;
  localparam logic [4:0] INDEX_TBL_WDATA_LO = 5'd1;
  localparam logic [4:0] INDEX_TBL_WDATA_HI = 5'd2;
  localparam logic [4:0] INDEX_TBL_STATUS = 5'd4;
  localparam logic [4:0] INDEX_TBL_RDATA_HI = 5'd6;
  localparam logic [4:0] INDEX_LAST = 5'd23;

  typedef enum logic [2:0] {
    IDLE,
    CORE_START,
    CORE_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  slave_state_t next_state;
  slave_state_t state;
  logic         acknowledge_seen;
  logic         core_reset_seen;
  logic [2:0]   guard;
  logic         guard_done;
  logic         transfer;
  logic [4:0]   transfer_index;
  logic         transfer_error;
  logic         transfer_local;
  logic         accept;
  logic         launch;
  logic         write_pending;
  logic [4:0]   access_index;
  logic         access_write;
  logic [9:0]   table_address;
  logic [31:0]  table_wdata_low;
  logic [31:0]  table_wdata_high;
  logic         low_clk;
  logic         high_clk;
  logic         held_clk;
  logic [31:0]  local_value;
  logic         hreadyout_q;
  logic         hresp_q;

  // acknowledge and core reset from the core domain
  mcr_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  mcr_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // after its reset the slave keeps the request low for four cycles, so that any late acknowledge of an
  // earlier request has come and gone before a new one starts
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      guard <= '0;
    end else if (!guard_done) begin
      guard <= guard + 1'b1;
    end
  end

  assign guard_done = guard == 3'd4;

  // address phase decode
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_index = ahb_haddr[6:2];
  assign transfer_local = transfer_index <= INDEX_TBL_WDATA_HI;
  assign transfer_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:7] != 5'b0) |
                          (transfer_index > INDEX_LAST) |
                          (ahb_hwrite & (transfer_index >= INDEX_TBL_STATUS) & (transfer_index <= INDEX_TBL_RDATA_HI));
  assign accept = transfer & ((state == IDLE) | (state == ERROR_SECOND));
  assign launch = (state == CORE_START) & guard_done & ~acknowledge_seen & ~core_reset_seen;

  always_comb begin
    next_state = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        next_state = IDLE;
        if (accept && transfer_error) begin
          next_state = ERROR_FIRST;
        end else if (accept && !transfer_local) begin
          next_state = CORE_START;
        end
      end
      CORE_START: begin
        if (launch) begin
          next_state = CORE_WAIT;
        end
      end
      CORE_WAIT: begin
        if (acknowledge_seen) begin
          next_state = response_error ? ERROR_FIRST : IDLE;
        end else if (core_reset_seen) begin
          next_state = ERROR_FIRST;
        end
      end
      default: begin
        next_state = ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      request <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      state <= next_state;
      hreadyout_q <= (next_state == IDLE) | (next_state == ERROR_SECOND);
      hresp_q <= (next_state == ERROR_FIRST) | (next_state == ERROR_SECOND);
      if (launch) begin
        request <= 1'b1;
      end else if (state == CORE_WAIT && (acknowledge_seen || core_reset_seen)) begin
        request <= 1'b0;
      end
      write_pending <= accept & ~transfer_error & transfer_local & ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      access_index <= transfer_index;
      access_write <= ahb_hwrite;
    end
  end

  // staging registers, written in the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_address <= '0;
    end else if (write_pending && access_index == INDEX_TBL_ADDR) begin
      table_address <= ahb_hwdata[9:0];
    end
  end

  mcr_clock_gate u_low_gate (
    .clk       (hclk),
    .rst_n     (hresetn),
    .enable    (write_pending & (access_index == INDEX_TBL_WDATA_LO)),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!hresetn) begin
      table_wdata_low <= '0;
    end else begin
      table_wdata_low <= ahb_hwdata;
    end
  end

  mcr_clock_gate u_high_gate (
    .clk       (hclk),
    .rst_n     (hresetn),
    .enable    (write_pending & (access_index == INDEX_TBL_WDATA_HI)),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (!hresetn) begin
      table_wdata_high <= '0;
    end else begin
      table_wdata_high <= ahb_hwdata;
    end
  end

  // a read right behind a write to the same register takes the new value
  always_comb begin
    case (transfer_index)
      INDEX_TBL_ADDR: local_value = {22'b0, table_address};
      INDEX_TBL_WDATA_LO: local_value = table_wdata_low;
      default: local_value = table_wdata_high;
    endcase
    if (write_pending && access_index == transfer_index) begin
      local_value = ahb_hwdata;
      if (transfer_index == INDEX_TBL_ADDR) begin
        local_value[31:10] = '0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (accept && transfer_local && !ahb_hwrite) begin
      ahb_hrdata <= local_value;
    end else if (state == CORE_WAIT && acknowledge_seen && !access_write) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // held data of the handshake
  // It has no reset and its clock stays shut during an hclk reset, because the core may still read it
  // for a request that the reset cut short.
  mcr_clock_gate u_held_gate (
    .clk       (hclk),
    .rst_n     (1'b1),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    request_index <= access_index;
    request_write <= access_write;
    request_wdata <= ahb_hwdata[11:0];
    request_table_address <= table_address;
    request_table_wdata <= {table_wdata_high, table_wdata_low};
  end

  // the bus sees a ready, error-free slave while hresetn is low
  assign ahb_hreadyout = hreadyout_q | ~hresetn;
  assign ahb_hresp = hresp_q & hresetn;

endmodule
