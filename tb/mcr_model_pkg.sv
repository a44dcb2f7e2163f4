package mcr_model_pkg;

  localparam int PARTITIONS = 8;
  localparam int NODES = 1024;
  localparam int GROUP_WORDS = 512;
  localparam int INTAKE_ENTRIES = 16;
  localparam int MAX_EGRESS_CREDITS = 63;

  // register map
  localparam logic [11:0] TBL_ADDR = 12'h000;
  localparam logic [11:0] TBL_WDATA_LO = 12'h004;
  localparam logic [11:0] TBL_WDATA_HI = 12'h008;
  localparam logic [11:0] TBL_CMD = 12'h00C;
  localparam logic [11:0] TBL_STATUS = 12'h010;
  localparam logic [11:0] TBL_RDATA_LO = 12'h014;
  localparam logic [11:0] TBL_RDATA_HI = 12'h018;
  localparam logic [11:0] CORE_STATUS = 12'h01C;
  localparam logic [11:0] WEIGHT_BASE = 12'h020;
  localparam logic [11:0] PARITY_COUNT_BASE = 12'h040;

  // table operations
  localparam logic [2:0] OP_NODE_WRITE = 3'd0;
  localparam logic [2:0] OP_GROUP_WRITE = 3'd1;
  localparam logic [2:0] OP_NODE_READ = 3'd2;
  localparam logic [2:0] OP_GROUP_READ = 3'd3;
  localparam logic [2:0] OP_FENCE = 3'd4;

  // formats
  function automatic logic [95:0] multicast_descriptor(int group, logic [23:0] handle, logic [2:0] traffic_class);
    logic [95:0] descriptor;
    descriptor = '0;
    descriptor[95] = 1'b1;
    descriptor[94:84] = group[10:0];
    descriptor[83:60] = handle;
    descriptor[59:57] = traffic_class;
    return descriptor;
  endfunction

  function automatic logic [95:0] unicast_descriptor(int port, logic [23:0] handle, logic [2:0] traffic_class,
                                                     logic [11:0] vlan, logic [19:0] tunnel);
    logic [95:0] descriptor;
    descriptor = '0;
    descriptor[90:84] = port[6:0];
    descriptor[83:60] = handle;
    descriptor[59:57] = traffic_class;
    descriptor[56:45] = vlan;
    descriptor[44:25] = tunnel;
    return descriptor;
  endfunction

  function automatic logic [63:0] node_word(int next, int port, logic [11:0] vlan, logic [19:0] tunnel);
    logic [63:0] word;
    word = '0;
    word[62:53] = next[9:0];
    word[52:49] = port[3:0];
    word[48:37] = vlan;
    word[36:17] = tunnel;
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic bit parity_good(logic [63:0] word);
    return (^word) == 1'b0;
  endfunction

  function automatic logic [15:0] group_entry(int head, int count);
    return {head[9:0], count[5:0]};
  endfunction

  function automatic logic [63:0] multicast_copy(logic [95:0] descriptor, logic [63:0] node);
    return {descriptor[83:60], descriptor[59:57], 1'b1, node[52:49], node[48:37], node[36:17]};
  endfunction

  function automatic logic [63:0] unicast_copy(logic [95:0] descriptor);
    return {descriptor[83:60], descriptor[59:57], 1'b0, descriptor[87:84], descriptor[56:45], descriptor[44:25]};
  endfunction

  function automatic string copy_text(logic [63:0] copy);
    return $sformatf("handle %0h tc %0d mc %0b port %0d vlan %0h tunnel %0h",
                     copy[63:40], copy[39:37], copy[36], copy[35:32], copy[31:20], copy[19:0]);
  endfunction

  // one descriptor's copies on one link; a walk whose group word was being
  // rewritten when it was accepted may follow the old or the new list
  class walk_expectation;
    logic [95:0] descriptor;
    logic [23:0] handle;
    int group;
    logic [63:0] lists[$][$];
    bit possible[$];
    int position;

    function new(logic [95:0] descriptor);
      this.descriptor = descriptor;
      handle = descriptor[83:60];
      group = int'(descriptor[94:84]);
      position = 0;
    endfunction

    function void add_list(logic [63:0] copies[$]);
      foreach (lists[i]) begin
        if (lists[i] == copies) begin
          return;
        end
      end
      lists.push_back(copies);
      possible.push_back(1'b1);
    endfunction

    function bit can_end();
      foreach (lists[i]) begin
        if (possible[i] && lists[i].size() == position) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit must_end();
      foreach (lists[i]) begin
        if (possible[i] && lists[i].size() > position) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit take(logic [63:0] copy);
      bit matched;
      matched = 1'b0;
      foreach (lists[i]) begin
        if (possible[i]) begin
          if (lists[i].size() > position && lists[i][position] == copy) begin
            matched = 1'b1;
          end else begin
            possible[i] = 1'b0;
          end
        end
      end
      if (matched) begin
        position++;
      end
      return matched;
    endfunction

    function logic [63:0] next_copy();
      foreach (lists[i]) begin
        if (possible[i] && lists[i].size() > position) begin
          return lists[i][position];
        end
      end
      return '0;
    endfunction

    // copies that every list still possible has yet to send
    function int owed();
      int least;
      least = -1;
      foreach (lists[i]) begin
        if (possible[i] && (least < 0 || lists[i].size() - position < least)) begin
          least = lists[i].size() - position;
        end
      end
      return least < 0 ? 0 : least;
    endfunction
  endclass

  class mcr_model;

    // table state
    logic [63:0] node_store [PARTITIONS][NODES];
    bit node_written [PARTITIONS][NODES];
    logic [63:0] group_table [PARTITIONS][GROUP_WORDS];
    bit group_written [PARTITIONS][GROUP_WORDS];
    logic [63:0] group_previous [PARTITIONS][GROUP_WORDS];
    bit group_changing [PARTITIONS][GROUP_WORDS];

    // register state
    logic [9:0] tbl_addr;
    logic [31:0] tbl_wdata_lo;
    logic [31:0] tbl_wdata_hi;
    logic [63:0] tbl_rdata;
    bit core_reset_seen;
    logic [3:0] weight_unicast [PARTITIONS];
    logic [3:0] weight_multicast [PARTITIONS];
    int parity_count [PARTITIONS];

    // expected egress streams
    walk_expectation multicast_stream [PARTITIONS][$];
    logic [63:0] unicast_stream [PARTITIONS][$];
    int multicast_copies_seen [PARTITIONS];
    int unicast_copies_seen [PARTITIONS];
    string model_error;

    function new();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int n = 0; n < NODES; n++) begin
          node_store[p][n] = '0;
          node_written[p][n] = 1'b0;
        end
        for (int w = 0; w < GROUP_WORDS; w++) begin
          group_table[p][w] = '0;
          group_written[p][w] = 1'b0;
          group_previous[p][w] = '0;
          group_changing[p][w] = 1'b0;
        end
        multicast_copies_seen[p] = 0;
        unicast_copies_seen[p] = 0;
      end
      model_error = "";
      hclk_reset();
      core_reset();
      core_reset_seen = 1'b1;
    endfunction

    // resets
    function void hclk_reset();
      tbl_addr = '0;
      tbl_wdata_lo = '0;
      tbl_wdata_hi = '0;
    endfunction

    function void core_reset();
      tbl_rdata = '0;
      core_reset_seen = 1'b1;
      for (int p = 0; p < PARTITIONS; p++) begin
        weight_unicast[p] = '0;
        weight_multicast[p] = '0;
        parity_count[p] = 0;
        multicast_stream[p].delete();
        unicast_stream[p].delete();
      end
    endfunction

    // registers
    function bit static_error(logic [11:0] address, bit write, logic [2:0] size);
      if (size != 3'd2 || address[1:0] != 2'b00) begin
        return 1'b1;
      end
      if (address >= 12'h060) begin
        return 1'b1;
      end
      if (write && (address == TBL_STATUS || address == TBL_RDATA_LO || address == TBL_RDATA_HI)) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit is_core_register(logic [11:0] address);
      return address >= TBL_CMD;
    endfunction

    function bit command_error(logic [31:0] data);
      return data[6:4] > OP_FENCE;
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data);
      int index;
      index = (address >> 2) & 7;
      if (address == TBL_ADDR) begin
        tbl_addr = data[9:0];
      end else if (address == TBL_WDATA_LO) begin
        tbl_wdata_lo = data;
      end else if (address == TBL_WDATA_HI) begin
        tbl_wdata_hi = data;
      end else if (address == TBL_CMD) begin
        table_command(int'(data[2:0]), data[6:4]);
      end else if (address == CORE_STATUS) begin
        if (data[0]) begin
          core_reset_seen = 1'b0;
        end
      end else if (address >= WEIGHT_BASE && address < PARITY_COUNT_BASE) begin
        weight_unicast[index] = data[3:0];
        weight_multicast[index] = data[11:8];
      end else if (address >= PARITY_COUNT_BASE && address < 12'h060) begin
        parity_count[index] = 0;
      end
    endfunction

    // mask gives the bits that the model can predict
    function void register_read(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
      int index;
      index = (address >> 2) & 7;
      value = '0;
      mask = '1;
      if (address == TBL_ADDR) begin
        value = {22'd0, tbl_addr};
      end else if (address == TBL_WDATA_LO) begin
        value = tbl_wdata_lo;
      end else if (address == TBL_WDATA_HI) begin
        value = tbl_wdata_hi;
      end else if (address == TBL_STATUS) begin
        mask = 32'hFFFF_FFFE;
      end else if (address == TBL_RDATA_LO) begin
        value = tbl_rdata[31:0];
      end else if (address == TBL_RDATA_HI) begin
        value = tbl_rdata[63:32];
      end else if (address == CORE_STATUS) begin
        value = {31'd0, core_reset_seen};
      end else if (address >= WEIGHT_BASE && address < PARITY_COUNT_BASE) begin
        value = {20'd0, weight_multicast[index], 4'd0, weight_unicast[index]};
      end else if (address >= PARITY_COUNT_BASE && address < 12'h060) begin
        value = {16'd0, 16'(parity_count[index])};
      end
    endfunction

    // a table operation with the staged address and data
    function void table_command(int partition, logic [2:0] operation);
      logic [63:0] word;
      word = {tbl_wdata_hi, tbl_wdata_lo};
      case (operation)
        OP_NODE_WRITE: begin
          node_store[partition][tbl_addr] = word;
          node_written[partition][tbl_addr] = 1'b1;
        end
        OP_GROUP_WRITE: begin
          group_rewrite(partition, int'(tbl_addr[8:0]), word);
        end
        OP_NODE_READ: begin
          tbl_rdata = node_store[partition][tbl_addr];
        end
        OP_GROUP_READ: begin
          tbl_rdata = group_table[partition][tbl_addr[8:0]];
        end
        default: begin
        end
      endcase
    endfunction

    // walks waiting for their first copy may still look the group up
    // again, so they gain the new list as an alternative
    function void group_rewrite(int partition, int word_address, logic [63:0] word);
      logic [63:0] copies[$];
      group_previous[partition][word_address] = group_table[partition][word_address];
      group_changing[partition][word_address] = group_written[partition][word_address];
      group_table[partition][word_address] = word;
      group_written[partition][word_address] = 1'b1;
      for (int i = 0; i < multicast_stream[partition].size(); i++) begin
        walk_expectation walk;
        walk = multicast_stream[partition][i];
        if ((walk.group >> 2) == word_address && walk.position == 0) begin
          void'(walk_list(partition, walk.descriptor, word, copies, 1'b0));
          walk.add_list(copies);
        end
      end
    endfunction

    // a word whose write may or may not have taken effect, once read back
    function void table_word(int partition, bit group, int address, logic [63:0] word);
      if (group) begin
        group_table[partition][address] = word;
        group_written[partition][address] = 1'b1;
        group_changing[partition][address] = 1'b0;
      end else begin
        node_store[partition][address] = word;
        node_written[partition][address] = 1'b1;
      end
    endfunction

    function void tables_settled();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int w = 0; w < GROUP_WORDS; w++) begin
          group_changing[p][w] = 1'b0;
        end
      end
    endfunction

    // walk of one list; returns 1 when the walk ended on a bad node
    function bit walk_list(int partition, logic [95:0] descriptor, logic [63:0] group_word,
                           output logic [63:0] copies[$], input bit count_errors);
      int group;
      int count;
      int node;
      logic [15:0] entry;
      logic [63:0] word;
      copies.delete();
      group = int'(descriptor[94:84]);
      entry = group_word[16 * (group % 4) +: 16];
      count = int'(entry[5:0]);
      node = int'(entry[15:6]);
      for (int i = 0; i < count; i++) begin
        if (!node_written[partition][node]) begin
          model_error = $sformatf("group %0d in partition %0d reaches node %0d, which was never written",
                                  group, partition, node);
          return 1'b0;
        end
        word = node_store[partition][node];
        if (!parity_good(word)) begin
          if (count_errors && parity_count[partition] < 16'hFFFF) begin
            parity_count[partition]++;
          end
          return 1'b1;
        end
        copies.push_back(multicast_copy(descriptor, word));
        node = int'(word[62:53]);
      end
      return 1'b0;
    endfunction

    // a descriptor taken by the block
    function void accept(logic [95:0] descriptor);
      if (descriptor[95]) begin
        accept_multicast(descriptor);
      end else begin
        unicast_stream[int'(descriptor[90:88])].push_back(unicast_copy(descriptor));
      end
    endfunction

    function void accept_multicast(logic [95:0] descriptor);
      int group;
      int word_address;
      logic [63:0] copies[$];
      group = int'(descriptor[94:84]);
      word_address = group >> 2;
      for (int p = 0; p < PARTITIONS; p++) begin
        walk_expectation walk;
        if (!group_written[p][word_address]) begin
          model_error = $sformatf("group %0d sent before its word was written in partition %0d", group, p);
          return;
        end
        walk = new(descriptor);
        void'(walk_list(p, descriptor, group_table[p][word_address], copies, 1'b1));
        walk.add_list(copies);
        if (group_changing[p][word_address]) begin
          void'(walk_list(p, descriptor, group_previous[p][word_address], copies, 1'b0));
          walk.add_list(copies);
        end
        if (!walk.must_end()) begin
          multicast_stream[p].push_back(walk);
        end
      end
    endfunction

    // scoreboard: returns an empty string when the copy is the one expected next
    function string check_copy(int link, logic [63:0] copy);
      walk_expectation walk;
      if (!copy[36]) begin
        if (unicast_stream[link].size() == 0) begin
          return $sformatf("link %0d: unicast copy not expected (%s)", link, copy_text(copy));
        end
        if (unicast_stream[link][0] != copy) begin
          return $sformatf("link %0d: unicast copy %s, expected %s", link, copy_text(copy),
                           copy_text(unicast_stream[link][0]));
        end
        void'(unicast_stream[link].pop_front());
        unicast_copies_seen[link]++;
        return "";
      end
      while (multicast_stream[link].size() > 0 && multicast_stream[link][0].handle != copy[63:40]) begin
        walk = multicast_stream[link][0];
        if (!walk.can_end()) begin
          return $sformatf("link %0d: multicast copy %s, expected %s (copy %0d of handle %0h)", link,
                           copy_text(copy), copy_text(walk.next_copy()), walk.position, walk.handle);
        end
        void'(multicast_stream[link].pop_front());
      end
      if (multicast_stream[link].size() == 0) begin
        return $sformatf("link %0d: multicast copy not expected (%s)", link, copy_text(copy));
      end
      walk = multicast_stream[link][0];
      if (!walk.take(copy)) begin
        return $sformatf("link %0d: multicast copy %s, expected %s (copy %0d of handle %0h)", link,
                         copy_text(copy), copy_text(walk.next_copy()), walk.position, walk.handle);
      end
      multicast_copies_seen[link]++;
      if (walk.must_end()) begin
        void'(multicast_stream[link].pop_front());
      end
      return "";
    endfunction

    function int unicast_outstanding(int link);
      return unicast_stream[link].size();
    endfunction

    // copies still owed on a link
    function int copies_outstanding(int link);
      int total;
      total = unicast_stream[link].size();
      for (int i = 0; i < multicast_stream[link].size(); i++) begin
        total += multicast_stream[link][i].owed();
      end
      return total;
    endfunction

    function int total_outstanding();
      int total;
      total = 0;
      for (int g = 0; g < PARTITIONS; g++) begin
        total += copies_outstanding(g);
      end
      return total;
    endfunction

    function int handles_outstanding(int link);
      return multicast_stream[link].size();
    endfunction

  endclass

endpackage
