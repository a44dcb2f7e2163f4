module mcr_top_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [70:0] head,
  output logic        pop,
  input  logic [7:0]  desc_credit,
  input  logic [7:0]  unicast_freed,
  output logic        multicast_valid,
  output logic        unicast_valid,
  output logic [69:0] descriptor
);

  logic            head_multicast;
  logic [2:0]      head_link;
  logic [7:0]      partition_ready;
  logic [7:0]      link_ready;
  logic            multicast_pop;
  logic [7:0]      unicast_pop;
  logic [7:0][4:0] desc_credits;
  logic [7:0][3:0] unicast_credits;
  logic            descriptor_clk;

  assign head_multicast = head[70];
  assign head_link = head[65:63];

  // credit counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        desc_credits[i] <= '0;
        unicast_credits[i] <= 4'd8;
      end else begin
        if (desc_credit[i] && !multicast_pop) begin
          desc_credits[i] <= desc_credits[i] + 1'b1;
        end else if (multicast_pop && !desc_credit[i]) begin
          desc_credits[i] <= desc_credits[i] - 1'b1;
        end
        if (unicast_freed[i] && !unicast_pop[i]) begin
          unicast_credits[i] <= unicast_credits[i] + 1'b1;
        end else if (unicast_pop[i] && !unicast_freed[i]) begin
          unicast_credits[i] <= unicast_credits[i] - 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_ready
    assign partition_ready[i] = desc_credits[i] != '0;
    assign link_ready[i] = unicast_credits[i] != '0;
    assign unicast_pop[i] = pop & ~head_multicast & (head_link == 3'(i));
  end

  // head of the intake queue, in order
  assign pop = head_valid & (head_multicast ? (&partition_ready) : link_ready[head_link]);
  assign multicast_pop = pop & head_multicast;

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multicast_valid <= 1'b0;
      unicast_valid <= 1'b0;
    end else begin
      multicast_valid <= multicast_pop;
      unicast_valid <= pop & ~head_multicast;
    end
  end

  mcr_clock_gate u_descriptor_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= head[69:0];
  end

endmodule
