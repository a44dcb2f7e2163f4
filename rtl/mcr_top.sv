module mcr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ing_valid,
  // bits [24:0] are reserved and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  ing_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ing_credit,
  output logic [7:0]   egr_valid,
  output logic [511:0] egr_data,
  input  logic [7:0]   egr_credit,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  // bits 16 to 18 feed the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  logic             reset_early_n;
  logic             intake_reset_n;
  logic             dispatch_reset_n;
  logic [3:0]       column_reset_n;
  logic             unicast_reset_n;
  logic [7:0]       egress_reset_n;
  logic             control_reset_n;
  logic             credit_enable;
  logic             head_valid;
  logic [70:0]      head;
  logic             pop;
  logic             multicast_valid;
  logic             unicast_valid;
  logic [69:0]      descriptor;
  logic [3:0]       partition_rst_n;
  logic [3:0]       desc_valid;
  logic [3:0][10:0] desc_group;
  logic [3:0][23:0] desc_handle;
  logic [3:0][2:0]  desc_tc;
  logic [7:0]       part_desc_credit;
  logic [7:0]       part_err_parity;
  logic [7:0]       part_copy_valid;
  logic [7:0][63:0] part_copy_data;
  logic [7:0][62:0] part_copy_fields;
  logic [7:0]       part_prog_done;
  logic [7:0][63:0] part_prog_rdata;
  logic [7:0]       desc_credit;
  logic [7:0]       err_parity;
  logic [7:0]       copy_valid;
  logic [7:0][62:0] copy_data;
  logic [7:0]       copy_credit;
  logic [7:0]       link_copy_credit;
  logic [7:0]       unicast_push;
  logic [62:0]      unicast_copy;
  logic [7:0]       link_unicast_freed;
  logic [7:0]       unicast_freed;
  logic [7:0][3:0]  weight_unicast;
  logic [7:0][3:0]  weight_multicast;
  logic [7:0]       prog_valid;
  logic [2:0]       prog_op;
  logic [9:0]       prog_addr;
  logic [63:0]      prog_wdata;
  logic             request;
  logic [4:0]       request_index;
  logic             request_write;
  logic [11:0]      request_wdata;
  logic [9:0]       request_table_address;
  logic [63:0]      request_table_wdata;
  logic             acknowledge;
  logic [31:0]      response_rdata;
  logic             response_error;
  logic             core_in_reset;

  // core reset pipeline
  mcr_top_reset u_reset (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .reset_early_n    (reset_early_n),
    .intake_reset_n   (intake_reset_n),
    .dispatch_reset_n (dispatch_reset_n),
    .column_reset_n   (column_reset_n),
    .unicast_reset_n  (unicast_reset_n),
    .egress_reset_n   (egress_reset_n),
    .control_reset_n  (control_reset_n),
    .credit_enable    (credit_enable)
  );

  // intake and dispatch at the west end
  mcr_top_intake u_intake (
    .clk        (core_clk),
    .rst_n      (intake_reset_n),
    .port_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .ing_valid  (ing_valid),
    .ing_desc   (ing_desc[95:25]),
    .ing_credit (ing_credit),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head)
  );

  mcr_top_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (dispatch_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head            (head),
    .pop             (pop),
    .desc_credit     (desc_credit),
    .unicast_freed   (unicast_freed),
    .multicast_valid (multicast_valid),
    .unicast_valid   (unicast_valid),
    .descriptor      (descriptor)
  );

  // spine stages, column c serving u_part<c> above and u_part<c+4> below
  mcr_top_column u_column0 (
    .clk                   (core_clk),
    .rst_n                 (column_reset_n[0]),
    .reset_early_n         (reset_early_n),
    .scan_en               (scan_en),
    .broadcast_valid       (multicast_valid),
    .broadcast_group       (descriptor[69:59]),
    .broadcast_handle      (descriptor[58:35]),
    .broadcast_tc          (descriptor[34:32]),
    .partition_rst_n       (partition_rst_n[0]),
    .desc_valid            (desc_valid[0]),
    .desc_group            (desc_group[0]),
    .desc_handle           (desc_handle[0]),
    .desc_tc               (desc_tc[0]),
    .partition_desc_credit ({part_desc_credit[4], part_desc_credit[0]}),
    .desc_credit           ({desc_credit[4], desc_credit[0]}),
    .partition_err_parity  ({part_err_parity[4], part_err_parity[0]}),
    .err_parity            ({err_parity[4], err_parity[0]}),
    .partition_copy_valid  ({part_copy_valid[4], part_copy_valid[0]}),
    .partition_copy_data   ({part_copy_fields[4], part_copy_fields[0]}),
    .copy_valid            ({copy_valid[4], copy_valid[0]}),
    .copy_data             ({copy_data[4], copy_data[0]}),
    .link_copy_credit      ({link_copy_credit[4], link_copy_credit[0]}),
    .copy_credit           ({copy_credit[4], copy_credit[0]})
  );

  mcr_top_column u_column1 (
    .clk                   (core_clk),
    .rst_n                 (column_reset_n[1]),
    .reset_early_n         (reset_early_n),
    .scan_en               (scan_en),
    .broadcast_valid       (multicast_valid),
    .broadcast_group       (descriptor[69:59]),
    .broadcast_handle      (descriptor[58:35]),
    .broadcast_tc          (descriptor[34:32]),
    .partition_rst_n       (partition_rst_n[1]),
    .desc_valid            (desc_valid[1]),
    .desc_group            (desc_group[1]),
    .desc_handle           (desc_handle[1]),
    .desc_tc               (desc_tc[1]),
    .partition_desc_credit ({part_desc_credit[5], part_desc_credit[1]}),
    .desc_credit           ({desc_credit[5], desc_credit[1]}),
    .partition_err_parity  ({part_err_parity[5], part_err_parity[1]}),
    .err_parity            ({err_parity[5], err_parity[1]}),
    .partition_copy_valid  ({part_copy_valid[5], part_copy_valid[1]}),
    .partition_copy_data   ({part_copy_fields[5], part_copy_fields[1]}),
    .copy_valid            ({copy_valid[5], copy_valid[1]}),
    .copy_data             ({copy_data[5], copy_data[1]}),
    .link_copy_credit      ({link_copy_credit[5], link_copy_credit[1]}),
    .copy_credit           ({copy_credit[5], copy_credit[1]})
  );

  mcr_top_column u_column2 (
    .clk                   (core_clk),
    .rst_n                 (column_reset_n[2]),
    .reset_early_n         (reset_early_n),
    .scan_en               (scan_en),
    .broadcast_valid       (multicast_valid),
    .broadcast_group       (descriptor[69:59]),
    .broadcast_handle      (descriptor[58:35]),
    .broadcast_tc          (descriptor[34:32]),
    .partition_rst_n       (partition_rst_n[2]),
    .desc_valid            (desc_valid[2]),
    .desc_group            (desc_group[2]),
    .desc_handle           (desc_handle[2]),
    .desc_tc               (desc_tc[2]),
    .partition_desc_credit ({part_desc_credit[6], part_desc_credit[2]}),
    .desc_credit           ({desc_credit[6], desc_credit[2]}),
    .partition_err_parity  ({part_err_parity[6], part_err_parity[2]}),
    .err_parity            ({err_parity[6], err_parity[2]}),
    .partition_copy_valid  ({part_copy_valid[6], part_copy_valid[2]}),
    .partition_copy_data   ({part_copy_fields[6], part_copy_fields[2]}),
    .copy_valid            ({copy_valid[6], copy_valid[2]}),
    .copy_data             ({copy_data[6], copy_data[2]}),
    .link_copy_credit      ({link_copy_credit[6], link_copy_credit[2]}),
    .copy_credit           ({copy_credit[6], copy_credit[2]})
  );

  mcr_top_column u_column3 (
    .clk                   (core_clk),
    .rst_n                 (column_reset_n[3]),
    .reset_early_n         (reset_early_n),
    .scan_en               (scan_en),
    .broadcast_valid       (multicast_valid),
    .broadcast_group       (descriptor[69:59]),
    .broadcast_handle      (descriptor[58:35]),
    .broadcast_tc          (descriptor[34:32]),
    .partition_rst_n       (partition_rst_n[3]),
    .desc_valid            (desc_valid[3]),
    .desc_group            (desc_group[3]),
    .desc_handle           (desc_handle[3]),
    .desc_tc               (desc_tc[3]),
    .partition_desc_credit ({part_desc_credit[7], part_desc_credit[3]}),
    .desc_credit           ({desc_credit[7], desc_credit[3]}),
    .partition_err_parity  ({part_err_parity[7], part_err_parity[3]}),
    .err_parity            ({err_parity[7], err_parity[3]}),
    .partition_copy_valid  ({part_copy_valid[7], part_copy_valid[3]}),
    .partition_copy_data   ({part_copy_fields[7], part_copy_fields[3]}),
    .copy_valid            ({copy_valid[7], copy_valid[3]}),
    .copy_data             ({copy_data[7], copy_data[3]}),
    .link_copy_credit      ({link_copy_credit[7], link_copy_credit[3]}),
    .copy_credit           ({copy_credit[7], copy_credit[3]})
  );

  // copy bit 36 is set again at the egress, so it is not carried
  for (genvar p = 0; p < 8; p++) begin : g_copy_fields
    assign part_copy_fields[p] = {part_copy_data[p][63:37], part_copy_data[p][35:0]};
  end

  // unicast path to the east column
  mcr_top_unicast u_unicast (
    .clk            (core_clk),
    .rst_n          (unicast_reset_n),
    .scan_en        (scan_en),
    .dispatch_valid (unicast_valid),
    .dispatch_link  (descriptor[65:63]),
    .dispatch_copy  ({descriptor[58:32], descriptor[62:59], descriptor[31:0]}),
    .push           (unicast_push),
    .copy           (unicast_copy),
    .link_freed     (link_unicast_freed),
    .freed          (unicast_freed)
  );

  // egress links in the east column
  mcr_top_egress u_egress0 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[0]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[0]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[0]),
    .copy_data        (copy_data[0]),
    .weight_unicast   (weight_unicast[0]),
    .weight_multicast (weight_multicast[0]),
    .egr_credit       (egr_credit[0]),
    .egr_valid        (egr_valid[0]),
    .egr_data         (egr_data[63:0]),
    .unicast_freed    (link_unicast_freed[0]),
    .copy_credit      (link_copy_credit[0])
  );

  mcr_top_egress u_egress1 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[1]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[1]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[1]),
    .copy_data        (copy_data[1]),
    .weight_unicast   (weight_unicast[1]),
    .weight_multicast (weight_multicast[1]),
    .egr_credit       (egr_credit[1]),
    .egr_valid        (egr_valid[1]),
    .egr_data         (egr_data[127:64]),
    .unicast_freed    (link_unicast_freed[1]),
    .copy_credit      (link_copy_credit[1])
  );

  mcr_top_egress u_egress2 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[2]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[2]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[2]),
    .copy_data        (copy_data[2]),
    .weight_unicast   (weight_unicast[2]),
    .weight_multicast (weight_multicast[2]),
    .egr_credit       (egr_credit[2]),
    .egr_valid        (egr_valid[2]),
    .egr_data         (egr_data[191:128]),
    .unicast_freed    (link_unicast_freed[2]),
    .copy_credit      (link_copy_credit[2])
  );

  mcr_top_egress u_egress3 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[3]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[3]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[3]),
    .copy_data        (copy_data[3]),
    .weight_unicast   (weight_unicast[3]),
    .weight_multicast (weight_multicast[3]),
    .egr_credit       (egr_credit[3]),
    .egr_valid        (egr_valid[3]),
    .egr_data         (egr_data[255:192]),
    .unicast_freed    (link_unicast_freed[3]),
    .copy_credit      (link_copy_credit[3])
  );

  mcr_top_egress u_egress4 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[4]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[4]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[4]),
    .copy_data        (copy_data[4]),
    .weight_unicast   (weight_unicast[4]),
    .weight_multicast (weight_multicast[4]),
    .egr_credit       (egr_credit[4]),
    .egr_valid        (egr_valid[4]),
    .egr_data         (egr_data[319:256]),
    .unicast_freed    (link_unicast_freed[4]),
    .copy_credit      (link_copy_credit[4])
  );

  mcr_top_egress u_egress5 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[5]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[5]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[5]),
    .copy_data        (copy_data[5]),
    .weight_unicast   (weight_unicast[5]),
    .weight_multicast (weight_multicast[5]),
    .egr_credit       (egr_credit[5]),
    .egr_valid        (egr_valid[5]),
    .egr_data         (egr_data[383:320]),
    .unicast_freed    (link_unicast_freed[5]),
    .copy_credit      (link_copy_credit[5])
  );

  mcr_top_egress u_egress6 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[6]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[6]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[6]),
    .copy_data        (copy_data[6]),
    .weight_unicast   (weight_unicast[6]),
    .weight_multicast (weight_multicast[6]),
    .egr_credit       (egr_credit[6]),
    .egr_valid        (egr_valid[6]),
    .egr_data         (egr_data[447:384]),
    .unicast_freed    (link_unicast_freed[6]),
    .copy_credit      (link_copy_credit[6])
  );

  mcr_top_egress u_egress7 (
    .clk              (core_clk),
    .rst_n            (egress_reset_n[7]),
    .port_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .credit_enable    (credit_enable),
    .unicast_push     (unicast_push[7]),
    .unicast_copy     (unicast_copy),
    .copy_valid       (copy_valid[7]),
    .copy_data        (copy_data[7]),
    .weight_unicast   (weight_unicast[7]),
    .weight_multicast (weight_multicast[7]),
    .egr_credit       (egr_credit[7]),
    .egr_valid        (egr_valid[7]),
    .egr_data         (egr_data[511:448]),
    .unicast_freed    (link_unicast_freed[7]),
    .copy_credit      (link_copy_credit[7])
  );

  // core registers and table sequencer in the middle of the spine
  mcr_top_control u_control (
    .clk                   (core_clk),
    .rst_n                 (control_reset_n),
    .scan_en               (scan_en),
    .request               (request),
    .request_index         (request_index),
    .request_write         (request_write),
    .request_wdata         (request_wdata),
    .request_table_address (request_table_address),
    .request_table_wdata   (request_table_wdata),
    .acknowledge           (acknowledge),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .core_in_reset         (core_in_reset),
    .weight_unicast        (weight_unicast),
    .weight_multicast      (weight_multicast),
    .err_parity            (err_parity),
    .prog_valid            (prog_valid),
    .prog_op               (prog_op),
    .prog_addr             (prog_addr),
    .prog_wdata            (prog_wdata),
    .prog_done             (part_prog_done),
    .prog_rdata            (part_prog_rdata)
  );

  // bus slave on hclk
  mcr_top_ahb u_ahb (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_en               (scan_en),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .request               (request),
    .request_index         (request_index),
    .request_write         (request_write),
    .request_wdata         (request_wdata),
    .request_table_address (request_table_address),
    .request_table_wdata   (request_table_wdata),
    .acknowledge           (acknowledge),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .core_in_reset         (core_in_reset)
  );

  // partitions, u_part<g> serving port group g
  mcr_part u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[0]),
    .desc_valid  (desc_valid[0]),
    .desc_group  (desc_group[0]),
    .desc_handle (desc_handle[0]),
    .desc_tc     (desc_tc[0]),
    .desc_credit (part_desc_credit[0]),
    .copy_valid  (part_copy_valid[0]),
    .copy_data   (part_copy_data[0]),
    .copy_credit (copy_credit[0]),
    .prog_valid  (prog_valid[0]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[0]),
    .prog_rdata  (part_prog_rdata[0]),
    .err_parity  (part_err_parity[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  mcr_part u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[1]),
    .desc_valid  (desc_valid[1]),
    .desc_group  (desc_group[1]),
    .desc_handle (desc_handle[1]),
    .desc_tc     (desc_tc[1]),
    .desc_credit (part_desc_credit[1]),
    .copy_valid  (part_copy_valid[1]),
    .copy_data   (part_copy_data[1]),
    .copy_credit (copy_credit[1]),
    .prog_valid  (prog_valid[1]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[1]),
    .prog_rdata  (part_prog_rdata[1]),
    .err_parity  (part_err_parity[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  mcr_part u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[2]),
    .desc_valid  (desc_valid[2]),
    .desc_group  (desc_group[2]),
    .desc_handle (desc_handle[2]),
    .desc_tc     (desc_tc[2]),
    .desc_credit (part_desc_credit[2]),
    .copy_valid  (part_copy_valid[2]),
    .copy_data   (part_copy_data[2]),
    .copy_credit (copy_credit[2]),
    .prog_valid  (prog_valid[2]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[2]),
    .prog_rdata  (part_prog_rdata[2]),
    .err_parity  (part_err_parity[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  mcr_part u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[3]),
    .desc_valid  (desc_valid[3]),
    .desc_group  (desc_group[3]),
    .desc_handle (desc_handle[3]),
    .desc_tc     (desc_tc[3]),
    .desc_credit (part_desc_credit[3]),
    .copy_valid  (part_copy_valid[3]),
    .copy_data   (part_copy_data[3]),
    .copy_credit (copy_credit[3]),
    .prog_valid  (prog_valid[3]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[3]),
    .prog_rdata  (part_prog_rdata[3]),
    .err_parity  (part_err_parity[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  mcr_part u_part4 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[0]),
    .desc_valid  (desc_valid[0]),
    .desc_group  (desc_group[0]),
    .desc_handle (desc_handle[0]),
    .desc_tc     (desc_tc[0]),
    .desc_credit (part_desc_credit[4]),
    .copy_valid  (part_copy_valid[4]),
    .copy_data   (part_copy_data[4]),
    .copy_credit (copy_credit[4]),
    .prog_valid  (prog_valid[4]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[4]),
    .prog_rdata  (part_prog_rdata[4]),
    .err_parity  (part_err_parity[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  mcr_part u_part5 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[1]),
    .desc_valid  (desc_valid[1]),
    .desc_group  (desc_group[1]),
    .desc_handle (desc_handle[1]),
    .desc_tc     (desc_tc[1]),
    .desc_credit (part_desc_credit[5]),
    .copy_valid  (part_copy_valid[5]),
    .copy_data   (part_copy_data[5]),
    .copy_credit (copy_credit[5]),
    .prog_valid  (prog_valid[5]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[5]),
    .prog_rdata  (part_prog_rdata[5]),
    .err_parity  (part_err_parity[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  mcr_part u_part6 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[2]),
    .desc_valid  (desc_valid[2]),
    .desc_group  (desc_group[2]),
    .desc_handle (desc_handle[2]),
    .desc_tc     (desc_tc[2]),
    .desc_credit (part_desc_credit[6]),
    .copy_valid  (part_copy_valid[6]),
    .copy_data   (part_copy_data[6]),
    .copy_credit (copy_credit[6]),
    .prog_valid  (prog_valid[6]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[6]),
    .prog_rdata  (part_prog_rdata[6]),
    .err_parity  (part_err_parity[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  mcr_part u_part7 (
    .core_clk    (core_clk),
    .core_rst_n  (partition_rst_n[3]),
    .desc_valid  (desc_valid[3]),
    .desc_group  (desc_group[3]),
    .desc_handle (desc_handle[3]),
    .desc_tc     (desc_tc[3]),
    .desc_credit (part_desc_credit[7]),
    .copy_valid  (part_copy_valid[7]),
    .copy_data   (part_copy_data[7]),
    .copy_credit (copy_credit[7]),
    .prog_valid  (prog_valid[7]),
    .prog_op     (prog_op),
    .prog_addr   (prog_addr),
    .prog_wdata  (prog_wdata),
    .prog_done   (part_prog_done[7]),
    .prog_rdata  (part_prog_rdata[7]),
    .err_parity  (part_err_parity[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // chains of the top's own registers are stitched after placement
  assign scan_out[18:16] = '0;

endmodule
