module mcr_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_available,
  input  logic       unicast_waiting,
  input  logic       multicast_waiting,
  input  logic [3:0] weight_unicast,
  input  logic [3:0] weight_multicast,
  output logic       select_multicast,
  output logic       grant_unicast,
  output logic       grant_multicast
);

  logic       multicast_turn;
  logic [3:0] granted;
  logic       own_waiting;
  logic       other_waiting;
  logic [3:0] own_weight;
  logic [3:0] other_weight;

  assign own_waiting = multicast_turn ? multicast_waiting : unicast_waiting;
  assign other_waiting = multicast_turn ? unicast_waiting : multicast_waiting;
  assign own_weight = multicast_turn ? weight_multicast : weight_unicast;
  assign other_weight = multicast_turn ? weight_unicast : weight_multicast;

  // the choice does not wait for the credit, so that it can steer the egress data early
  assign select_multicast = multicast_waiting & (multicast_turn | ~unicast_waiting);
  assign grant_unicast = credit_available & unicast_waiting & ~select_multicast;
  assign grant_multicast = credit_available & select_multicast;

  // granted counts the copies of the current turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multicast_turn <= 1'b0;
      granted <= '0;
    end else if (!own_waiting && other_waiting) begin
      // the turn passes to the other source, and a turn of one copy ends with its first grant
      if (credit_available && other_weight == '0) begin
        granted <= '0;
      end else begin
        multicast_turn <= ~multicast_turn;
        granted <= 4'(credit_available);
      end
    end else if (own_waiting && credit_available) begin
      if (granted >= own_weight) begin
        multicast_turn <= ~multicast_turn;
        granted <= '0;
      end else begin
        granted <= granted + 1'b1;
      end
    end
  end

endmodule
