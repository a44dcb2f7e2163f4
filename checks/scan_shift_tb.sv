`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN = 256;
  localparam int LONGEST = max_length();

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [LONGEST + PATTERN];
  int errors [CHAINS];

  scan_design u_design (.*);

  always #(PERIOD_NS / 2) clock = ~clock;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[c]) begin
      if (LENGTH[c] > longest) longest = LENGTH[c];
    end
    return longest;
  endfunction

  // bit k of a chain leaves exactly LENGTH cycles after it went in
  initial begin
    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] && cycle < LENGTH[c] + PATTERN) begin
          if (scan_out[c] !== (sent[cycle - LENGTH[c]][c] ^ INVERTS[c])) begin
            if (errors[c] < 3) begin
              $display("chain %0d: cycle %0d gives %b, expected %b", c, cycle, scan_out[c],
                       sent[cycle - LENGTH[c]][c] ^ INVERTS[c]);
            end
            errors[c]++;
          end
        end
      end
      sent[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = sent[cycle];
    end

    foreach (errors[c]) begin
      $display("chain %0d: %0d stages, %s, %0d of %0d bits wrong", c, LENGTH[c],
               INVERTS[c] ? "inverting" : "true", errors[c], PATTERN);
    end
    if (errors.sum() == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end
endmodule
