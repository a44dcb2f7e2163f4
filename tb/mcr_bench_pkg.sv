package mcr_bench_pkg;

  import mcr_model_pkg::*;

  // register jobs, run in order by the bench's register process
  localparam int JOB_WRITE = 0;
  localparam int JOB_CHECK = 1;
  localparam int JOB_READ = 2;
  localparam int JOB_ERROR = 3;
  localparam int JOB_COMMAND = 4;
  localparam int JOB_IDLE = 5;

  typedef struct {
    int kind;
    logic [11:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
    bit careful;
  } job_t;

  // stimulus and its bookkeeping; tests queue register jobs and
  // descriptors through these functions
  class mcr_bench;

    mcr_model model;
    string test_name;
    int errors;
    int unsigned cycle;
    job_t jobs[$];
    logic [9:0] staged_address;
    logic [63:0] staged_word;
    logic [63:0] group_plan [8][512];
    bit group_dirty [512];
    logic [23:0] handle_counter;

    function new(mcr_model model);
      this.model = model;
      errors = 0;
      cycle = 0;
      staged_address = '0;
      staged_word = '0;
      handle_counter = 24'h000100;
      for (int w = 0; w < 512; w++) begin
        group_dirty[w] = 1'b0;
        for (int p = 0; p < 8; p++) begin
          group_plan[p][w] = '0;
        end
      end
    endfunction

    // staging registers return to zero with hresetn
    function void hclk_reset();
      staged_address = '0;
      staged_word = '0;
    endfunction

    function void fail(string message);
      errors++;
      $display("error in core cycle %0d: %s", cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
        $fatal(1, "too many errors");
      end
    endfunction

    function void push_job(int kind, logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data,
                           bit careful = 1'b0);
      job_t job;
      job.kind = kind;
      job.careful = careful;
      job.address = address;
      job.write = write;
      job.size = size;
      job.data = data;
      jobs.push_back(job);
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data);
      push_job(JOB_WRITE, address, 1'b1, 3'd2, data);
      if (address == TBL_ADDR) begin
        staged_address = data[9:0];
      end else if (address == TBL_WDATA_LO) begin
        staged_word[31:0] = data;
      end else if (address == TBL_WDATA_HI) begin
        staged_word[63:32] = data;
      end
    endfunction

    function void register_check(logic [11:0] address);
      push_job(JOB_CHECK, address, 1'b0, 3'd2, '0);
    endfunction

    // the value lands in job_value once the jobs have run
    function void register_read(logic [11:0] address);
      push_job(JOB_READ, address, 1'b0, 3'd2, '0);
    endfunction

    function void expect_error(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data);
      push_job(JOB_ERROR, address, write, size, data);
    endfunction

    // careful commands wait for idle first and enter the model before they
    // start, for group words that live walks may read
    function void table_command(int partition, logic [2:0] operation, bit careful);
      push_job(JOB_COMMAND, TBL_CMD, 1'b1, 3'd2, {25'd0, operation, 1'b0, partition[2:0]}, careful);
    endfunction

    function void table_idle();
      push_job(JOB_IDLE, TBL_STATUS, 1'b0, 3'd2, '0);
    endfunction

    function void stage(int address, logic [63:0] word);
      if (staged_address != address[9:0]) begin
        register_write(TBL_ADDR, 32'(address));
      end
      if (staged_word[31:0] != word[31:0]) begin
        register_write(TBL_WDATA_LO, word[31:0]);
      end
      if (staged_word[63:32] != word[63:32]) begin
        register_write(TBL_WDATA_HI, word[63:32]);
      end
    endfunction

    function void node_write(int partition, int node, logic [63:0] word);
      stage(node, word);
      table_command(partition, OP_NODE_WRITE, 1'b0);
    endfunction

    function void table_read_check(int partition, logic [2:0] operation, int address);
      stage(address, staged_word);
      table_command(partition, operation, 1'b0);
      table_idle();
      register_check(TBL_RDATA_LO);
      register_check(TBL_RDATA_HI);
    endfunction

    function void set_entry(int partition, int group, int head, int count);
      group_plan[partition][group >> 2][16 * (group % 4) +: 16] = group_entry(head, count);
      group_dirty[group >> 2] = 1'b1;
    endfunction

    function void write_groups(bit careful);
      for (int w = 0; w < 512; w++) begin
        if (group_dirty[w]) begin
          for (int p = 0; p < 8; p++) begin
            stage(w, group_plan[p][w]);
            table_command(p, OP_GROUP_WRITE, careful);
          end
          group_dirty[w] = 1'b0;
        end
      end
    endfunction

    // a list of nodes; a negative tail points the last node anywhere
    function void write_list(int partition, int nodes[$], int ports[$], int bad_position, int tail);
      logic [63:0] word;
      int next;
      for (int i = 0; i < nodes.size(); i++) begin
        next = i + 1 < nodes.size() ? nodes[i + 1] : (tail >= 0 ? tail : int'($urandom % NODES));
        word = node_word(next, ports[i % ports.size()], 12'($urandom), 20'($urandom));
        if (i == bad_position) begin
          word[5] = ~word[5];
        end
        node_write(partition, nodes[i], word);
      end
    endfunction

    // the same list in every partition, so that one staging serves eight commands
    function void write_common_list(int nodes[$], int ports[$]);
      logic [63:0] word;
      for (int i = 0; i < nodes.size(); i++) begin
        word = node_word(i + 1 < nodes.size() ? nodes[i + 1] : nodes[0], ports[i % ports.size()],
                         12'($urandom), 20'($urandom));
        for (int p = 0; p < 8; p++) begin
          node_write(p, nodes[i], word);
        end
      end
    endfunction

    function void shuffled_ports(output int ports[$]);
      int swap;
      int other;
      ports.delete();
      for (int i = 0; i < 16; i++) begin
        ports.push_back(i);
      end
      for (int i = 15; i > 0; i--) begin
        other = $urandom % (i + 1);
        swap = ports[i];
        ports[i] = ports[other];
        ports[other] = swap;
      end
    endfunction

    function void node_range(int first, int count, int step, output int nodes[$]);
      nodes.delete();
      for (int i = 0; i < count; i++) begin
        nodes.push_back(first + i * step);
      end
    endfunction

    // descriptors with fresh handles; fields that the block does not read carry noise
    function logic [95:0] fresh_multicast(int group);
      logic [95:0] descriptor;
      handle_counter++;
      descriptor = multicast_descriptor(group, handle_counter, 3'($urandom));
      descriptor[56:0] = {25'($urandom), $urandom};
      return descriptor;
    endfunction

    function logic [95:0] fresh_unicast(int port);
      logic [95:0] descriptor;
      handle_counter++;
      descriptor = unicast_descriptor(port, handle_counter, 3'($urandom), 12'($urandom), 20'($urandom));
      descriptor[94:91] = 4'($urandom);
      descriptor[24:0] = 25'($urandom);
      return descriptor;
    endfunction

    function void set_weight(int link, int unicast_weight, int multicast_weight);
      register_write(WEIGHT_BASE + 12'(4 * link), {20'd0, 4'(multicast_weight), 4'd0, 4'(unicast_weight)});
    endfunction

    function void check_parity_counts();
      for (int p = 0; p < 8; p++) begin
        register_check(PARITY_COUNT_BASE + 12'(4 * p));
      end
    endfunction

  endclass

endpackage
