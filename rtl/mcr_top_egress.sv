module mcr_top_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        credit_enable,
  input  logic        unicast_push,
  input  logic [62:0] unicast_copy,
  input  logic        copy_valid,
  input  logic [62:0] copy_data,
  input  logic [3:0]  weight_unicast,
  input  logic [3:0]  weight_multicast,
  input  logic        egr_credit,
  output logic        egr_valid,
  output logic [63:0] egr_data,
  output logic        unicast_freed,
  output logic        copy_credit
);

  logic        east_valid;
  logic [62:0] east_data;
  logic        east_clk;
  logic        unicast_waiting;
  logic [62:0] unicast_head;
  logic        multicast_waiting;
  logic [62:0] multicast_head;
  logic        credit_pin;
  logic [5:0]  link_credits;
  logic        credit_available;
  logic        grant_unicast;
  logic        grant_multicast;
  logic        grant;
  logic        select_multicast;

  // east stage of the copy return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= copy_valid;
    end
  end

  mcr_clock_gate u_east_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (copy_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= copy_data;
  end

  // queues, both holding copies without bit 36, which the arbiter supplies
  mcr_top_queue #(
    .DEPTH (8),
    .WIDTH (63)
  ) u_unicast_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (unicast_push),
    .push_data (unicast_copy),
    .pop       (grant_unicast),
    .not_empty (unicast_waiting),
    .head      (unicast_head)
  );

  mcr_top_queue #(
    .DEPTH (8),
    .WIDTH (63)
  ) u_copy_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (east_valid),
    .push_data (east_data),
    .pop       (grant_multicast),
    .not_empty (multicast_waiting),
    .head      (multicast_head)
  );

  // link credits
  always_ff @(posedge clk) begin
    credit_pin <= egr_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credits <= '0;
    end else begin
      if (credit_pin && !grant) begin
        link_credits <= link_credits + 1'b1;
      end else if (grant && !credit_pin) begin
        link_credits <= link_credits - 1'b1;
      end
    end
  end

  assign credit_available = link_credits != '0;

  mcr_top_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .credit_available  (credit_available),
    .unicast_waiting   (unicast_waiting),
    .multicast_waiting (multicast_waiting),
    .weight_unicast    (weight_unicast),
    .weight_multicast  (weight_multicast),
    .select_multicast  (select_multicast),
    .grant_unicast     (grant_unicast),
    .grant_multicast   (grant_multicast)
  );

  assign grant = grant_unicast | grant_multicast;

  // egress register
  // The raw reset port stops copies from the first edge of a reset, two cycles ahead of the reset pipeline.
  always_ff @(posedge clk) begin
    egr_valid <= grant & port_rst_n;
    egr_data <= select_multicast ? {multicast_head[62:36], 1'b1, multicast_head[35:0]} : {unicast_head[62:36], 1'b0, unicast_head[35:0]};
  end

  // freed entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unicast_freed <= 1'b0;
    end else begin
      unicast_freed <= grant_unicast;
    end
  end

  mcr_top_credit_return #(
    .ENTRIES (8)
  ) u_copy_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (credit_enable),
    .freed  (grant_multicast),
    .credit (copy_credit)
  );

endmodule
