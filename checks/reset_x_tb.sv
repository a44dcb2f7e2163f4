`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 1;
  localparam int WATCH_CYCLES = 600;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int LINK_CREDITS = 8;
  localparam int REGISTERS = 24;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         ing_valid = 1'b0;
  logic [95:0]  ing_desc = '0;
  logic         ing_credit;
  logic [7:0]   egr_valid;
  logic [511:0] egr_data;
  logic [7:0]   egr_credit = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  logic core_in_reset = 1'b1;
  logic watching = 1'b0;
  int   core_edges = 0;
  int   credits_seen = 0;
  int   reads = 0;
  int   unknown [string];

  mcr_top dut (.*);

  // the partitions' own control ports, through a checker in every instance
  bind mcr_part reset_x_part u_reset_x (.*);

  // single slave, so the bus is ready when the slave is
  assign ahb_hready = ahb_hreadyout;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // a port that is not 0 or 1, tallied by port and shown the first few times
  task automatic report(string port, string where, string value);
    if (unknown.sum() < 10) begin
      $display("%t: %s%s is %s", $realtime, where, port, value);
    end
    unknown[port]++;
  endtask

  always @(posedge core_clk) core_edges++;

  // credit and valid ports between core edges; in reset they are 0 from the first edge on
  always @(negedge core_clk) begin
    if (core_in_reset && core_edges > 0 && (ing_credit !== 1'b0 || egr_valid !== '0)) begin
      report("ing_credit or egr_valid in reset", "", $sformatf("%b", {ing_credit, egr_valid}));
    end
    // scan_out is defined only while shifting, so it is not watched here
    if (watching) begin
      if ($isunknown(ing_credit)) report("ing_credit", "", $sformatf("%b", ing_credit));
      if ($isunknown(egr_valid)) report("egr_valid", "", $sformatf("%b", egr_valid));
      credits_seen += int'(ing_credit === 1'b1);
    end
  end

  always @(negedge hclk) begin
    if (watching && $isunknown(ahb_hreadyout)) report("ahb_hreadyout", "", $sformatf("%b", ahb_hreadyout));
    if (watching && $isunknown(ahb_hresp)) report("ahb_hresp", "", $sformatf("%b", ahb_hresp));
  end

  // one AHB read, whose data must be known when the transfer completes
  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    if ($isunknown(ahb_hrdata)) begin
      report("ahb_hrdata", $sformatf("register 0x%03x: ", address), $sformatf("%h", ahb_hrdata));
    end
    reads++;
  endtask

  // both resets for their required time, from an unknown start
  initial begin
    $timeformat(-9, 3, " ns", 12);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    @(posedge core_clk);
    core_in_reset = 1'b0;
    watching = 1'b1;
  end

  // the egress receivers return their credits after the reset
  initial begin
    wait (watching);
    repeat (8) @(posedge core_clk);
    repeat (LINK_CREDITS) begin
      @(posedge core_clk);
      egr_credit <= '1;
      @(posedge core_clk);
      egr_credit <= '0;
    end
  end

  // every register, hclk and core, read once
  initial begin
    wait (watching);
    for (int index = 0; index < REGISTERS; index++) begin
      ahb_read(12'(4 * index));
    end
  end

  initial begin
    string ports;

    wait (watching);
    fork
      repeat (TIMEOUT_CYCLES) @(posedge core_clk);
      begin
        repeat (WATCH_CYCLES) @(posedge core_clk);
        wait (reads == REGISTERS);
      end
    join_any
    if (reads != REGISTERS) begin
      $display("only %0d of %0d register reads completed", reads, REGISTERS);
    end

    foreach (unknown[port]) begin
      ports = {ports, $sformatf(", %s %0d", port, unknown[port])};
    end
    $display("%0d core cycles after reset, %0d ing_credit pulses, %0d register reads, %0d unknown samples%s",
             WATCH_CYCLES, credits_seen, reads, unknown.sum(), ports);
    if (unknown.size() == 0 && reads == REGISTERS) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL");
    end
    $finish;
  end

endmodule

module reset_x_part (
  input logic       core_clk,
  input logic       desc_credit,
  input logic       copy_valid,
  input logic       prog_done,
  input logic       err_parity,
  input logic [1:0] scan_out
);

  string where;

  initial where = $sformatf("%m: ");

  always @(negedge core_clk) begin
    if (reset_x_tb.watching) begin
      if ($isunknown(desc_credit)) reset_x_tb.report("mcr_part desc_credit", where, $sformatf("%b", desc_credit));
      if ($isunknown(copy_valid)) reset_x_tb.report("mcr_part copy_valid", where, $sformatf("%b", copy_valid));
      if ($isunknown(prog_done)) reset_x_tb.report("mcr_part prog_done", where, $sformatf("%b", prog_done));
      if ($isunknown(err_parity)) reset_x_tb.report("mcr_part err_parity", where, $sformatf("%b", err_parity));
    end
  end

endmodule
