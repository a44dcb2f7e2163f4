module mcr_tb;

  import mcr_model_pkg::*;
  import mcr_bench_pkg::*;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int UNICAST = 1;
  localparam int MULTICAST = 2;

  // every input of both clock domains changes SKEW after its clock's edge,
  // so that no result rests on the order of events within one time step
  localparam realtime SKEW = 0.1;

  // clocks and resets
  real core_period_ns;
  real hclk_period_ns;
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  // block ports
  logic ing_valid;
  logic [95:0] ing_desc;
  wire ing_credit;
  wire [7:0] egr_valid;
  wire [511:0] egr_data;
  logic [7:0] egr_credit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en;
  logic [18:0] scan_in;
  wire [18:0] scan_out;

  // single slave, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  mcr_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ing_valid     (ing_valid),
    .ing_desc      (ing_desc),
    .ing_credit    (ing_credit),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_credit    (egr_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    core_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // hclk starts at an odd phase so that its edges drift across core_clk
  initial begin
    hclk_period_ns = 2.5;
    hclk = 1'b0;
    #0.373;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // bench state
  mcr_model model;
  mcr_bench bench;
  int unsigned cycle = 0;

  // core reset and ingress
  int core_reset_request = 0;
  bit core_in_reset = 1'b0;
  bit bench_running = 1'b0;
  int release_cycles = 0;
  realtime core_reset_fall_time = 0;
  logic [95:0] ingress_queue[$];
  int ingress_credits = 0;
  int ingress_credits_received = 0;
  int ingress_sent = 0;
  int ingress_first_credit = 0;
  int ingress_sent_at_release = 0;

  // the link partners take core_rst_n from a line that the block's own
  // reset lags by reset_lead cycles, each partner with its own skew
  localparam int RECEIVER_FIRST_CREDIT = 8;
  int reset_lead = 0;
  logic [15:0] reset_line = '1;
  int sender_skew = 0;
  int sender_count_delay = 0;
  logic sender_rst_n = 1'b0;
  int sender_release = 0;
  int receiver_skew [8];
  int credit_latency [8];
  logic [7:0] receiver_rst_n = '0;
  int receiver_release [8];
  logic [7:0] credit_wire [8];

  // egress receivers
  int receiver_buffer [8];
  int receiver_owed [8];
  int receiver_outstanding [8];
  int receiver_occupied [8];
  int receiver_accepted [8];
  bit receiver_hold [8];
  int receiver_allowance [8];
  bit receiver_frozen [8];
  int receiver_gap [8];
  int receiver_timer [8];
  int copies_received [8];

  // measurements
  bit rate_watch = 1'b0;
  int multicast_times [8][$];
  bit hop_watch = 1'b0;
  int hop_last_cycle [8];
  logic [23:0] hop_last_handle [8];
  int hop_largest = 0;

  // turn monitor
  bit turn_watch [8];
  int turn_stock [8][3];
  int turn_sent [8][3];
  int turn_source [8];
  int turn_length [8];
  int turn_runs [8];
  int turn_first_cycle [8];
  int turn_first_source [8];
  bit source_watch = 1'b0;
  int source_log [8][$];

  // hclk side
  bit hclk_reset_acted = 1'b0;
  bit ahb_live = 1'b0;
  bit ahb_idle_phase = 1'b0;

  initial begin
    for (int g = 0; g < 8; g++) begin
      receiver_buffer[g] = 32;
      receiver_owed[g] = 0;
      receiver_outstanding[g] = 0;
      receiver_occupied[g] = 0;
      receiver_accepted[g] = 0;
      receiver_hold[g] = 1'b0;
      receiver_allowance[g] = 0;
      receiver_frozen[g] = 1'b0;
      receiver_gap[g] = 1;
      receiver_timer[g] = 0;
      receiver_skew[g] = 0;
      receiver_release[g] = 0;
      credit_latency[g] = 0;
      credit_wire[g] = '0;
      copies_received[g] = 0;
      hop_last_cycle[g] = 0;
      hop_last_handle[g] = '0;
      turn_watch[g] = 1'b0;
    end
  end

  // core_clk side: block ports, ingress sender, egress receivers
  always @(posedge core_clk) begin
    bit block_next_in_reset;
    bit sent;
    logic [95:0] descriptor;
    logic [63:0] copy;
    logic [7:0] credit_now;
    logic [7:0] next_receiver_rst_n;
    logic [7:0] next_egr_credit;
    string message;

    cycle++;
    bench.cycle = cycle;

    if (!core_rst_n) begin
      if (!core_in_reset) begin
        model.core_reset();
        core_reset_fall_time = $realtime;
        ingress_first_credit = 0;
        for (int g = 0; g < 8; g++) begin
          turn_watch[g] = 1'b0;
        end
      end else begin
        if (egr_valid !== 8'h00) begin
          bench.fail($sformatf("egr_valid %b during core reset", egr_valid));
        end
        if (ing_credit !== 1'b0) begin
          bench.fail("ing_credit during core reset");
        end
      end
      core_in_reset = 1'b1;
      release_cycles = 0;
    end else if (bench_running) begin
      core_in_reset = 1'b0;
      release_cycles++;

      // the first ing_credit is due at the 9th to 13th edge after the one
      // that first sees the reset high. Other runs hold only the end of the
      // window, so that they stay clear of the reset_skew run's miss
      if (ing_credit === 1'b1 && ingress_first_credit == 0) begin
        ingress_first_credit = release_cycles;
        if (release_cycles > 14 || (bench.test_name == "reset_skew" && release_cycles < 10)) begin
          bench.fail($sformatf("first ing_credit sampled %0d edges after the first edge with core_rst_n high, expected 9 to 13",
                               release_cycles - 1));
        end
      end else if (ing_credit !== 1'b0 && ing_credit !== 1'b1) begin
        bench.fail("ing_credit unknown");
      end
      if (release_cycles == 15 && ingress_first_credit == 0) begin
        bench.fail("no ing_credit within 13 cycles of the reset");
      end

      // egress links
      for (int g = 0; g < 8; g++) begin
        if (egr_valid[g] === 1'b1) begin
          copy = egr_data[64 * g +: 64];
          if ($isunknown(copy)) begin
            bench.fail($sformatf("link %0d carries unknown data", g));
          end
          copies_received[g]++;
          message = model.check_copy(g, copy);
          if (message != "") begin
            bench.fail(message);
          end
          if (rate_watch && copy[36]) begin
            multicast_times[g].push_back(int'(cycle));
          end
          if (hop_watch) begin
            if (hop_last_handle[g] == copy[63:40] && int'(cycle) - hop_last_cycle[g] > hop_largest) begin
              hop_largest = int'(cycle) - hop_last_cycle[g];
            end
            hop_last_handle[g] = copy[63:40];
            hop_last_cycle[g] = int'(cycle);
          end
          if (turn_watch[g]) begin
            turn_copy(g, copy[36] ? MULTICAST : UNICAST);
          end
          if (source_watch) begin
            source_log[g].push_back(copy[36] ? MULTICAST : UNICAST);
          end
        end else if (egr_valid[g] !== 1'b0) begin
          bench.fail($sformatf("egr_valid[%0d] unknown", g));
        end else if (turn_watch[g]) begin
          turn_idle(g);
        end
      end
    end

    // ingress sender
    if (!sender_rst_n) begin
      ingress_credits = 0;
      ingress_credits_received = 0;
      ingress_sent_at_release = ingress_sent;
      sender_release = 0;
    end else if (bench_running) begin
      sender_release++;
      if (ing_credit === 1'b1 && sender_release > sender_count_delay) begin
        ingress_credits++;
        ingress_credits_received++;
        if (ingress_credits > INTAKE_ENTRIES) begin
          bench.fail($sformatf("ing_credit gives %0d credits, more than the intake holds", ingress_credits));
        end
      end
      if (sender_release == 40 && ingress_sent == ingress_sent_at_release && ingress_credits != INTAKE_ENTRIES) begin
        bench.fail($sformatf("%0d ing_credit pulses after the reset, expected %0d", ingress_credits, INTAKE_ENTRIES));
      end
    end

    // egress receivers, which drop a copy that arrives during their reset
    for (int g = 0; g < 8; g++) begin
      if (!receiver_rst_n[g]) begin
        receiver_owed[g] = receiver_buffer[g];
        receiver_outstanding[g] = 0;
        receiver_occupied[g] = 0;
        receiver_accepted[g] = 0;
        receiver_timer[g] = 0;
        receiver_release[g] = 0;
      end else if (bench_running) begin
        receiver_release[g]++;
        if (egr_valid[g] === 1'b1) begin
          receiver_accepted[g]++;
          if (receiver_outstanding[g] <= 0 || receiver_occupied[g] >= receiver_buffer[g]) begin
            bench.fail($sformatf("link %0d sent without a credit, into a receiver holding %0d of %0d entries", g,
                                 receiver_occupied[g], receiver_buffer[g]));
          end else begin
            receiver_outstanding[g]--;
            receiver_occupied[g]++;
          end
        end
        if (!receiver_frozen[g]) begin
          receiver_owed[g] += receiver_occupied[g];
          receiver_occupied[g] = 0;
        end
      end
    end

    // next cycle
    block_next_in_reset = core_reset_request > 0;
    if (block_next_in_reset) begin
      core_reset_request--;
    end
    reset_line = {reset_line[14:0], block_next_in_reset};
    block_next_in_reset = reset_line[reset_lead];
    core_rst_n <= #(SKEW) !block_next_in_reset;
    sender_rst_n <= !reset_line[reset_lead + sender_skew];

    // Vectors are assigned whole, not bit by bit in a loop. Verilator keeps
    // one pending value and bit position for each delayed assignment, so a
    // loop of them writes only its last bit.
    for (int g = 0; g < 8; g++) begin
      next_receiver_rst_n[g] = !reset_line[reset_lead + receiver_skew[g]];
    end
    receiver_rst_n <= next_receiver_rst_n;

    // the sender drives only out of its own reset, and the block takes
    // nothing that it samples with its reset low
    sent = 1'b0;
    if (sender_rst_n && bench_running && ingress_credits > 0 && ingress_queue.size() > 0 &&
        (!block_next_in_reset || sender_skew != 0)) begin
      descriptor = ingress_queue.pop_front();
      ingress_credits--;
      ingress_sent++;
      if (!block_next_in_reset) begin
        model.accept(descriptor);
      end
      ing_valid <= #(SKEW) 1'b1;
      ing_desc <= #(SKEW) descriptor;
      sent = 1'b1;
    end
    if (!sent) begin
      ing_valid <= #(SKEW) 1'b0;
      ing_desc <= #(SKEW) {$urandom, $urandom, $urandom};
    end

    // credits leave a receiver up to the cycle in which it enters reset,
    // and reach the block credit_latency cycles later. A held receiver
    // still returns the credits of its allowance
    for (int g = 0; g < 8; g++) begin
      credit_now[g] = 1'b0;
      if (receiver_rst_n[g] && bench_running && receiver_release[g] > RECEIVER_FIRST_CREDIT &&
          (!receiver_hold[g] || receiver_allowance[g] > 0) && receiver_owed[g] > 0 && receiver_timer[g] == 0 &&
          receiver_outstanding[g] < MAX_EGRESS_CREDITS) begin
        credit_now[g] = 1'b1;
        if (receiver_hold[g]) begin
          receiver_allowance[g]--;
        end
        receiver_owed[g]--;
        receiver_outstanding[g]++;
        receiver_timer[g] = receiver_gap[g] - 1;
      end else if (receiver_timer[g] > 0) begin
        receiver_timer[g]--;
      end
      credit_wire[g] = {credit_wire[g][6:0], credit_now[g]};
      next_egr_credit[g] = credit_wire[g][credit_latency[g]];
    end
    egr_credit <= #(SKEW) next_egr_credit;
  end

  // turn rule: a check applies only while the other source is known to wait,
  // that is while fewer of its copies have left than stood at the arbiter
  // when the link was released. Copies wait on both sides before any credit
  // comes, and a turn ends only on its own empty source, so the first run
  // after the release is a whole turn too
  function automatic bit turn_waiting(int link, int source);
    return turn_sent[link][source] < turn_stock[link][source];
  endfunction

  function automatic int turn_size(int link, int source);
    return source == UNICAST ? int'(model.weight_unicast[link]) + 1 : int'(model.weight_multicast[link]) + 1;
  endfunction

  function automatic void turn_copy(int link, int source);
    int other;
    other = source == UNICAST ? MULTICAST : UNICAST;
    if (turn_first_cycle[link] < 0) begin
      turn_first_cycle[link] = int'(cycle);
      turn_first_source[link] = source;
    end
    if (turn_source[link] == source) begin
      turn_length[link]++;
      if (turn_length[link] > turn_size(link, source) && turn_waiting(link, other)) begin
        bench.fail($sformatf("link %0d: turn of %0d copies from source %0d while the other waited (weight turn %0d)",
                             link, turn_length[link], source, turn_size(link, source)));
      end
    end else begin
      if (turn_source[link] != 0 && turn_length[link] < turn_size(link, turn_source[link]) &&
          turn_waiting(link, turn_source[link])) begin
        bench.fail($sformatf("link %0d: turn of source %0d ended after %0d of %0d copies while it still had copies",
                             link, turn_source[link], turn_length[link], turn_size(link, turn_source[link])));
      end
      turn_source[link] = source;
      turn_length[link] = 1;
      turn_runs[link]++;
    end
    turn_sent[link][source]++;
  endfunction

  // the link holds credits from its first copy on, so it may not idle while
  // copies are known to wait
  function automatic void turn_idle(int link);
    if (turn_first_cycle[link] >= 0 && (turn_waiting(link, UNICAST) || turn_waiting(link, MULTICAST))) begin
      bench.fail($sformatf("link %0d idled with a credit while copies waited (%0d unicast, %0d multicast sent)",
                           link, turn_sent[link][UNICAST], turn_sent[link][MULTICAST]));
    end
  endfunction

  function automatic void turn_start(int link, int unicast_stock, int multicast_stock);
    turn_stock[link][UNICAST] = unicast_stock;
    turn_stock[link][MULTICAST] = multicast_stock;
    turn_sent[link][UNICAST] = 0;
    turn_sent[link][MULTICAST] = 0;
    turn_source[link] = 0;
    turn_length[link] = 0;
    turn_runs[link] = 0;
    turn_first_cycle[link] = -1;
    turn_first_source[link] = 0;
    turn_watch[link] = 1'b1;
  endfunction

  // hclk side: protocol monitor and reset of the model's staging registers
  always @(posedge hclk) begin
    if (!hresetn) begin
      model.hclk_reset();
      bench.hclk_reset();
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        bench.fail("ahb_hreadyout low or ahb_hresp ERROR during hresetn");
      end
      hclk_reset_acted = 1'b1;
      ahb_live = 1'b1;
      ahb_idle_phase = 1'b0;
    end else if (ahb_live) begin
      if (hclk_reset_acted && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        bench.fail("ahb_hreadyout low or ahb_hresp ERROR after hresetn");
      end
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        bench.fail("ahb_hreadyout or ahb_hresp unknown");
      end
      if (ahb_idle_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        bench.fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      end
      ahb_idle_phase = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_IDLE || ahb_htrans == HTRANS_BUSY);
      hclk_reset_acted = 1'b0;
    end
  end

  // AHB-Lite master: one process runs queued transfers in order, one at a
  // time; the address phase of a queued transfer starts at the edge where
  // the previous one ended or was cut by hresetn
  typedef struct {
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int ahb_submitted = 0;
  int ahb_finished = 0;
  bit ahb_result_error [int];
  bit ahb_result_aborted [int];
  logic [31:0] ahb_result_data [int];
  int ahb_result_waits [int];
  int ahb_phase = 0;
  bit ahb_deselect = 1'b0;
  bit verbose = 1'b0;
  int ahb_waits = 0;
  bit ahb_error_cycle = 1'b0;
  ahb_request_t ahb_current;

  function automatic int ahb_submit(logic [11:0] address, bit write, logic [31:0] data, logic [2:0] size,
                                    logic [1:0] trans);
    ahb_request_t request;
    request.address = address;
    request.write = write;
    request.data = data;
    request.size = size;
    request.trans = trans;
    ahb_requests.push_back(request);
    ahb_submitted++;
    return ahb_submitted - 1;
  endfunction

  function automatic void ahb_finish(bit error, bit aborted, logic [31:0] read_data);
    ahb_result_error[ahb_finished] = error;
    ahb_result_aborted[ahb_finished] = aborted;
    ahb_result_data[ahb_finished] = read_data;
    ahb_result_waits[ahb_finished] = ahb_waits;
    ahb_finished++;
    ahb_phase = 0;
  endfunction

  always @(posedge hclk) begin
    if (ahb_phase == 1) begin
      if (!hresetn) begin
        ahb_finish(1'b0, 1'b1, '0);
      end else begin
        ahb_phase = 2;
        ahb_hsel <= #(SKEW) 1'b1;
        ahb_waits = 0;
        ahb_error_cycle = 1'b0;
        ahb_htrans <= #(SKEW) HTRANS_IDLE;
        ahb_hwdata <= #(SKEW) ahb_current.write ? ahb_current.data : $urandom;
      end
    end else if (ahb_phase == 2) begin
      if (!hresetn) begin
        if (verbose) begin
          $display("%0t ns: ahb access to %h cut by hresetn", $realtime, ahb_current.address);
        end
        ahb_finish(1'b0, 1'b1, '0);
      end else if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !ahb_error_cycle) begin
          bench.fail($sformatf("ERROR response at %h without its first cycle", ahb_current.address));
        end
        if (ahb_hresp !== 1'b1 && ahb_error_cycle) begin
          bench.fail($sformatf("OKAY response at %h after an ERROR cycle", ahb_current.address));
        end
        if (!ahb_current.write && ahb_hresp !== 1'b1 && $isunknown(ahb_hrdata)) begin
          bench.fail($sformatf("read of %h returns unknown bits", ahb_current.address));
        end
        if (verbose) begin
          $display("%0t ns: ahb %s %h data %h %s", $realtime, ahb_current.write ? "write" : "read", ahb_current.address,
                   ahb_current.write ? ahb_current.data : ahb_hrdata, ahb_hresp === 1'b1 ? "ERROR" : "OKAY");
        end
        ahb_finish(ahb_hresp === 1'b1, 1'b0, ahb_hrdata);
      end else begin
        if (ahb_error_cycle) begin
          bench.fail($sformatf("ERROR response at %h not ended in its second cycle", ahb_current.address));
        end
        ahb_error_cycle = ahb_hresp === 1'b1;
        ahb_waits++;
        if (ahb_waits > 4000) begin
          bench.fail($sformatf("AHB access at %h never completes", ahb_current.address));
          ahb_finish(1'b0, 1'b1, '0);
        end
      end
    end
    if (ahb_phase == 0) begin
      if (ahb_requests.size() > 0) begin
        ahb_current = ahb_requests.pop_front();
        ahb_phase = 1;
        ahb_hsel <= #(SKEW) !ahb_deselect;
        ahb_haddr <= #(SKEW) ahb_current.address;
        ahb_htrans <= #(SKEW) ahb_current.trans;
        ahb_hwrite <= #(SKEW) ahb_current.write;
        ahb_hsize <= #(SKEW) ahb_current.size;
      end else begin
        ahb_htrans <= #(SKEW) HTRANS_IDLE;
      end
    end
  end

  task automatic ahb_wait(int id, output bit error, output logic [31:0] read_data, output int waits,
                          output bit aborted);
    wait (ahb_finished > id);
    error = ahb_result_error[id];
    aborted = ahb_result_aborted[id];
    read_data = ahb_result_data[id];
    waits = ahb_result_waits[id];
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size, input logic [1:0] trans,
                              output bit error, output logic [31:0] read_data, output int waits,
                              output bit aborted);
    ahb_wait(ahb_submit(address, write, data, size, trans), error, read_data, waits, aborted);
  endtask

  logic [31:0] job_value = '0;

  task automatic run_jobs();
    while (bench.jobs.size() > 0) begin
      @(posedge hclk);
    end
  endtask

  task automatic job_access(job_t job, output bit error, output logic [31:0] value, output int waits);
    bit aborted;
    ahb_transfer(job.address, job.write, job.data, job.size, HTRANS_NONSEQ, error, value, waits, aborted);
    if (aborted) begin
      bench.fail($sformatf("access to %h got no response", job.address));
      error = 1'b1;
    end
  endtask

  task automatic job_idle();
    bit error;
    logic [31:0] value;
    int waits;
    job_t poll;
    poll = '{JOB_READ, TBL_STATUS, 1'b0, 3'd2, 32'd0, 1'b0};
    for (int polls = 0; polls < 4000; polls++) begin
      job_access(poll, error, value, waits);
      if (value[31:1] != 0) begin
        bench.fail($sformatf("TBL_STATUS reads %h", value));
      end
      if (!error && value[0] === 1'b0) begin
        model.tables_settled();
        return;
      end
    end
    bench.fail("TBL_STATUS stays busy");
  endtask

  // TBL_CMD gets ERROR only while the previous operation is busy, and is
  // then retried once the table is idle
  initial begin : register_jobs
    job_t job;
    bit error;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    int waits;
    forever begin
      @(posedge hclk);
      if (bench.jobs.size() == 0) begin
        continue;
      end
      job = bench.jobs[0];
      error = 1'b0;
      waits = 0;
      if (job.kind == JOB_IDLE || (job.kind == JOB_COMMAND && job.careful)) begin
        job_idle();
      end
      if (job.kind == JOB_COMMAND) begin
        if (job.careful) begin
          model.register_write(TBL_CMD, job.data);
        end
        for (int attempt = 0; attempt < 20; attempt++) begin
          job_access(job, error, value, waits);
          if (!error) begin
            break;
          end
          if (job.careful) begin
            bench.fail("TBL_CMD ended with ERROR while the table was idle");
            break;
          end
          job_idle();
        end
        if (error) begin
          bench.fail("TBL_CMD keeps ending with ERROR");
        end else if (!job.careful) begin
          model.register_write(TBL_CMD, job.data);
        end
      end else if (job.kind != JOB_IDLE) begin
        job_access(job, error, value, waits);
        case (job.kind)
          JOB_WRITE: begin
            if (error) begin
              bench.fail($sformatf("write of %h to %h ended with ERROR", job.data, job.address));
            end else begin
              model.register_write(job.address, job.data);
            end
          end
          JOB_CHECK, JOB_READ: begin
            job_value = value;
            model.register_read(job.address, expected, mask);
            if (error) begin
              bench.fail($sformatf("read of %h ended with ERROR", job.address));
            end else if (job.kind == JOB_CHECK && (value & mask) !== (expected & mask)) begin
              bench.fail($sformatf("register %h reads %h, expected %h (mask %h)", job.address, value, expected, mask));
            end
          end
          default: begin
            if (!error) begin
              bench.fail($sformatf("%s of %h at %h size %0d ended with OKAY, expected ERROR",
                                   job.write ? "write" : "read", job.data, job.address, job.size));
            end
          end
        endcase
        if (!error && !model.is_core_register(job.address) && waits != 0) begin
          bench.fail($sformatf("hclk register %h took %0d wait states", job.address, waits));
        end
      end
      void'(bench.jobs.pop_front());
    end
  end

  task automatic send(logic [95:0] descriptor);
    ingress_queue.push_back(descriptor);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int timeout);
    int waited;
    waited = 0;
    while (ingress_queue.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        bench.fail($sformatf("ingress stalled with %0d descriptors waiting", ingress_queue.size()));
        ingress_queue.delete();
        return;
      end
    end
  endtask

  // every expected copy has arrived, and nothing else follows
  task automatic wait_drain(int timeout);
    wait_copies(timeout);
    core_cycles(200);
  endtask

  task automatic wait_copies(int timeout);
    int waited;
    waited = 0;
    while (ingress_queue.size() > 0 || model.total_outstanding() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        for (int g = 0; g < 8; g++) begin
          if (model.copies_outstanding(g) > 0) begin
            bench.fail($sformatf("link %0d: %0d copies missing (%0d unicast, %0d walks)", g, model.copies_outstanding(g),
                                 model.unicast_outstanding(g), model.handles_outstanding(g)));
          end
        end
        ingress_queue.delete();
        return;
      end
    end
  endtask

  task automatic pulse_hresetn();
    @(posedge hclk);
    hresetn <= #(SKEW) 1'b0;
    @(posedge hclk);
    hresetn <= #(SKEW) 1'b1;
  endtask

  task automatic core_reset(int cycles);
    core_reset_request = cycles;
    @(negedge core_rst_n);
    @(posedge core_rst_n);
  endtask

  // lowest partition's copies per cycle, from the copy at 10% of a link's
  // stream to the one at 85%, so that filling and draining stay outside
  function automatic real copy_rate();
    real lowest;
    real rate;
    int first;
    int last;
    lowest = 1.0e9;
    for (int g = 0; g < 8; g++) begin
      if (multicast_times[g].size() >= 40) begin
        first = multicast_times[g].size() / 10;
        last = multicast_times[g].size() * 85 / 100;
        rate = real'(last - first) / real'(multicast_times[g][last] - multicast_times[g][first]);
        $display("link %0d: %0d multicast copies, %0.3f copies per cycle", g, multicast_times[g].size(), rate);
        if (rate < lowest) begin
          lowest = rate;
        end
      end else begin
        bench.fail($sformatf("link %0d: %0d multicast copies, too few to measure", g, multicast_times[g].size()));
        lowest = 0.0;
      end
    end
    return lowest;
  endfunction

  function automatic void clear_rate();
    for (int g = 0; g < 8; g++) begin
      multicast_times[g].delete();
    end
  endfunction

  localparam int MIX_GROUP = 1600;

  // sustained workload: lists of 1 to 16 copies, one per port, nodes of a
  // list in consecutive numbers so that each hop changes bank
  task automatic test_workload();
    int chain_base[2];
    int word_addresses[8];
    int chains[8][2][$];
    int ports[$];
    int groups[$];
    int length;
    int chain;
    int offset;
    int total;

    chain_base = '{100, 600};
    word_addresses = '{1, 70, 129, 200, 257, 330, 385, 500};
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 2; c++) begin
        bench.node_range(chain_base[c] + 20 * p, 16, 1, chains[p][c]);
        bench.shuffled_ports(ports);
        bench.write_list(p, chains[p][c], ports, -1, -1);
      end
    end
    foreach (word_addresses[i]) begin
      for (int e = 0; e < 4; e++) begin
        groups.push_back(4 * word_addresses[i] + e);
      end
    end
    foreach (groups[k]) begin
      length = 1 + $urandom % 16;
      for (int p = 0; p < 8; p++) begin
        chain = $urandom % 2;
        offset = $urandom % (17 - length);
        bench.set_entry(p, groups[k], chains[p][chain][offset], length);
      end
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();

    total = 640;
    rate_watch = 1'b1;
    for (int i = 0; i < total; i++) begin
      if ($urandom % 12 == 0) begin
        send(bench.fresh_unicast($urandom % 128));
      end else begin
        send(bench.fresh_multicast(groups[$urandom % groups.size()]));
      end
    end
    wait_drain(60000);
    rate_watch = 1'b0;
    $display("FIGURE copy_rate %0.3f", copy_rate());
  endtask

  // one 16-copy list followed by 15 1-copy lists, then by 30, 40, 56 and 80
  task automatic test_mix();
    int nodes[$];
    int ports[$];
    int short_lists[4];
    real rate;

    bench.node_range(100, 16, 1, nodes);
    bench.shuffled_ports(ports);
    bench.write_common_list(nodes, ports);
    for (int p = 0; p < 8; p++) begin
      bench.set_entry(p, MIX_GROUP, nodes[0], 16);
      for (int j = 1; j < 16; j++) begin
        bench.set_entry(p, MIX_GROUP + j, nodes[j], 1);
      end
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();

    rate_watch = 1'b1;
    for (int round = 0; round < 20; round++) begin
      for (int j = 0; j < 16; j++) begin
        send(bench.fresh_multicast(MIX_GROUP + j));
      end
    end
    wait_drain(20000);
    rate_watch = 1'b0;
    rate = copy_rate();
    $display("FIGURE copy_rate_mix %0.3f", rate);
    if (rate < 0.9) begin
      bench.fail($sformatf("copy rate %0.3f with one 16-copy list in sixteen, under 0.9", rate));
    end

    // more short walks behind each long one
    short_lists = '{30, 40, 56, 80};
    foreach (short_lists[m]) begin
      clear_rate();
      rate_watch = 1'b1;
      for (int round = 0; round < 8; round++) begin
        send(bench.fresh_multicast(MIX_GROUP));
        for (int j = 0; j < short_lists[m]; j++) begin
          send(bench.fresh_multicast(MIX_GROUP + 1 + j % 15));
        end
      end
      wait_drain(20000);
      rate_watch = 1'b0;
      rate = copy_rate();
      $display("copy rate %0.3f with one 16-copy list and %0d 1-copy lists", rate, short_lists[m]);
      if (rate < 0.9) begin
        bench.fail($sformatf("copy rate %0.3f with one 16-copy list and %0d 1-copy lists, under 0.9", rate, short_lists[m]));
      end
    end
  endtask

  // one walk at a time
  task automatic test_hop();
    int nodes[$];
    int ports[$];
    int groups[3];

    groups = '{8, 9, 10};
    bench.shuffled_ports(ports);
    bench.node_range(300, 16, 1, nodes);
    bench.write_common_list(nodes, ports);
    nodes = '{4, 520, 12, 528, 20, 536, 28, 544};
    bench.write_common_list(nodes, ports);
    bench.node_range(3, 8, 4, nodes);
    bench.write_common_list(nodes, ports);
    for (int p = 0; p < 8; p++) begin
      bench.set_entry(p, 8, 300, 16);
      bench.set_entry(p, 9, 4, 8);
      bench.set_entry(p, 10, 3, 8);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();

    hop_watch = 1'b1;
    for (int round = 0; round < 2; round++) begin
      foreach (groups[k]) begin
        send(bench.fresh_multicast(groups[k]));
        wait_drain(2000);
      end
    end
    hop_watch = 1'b0;
    $display("FIGURE hop_cycles %0d", hop_largest);
  endtask

  localparam int LONG_GROUP = 518;
  // written with a count of 0 beside group 516
  localparam int SPACER_GROUP = 519;
  localparam int SHORT_GROUP = 16;
  localparam int SINGLE_GROUP = 20;
  localparam int LONG_COPIES = 12;
  localparam int SHORT_COPIES = 3;
  localparam int HOP_CYCLES = 4;
  localparam int LONGEST_BANK_WAIT = 17;

  // bank of partition p in round r
  function automatic int round_bank(int partition, int round);
    return (partition + round) % 4;
  endfunction

  // lookups that alternate group macros, walks that alternate the halves of one bank
  task automatic test_banks();
    int groups[6];
    int lists[6][$];
    int ports[$];
    int heads[4];

    groups = '{4, 516, 1028, 1540, 5, 6};
    lists[0] = '{4, 520, 12, 528, 20, 536};
    lists[1] = '{516, 8, 524, 16, 532, 24};
    lists[2] = '{28, 32, 36, 40};
    lists[3] = '{540, 544, 548, 552};
    lists[4] = '{1, 513, 5, 517, 9};
    lists[5] = '{514, 2, 518, 6, 522, 10, 526};
    bench.shuffled_ports(ports);
    foreach (groups[k]) begin
      bench.write_common_list(lists[k], ports);
      for (int p = 0; p < 8; p++) begin
        bench.set_entry(p, groups[k], lists[k][0], lists[k].size());
      end
    end
    for (int p = 0; p < 8; p++) begin
      bench.set_entry(p, 7, lists[2][0], 3);
      bench.set_entry(p, LONG_GROUP, 1020 + round_bank(p, 0), LONG_COPIES);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
    for (int p = 0; p < 8; p++) begin
      bench.table_read_check(p, OP_GROUP_READ, 129);
      bench.table_read_check(p, OP_NODE_READ, 516);
    end

    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 4; k++) begin
        send(bench.fresh_multicast(groups[k]));
      end
    end
    wait_drain(8000);
    context_burst(groups[2], 7);
    bank_groups(heads);
    bank_saturation();
    crowded_banks(heads);
    node_read_in_busy_bank(heads);
    for (int r = 0; r < 4; r++) begin
      bank_order_after_idle(r);
    end
    full_walk_records();

    // walks of three banks meet in bank 0 and 1 with the egress slowed
    for (int g = 0; g < 8; g++) begin
      receiver_gap[g] = 2 + g % 3;
    end
    for (int i = 0; i < 60; i++) begin
      send(bench.fresh_multicast(groups[$urandom % 6]));
      if (i % 7 == 0) begin
        send(bench.fresh_unicast($urandom % 128));
      end
    end
    wait_drain(20000);
  endtask

  // every walk context busy at once. All nodes sit in bank 0, which reads
  // one node per cycle, so walks last longer than dispatch takes to start
  // them and pile up. Eighteen 4-copy walks fill the 72-slot ring exactly,
  // and 3-copy walks leave slots spare, so that dispatch waits for a context
  task automatic context_burst(int four_copy_group, int three_copy_group);
    for (int i = 0; i < 20; i++) begin
      send(bench.fresh_multicast(four_copy_group));
    end
    wait_copies(4000);
    for (int i = 0; i < 30; i++) begin
      send(bench.fresh_multicast(three_copy_group));
    end
    wait_drain(4000);
  endtask

  // in each bank a node that points to itself, in the last row of the upper
  // macro, so that every context reads each row bit at 1. SHORT_GROUP + r and
  // SINGLE_GROUP + r walk in bank (p + r) % 4 of partition p, so that four
  // rounds reach every bank
  task automatic bank_groups(output int heads[4]);
    int ports[$];

    bench.shuffled_ports(ports);
    for (int b = 0; b < 4; b++) begin
      heads[b] = 1020 + b;
      bench.write_common_list('{heads[b]}, ports);
    end
    for (int p = 0; p < 8; p++) begin
      for (int r = 0; r < 4; r++) begin
        bench.set_entry(p, SHORT_GROUP + r, heads[round_bank(p, r)], SHORT_COPIES);
        bench.set_entry(p, SINGLE_GROUP + r, heads[round_bank(p, r)], 1);
        bench.set_entry(p, FOUR_WALK_GROUP + r, heads[round_bank(p, r)], FOUR_WALK_COPIES);
      end
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
  endtask

  // six 12-copy walks fill the 72-slot ring, so that dispatch waits for
  // ring space, and are more than the 4 that keep a bank busy through the
  // hop. The bank reads and the link carries one copy in every cycle
  task automatic bank_saturation();
    real rate;

    clear_rate();
    hop_largest = 0;
    rate_watch = 1'b1;
    hop_watch = 1'b1;

    // with fewer walks the measured middle of the stream still drains copies
    // read while the ring filled, and a bank that idles one cycle in seven
    // goes unseen
    for (int i = 0; i < 24; i++) begin
      send(bench.fresh_multicast(LONG_GROUP));
    end
    wait_drain(4000);
    rate_watch = 1'b0;
    hop_watch = 1'b0;
    rate = copy_rate();
    clear_rate();
    $display("six walks in one bank: %0.3f copies per cycle, copies of a walk at most %0d cycles apart", rate,
             hop_largest);
    if (rate < 1.0) begin
      bench.fail($sformatf("%0.3f copies per cycle from one busy bank, expected 1", rate));
    end
    if (hop_largest > HOP_CYCLES + LONGEST_BANK_WAIT) begin
      bench.fail($sformatf("copies of a walk %0d cycles apart, more than the hop and the longest bank wait",
                           hop_largest));
    end
  endtask

  // eighteen 3-copy walks hold every context of the bank with ring slots to
  // spare. In the first round each partition also gets one node read in that
  // bank, which lengthens a wait by one cycle at most
  task automatic crowded_banks(int heads[4]);
    hop_largest = 0;
    for (int r = 0; r < 4; r++) begin
      if (r == 0) begin
        for (int p = 0; p < 8; p++) begin
          bench.stage(heads[round_bank(p, r)], bench.staged_word);
          bench.table_command(p, OP_NODE_READ, 1'b0);
        end
      end
      hop_watch = 1'b1;
      for (int i = 0; i < 36; i++) begin
        send(bench.fresh_multicast(SHORT_GROUP + r));
      end
      wait_copies(4000);
      hop_watch = 1'b0;
      run_jobs();
    end
    $display("eighteen walks in one bank: copies of a walk at most %0d cycles apart", hop_largest);
    if (hop_largest > HOP_CYCLES + LONGEST_BANK_WAIT + 1) begin
      bench.fail($sformatf("copies of a walk %0d cycles apart, more than the hop, the longest bank wait and a node read",
                           hop_largest));
    end
  endtask

  // four 18-copy walks in one bank fill the 72-slot ring and keep the bank
  // reading a node in every cycle, so the oldest walk's copies leave 4
  // cycles apart. A node read in that bank, issued once the oldest walk's
  // first copy has left, holds every walk back by exactly one cycle, so that
  // its 18 copies span 69 cycles against 68 in the other partitions. Each
  // partition gets the read once in each of its banks
  localparam int FOUR_WALK_GROUP = 24;
  localparam int FOUR_WALK_COPIES = 18;

  task automatic node_read_in_busy_bank(int heads[4]);
    int span;
    int expected;
    int waited;

    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < 8; q++) begin
        bench.stage(heads[round_bank(q, r)], bench.staged_word);
        run_jobs();
        clear_rate();
        rate_watch = 1'b1;
        for (int i = 0; i < 4; i++) begin
          send(bench.fresh_multicast(FOUR_WALK_GROUP + r));
        end
        waited = 0;
        while (multicast_times[q].size() == 0 && waited < 200) begin
          core_cycles(1);
          waited++;
        end
        bench.table_command(q, OP_NODE_READ, 1'b0);
        bench.table_idle();
        wait_copies(2000);
        run_jobs();
        rate_watch = 1'b0;
        for (int g = 0; g < 8; g++) begin
          if (multicast_times[g].size() != 4 * FOUR_WALK_COPIES) begin
            bench.fail($sformatf("link %0d: %0d copies of four walks, expected %0d", g, multicast_times[g].size(),
                                 4 * FOUR_WALK_COPIES));
            continue;
          end
          span = multicast_times[g][FOUR_WALK_COPIES - 1] - multicast_times[g][0];
          expected = (FOUR_WALK_COPIES - 1) * HOP_CYCLES + (g == q ? 1 : 0);
          if (span != expected) begin
            bench.fail($sformatf("link %0d, bank %0d: the oldest of four walks spans %0d cycles, expected %0d%s", g,
                                 round_bank(g, r), span, expected, g == q ? " with a node read" : ""));
          end
        end
      end
    end
    clear_rate();
  endtask

  // 1-copy walks fill all 40 walk records behind held links, which then
  // free a record every 4 cycles, so that the record FIFO wraps while full
  // and a record written out of turn overwrites one whose copy waits. Of the
  // 120 walks about 40 leave on credits that the links already hold, 40
  // fill the records and 40 pass every record while all are taken. Every
  // other run of 16 handles is inverted, since counted handles never set
  // their high bits
  task automatic full_walk_records();
    logic [95:0] descriptor;

    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b1;
      receiver_gap[g] = 4;
    end
    for (int i = 0; i < 120; i++) begin
      descriptor = bench.fresh_multicast(SINGLE_GROUP);
      if (i / 16 % 2 == 1) begin
        descriptor[83:60] = ~descriptor[83:60];
      end
      send(descriptor);
    end
    core_cycles(200);
    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b0;
    end
    wait_drain(4000);
    for (int g = 0; g < 8; g++) begin
      receiver_gap[g] = 1;
    end
  endtask

  // a 3-copy walk alone in its bank holds context 0. A 1-copy walk sent 8
  // cycles later takes context 1 and asks for the bank in the cycle of the
  // first walk's third read, after the bank has idled. Context 1 lies above
  // the last one granted, so the first walk waits a cycle. Both descriptors
  // cross an idle partition, and the spacers between them end at lookup
  task automatic bank_order_after_idle(int round);
    int gap;
    int expected;

    clear_rate();
    rate_watch = 1'b1;
    send(bench.fresh_multicast(SHORT_GROUP + round));
    repeat (2 * HOP_CYCLES - 1) begin
      send(bench.fresh_multicast(SPACER_GROUP));
    end
    send(bench.fresh_multicast(SINGLE_GROUP + round));
    wait_copies(2000);
    core_cycles(20);
    rate_watch = 1'b0;
    for (int g = 0; g < 8; g++) begin
      if (multicast_times[g].size() != SHORT_COPIES + 1) begin
        bench.fail($sformatf("link %0d: %0d copies of two walks in one bank, expected %0d", g,
                             multicast_times[g].size(), SHORT_COPIES + 1));
        continue;
      end
      for (int i = 1; i < SHORT_COPIES; i++) begin
        gap = multicast_times[g][i] - multicast_times[g][i - 1];
        expected = i == 2 ? HOP_CYCLES + 1 : HOP_CYCLES;
        if (gap != expected) begin
          bench.fail($sformatf("link %0d, bank %0d: copies %0d and %0d of a walk %0d cycles apart, expected %0d", g,
                               round_bank(g, round), i - 1, i, gap, expected));
        end
      end
    end
    clear_rate();
  endtask

  // lists of 24 and 63 copies, longer than the ring holds at full rate
  task automatic test_long();
    int nodes[$];
    int ports[$];

    bench.node_range(480, 63, 1, nodes);
    bench.shuffled_ports(ports);
    bench.write_common_list(nodes, ports);
    for (int p = 0; p < 8; p++) begin
      bench.set_entry(p, 12, nodes[39], 24);
      bench.set_entry(p, 13, nodes[0], 63);
      for (int g = 0; g < 8; g++) begin
        bench.set_entry(p, STALL_GROUP + g, nodes[0], p == g ? 63 : 1);
        bench.set_entry(p, PROBE_GROUP + g, nodes[0], p == g ? 0 : 1);
        bench.set_entry(p, WAIT_GROUP + g, nodes[0], p == g ? 42 : 0);
        bench.set_entry(p, QUEUE_GROUP + g, nodes[0], p == g ? 1 : 0);
      end
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();

    rate_watch = 1'b1;
    for (int i = 0; i < 48; i++) begin
      send(bench.fresh_multicast(12));
    end
    wait_drain(20000);
    $display("FIGURE copy_rate_24 %0.3f", copy_rate());
    clear_rate();
    for (int i = 0; i < 20; i++) begin
      send(bench.fresh_multicast(13));
    end
    wait_drain(20000);
    $display("FIGURE copy_rate_63 %0.3f", copy_rate());
    rate_watch = 1'b0;
    for (int g = 0; g < 8; g++) begin
      single_link_stall(g);
    end
  endtask

  // one link stalled: its credits go to unicast copies, a 63-copy walk
  // fills the ring, a 42-copy walk cannot start in what is left of a ring
  // of up to 96 slots, and a third descriptor waits behind it. Descriptors
  // with no copy in that partition must then still pass until the
  // partition's 16 entries are used, and no further
  localparam int STALL_GROUP = 32;
  localparam int PROBE_GROUP = 40;
  localparam int WAIT_GROUP = 48;
  localparam int QUEUE_GROUP = 56;

  task automatic single_link_stall(int link);
    int probe_link;
    int copies_before;
    int passed;
    int waited;

    receiver_hold[link] = 1'b1;
    for (int i = 0; i < receiver_outstanding[link] + 8; i++) begin
      send(bench.fresh_unicast(16 * link + i % 16));
    end
    wait_sent(1000);
    core_cycles(60);
    send(bench.fresh_multicast(STALL_GROUP + link));
    send(bench.fresh_multicast(WAIT_GROUP + link));
    send(bench.fresh_multicast(QUEUE_GROUP + link));
    probe_link = (link + 1) % 8;
    waited = 0;
    while (model.copies_outstanding(probe_link) > 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(60);

    copies_before = copies_received[probe_link];
    for (int i = 0; i < 30; i++) begin
      send(bench.fresh_multicast(PROBE_GROUP + link));
    end
    core_cycles(100);
    passed = copies_received[probe_link] - copies_before;
    if (verbose) begin
      $display("link %0d stalled: %0d descriptors passed partition %0d's intake", link, passed, link);
    end
    if (passed < 14 || passed > 16) begin
      bench.fail($sformatf("link %0d stalled: %0d descriptors passed the intake of partition %0d, expected 14 to 16",
                           link, passed, link));
    end
    receiver_hold[link] = 1'b0;
    wait_copies(20000);
  endtask

  // weighted arbitration: copies wait on both sides of every link before
  // credits are released, then slow receivers
  // copies wait on both sides of every link before its held receiver
  // returns credits. Multicast copies wait alone first, so a link with both
  // sources starts with a multicast turn
  task automatic turn_phase(int group, int unicast_skip, int multicast_skip);
    int sequence_links[$];
    int unicast_stock[8];
    int copies_before[8];
    int credits_before;
    int left;
    int multicast_sent;

    // multicast first, few enough that the partitions take all of it
    credits_before = ingress_credits_received;
    copies_before = copies_received;
    multicast_sent = 10;
    for (int i = 0; i < multicast_sent; i++) begin
      send(bench.fresh_multicast(group));
    end
    wait_sent(2000);
    core_cycles(300);
    for (int i = 0; i < 14; i++) begin
      for (int g = 0; g < 8; g++) begin
        if (g != unicast_skip) begin
          send(bench.fresh_unicast(16 * g + $urandom % 16));
          sequence_links.push_back(g);
        end
      end
    end
    core_cycles(600);
    for (int g = 0; g < 8; g++) begin
      if (copies_received[g] != copies_before[g]) begin
        bench.fail($sformatf("link %0d sent before any credit", g));
      end
    end

    // descriptors that left the intake sit in the unicast queues
    left = ingress_credits_received - credits_before - multicast_sent;
    $display("descriptors in unicast queues: %0d", left);
    if (left < 7) begin
      bench.fail($sformatf("only %0d unicast descriptors left the intake", left));
    end
    for (int g = 0; g < 8; g++) begin
      unicast_stock[g] = 0;
    end
    for (int i = 0; i < left && i < sequence_links.size(); i++) begin
      unicast_stock[sequence_links[i]]++;
    end
    for (int g = 0; g < 8; g++) begin
      turn_start(g, unicast_stock[g], g == multicast_skip ? 0 : 8);
      receiver_hold[g] = 1'b0;
    end
    wait_drain(20000);
    for (int g = 0; g < 8; g++) begin
      turn_watch[g] = 1'b0;
      $display("link %0d: turns of %0d and %0d, %0d runs", g, turn_size(g, UNICAST), turn_size(g, MULTICAST),
               turn_runs[g]);
      if (turn_first_source[g] != (g == multicast_skip ? UNICAST : MULTICAST)) begin
        bench.fail($sformatf("link %0d: first copy from source %0d, expected a multicast turn first", g,
                             turn_first_source[g]));
      end
    end
  endtask

  // weighted arbitration: copies wait on both sides of every link before
  // credits are released, then slow receivers
  task automatic test_arbiter();
    int nodes[$];
    int ports[$];
    int unicast_weights[8];
    int multicast_weights[8];

    unicast_weights = '{0, 1, 0, 2, 1, 3, 0, 1};
    multicast_weights = '{0, 0, 1, 1, 2, 0, 3, 1};
    for (int p = 0; p < 8; p++) begin
      bench.shuffled_ports(ports);
      bench.node_range(700, 2, 1, nodes);
      bench.write_list(p, nodes, ports, -1, -1);
      bench.set_entry(p, 20, 700, p == 7 ? 0 : 2);
      bench.set_entry(p, 21, 700, 2);
      bench.set_entry(p, SINGLE_COPY_GROUP, 700, 1);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
    for (int g = 0; g < 8; g++) begin
      bench.set_weight(g, unicast_weights[g], multicast_weights[g]);
      bench.register_check(WEIGHT_BASE + 12'(4 * g));
    end
    run_jobs();
    turn_phase(20, 6, 7);

    // slow receivers, some stopping for a while
    for (int g = 0; g < 8; g++) begin
      receiver_gap[g] = 1 + $urandom % 6;
    end
    fork
      begin
        for (int i = 0; i < 240; i++) begin
          if ($urandom % 3 == 0) begin
            send(bench.fresh_unicast($urandom % 128));
          end else begin
            send(bench.fresh_multicast(20));
          end
        end
        wait_drain(40000);
      end
      begin
        for (int step = 0; step < 12; step++) begin
          core_cycles(150);
          receiver_hold[step % 8] = ~receiver_hold[step % 8];
        end
        for (int g = 0; g < 8; g++) begin
          receiver_hold[g] = 1'b0;
        end
      end
    join

    // every link stopped until the intake queues of all partitions are full
    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b1;
      receiver_gap[g] = 1;
    end
    for (int i = 0; i < 120; i++) begin
      send(bench.fresh_multicast(20));
    end
    core_cycles(1500);
    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b0;
    end
    wait_drain(20000);

    // turns of one copy each after a core reset, with no weight written
    // and with 0:0 written over other weights. The reset also takes back
    // the links' credits, so that copies can wait on both sides
    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < 8; g++) begin
        receiver_hold[g] = 1'b1;
      end
      core_reset(20);
      core_cycles(50);
      if (pass == 1) begin
        for (int g = 0; g < 8; g++) begin
          bench.set_weight(g, unicast_weights[7 - g], multicast_weights[7 - g]);
          bench.set_weight(g, 0, 0);
          bench.register_check(WEIGHT_BASE + 12'(4 * g));
        end
        run_jobs();
      end
      turn_phase(21, -1, -1);
    end
    turn_after_empty_source();
    turn_after_idle();
  endtask

  localparam int SINGLE_COPY_GROUP = 22;

  // each held link returns count credits, one a cycle
  task automatic link_credits(int count);
    for (int g = 0; g < 8; g++) begin
      receiver_allowance[g] = count;
    end
    core_cycles(count + 60);
    for (int g = 0; g < 8; g++) begin
      if (receiver_allowance[g] != 0) begin
        bench.fail($sformatf("link %0d: %0d credits of the allowance not returned", g, receiver_allowance[g]));
        receiver_allowance[g] = 0;
      end
    end
  endtask

  function automatic string source_text(int link);
    string text;
    text = "";
    foreach (source_log[link][i]) begin
      text = {text, source_log[link][i] == UNICAST ? "u" : "m"};
    end
    return text;
  endfunction

  task automatic check_sources(string expected, string phase);
    for (int g = 0; g < 8; g++) begin
      if (source_text(g) != expected) begin
        bench.fail($sformatf("link %0d, %s: copies %s, expected %s (u unicast, m multicast)", g, phase,
                             source_text(g), expected));
      end
      source_log[g].delete();
    end
  endtask

  // held links with no credit after a core reset, so that every turn is known
  task automatic held_links_after_reset(int unicast_weight, int multicast_weight);
    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b1;
    end
    core_reset(20);
    core_cycles(50);
    for (int g = 0; g < 8; g++) begin
      bench.set_weight(g, unicast_weight, multicast_weight);
    end
    run_jobs();
  endtask

  task automatic release_links();
    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b0;
    end
    wait_drain(4000);
  endtask

  // unicast turns of three and multicast turns of one. The multicast turn
  // that finds its source empty while unicast copies wait and credits flow
  // passes to a unicast turn, which has sent two of its three copies when
  // the credits stop. Its third copy goes ahead of the multicast copy that
  // arrives in the pause
  task automatic turn_after_empty_source();
    held_links_after_reset(2, 0);
    send(bench.fresh_multicast(SINGLE_COPY_GROUP));
    wait_sent(1000);
    core_cycles(100);
    for (int i = 0; i < 7; i++) begin
      for (int g = 0; g < 8; g++) begin
        send(bench.fresh_unicast(16 * g + i));
      end
    end
    wait_sent(1000);
    core_cycles(100);
    source_watch = 1'b1;
    link_credits(6);
    send(bench.fresh_multicast(SINGLE_COPY_GROUP));
    wait_sent(1000);
    core_cycles(100);
    link_credits(3);
    source_watch = 1'b0;
    check_sources("muuuuuumu", "turns around an empty multicast source");
    release_links();
  endtask

  // unicast turns of four and multicast turns of one. A link idles with one
  // credit, which the next unicast copy takes as the first of its turn.
  // Four unicast copies and a multicast one then wait, and five credits
  // carry the rest of that turn, the multicast turn and the next unicast
  // copy. Link g idles 3g + 2 * pass cycles longer than link 0, so that no
  // link idles for the same time in both passes
  task automatic turn_after_idle();
    int link;

    for (int pass = 0; pass < 2; pass++) begin
      held_links_after_reset(3, 0);
      for (int g = 0; g < 8; g++) begin
        receiver_allowance[g] = 1;
      end
      core_cycles(60);
      for (int slot = 0; slot < 26; slot++) begin
        link = (slot - 2 * pass) / 3;
        if (slot >= 2 * pass && (slot - 2 * pass) % 3 == 0 && link < 8) begin
          send(bench.fresh_unicast(16 * link + 15));
        end
        core_cycles(1);
      end
      wait_sent(1000);
      core_cycles(100);
      for (int i = 0; i < 4; i++) begin
        for (int g = 0; g < 8; g++) begin
          send(bench.fresh_unicast(16 * g + i));
        end
      end
      send(bench.fresh_multicast(SINGLE_COPY_GROUP));
      wait_sent(1000);
      core_cycles(100);
      source_watch = 1'b1;
      link_credits(5);
      source_watch = 1'b0;
      check_sources("uuumu", $sformatf("turns after an idle spell with a credit, pass %0d", pass));
      release_links();
    end
  endtask

  // bad nodes mid-list, and one behind a list's tail that no walk reads
  task automatic test_parity();
    int nodes[$];
    int ports[$];
    int bad_count;

    for (int p = 0; p < 8; p++) begin
      bench.shuffled_ports(ports);
      bench.node_range(200, 8, 1, nodes);
      bench.write_list(p, nodes, ports, p, -1);
      bench.set_entry(p, 40, 200, 8);
      bench.node_range(220, 4, 1, nodes);
      bench.write_list(p, nodes, ports, -1, 250);
      bench.node_range(250, 1, 1, nodes);
      bench.write_list(p, nodes, ports, 0, -1);
      bench.set_entry(p, 41, 220, 4);
      bench.node_range(230, 6, 1, nodes);
      bench.write_list(p, nodes, ports, -1, -1);
      bench.set_entry(p, 42, 230, 6);
      for (int b = 0; b < 4; b++) begin
        bench.node_range(260 + b, 1, 1, nodes);
        bench.write_list(p, nodes, ports, 0, 264);
        bench.set_entry(p, 44 + b, 260 + b, 2);
      end
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();

    bad_count = 0;
    for (int i = 0; i < 40; i++) begin
      case ($urandom % 4)
        0: begin
          send(bench.fresh_multicast(40));
          bad_count++;
        end
        1: send(bench.fresh_multicast(41));
        2: send(bench.fresh_multicast(42));
        default: send(bench.fresh_unicast($urandom % 128));
      endcase
    end

    // a bad first node in each bank of every partition
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 4; b++) begin
        send(bench.fresh_multicast(44 + b));
        send(bench.fresh_multicast(42));
        bad_count++;
      end
    end
    wait_drain(20000);
    $display("walks ended on a bad node: %0d per partition", bad_count);
    bench.check_parity_counts();

    bench.register_write(PARITY_COUNT_BASE + 12'(4 * 3), 32'h0000_1234);
    bench.check_parity_counts();
    run_jobs();
    for (int i = 0; i < 10; i++) begin
      send(bench.fresh_multicast(40));
      send(bench.fresh_multicast(42));
    end
    wait_drain(20000);
    bench.check_parity_counts();
    for (int p = 0; p < 8; p++) begin
      bench.table_read_check(p, OP_NODE_READ, 200 + p);
    end
  endtask

  // list swap under back-pressure, the fence, then reuse of the old nodes
  task automatic test_fence();
    int old_nodes[$];
    int new_nodes[$];
    int other_nodes[$];
    int ports[$];
    int link;

    link = 2;
    receiver_buffer[link] = 4;
    for (int p = 0; p < 8; p++) begin
      bench.shuffled_ports(ports);
      bench.node_range(100, 24, 1, old_nodes);
      bench.node_range(400, 6, 1, other_nodes);
      if (p == link) begin
        bench.write_list(p, old_nodes, ports, -1, -1);
        bench.set_entry(p, 5, 100, 24);
      end else begin
        bench.set_entry(p, 5, 0, 0);
      end
      bench.write_list(p, other_nodes, ports, -1, -1);
      if (p == link) begin
        bench.node_write(p, 300, node_word(301, 7, 12'h777, 20'h77777));
      end
      bench.set_entry(p, 9, 0, 0);
      bench.set_entry(p, 30, 400, 6);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
    core_reset(20);

    // walks of the old list stall behind link 2
    receiver_hold[link] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send(bench.fresh_multicast(5));
    end
    for (int i = 0; i < 12; i++) begin
      send(bench.fresh_multicast(30));
    end
    core_cycles(300);

    // new list in free nodes, then the group word, in mid-traffic
    bench.shuffled_ports(ports);
    bench.node_range(200, 5, 1, new_nodes);
    bench.write_list(link, new_nodes, ports, -1, -1);
    bench.set_entry(link, 5, 200, 5);
    run_jobs();
    for (int i = 0; i < 2; i++) begin
      send(bench.fresh_multicast(5));
      send(bench.fresh_multicast(30));
    end
    bench.write_groups(1'b1);
    bench.table_idle();
    run_jobs();
    send(bench.fresh_multicast(5));

    // the first walk cannot leave the partition while link 2 is stalled
    bench.table_command(link, OP_FENCE, 1'b0);
    run_jobs();
    core_cycles(300);
    bench.register_read(TBL_STATUS);
    run_jobs();
    if (job_value !== 32'd1) begin
      bench.fail($sformatf("TBL_STATUS %h: the fence ended while a walk looked up before it was stalled", job_value));
    end

    // a command while busy is refused and has no effect
    bench.stage(300, node_word(1, 1, 12'h123, 20'h45678));
    bench.expect_error(TBL_CMD, 1'b1, 3'd2, {25'd0, OP_NODE_WRITE, 1'b0, 3'(link)});
    bench.expect_error(TBL_CMD, 1'b1, 3'd2, {25'd0, OP_FENCE, 1'b0, 3'(link)});
    run_jobs();

    receiver_hold[link] = 1'b0;
    bench.table_idle();
    run_jobs();

    // the old nodes become group 9's list
    bench.shuffled_ports(ports);
    bench.write_list(link, old_nodes, ports, -1, -1);
    bench.set_entry(link, 9, 100, 24);
    bench.write_groups(1'b1);
    bench.table_idle();
    run_jobs();
    for (int i = 0; i < 6; i++) begin
      send(bench.fresh_multicast(9));
      send(bench.fresh_multicast(5));
      send(bench.fresh_multicast(30));
    end
    wait_drain(20000);
    bench.table_read_check(link, OP_NODE_READ, 300);

    // a second fence behind more stalled walks, then fences with nothing to wait for
    receiver_hold[link] = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send(bench.fresh_multicast(9));
      send(bench.fresh_multicast(30));
    end
    core_cycles(300);
    bench.table_command(link, OP_FENCE, 1'b0);
    run_jobs();
    core_cycles(300);
    bench.register_read(TBL_STATUS);
    run_jobs();
    if (job_value !== 32'd1) begin
      bench.fail($sformatf("TBL_STATUS %h: the second fence ended while walks looked up before it were stalled",
                           job_value));
    end
    receiver_hold[link] = 1'b0;
    bench.table_idle();
    wait_drain(20000);
    for (int p = 0; p < 8; p++) begin
      bench.table_command(p, OP_FENCE, 1'b0);
      bench.table_idle();
    end
    run_jobs();
    fence_register_access();
    fence_counts();
  endtask

  // a fence in every partition while the 21st and the 42nd walk after a
  // core reset is held behind its link, so that a count of walks kept
  // modulo 64 has each bit 0 at one fence and 1 at the other. The 63-copy
  // walk outlasts the link's credits and the top's copy buffer. Each fence
  // stays busy until its link is released and then ends
  localparam int HELD_WALK_GROUP = 31;
  localparam int HELD_WALK_NODE = 644;

  task automatic fence_counts();
    int ports[$];
    int polls;

    bench.shuffled_ports(ports);
    bench.write_common_list('{HELD_WALK_NODE}, ports);
    for (int p = 0; p < 8; p++) begin
      bench.set_entry(p, HELD_WALK_GROUP, HELD_WALK_NODE, 63);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
    core_reset(20);
    core_cycles(50);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 20; i++) begin
        send(bench.fresh_multicast(30));
      end
      wait_drain(4000);
      for (int g = 0; g < 8; g++) begin
        receiver_hold[g] = 1'b1;
      end
      send(bench.fresh_multicast(HELD_WALK_GROUP));
      core_cycles(100);
      for (int p = 0; p < 8; p++) begin
        bench.table_command(p, OP_FENCE, 1'b0);
        bench.register_read(TBL_STATUS);
        run_jobs();
        if (job_value !== 32'd1) begin
          bench.fail($sformatf("TBL_STATUS %h: the fence of partition %0d ended while walk %0d was held", job_value, p,
                               21 * (round + 1)));
        end
        receiver_hold[p] = 1'b0;

        // the walk's copies leave in about 100 cycles, well within 40 polls
        polls = 0;
        do begin
          bench.register_read(TBL_STATUS);
          run_jobs();
          polls++;
        end while (job_value !== 32'd0 && polls < 40);
        if (job_value !== 32'd0) begin
          bench.fail($sformatf("the fence of partition %0d never ended after walk %0d left", p, 21 * (round + 1)));
          for (int g = 0; g < 8; g++) begin
            receiver_hold[g] = 1'b0;
          end
          return;
        end
        model.tables_settled();
      end
      wait_drain(4000);
    end
  endtask

  // a core-register access with its wait states held to a bound above the
  // specification's 5 to 12 hclk cycles, which back-to-back accesses may
  // pass while the previous handshake finishes
  localparam int CORE_ACCESS_WAITS = 16;

  task automatic bounded_access(logic [11:0] address, bit write, logic [31:0] data, bit error_expected,
                                output logic [31:0] value);
    bit error;
    bit aborted;
    int waits;
    string access;
    access = write ? "write" : "read";
    ahb_transfer(address, write, data, 3'd2, HTRANS_NONSEQ, error, value, waits, aborted);
    if (verbose) begin
      $display("%s of %h: %0d wait states", access, address, waits);
    end
    if (aborted || waits > CORE_ACCESS_WAITS) begin
      bench.fail($sformatf("%s of %h took %0d wait states, more than %0d", access, address, waits, CORE_ACCESS_WAITS));
    end
    if (error && !error_expected) begin
      bench.fail($sformatf("%s of %h ended with ERROR", access, address));
    end else if (!error && error_expected) begin
      bench.fail($sformatf("%s of %h ended with OKAY, expected ERROR", access, address));
    end
  endtask

  // core registers answer while a fence waits behind a stalled link
  task automatic fence_register_access();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    int link;

    link = 3;
    receiver_hold[link] = 1'b1;
    for (int i = 0; i < 60; i++) begin
      send(bench.fresh_multicast(30));
    end
    core_cycles(400);
    if (ingress_queue.size() == 0) begin
      bench.fail("the intake took every descriptor, so no walk waits behind link 3");
    end
    bench.table_command(link, OP_FENCE, 1'b0);
    run_jobs();

    bounded_access(TBL_STATUS, 1'b0, 32'd0, 1'b0, value);
    if (value !== 32'd1) begin
      bench.fail($sformatf("TBL_STATUS %h while the fence waits behind link %0d", value, link));
    end
    bounded_access(CORE_STATUS, 1'b0, 32'd0, 1'b0, value);
    model.register_read(CORE_STATUS, expected, mask);
    if (value !== expected) begin
      bench.fail($sformatf("CORE_STATUS reads %h during the fence, expected %h", value, expected));
    end
    bounded_access(PARITY_COUNT_BASE + 12'(4 * link), 1'b0, 32'd0, 1'b0, value);
    if (value !== 32'd0) begin
      bench.fail($sformatf("PARITY_COUNT%0d reads %h during the fence", link, value));
    end
    bounded_access(WEIGHT_BASE + 12'(4 * link), 1'b1, 32'h0000_0602, 1'b0, value);
    model.register_write(WEIGHT_BASE + 12'(4 * link), 32'h0000_0602);
    bounded_access(WEIGHT_BASE + 12'(4 * link), 1'b0, 32'd0, 1'b0, value);
    if (value !== 32'h0000_0602) begin
      bench.fail($sformatf("WEIGHT%0d reads %h during the fence, expected 00000602", link, value));
    end
    bounded_access(TBL_CMD, 1'b1, {25'd0, OP_NODE_READ, 1'b0, 3'(link)}, 1'b1, value);
    bounded_access(TBL_STATUS, 1'b0, 32'd0, 1'b0, value);
    if (value !== 32'd1) begin
      bench.fail($sformatf("TBL_STATUS %h: the fence ended while link %0d was stalled", value, link));
    end

    // credits return, the fence ends and every copy arrives
    receiver_hold[link] = 1'b0;
    bench.table_idle();
    run_jobs();
    wait_drain(20000);
  endtask

  // core reset alone: in mid-traffic with the egress stalled, with a table
  // write staged and an access waiting on the core
  task automatic test_core_reset();
    int nodes[$];
    int ports[$];
    bit error;
    bit aborted;
    logic [31:0] read_data;
    int waits;
    realtime done_time;
    logic [63:0] new_word;

    for (int p = 0; p < 8; p++) begin
      bench.shuffled_ports(ports);
      bench.node_range(40, 12, 1, nodes);
      bench.write_list(p, nodes, ports, -1, -1);
      bench.set_entry(p, 60, 40, 12);
      bench.set_entry(p, 61, 46, 4);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
    for (int g = 0; g < 8; g++) begin
      receiver_buffer[g] = 6;
    end
    core_reset(20);
    for (int g = 0; g < 8; g++) begin
      bench.set_weight(g, g % 4, 3 - g % 4);
    end
    run_jobs();

    // rings and intake queues fill behind the stalled links
    for (int i = 0; i < 40; i++) begin
      send(bench.fresh_multicast(60 + i % 2));
      send(bench.fresh_unicast($urandom % 128));
    end
    core_cycles(100);
    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b1;
    end
    core_cycles(400);

    // TBL_RDATA holds a word, to be cleared by the reset
    bench.table_read_check(5, OP_NODE_READ, 46);

    // stage a write of node 47 in partition 5, which group 61 reaches
    new_word = node_word(48, 9, 12'hABC, 20'h12345);
    bench.stage(47, new_word);
    run_jobs();

    // the access waits for the core when the slave sees the reset
    fork
      begin
        ahb_transfer(WEIGHT_BASE + 12'h4, 1'b0, 32'd0, 3'd2, HTRANS_NONSEQ, error, read_data, waits, aborted);
        done_time = $realtime;
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        core_reset_request = 40;
      end
    join
    if (aborted) begin
      bench.fail("access during core reset got no response");
    end else if (!error && done_time > core_reset_fall_time + 3.0 * hclk_period_ns + 0.1) begin
      bench.fail("access waiting on the core ended OKAY after the slave saw the core reset");
    end
    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b0;
    end

    // started while the slave sees the reset, it completes after it
    if (!core_in_reset) begin
      bench.fail("core reset ended too early for the test");
    end
    bench.register_check(CORE_STATUS);
    run_jobs();
    if (core_in_reset) begin
      bench.fail("core register access completed during the core reset");
    end
    for (int g = 0; g < 8; g++) begin
      bench.register_check(WEIGHT_BASE + 12'(4 * g));
    end
    bench.register_check(TBL_ADDR);
    bench.register_check(TBL_WDATA_LO);
    bench.register_check(TBL_WDATA_HI);
    bench.register_check(TBL_RDATA_LO);
    bench.register_check(TBL_RDATA_HI);
    bench.register_check(TBL_STATUS);

    // the staged write survives the reset
    bench.table_command(5, OP_NODE_WRITE, 1'b0);
    bench.table_idle();
    run_jobs();
    bench.table_read_check(5, OP_NODE_READ, 47);
    bench.register_write(CORE_STATUS, 32'd0);
    bench.register_check(CORE_STATUS);
    bench.register_write(CORE_STATUS, 32'd1);
    bench.register_check(CORE_STATUS);
    for (int i = 0; i < 20; i++) begin
      send(bench.fresh_multicast(60 + i % 2));
      send(bench.fresh_unicast($urandom % 128));
    end
    wait_drain(20000);

    // a second reset in flowing traffic, and an access in the first hclk cycle after it
    for (int i = 0; i < 40; i++) begin
      send(bench.fresh_multicast(60 + i % 2));
    end
    core_cycles(60);
    core_reset_request = 20;
    @(posedge core_rst_n);
    bench.set_weight(3, 5, 9);
    bench.register_check(WEIGHT_BASE + 12'hC);
    bench.register_check(CORE_STATUS);
    for (int i = 0; i < 20; i++) begin
      send(bench.fresh_multicast(60 + i % 2));
      send(bench.fresh_unicast($urandom % 128));
    end
    wait_drain(20000);
    unicast_queue_full();
  endtask

  localparam int UNICAST_QUEUE_ENTRIES = 8;

  // every link held with its unicast queue full. One more unicast
  // descriptor for a link waits at the head of the intake and frees no
  // entry until that link returns credits
  task automatic unicast_queue_full();
    int credits_before;
    int waited;

    for (int g = 0; g < 8; g++) begin
      receiver_hold[g] = 1'b1;
    end
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i < receiver_outstanding[g] + UNICAST_QUEUE_ENTRIES; i++) begin
        send(bench.fresh_unicast(16 * g + i % 16));
      end
    end
    wait_sent(2000);
    core_cycles(100);
    for (int g = 0; g < 8; g++) begin
      credits_before = ingress_credits_received;
      send(bench.fresh_unicast(16 * g + 15));
      send(bench.fresh_multicast(61));
      core_cycles(60);
      if (ingress_credits_received != credits_before) begin
        bench.fail($sformatf("link %0d: %0d ing_credit pulses while a unicast descriptor waited for its full queue",
                             g, ingress_credits_received - credits_before));
      end
      receiver_hold[g] = 1'b0;
      waited = 0;
      while (model.copies_outstanding(g) > 0 && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
    end
    wait_drain(4000);
  endtask

  // link partners up to four cycles out of step with the block's reset,
  // and credits up to four cycles late
  task automatic skew_partners(int direction, int frozen_link);
    for (int g = 0; g < 8; g++) begin
      receiver_skew[g] = g % 2 == 0 ? -4 * direction : 4 * direction;
      credit_latency[g] = (g / 2) % 2 == 0 ? 0 : 4;
      receiver_buffer[g] = g == frozen_link ? 3 : 32;
      receiver_frozen[g] = g == frozen_link;
    end
    sender_skew = 4 * direction;
    sender_count_delay = 4;
  endtask

  task automatic test_reset_skew();
    int nodes[$];
    int ports[$];
    int frozen_link;

    for (int p = 0; p < 8; p++) begin
      bench.shuffled_ports(ports);
      bench.node_range(60, 6, 1, nodes);
      bench.write_list(p, nodes, ports, -1, -1);
      bench.set_entry(p, 50, 60, 6);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
    wait_drain(100);
    reset_lead = 4;

    // each extreme of skew, with one receiver of three entries that holds
    // its copies: exactly three must reach it. That receiver leaves reset
    // four cycles ahead of the block and its credits arrive at once, so its
    // first credit comes as early as a receiver may send it
    for (int direction = 1; direction >= -1; direction -= 2) begin
      frozen_link = direction > 0 ? 4 : 5;
      skew_partners(direction, frozen_link);
      core_reset(16);
      core_cycles(50);
      for (int i = 0; i < 30; i++) begin
        send(bench.fresh_multicast(50));
        if (i % 3 == 0) begin
          send(bench.fresh_unicast(16 * (i % 8) + i % 16));
        end
      end
      core_cycles(600);
      if (receiver_accepted[frozen_link] != 3) begin
        bench.fail($sformatf("link %0d sent %0d copies into a receiver that announced 3 entries after the reset",
                             frozen_link, receiver_accepted[frozen_link]));
      end
      receiver_frozen[frozen_link] = 1'b0;
      wait_drain(20000);
    end

    // a short reset in flowing traffic, with small receiver buffers that
    // return credits until they enter reset
    skew_partners(1, -1);
    for (int g = 0; g < 8; g++) begin
      receiver_buffer[g] = 4 + g % 3;
      receiver_gap[g] = 1 + g % 2;
    end
    core_reset(16);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 80; i++) begin
        send(i % 4 == 0 ? bench.fresh_unicast($urandom % 128) : bench.fresh_multicast(50));
      end
      core_cycles(150);
      if (round < 2) begin
        if (ingress_queue.size() == 0) begin
          bench.fail("traffic ran out before the reset");
        end
        for (int g = 0; g < 8; g++) begin
          receiver_skew[g] = round == 0 ? receiver_skew[g] : -receiver_skew[g];
        end
        core_reset_request = 16;
      end
    end
    wait_drain(20000);
  endtask

  // hclk reset alone during table operations, with traffic flowing
  task automatic test_ahb_reset();
    int nodes[$];
    int ports[$];
    bit error;
    bit aborted;
    logic [31:0] read_data;
    int waits;

    for (int p = 0; p < 8; p++) begin
      bench.shuffled_ports(ports);
      bench.node_range(800, 10, 1, nodes);
      bench.write_list(p, nodes, ports, -1, -1);
      bench.set_entry(p, 70, 800, 10);
      bench.set_entry(p, 71, 805, 3);
    end
    bench.write_groups(1'b0);
    bench.table_idle();
    run_jobs();
    bench.set_weight(2, 3, 5);
    bench.set_weight(4, 1, 7);
    run_jobs();

    for (int i = 0; i < 300; i++) begin
      send(i % 5 == 0 ? bench.fresh_unicast($urandom % 128) : bench.fresh_multicast(70 + i % 2));
    end

    // the reset falls while an access waits on the core; the access queued
    // behind it starts in the first hclk cycle after the reset
    for (int k = 0; k < 4; k++) begin
      int cut;
      int next;
      bench.stage(803, '0);
      run_jobs();
      if (k < 3) begin
        cut = ahb_submit(TBL_CMD, 1'b1, {25'd0, OP_NODE_READ, 1'b0, 3'(k + 1)}, 3'd2, HTRANS_NONSEQ);
      end else begin
        cut = ahb_submit(WEIGHT_BASE + 12'h10, 1'b0, 32'd0, 3'd2, HTRANS_NONSEQ);
      end
      case (k)
        0: next = ahb_submit(WEIGHT_BASE + 12'hC, 1'b1, 32'h0000_0A07, 3'd2, HTRANS_NONSEQ);
        1: next = ahb_submit(WEIGHT_BASE + 12'h8, 1'b0, 32'd0, 3'd2, HTRANS_NONSEQ);
        2: next = ahb_submit(TBL_ADDR, 1'b0, 32'd0, 3'd2, HTRANS_NONSEQ);
        default: next = ahb_submit(WEIGHT_BASE + 12'h10, 1'b0, 32'd0, 3'd2, HTRANS_NONSEQ);
      endcase
      wait (ahb_phase == 2);
      pulse_hresetn();
      ahb_wait(cut, error, read_data, waits, aborted);
      if (!aborted) begin
        bench.fail("the access completed before hresetn fell, so the test could not cut it");
      end
      ahb_wait(next, error, read_data, waits, aborted);
      if (aborted || error) begin
        bench.fail($sformatf("access %0d in the first cycle after hresetn ended with %s", k, aborted ? "no response" : "ERROR"));
      end
      case (k)
        0: model.register_write(WEIGHT_BASE + 12'hC, 32'h0000_0A07);
        1: begin
          if (read_data !== 32'h0000_0503) begin
            bench.fail($sformatf("WEIGHT2 reads %h in the first cycle after hresetn, expected 0503", read_data));
          end
        end
        2: begin
          if (read_data !== 32'd0 || waits != 0) begin
            bench.fail($sformatf("TBL_ADDR reads %h with %0d waits after hresetn", read_data, waits));
          end
        end
        default: begin
          if (read_data !== 32'h0000_0701) begin
            bench.fail($sformatf("WEIGHT4 reads %h in the first cycle after hresetn, expected 0701", read_data));
          end
        end
      endcase
      bench.register_check(WEIGHT_BASE + 12'hC);
      bench.register_check(WEIGHT_BASE + 12'h8);
      bench.register_check(TBL_ADDR);
      bench.register_check(TBL_WDATA_LO);
      bench.table_idle();
      run_jobs();
    end
    bench.table_read_check(3, OP_NODE_READ, 805);
    hclk_reset_trials();
    wait_drain(40000);
  endtask

  // returns at the hclk edge after which the next edge falls in the given
  // quarter of the core_clk period, past the processes of that edge
  task automatic hclk_phase_wait(int quarter);
    real phase;
    for (int tries = 0; tries < 8; tries++) begin
      @(posedge hclk);
      phase = ($realtime + hclk_period_ns - core_period_ns / 2.0) / core_period_ns;
      phase = phase - $floor(phase);
      if (int'($floor(phase * 4.0)) % 4 == quarter) begin
        break;
      end
    end
    #(SKEW);
  endtask

  task automatic table_word_read(int partition, bit group, int address, output logic [63:0] word);
    bench.stage(address, bench.staged_word);
    bench.table_command(partition, group ? OP_GROUP_READ : OP_NODE_READ, 1'b0);
    bench.table_idle();
    bench.register_read(TBL_RDATA_LO);
    run_jobs();
    word[31:0] = job_value;
    bench.register_read(TBL_RDATA_HI);
    run_jobs();
    word[63:32] = job_value;
  endtask

  // hresetn pulses for one hclk cycle, offset hclk cycles after the edge
  // that samples the address phase of the access already submitted as id
  task automatic cut_access(int id, int offset, output bit error, output bit aborted);
    logic [31:0] read_data;
    int waits;
    wait (ahb_phase == 1 && ahb_submitted == id + 1);
    repeat (offset) @(posedge hclk);
    hresetn <= #(SKEW) 1'b0;
    @(posedge hclk);
    hresetn <= #(SKEW) 1'b1;
    ahb_wait(id, error, read_data, waits, aborted);
  endtask

  // hresetn across node, group and weight writes. A cut write leaves the
  // old or the new value whole, the old one if the reset fell on the
  // address phase and the new one if the write had ended OKAY
  task automatic hclk_reset_trials();
    logic [63:0] known [int];
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] read_word;
    logic [31:0] value;
    int kept [3];
    int taken [3];
    int partition;
    int address;
    int key;
    int id;
    int waits;
    bit error;
    bit aborted;
    bit read_error;
    bit read_aborted;
    string names [3];

    names = '{"node write", "group write", "weight write"};
    for (int p = 0; p < 8; p++) begin
      known[p * 1024 + 948 + p % 4] = node_word(p, p, 12'h3C0 | 12'(p), 20'h0_5A00 | 20'(p));
      bench.node_write(p, 948 + p % 4, known[p * 1024 + 948 + p % 4]);
      known[8192 + p * 512 + 300 + p % 2] = {16'h7100 | 16'(p), 16'h2200 | 16'(p), 16'h4400 | 16'(p), 16'h1800 | 16'(p)};
      bench.stage(300 + p % 2, known[8192 + p * 512 + 300 + p % 2]);
      bench.table_command(p, OP_GROUP_WRITE, 1'b0);
    end
    bench.table_idle();
    run_jobs();

    for (int kind = 0; kind < 3; kind++) begin
      kept[kind] = 0;
      taken[kind] = 0;
      for (int offset = 0; offset <= 16; offset++) begin
        partition = offset % 8;

        // stage the new value, then the access that the reset cuts
        if (kind < 2) begin
          address = kind == 0 ? 948 + partition % 4 : 300 + partition % 2;
          key = kind == 0 ? partition * 1024 + address : 8192 + partition * 512 + address;
          old_word = known[key];
          if (kind == 0) begin
            new_word = node_word(offset, 15 - offset % 16, 12'hA00 | 12'(offset), {8'hC3, 4'h5, 8'(offset)});
          end else begin
            new_word = {16'hA000 | 16'(offset), 16'h5000 | 16'(offset), 16'h6000 | 16'(offset), 16'h9000 | 16'(offset)};
          end
          bench.stage(address, new_word);
          run_jobs();
          hclk_phase_wait((offset + 2 * kind) % 4);
          id = ahb_submit(TBL_CMD, 1'b1, {25'd0, kind == 0 ? OP_NODE_WRITE : OP_GROUP_WRITE, 1'b0, 3'(partition)}, 3'd2,
                          HTRANS_NONSEQ);
        end else begin
          old_word = {52'd0, model.weight_multicast[partition], 4'd0, model.weight_unicast[partition]};
          new_word = {52'd0, 4'(offset + 5), 4'd0, 4'(offset + 9)};
          hclk_phase_wait((offset + 1) % 4);
          id = ahb_submit(WEIGHT_BASE + 12'(4 * partition), 1'b1, new_word[31:0], 3'd2, HTRANS_NONSEQ);
        end
        cut_access(id, offset, error, aborted);
        if (error) begin
          bench.fail($sformatf("%s to partition %0d ended with ERROR before hresetn at offset %0d", names[kind],
                               partition, offset));
        end
        if (kind < 2) begin
          bench.register_check(TBL_ADDR);
          bench.register_check(TBL_WDATA_LO);
          bench.register_check(TBL_WDATA_HI);
        end

        // read back after the table is idle
        bench.table_idle();
        run_jobs();
        if (kind < 2) begin
          table_word_read(partition, kind == 1, address, read_word);
        end else begin
          ahb_transfer(WEIGHT_BASE + 12'(4 * partition), 1'b0, 32'd0, 3'd2, HTRANS_NONSEQ, read_error, value, waits,
                       read_aborted);
          if (read_error || read_aborted) begin
            bench.fail($sformatf("WEIGHT%0d read after hresetn ended with %s", partition,
                                 read_error ? "ERROR" : "no response"));
          end
          read_word = {32'd0, value};
        end
        if (verbose) begin
          $display("%s, partition %0d, hresetn at offset %0d: %s", names[kind], partition, offset,
                   read_word == new_word ? "new" : (read_word == old_word ? "old" : "neither"));
        end
        if (read_word != old_word && read_word != new_word) begin
          bench.fail($sformatf("%s in partition %0d cut by hresetn at offset %0d reads %h, neither the old %h nor the new %h",
                               names[kind], partition, offset, read_word, old_word, new_word));
        end else if (offset == 0 && read_word != old_word) begin
          bench.fail($sformatf("%s in partition %0d took effect with hresetn on its address phase", names[kind], partition));
        end else if (!aborted && read_word != new_word) begin
          bench.fail($sformatf("%s in partition %0d ended OKAY before hresetn at offset %0d, yet reads the old value",
                               names[kind], partition, offset));
        end

        // the model takes what was read
        if (read_word == new_word) begin
          taken[kind]++;
        end else begin
          kept[kind]++;
        end
        if (kind < 2) begin
          known[key] = read_word;
          model.table_word(partition, kind == 1, address, read_word);
        end else begin
          model.register_write(WEIGHT_BASE + 12'(4 * partition), read_word[31:0]);
        end
      end
      $display("hresetn across a %s: old value kept %0d times, new value taken %0d times", names[kind], kept[kind],
               taken[kind]);
    end
    for (int g = 0; g < 8; g++) begin
      bench.register_check(WEIGHT_BASE + 12'(4 * g));
    end
    run_jobs();
  endtask

  // register map, reset values and every ERROR case
  task automatic test_registers();
    bit error;
    bit aborted;
    logic [31:0] read_data;
    int waits;
    logic [63:0] word;

    for (int a = 0; a < 'h60; a += 4) begin
      bench.register_check(12'(a));
    end
    bench.register_write(TBL_ADDR, 32'hFFFF_FFFF);
    bench.register_write(TBL_WDATA_LO, 32'hA5A5_5A5A);
    bench.register_write(TBL_WDATA_HI, 32'h0F1E_2D3C);
    for (int g = 0; g < 8; g++) begin
      bench.register_write(WEIGHT_BASE + 12'(4 * g), $urandom | 32'hF000_F0F0);
    end
    for (int a = 0; a < 'h60; a += 4) begin
      bench.register_check(12'(a));
    end
    bench.register_write(CORE_STATUS, 32'hFFFF_FFFE);
    bench.register_check(CORE_STATUS);
    bench.register_write(CORE_STATUS, 32'h0000_0001);
    bench.register_check(CORE_STATUS);

    // size, alignment, unmapped, read-only, bad operation
    bench.expect_error(TBL_ADDR, 1'b1, 3'd0, 32'h0000_0011);
    bench.expect_error(TBL_ADDR, 1'b1, 3'd1, 32'h0000_0022);
    bench.expect_error(TBL_ADDR, 1'b0, 3'd3, 32'd0);
    bench.expect_error(WEIGHT_BASE, 1'b1, 3'd0, 32'h0000_0000);
    bench.expect_error(WEIGHT_BASE + 12'h2, 1'b1, 3'd2, 32'h0000_0000);
    bench.expect_error(TBL_ADDR + 12'h1, 1'b1, 3'd2, 32'h0000_0000);
    bench.expect_error(CORE_STATUS + 12'h3, 1'b0, 3'd2, 32'd0);
    bench.expect_error(12'h060, 1'b0, 3'd2, 32'd0);
    bench.expect_error(12'h060, 1'b1, 3'd2, 32'd5);
    bench.expect_error(12'h100, 1'b1, 3'd2, 32'd5);
    bench.expect_error(12'hFFC, 1'b0, 3'd2, 32'd0);
    bench.expect_error(TBL_STATUS, 1'b1, 3'd2, 32'd1);
    bench.expect_error(TBL_RDATA_LO, 1'b1, 3'd2, 32'd1);
    bench.expect_error(TBL_RDATA_HI, 1'b1, 3'd2, 32'd1);
    for (int op = 5; op < 8; op++) begin
      bench.expect_error(TBL_CMD, 1'b1, 3'd2, {25'd0, 3'(op), 1'b0, 3'd1});
    end

    // BUSY and deselected transfers leave no trace
    run_jobs();
    ahb_transfer(TBL_ADDR, 1'b1, 32'h0000_0155, 3'd2, HTRANS_BUSY, error, read_data, waits, aborted);
    if (error || aborted || waits != 0) begin
      bench.fail("BUSY transfer not answered with a zero-wait OKAY");
    end
    ahb_deselect = 1'b1;
    ahb_transfer(TBL_WDATA_LO, 1'b1, 32'h1111_2222, 3'd2, HTRANS_NONSEQ, error, read_data, waits, aborted);
    ahb_deselect = 1'b0;
    for (int a = 0; a < 'h60; a += 4) begin
      bench.register_check(12'(a));
    end

    // table words in two partitions at one address, group address bit 9 ignored
    for (int p = 0; p < 8; p += 7) begin
      word = node_word(p, 3, 12'(100 + p), 20'(p));
      bench.node_write(p, 77, word);
      word = {16'h1234, 16'h0, 16'(p), 16'hBEEF};
      bench.stage(12'h200 | 12'd77, word);
      bench.table_command(p, OP_GROUP_WRITE, 1'b1);
    end
    bench.table_idle();
    run_jobs();
    for (int p = 0; p < 8; p += 7) begin
      bench.table_read_check(p, OP_NODE_READ, 77);
      bench.table_read_check(p, OP_GROUP_READ, 77);
    end
    bench.register_check(TBL_STATUS);
    node_read_patterns(0);
  endtask

  // node reads from each bank, a word in the lower macro and its complement
  // above the reserved bits in the upper one, so that bits 17 to 63 of the
  // read path are seen at 0 and at 1. The complement has odd parity, which a
  // node that no walk reaches may hold, and its read must not count
  task automatic node_read_patterns(int partition);
    logic [63:0] word;
    for (int b = 0; b < 4; b++) begin
      word = node_word(341 + b, 5 + b, 12'h5A3 ^ 12'(b), 20'hC3A5C ^ 20'(b));
      bench.node_write(partition, 448 + b, word);
      bench.node_write(partition, 960 + b, word ^ {47'h7FFF_FFFF_FFFF, 17'd0});
    end
    bench.table_idle();
    for (int b = 0; b < 4; b++) begin
      bench.table_read_check(partition, OP_NODE_READ, 448 + b);
      bench.table_read_check(partition, OP_NODE_READ, 960 + b);
    end
    run_jobs();
  endtask

  // watchdog
  initial begin
    #(800_000.0);
    $display("BENCH FAIL (watchdog: test %s still running at %0t ns)", bench.test_name, $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    model = new();
    bench = new(model);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ing_valid = 1'b0;
    ing_desc = '0;
    egr_credit = '0;
    ahb_hsel = 1'b1;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", bench.test_name)) begin
      bench.test_name = "workload";
    end
    if (bench.test_name == "arbiter") begin
      for (int g = 0; g < 8; g++) begin
        receiver_hold[g] = 1'b1;
        receiver_buffer[g] = 40;
      end
    end

    // both resets, released apart
    core_reset_request = 24;
    bench_running = 1'b1;
    repeat (6) @(posedge hclk);
    hresetn <= #(SKEW) 1'b1;
    @(posedge core_rst_n);

    case (bench.test_name)
      "workload": test_workload();
      "mix": test_mix();
      "hop": test_hop();
      "banks": test_banks();
      "long": test_long();
      "arbiter": test_arbiter();
      "parity": test_parity();
      "fence": test_fence();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "registers": test_registers();
      "reset_skew": test_reset_skew();
      default: bench.fail($sformatf("no test named %s", bench.test_name));
    endcase

    wait_drain(40000);
    bench.check_parity_counts();
    run_jobs();
    if (model.model_error != "") begin
      bench.fail(model.model_error);
    end
    $display("AHB transfers %0d, descriptors %0d, copies %0d", ahb_finished, ingress_sent,
             copies_received.sum());
    $display("FIGURE cycles %0d", cycle);
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", bench.errors, bench.test_name);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
