// Top level of the ray bundle unit: eight partitions on a spine of four nodes.
module rbu_top #(
  parameter int SCAN_CHAINS = rbu_pkg::SCAN_CHAINS
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  // L1
  output logic                   l1_req_valid,
  input  logic                   l1_req_ready,
  output logic [47:0]            l1_req_data,
  input  logic                   l1_rsp_valid,
  output logic                   l1_rsp_ready,
  input  logic [255:0]           l1_rsp_data,

  // NODE-FETCH BUS
  input  logic                   nf_in_valid,
  input  logic [255:0]           nf_in_data,
  output logic                   nf_out_valid,
  output logic [255:0]           nf_out_data,

  // TRAVERSAL UNIT
  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [239:0]           ray_data,
  input  logic                   leaf_valid,
  output logic                   leaf_ready,
  input  logic [39:0]            leaf_data,
  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [95:0]            hit_data,

  // APB
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PART_CHAINS = rbu_pkg::PART_CHAINS;

  // RESET SYNCHRONIZERS
  // The ready and valid outputs are forced low by a synchronizer of their own at each edge,
  // which keeps the port paths off the domain's reset tree.
  logic main_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic apb_sync_rst_n;

  rbu_reset_sync u_main_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (main_rst_n)
  );

  rbu_reset_sync u_west_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (west_rst_n)
  );

  rbu_reset_sync u_east_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (east_rst_n)
  );

  rbu_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (apb_sync_rst_n)
  );

  // NODE-FETCH BUS
  logic         nf_west_valid;
  logic [255:0] nf_west_data;
  logic         nf_channel1_valid;
  logic [255:0] nf_channel1_data;
  logic         nf_channel3_valid;
  logic [255:0] nf_channel3_data;
  logic         nf_east_valid;

  rbu_nf_stage u_nf_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (nf_in_valid),
    .in_data   (nf_in_data),
    .out_valid (nf_west_valid),
    .out_data  (nf_west_data)
  );

  rbu_nf_stage u_nf_channel1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (nf_west_valid),
    .in_data   (nf_west_data),
    .out_valid (nf_channel1_valid),
    .out_data  (nf_channel1_data)
  );

  rbu_nf_stage u_nf_channel3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (nf_channel1_valid),
    .in_data   (nf_channel1_data),
    .out_valid (nf_channel3_valid),
    .out_data  (nf_channel3_data)
  );

  rbu_nf_stage u_nf_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (nf_channel3_valid),
    .in_data   (nf_channel3_data),
    .out_valid (nf_east_valid),
    .out_data  (nf_out_data)
  );

  assign nf_out_valid = nf_east_valid && east_rst_n;

  // APB AND MAIN-DOMAIN REGISTERS
  logic        xfer_req;
  logic        xfer_main;
  logic        xfer_write;
  logic [3:0]  xfer_addr;
  logic [4:0]  xfer_wdata;
  logic [65:0] xfer_config;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_error;
  logic        main_loaded;
  logic        main_idle;
  logic        apb_ready_q;

  rbu_apb_regs u_apb_regs (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_sync_rst_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready_q),
    .apb_slverr  (apb_slverr),
    .xfer_req    (xfer_req),
    .xfer_main   (xfer_main),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_config (xfer_config),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error),
    .main_loaded (main_loaded),
    .main_idle   (main_idle)
  );

  assign apb_ready = apb_ready_q && apb_sync_rst_n;

  logic        cfg_enable;
  logic        cfg_progress;
  logic [4:0]  cfg_unit;
  logic [15:0] cfg_flush_idle;
  logic [42:0] cfg_leaf_base;
  logic        flush_request;
  logic [7:0]  flush;
  logic [1:0]  unit_error;
  logic        commands_in_flight;
  logic        l1_request;
  logic [2:0]  merged;
  logic        fetch_busy;
  logic        fill_active;

  // Status chain at the east end of the spine.
  logic        status_idle;
  logic [3:0]  status_tests;
  logic [3:0]  status_bundles;
  logic [2:0]  status_error;

  rbu_main_regs u_main_regs (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .xfer_req           (xfer_req),
    .xfer_main          (xfer_main),
    .xfer_write         (xfer_write),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .xfer_config        (xfer_config),
    .xfer_ack           (xfer_ack),
    .xfer_rdata         (xfer_rdata),
    .xfer_error         (xfer_error),
    .loaded             (main_loaded),
    .idle               (main_idle),
    .cfg_enable         (cfg_enable),
    .cfg_progress       (cfg_progress),
    .cfg_unit           (cfg_unit),
    .cfg_flush_idle     (cfg_flush_idle),
    .cfg_leaf_base      (cfg_leaf_base),
    .flush              (flush_request),
    .unit_error         (unit_error),
    .part_error         (status_error),
    .tests              (status_tests),
    .bundles            (status_bundles),
    .l1_request         (l1_request),
    .merged             (merged),
    .partitions_idle    (status_idle),
    .commands_in_flight (commands_in_flight),
    .fetch_busy         (fetch_busy || fill_active)
  );

  // SPINE
  // Index c of each array is the input of spine node c. Commands and fetch requests enter it from
  // the east, fill words, fetch acknowledges, hit records and status from the west.
  logic [3:0]             cmd_valid;
  logic [3:0]             cmd_load;
  logic [3:0][2:0]        cmd_part;
  logic [3:0][231:0]      cmd_data;
  logic [3:0]             fill_valid;
  logic [3:0][7:0]        fill_mask;
  logic [3:0][63:0]       fill_data;
  logic [3:0][7:0]        fetch_valid;
  logic [3:0][7:0][23:0]  fetch_leaf;
  logic [3:0][7:0]        fetch_ack;
  logic [4:0]             hit_link_valid;
  logic [4:0][75:0]       hit_link_data;
  logic [4:0]             hit_link_ready;
  logic [4:0]             link_idle;
  logic [4:0][3:0]        link_tests;
  logic [4:0][3:0]        link_bundles;
  logic [4:0][2:0]        link_error;
  logic [4:0][7:0]        link_credit;

  // Per partition
  logic [7:0]             part_cmd_valid;
  logic [7:0]             part_cmd_credit;
  logic [7:0]             part_fill_valid;
  logic [7:0]             part_fetch_valid;
  logic [7:0][23:0]       part_fetch_leaf;
  logic [7:0]             part_fetch_ack;
  logic [7:0]             part_hit_valid;
  logic [7:0][72:0]       part_hit_data;
  logic [7:0]             part_hit_credit;
  logic [7:0]             part_idle;
  logic [7:0][2:0]        part_error;
  logic [7:0]             part_test_done;
  logic [7:0]             part_bundle_issued;
  logic [7:0]             part_flush_req;

  // Per column
  logic [3:0]             column_rst_n;
  logic [3:0]             column_progress;
  logic [3:0][15:0]       column_flush_idle;
  logic [3:0]             column_cmd_load;
  logic [3:0][231:0]      column_cmd_data;
  logic [3:0][63:0]       column_fill_data;

  logic [7:0]             fetch_valid_west;
  logic [7:0][23:0]       fetch_leaf_west;

  // A node's command and fill registers feed its partitions and the next node alike.
  assign cmd_load[2:0] = column_cmd_load[3:1];
  assign cmd_data[2:0] = column_cmd_data[3:1];
  assign fill_data[3:1] = column_fill_data[2:0];

  // Ends of the spine
  assign fetch_valid[3] = 8'd0;
  assign fetch_leaf[3] = '0;
  assign hit_link_valid[0] = 1'b0;
  assign hit_link_data[0] = 76'd0;
  assign link_idle[0] = 1'b1;
  assign link_tests[0] = 4'd0;
  assign link_bundles[0] = 4'd0;
  assign link_error[0] = 3'd0;
  assign link_credit[0] = 8'd0;

  // EAST COLUMN
  logic east_ray_ready;
  logic east_leaf_ready;
  logic east_hit_valid;

  rbu_east_column u_east_column (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .cfg_loaded         (main_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_unit           (cfg_unit),
    .ray_valid          (ray_valid),
    .ray_ready          (east_ray_ready),
    .ray_data           (ray_data),
    .leaf_valid         (leaf_valid),
    .leaf_ready         (east_leaf_ready),
    .leaf_data          (leaf_data),
    .hit_valid          (east_hit_valid),
    .hit_ready          (hit_ready),
    .hit_data           (hit_data),
    .cmd_valid          (cmd_valid[3]),
    .cmd_load           (cmd_load[3]),
    .cmd_part           (cmd_part[3]),
    .cmd_data           (cmd_data[3]),
    .credit_return      (link_credit[4]),
    .record_valid       (hit_link_valid[4]),
    .record_data        (hit_link_data[4]),
    .record_ready       (hit_link_ready[4]),
    .flush_in           (flush_request),
    .flush_out          (flush),
    .unit_error         (unit_error),
    .commands_in_flight (commands_in_flight)
  );

  assign ray_ready = east_ray_ready && east_rst_n;
  assign leaf_ready = east_leaf_ready && east_rst_n;
  assign hit_valid = east_hit_valid && east_rst_n;

  assign status_idle = link_idle[4];
  assign status_tests = link_tests[4];
  assign status_bundles = link_bundles[4];
  assign status_error = link_error[4];

  // WEST COLUMN
  logic        port_l1_valid;
  logic        request_push;
  logic [47:0] request_data;
  logic        request_full;
  logic [7:0]  request_mask;
  logic [4:0]  request_beats;
  logic        request_done;
  logic        serializer_ready;

  rbu_fetch_arbiter u_fetch_arbiter (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .leaf_base     (cfg_leaf_base),
    .fetch_valid   (fetch_valid_west),
    .fetch_leaf    (fetch_leaf_west),
    .fetch_ack     (fetch_ack[0]),
    .request_push  (request_push),
    .request_data  (request_data),
    .request_full  (request_full),
    .request_mask  (request_mask),
    .request_beats (request_beats),
    .request_done  (request_done),
    .busy          (fetch_busy),
    .merged        (merged)
  );

  rbu_l1_request_port u_l1_request_port (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .request_push (request_push),
    .request_data (request_data),
    .request_full (request_full),
    .l1_req_valid (port_l1_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_data  (l1_req_data),
    .l1_request   (l1_request)
  );

  rbu_fill_serializer u_fill_serializer (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .request_push  (request_push),
    .request_mask  (request_mask),
    .request_beats (request_beats),
    .request_done  (request_done),
    .l1_rsp_valid  (l1_rsp_valid),
    .l1_rsp_ready  (serializer_ready),
    .l1_rsp_data   (l1_rsp_data),
    .fill_valid    (fill_valid[0]),
    .fill_mask     (fill_mask[0]),
    .fill_data     (fill_data[0])
  );

  assign fill_active = fill_valid[0];
  assign l1_req_valid = port_l1_valid && west_rst_n;
  assign l1_rsp_ready = serializer_ready && west_rst_n;

  // SPINE NODES
  rbu_spine_node #(
    .COLUMN (0)
  ) u_spine_node0 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .cfg_progress        (cfg_progress),
    .cfg_flush_idle      (cfg_flush_idle),
    .flush               ({flush[4], flush[0]}),
    .part_rst_n          (column_rst_n[0]),
    .part_cfg_progress   (column_progress[0]),
    .part_cfg_flush_idle (column_flush_idle[0]),
    .part_flush_req      ({part_flush_req[4], part_flush_req[0]}),
    .cmd_in_valid        (cmd_valid[0]),
    .cmd_in_load         (cmd_load[0]),
    .cmd_in_part         (cmd_part[0]),
    .cmd_in_data         (cmd_data[0]),
    .cmd_out_valid       (),
    .cmd_out_load        (column_cmd_load[0]),
    .cmd_out_part        (),
    .cmd_out_data        (column_cmd_data[0]),
    .part_cmd_valid      ({part_cmd_valid[4], part_cmd_valid[0]}),
    .fill_in_valid       (fill_valid[0]),
    .fill_in_mask        (fill_mask[0]),
    .fill_in_data        (fill_data[0]),
    .fill_out_valid      (fill_valid[1]),
    .fill_out_mask       (fill_mask[1]),
    .fill_out_data       (column_fill_data[0]),
    .part_fill_valid     ({part_fill_valid[4], part_fill_valid[0]}),
    .fetch_in_valid      (fetch_valid[0]),
    .fetch_in_leaf       (fetch_leaf[0]),
    .fetch_out_valid     (fetch_valid_west),
    .fetch_out_leaf      (fetch_leaf_west),
    .part_fetch_valid    ({part_fetch_valid[4], part_fetch_valid[0]}),
    .part_fetch_leaf     ({part_fetch_leaf[4], part_fetch_leaf[0]}),
    .ack_in              (fetch_ack[0]),
    .ack_out             (fetch_ack[1]),
    .part_fetch_ack      ({part_fetch_ack[4], part_fetch_ack[0]}),
    .hit_in_valid        (hit_link_valid[0]),
    .hit_in_data         (hit_link_data[0]),
    .hit_in_ready        (hit_link_ready[0]),
    .hit_out_valid       (hit_link_valid[1]),
    .hit_out_data        (hit_link_data[1]),
    .hit_out_ready       (hit_link_ready[1]),
    .part_hit_valid      ({part_hit_valid[4], part_hit_valid[0]}),
    .part_hit_data       ({part_hit_data[4], part_hit_data[0]}),
    .part_hit_credit     ({part_hit_credit[4], part_hit_credit[0]}),
    .status_in_idle      (link_idle[0]),
    .status_in_tests     (link_tests[0]),
    .status_in_bundles   (link_bundles[0]),
    .status_in_error     (link_error[0]),
    .status_in_credit    (link_credit[0]),
    .status_out_idle     (link_idle[1]),
    .status_out_tests    (link_tests[1]),
    .status_out_bundles  (link_bundles[1]),
    .status_out_error    (link_error[1]),
    .status_out_credit   (link_credit[1]),
    .part_idle           ({part_idle[4], part_idle[0]}),
    .part_error          ({part_error[4], part_error[0]}),
    .part_test_done      ({part_test_done[4], part_test_done[0]}),
    .part_bundle_issued  ({part_bundle_issued[4], part_bundle_issued[0]}),
    .part_cmd_credit     ({part_cmd_credit[4], part_cmd_credit[0]})
  );

  rbu_spine_node #(
    .COLUMN (1)
  ) u_spine_node1 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .cfg_progress        (cfg_progress),
    .cfg_flush_idle      (cfg_flush_idle),
    .flush               ({flush[5], flush[1]}),
    .part_rst_n          (column_rst_n[1]),
    .part_cfg_progress   (column_progress[1]),
    .part_cfg_flush_idle (column_flush_idle[1]),
    .part_flush_req      ({part_flush_req[5], part_flush_req[1]}),
    .cmd_in_valid        (cmd_valid[1]),
    .cmd_in_load         (cmd_load[1]),
    .cmd_in_part         (cmd_part[1]),
    .cmd_in_data         (cmd_data[1]),
    .cmd_out_valid       (cmd_valid[0]),
    .cmd_out_load        (column_cmd_load[1]),
    .cmd_out_part        (cmd_part[0]),
    .cmd_out_data        (column_cmd_data[1]),
    .part_cmd_valid      ({part_cmd_valid[5], part_cmd_valid[1]}),
    .fill_in_valid       (fill_valid[1]),
    .fill_in_mask        (fill_mask[1]),
    .fill_in_data        (fill_data[1]),
    .fill_out_valid      (fill_valid[2]),
    .fill_out_mask       (fill_mask[2]),
    .fill_out_data       (column_fill_data[1]),
    .part_fill_valid     ({part_fill_valid[5], part_fill_valid[1]}),
    .fetch_in_valid      (fetch_valid[1]),
    .fetch_in_leaf       (fetch_leaf[1]),
    .fetch_out_valid     (fetch_valid[0]),
    .fetch_out_leaf      (fetch_leaf[0]),
    .part_fetch_valid    ({part_fetch_valid[5], part_fetch_valid[1]}),
    .part_fetch_leaf     ({part_fetch_leaf[5], part_fetch_leaf[1]}),
    .ack_in              (fetch_ack[1]),
    .ack_out             (fetch_ack[2]),
    .part_fetch_ack      ({part_fetch_ack[5], part_fetch_ack[1]}),
    .hit_in_valid        (hit_link_valid[1]),
    .hit_in_data         (hit_link_data[1]),
    .hit_in_ready        (hit_link_ready[1]),
    .hit_out_valid       (hit_link_valid[2]),
    .hit_out_data        (hit_link_data[2]),
    .hit_out_ready       (hit_link_ready[2]),
    .part_hit_valid      ({part_hit_valid[5], part_hit_valid[1]}),
    .part_hit_data       ({part_hit_data[5], part_hit_data[1]}),
    .part_hit_credit     ({part_hit_credit[5], part_hit_credit[1]}),
    .status_in_idle      (link_idle[1]),
    .status_in_tests     (link_tests[1]),
    .status_in_bundles   (link_bundles[1]),
    .status_in_error     (link_error[1]),
    .status_in_credit    (link_credit[1]),
    .status_out_idle     (link_idle[2]),
    .status_out_tests    (link_tests[2]),
    .status_out_bundles  (link_bundles[2]),
    .status_out_error    (link_error[2]),
    .status_out_credit   (link_credit[2]),
    .part_idle           ({part_idle[5], part_idle[1]}),
    .part_error          ({part_error[5], part_error[1]}),
    .part_test_done      ({part_test_done[5], part_test_done[1]}),
    .part_bundle_issued  ({part_bundle_issued[5], part_bundle_issued[1]}),
    .part_cmd_credit     ({part_cmd_credit[5], part_cmd_credit[1]})
  );

  rbu_spine_node #(
    .COLUMN (2)
  ) u_spine_node2 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .cfg_progress        (cfg_progress),
    .cfg_flush_idle      (cfg_flush_idle),
    .flush               ({flush[6], flush[2]}),
    .part_rst_n          (column_rst_n[2]),
    .part_cfg_progress   (column_progress[2]),
    .part_cfg_flush_idle (column_flush_idle[2]),
    .part_flush_req      ({part_flush_req[6], part_flush_req[2]}),
    .cmd_in_valid        (cmd_valid[2]),
    .cmd_in_load         (cmd_load[2]),
    .cmd_in_part         (cmd_part[2]),
    .cmd_in_data         (cmd_data[2]),
    .cmd_out_valid       (cmd_valid[1]),
    .cmd_out_load        (column_cmd_load[2]),
    .cmd_out_part        (cmd_part[1]),
    .cmd_out_data        (column_cmd_data[2]),
    .part_cmd_valid      ({part_cmd_valid[6], part_cmd_valid[2]}),
    .fill_in_valid       (fill_valid[2]),
    .fill_in_mask        (fill_mask[2]),
    .fill_in_data        (fill_data[2]),
    .fill_out_valid      (fill_valid[3]),
    .fill_out_mask       (fill_mask[3]),
    .fill_out_data       (column_fill_data[2]),
    .part_fill_valid     ({part_fill_valid[6], part_fill_valid[2]}),
    .fetch_in_valid      (fetch_valid[2]),
    .fetch_in_leaf       (fetch_leaf[2]),
    .fetch_out_valid     (fetch_valid[1]),
    .fetch_out_leaf      (fetch_leaf[1]),
    .part_fetch_valid    ({part_fetch_valid[6], part_fetch_valid[2]}),
    .part_fetch_leaf     ({part_fetch_leaf[6], part_fetch_leaf[2]}),
    .ack_in              (fetch_ack[2]),
    .ack_out             (fetch_ack[3]),
    .part_fetch_ack      ({part_fetch_ack[6], part_fetch_ack[2]}),
    .hit_in_valid        (hit_link_valid[2]),
    .hit_in_data         (hit_link_data[2]),
    .hit_in_ready        (hit_link_ready[2]),
    .hit_out_valid       (hit_link_valid[3]),
    .hit_out_data        (hit_link_data[3]),
    .hit_out_ready       (hit_link_ready[3]),
    .part_hit_valid      ({part_hit_valid[6], part_hit_valid[2]}),
    .part_hit_data       ({part_hit_data[6], part_hit_data[2]}),
    .part_hit_credit     ({part_hit_credit[6], part_hit_credit[2]}),
    .status_in_idle      (link_idle[2]),
    .status_in_tests     (link_tests[2]),
    .status_in_bundles   (link_bundles[2]),
    .status_in_error     (link_error[2]),
    .status_in_credit    (link_credit[2]),
    .status_out_idle     (link_idle[3]),
    .status_out_tests    (link_tests[3]),
    .status_out_bundles  (link_bundles[3]),
    .status_out_error    (link_error[3]),
    .status_out_credit   (link_credit[3]),
    .part_idle           ({part_idle[6], part_idle[2]}),
    .part_error          ({part_error[6], part_error[2]}),
    .part_test_done      ({part_test_done[6], part_test_done[2]}),
    .part_bundle_issued  ({part_bundle_issued[6], part_bundle_issued[2]}),
    .part_cmd_credit     ({part_cmd_credit[6], part_cmd_credit[2]})
  );

  rbu_spine_node #(
    .COLUMN (3)
  ) u_spine_node3 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .cfg_progress        (cfg_progress),
    .cfg_flush_idle      (cfg_flush_idle),
    .flush               ({flush[7], flush[3]}),
    .part_rst_n          (column_rst_n[3]),
    .part_cfg_progress   (column_progress[3]),
    .part_cfg_flush_idle (column_flush_idle[3]),
    .part_flush_req      ({part_flush_req[7], part_flush_req[3]}),
    .cmd_in_valid        (cmd_valid[3]),
    .cmd_in_load         (cmd_load[3]),
    .cmd_in_part         (cmd_part[3]),
    .cmd_in_data         (cmd_data[3]),
    .cmd_out_valid       (cmd_valid[2]),
    .cmd_out_load        (column_cmd_load[3]),
    .cmd_out_part        (cmd_part[2]),
    .cmd_out_data        (column_cmd_data[3]),
    .part_cmd_valid      ({part_cmd_valid[7], part_cmd_valid[3]}),
    .fill_in_valid       (fill_valid[3]),
    .fill_in_mask        (fill_mask[3]),
    .fill_in_data        (fill_data[3]),
    .fill_out_valid      (),
    .fill_out_mask       (),
    .fill_out_data       (column_fill_data[3]),
    .part_fill_valid     ({part_fill_valid[7], part_fill_valid[3]}),
    .fetch_in_valid      (fetch_valid[3]),
    .fetch_in_leaf       (fetch_leaf[3]),
    .fetch_out_valid     (fetch_valid[2]),
    .fetch_out_leaf      (fetch_leaf[2]),
    .part_fetch_valid    ({part_fetch_valid[7], part_fetch_valid[3]}),
    .part_fetch_leaf     ({part_fetch_leaf[7], part_fetch_leaf[3]}),
    .ack_in              (fetch_ack[3]),
    .ack_out             (),
    .part_fetch_ack      ({part_fetch_ack[7], part_fetch_ack[3]}),
    .hit_in_valid        (hit_link_valid[3]),
    .hit_in_data         (hit_link_data[3]),
    .hit_in_ready        (hit_link_ready[3]),
    .hit_out_valid       (hit_link_valid[4]),
    .hit_out_data        (hit_link_data[4]),
    .hit_out_ready       (hit_link_ready[4]),
    .part_hit_valid      ({part_hit_valid[7], part_hit_valid[3]}),
    .part_hit_data       ({part_hit_data[7], part_hit_data[3]}),
    .part_hit_credit     ({part_hit_credit[7], part_hit_credit[3]}),
    .status_in_idle      (link_idle[3]),
    .status_in_tests     (link_tests[3]),
    .status_in_bundles   (link_bundles[3]),
    .status_in_error     (link_error[3]),
    .status_in_credit    (link_credit[3]),
    .status_out_idle     (link_idle[4]),
    .status_out_tests    (link_tests[4]),
    .status_out_bundles  (link_bundles[4]),
    .status_out_error    (link_error[4]),
    .status_out_credit   (link_credit[4]),
    .part_idle           ({part_idle[7], part_idle[3]}),
    .part_error          ({part_error[7], part_error[3]}),
    .part_test_done      ({part_test_done[7], part_test_done[3]}),
    .part_bundle_issued  ({part_bundle_issued[7], part_bundle_issued[3]}),
    .part_cmd_credit     ({part_cmd_credit[7], part_cmd_credit[3]})
  );

  // PARTITIONS
  // Partitions 0 to 3 form the south row and 4 to 7 the north row, both from west to east.
  // Column c holds partitions c and c + 4 and is served by spine node c.
  rbu_part u_part0 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[0 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[0]),
    .cfg_flush_idle (column_flush_idle[0]),
    .cmd_valid      (part_cmd_valid[0]),
    .cmd_load       (column_cmd_load[0]),
    .cmd_data       (column_cmd_data[0]),
    .cmd_credit     (part_cmd_credit[0]),
    .flush_req      (part_flush_req[0]),
    .fetch_valid    (part_fetch_valid[0]),
    .fetch_leaf     (part_fetch_leaf[0]),
    .fetch_ack      (part_fetch_ack[0]),
    .fill_valid     (part_fill_valid[0]),
    .fill_data      (column_fill_data[0]),
    .hit_valid      (part_hit_valid[0]),
    .hit_data       (part_hit_data[0]),
    .hit_credit     (part_hit_credit[0]),
    .idle           (part_idle[0]),
    .error_pulse    (part_error[0]),
    .test_done      (part_test_done[0]),
    .bundle_issued  (part_bundle_issued[0])
  );

  rbu_part u_part1 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[1 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[1]),
    .cfg_flush_idle (column_flush_idle[1]),
    .cmd_valid      (part_cmd_valid[1]),
    .cmd_load       (column_cmd_load[1]),
    .cmd_data       (column_cmd_data[1]),
    .cmd_credit     (part_cmd_credit[1]),
    .flush_req      (part_flush_req[1]),
    .fetch_valid    (part_fetch_valid[1]),
    .fetch_leaf     (part_fetch_leaf[1]),
    .fetch_ack      (part_fetch_ack[1]),
    .fill_valid     (part_fill_valid[1]),
    .fill_data      (column_fill_data[1]),
    .hit_valid      (part_hit_valid[1]),
    .hit_data       (part_hit_data[1]),
    .hit_credit     (part_hit_credit[1]),
    .idle           (part_idle[1]),
    .error_pulse    (part_error[1]),
    .test_done      (part_test_done[1]),
    .bundle_issued  (part_bundle_issued[1])
  );

  rbu_part u_part2 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[2 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[2]),
    .cfg_flush_idle (column_flush_idle[2]),
    .cmd_valid      (part_cmd_valid[2]),
    .cmd_load       (column_cmd_load[2]),
    .cmd_data       (column_cmd_data[2]),
    .cmd_credit     (part_cmd_credit[2]),
    .flush_req      (part_flush_req[2]),
    .fetch_valid    (part_fetch_valid[2]),
    .fetch_leaf     (part_fetch_leaf[2]),
    .fetch_ack      (part_fetch_ack[2]),
    .fill_valid     (part_fill_valid[2]),
    .fill_data      (column_fill_data[2]),
    .hit_valid      (part_hit_valid[2]),
    .hit_data       (part_hit_data[2]),
    .hit_credit     (part_hit_credit[2]),
    .idle           (part_idle[2]),
    .error_pulse    (part_error[2]),
    .test_done      (part_test_done[2]),
    .bundle_issued  (part_bundle_issued[2])
  );

  rbu_part u_part3 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[3 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[3]),
    .cfg_flush_idle (column_flush_idle[3]),
    .cmd_valid      (part_cmd_valid[3]),
    .cmd_load       (column_cmd_load[3]),
    .cmd_data       (column_cmd_data[3]),
    .cmd_credit     (part_cmd_credit[3]),
    .flush_req      (part_flush_req[3]),
    .fetch_valid    (part_fetch_valid[3]),
    .fetch_leaf     (part_fetch_leaf[3]),
    .fetch_ack      (part_fetch_ack[3]),
    .fill_valid     (part_fill_valid[3]),
    .fill_data      (column_fill_data[3]),
    .hit_valid      (part_hit_valid[3]),
    .hit_data       (part_hit_data[3]),
    .hit_credit     (part_hit_credit[3]),
    .idle           (part_idle[3]),
    .error_pulse    (part_error[3]),
    .test_done      (part_test_done[3]),
    .bundle_issued  (part_bundle_issued[3])
  );

  rbu_part u_part4 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[4 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[0]),
    .cfg_flush_idle (column_flush_idle[0]),
    .cmd_valid      (part_cmd_valid[4]),
    .cmd_load       (column_cmd_load[0]),
    .cmd_data       (column_cmd_data[0]),
    .cmd_credit     (part_cmd_credit[4]),
    .flush_req      (part_flush_req[4]),
    .fetch_valid    (part_fetch_valid[4]),
    .fetch_leaf     (part_fetch_leaf[4]),
    .fetch_ack      (part_fetch_ack[4]),
    .fill_valid     (part_fill_valid[4]),
    .fill_data      (column_fill_data[0]),
    .hit_valid      (part_hit_valid[4]),
    .hit_data       (part_hit_data[4]),
    .hit_credit     (part_hit_credit[4]),
    .idle           (part_idle[4]),
    .error_pulse    (part_error[4]),
    .test_done      (part_test_done[4]),
    .bundle_issued  (part_bundle_issued[4])
  );

  rbu_part u_part5 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[5 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[1]),
    .cfg_flush_idle (column_flush_idle[1]),
    .cmd_valid      (part_cmd_valid[5]),
    .cmd_load       (column_cmd_load[1]),
    .cmd_data       (column_cmd_data[1]),
    .cmd_credit     (part_cmd_credit[5]),
    .flush_req      (part_flush_req[5]),
    .fetch_valid    (part_fetch_valid[5]),
    .fetch_leaf     (part_fetch_leaf[5]),
    .fetch_ack      (part_fetch_ack[5]),
    .fill_valid     (part_fill_valid[5]),
    .fill_data      (column_fill_data[1]),
    .hit_valid      (part_hit_valid[5]),
    .hit_data       (part_hit_data[5]),
    .hit_credit     (part_hit_credit[5]),
    .idle           (part_idle[5]),
    .error_pulse    (part_error[5]),
    .test_done      (part_test_done[5]),
    .bundle_issued  (part_bundle_issued[5])
  );

  rbu_part u_part6 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[6 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[2]),
    .cfg_flush_idle (column_flush_idle[2]),
    .cmd_valid      (part_cmd_valid[6]),
    .cmd_load       (column_cmd_load[2]),
    .cmd_data       (column_cmd_data[2]),
    .cmd_credit     (part_cmd_credit[6]),
    .flush_req      (part_flush_req[6]),
    .fetch_valid    (part_fetch_valid[6]),
    .fetch_leaf     (part_fetch_leaf[6]),
    .fetch_ack      (part_fetch_ack[6]),
    .fill_valid     (part_fill_valid[6]),
    .fill_data      (column_fill_data[2]),
    .hit_valid      (part_hit_valid[6]),
    .hit_data       (part_hit_data[6]),
    .hit_credit     (part_hit_credit[6]),
    .idle           (part_idle[6]),
    .error_pulse    (part_error[6]),
    .test_done      (part_test_done[6]),
    .bundle_issued  (part_bundle_issued[6])
  );

  rbu_part u_part7 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[7 * PART_CHAINS +: PART_CHAINS]),
    .cfg_progress   (column_progress[3]),
    .cfg_flush_idle (column_flush_idle[3]),
    .cmd_valid      (part_cmd_valid[7]),
    .cmd_load       (column_cmd_load[3]),
    .cmd_data       (column_cmd_data[3]),
    .cmd_credit     (part_cmd_credit[7]),
    .flush_req      (part_flush_req[7]),
    .fetch_valid    (part_fetch_valid[7]),
    .fetch_leaf     (part_fetch_leaf[7]),
    .fetch_ack      (part_fetch_ack[7]),
    .fill_valid     (part_fill_valid[7]),
    .fill_data      (column_fill_data[3]),
    .hit_valid      (part_hit_valid[7]),
    .hit_data       (part_hit_data[7]),
    .hit_credit     (part_hit_credit[7]),
    .idle           (part_idle[7]),
    .error_pulse    (part_error[7]),
    .test_done      (part_test_done[7]),
    .bundle_issued  (part_bundle_issued[7])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:rbu_pkg::PARTITIONS * PART_CHAINS] = '0;

endmodule
