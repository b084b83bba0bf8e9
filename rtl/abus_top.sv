// Jasperware-ABUS top level with the eight ring tiles and the spine
module abus_top
  import abus_pkg::*;
(
  // clocks, resets and scan
  input  logic                       clk,
  input  logic                       axi_clk,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out,

  // core 0
  input  logic                       core0_prod_valid,
  output logic                       core0_prod_ready,
  input  logic [DATA_BITS-1:0]       core0_prod_data,
  input  logic [TAG_BITS-1:0]        core0_prod_group,
  input  logic [INDEX_BITS-1:0]      core0_prod_index,
  input  logic                       core0_prod_last,
  output logic                       core0_prod_release,
  output logic [BANKS-1:0]           core0_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core0_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core0_bank_wdata,

  // core 1
  input  logic                       core1_prod_valid,
  output logic                       core1_prod_ready,
  input  logic [DATA_BITS-1:0]       core1_prod_data,
  input  logic [TAG_BITS-1:0]        core1_prod_group,
  input  logic [INDEX_BITS-1:0]      core1_prod_index,
  input  logic                       core1_prod_last,
  output logic                       core1_prod_release,
  output logic [BANKS-1:0]           core1_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core1_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core1_bank_wdata,

  // core 2
  input  logic                       core2_prod_valid,
  output logic                       core2_prod_ready,
  input  logic [DATA_BITS-1:0]       core2_prod_data,
  input  logic [TAG_BITS-1:0]        core2_prod_group,
  input  logic [INDEX_BITS-1:0]      core2_prod_index,
  input  logic                       core2_prod_last,
  output logic                       core2_prod_release,
  output logic [BANKS-1:0]           core2_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core2_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core2_bank_wdata,

  // core 3
  input  logic                       core3_prod_valid,
  output logic                       core3_prod_ready,
  input  logic [DATA_BITS-1:0]       core3_prod_data,
  input  logic [TAG_BITS-1:0]        core3_prod_group,
  input  logic [INDEX_BITS-1:0]      core3_prod_index,
  input  logic                       core3_prod_last,
  output logic                       core3_prod_release,
  output logic [BANKS-1:0]           core3_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core3_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core3_bank_wdata,

  // core 4
  input  logic                       core4_prod_valid,
  output logic                       core4_prod_ready,
  input  logic [DATA_BITS-1:0]       core4_prod_data,
  input  logic [TAG_BITS-1:0]        core4_prod_group,
  input  logic [INDEX_BITS-1:0]      core4_prod_index,
  input  logic                       core4_prod_last,
  output logic                       core4_prod_release,
  output logic [BANKS-1:0]           core4_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core4_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core4_bank_wdata,

  // core 5
  input  logic                       core5_prod_valid,
  output logic                       core5_prod_ready,
  input  logic [DATA_BITS-1:0]       core5_prod_data,
  input  logic [TAG_BITS-1:0]        core5_prod_group,
  input  logic [INDEX_BITS-1:0]      core5_prod_index,
  input  logic                       core5_prod_last,
  output logic                       core5_prod_release,
  output logic [BANKS-1:0]           core5_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core5_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core5_bank_wdata,

  // core 6
  input  logic                       core6_prod_valid,
  output logic                       core6_prod_ready,
  input  logic [DATA_BITS-1:0]       core6_prod_data,
  input  logic [TAG_BITS-1:0]        core6_prod_group,
  input  logic [INDEX_BITS-1:0]      core6_prod_index,
  input  logic                       core6_prod_last,
  output logic                       core6_prod_release,
  output logic [BANKS-1:0]           core6_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core6_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core6_bank_wdata,

  // core 7
  input  logic                       core7_prod_valid,
  output logic                       core7_prod_ready,
  input  logic [DATA_BITS-1:0]       core7_prod_data,
  input  logic [TAG_BITS-1:0]        core7_prod_group,
  input  logic [INDEX_BITS-1:0]      core7_prod_index,
  input  logic                       core7_prod_last,
  output logic                       core7_prod_release,
  output logic [BANKS-1:0]           core7_bank_we,
  output logic [BANKS*ROW_BITS-1:0]  core7_bank_addr,
  output logic [BANKS*BANK_BITS-1:0] core7_bank_wdata,

  // AXI4-Lite slave
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [13:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [13:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // NPU sequencer
  input  logic                       seq_layer_end,
  output logic                       seq_swap_done,
  output logic                       seq_error
);

  // reset synchronizers
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic axi_rst_n_any;

  abus_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync),
    .rst_n_any  ()
  );

  abus_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n_pin  (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n_sync),
    .rst_n_any  (axi_rst_n_any)
  );

  // spine
  logic [TILES-1:0]                    tile_rst_n;
  logic [TILES-1:0]                    arb_req;
  logic [TILES-1:0]                    arb_grant;
  logic [TILES-1:0]                    arb_done;
  logic [TILES-1:0]                    ack_valid;
  logic [TILES-1:0][SRC_BITS-1:0]      ack_src;
  logic [TILES-1:0]                    ack_tag_error;
  logic [TILES-1:0]                    ack_release;
  logic [TILES-1:0]                    cfg_valid;
  logic [TILES-1:0][1:0]               cfg_op;
  logic [TILES-1:0][SRC_BITS-1:0]      cfg_tile;
  logic [TILES-1:0][TAG_BITS-1:0]      cfg_group;
  logic [TILES-1:0][CFG_DATA_BITS-1:0] cfg_wdata;
  logic [TILES-1:0]                    cfg_rvalid;
  logic [TILES-1:0][CFG_DATA_BITS-1:0] cfg_rdata;

  abus_spine u_spine (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .axi_rst_n_sync  (axi_rst_n_sync),
    .axi_rst_n_any   (axi_rst_n_any),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n),
    .arb_req         (arb_req),
    .arb_grant       (arb_grant),
    .arb_done        (arb_done),
    .ack_valid       (ack_valid),
    .ack_src         (ack_src),
    .ack_tag_error   (ack_tag_error),
    .ack_release     (ack_release),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_tile        (cfg_tile),
    .cfg_group       (cfg_group),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .seq_layer_end   (seq_layer_end),
    .seq_swap_done   (seq_swap_done),
    .seq_error       (seq_error),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  // Ring segment k runs from u_tile<k> to the next tile in ring order. The
  // wires carry only the repeaters that the flow adds.
  logic [TILES-1:0]                 ring_valid;
  logic [TILES-1:0]                 ring_last;
  logic [TILES-1:0][SRC_BITS-1:0]   ring_src;
  logic [TILES-1:0][TAG_BITS-1:0]   ring_group;
  logic [TILES-1:0][INDEX_BITS-1:0] ring_index;
  logic [TILES-1:0][DATA_BITS-1:0]  ring_data;

  // Chain i passes through chain i of u_tile0 to u_tile7. Chains 8 and 9 are
  // wires here and are replaced by the spine's own chains when scan is stitched.
  logic [TILES:0][TILE_CHAINS-1:0] tile_chain;

  assign tile_chain[0] = scan_in[TILE_CHAINS-1:0];
  assign scan_out[TILE_CHAINS-1:0] = tile_chain[TILES];
  assign scan_out[TOP_CHAINS-1:TILE_CHAINS] = scan_in[TOP_CHAINS-1:TILE_CHAINS];

  // tile 0
  abus_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .tile_id        (3'd0),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[0]),
    .scan_out       (tile_chain[1]),
    .prod_valid     (core0_prod_valid),
    .prod_ready     (core0_prod_ready),
    .prod_data      (core0_prod_data),
    .prod_group     (core0_prod_group),
    .prod_index     (core0_prod_index),
    .prod_last      (core0_prod_last),
    .prod_release   (core0_prod_release),
    .bank_we        (core0_bank_we),
    .bank_addr      (core0_bank_addr),
    .bank_wdata     (core0_bank_wdata),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_last   (ring_last[7]),
    .ring_in_src    (ring_src[7]),
    .ring_in_group  (ring_group[7]),
    .ring_in_index  (ring_index[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_last  (ring_last[0]),
    .ring_out_src   (ring_src[0]),
    .ring_out_group (ring_group[0]),
    .ring_out_index (ring_index[0]),
    .ring_out_data  (ring_data[0]),
    .arb_req        (arb_req[0]),
    .arb_grant      (arb_grant[0]),
    .arb_done       (arb_done[0]),
    .ack_valid      (ack_valid[0]),
    .ack_src        (ack_src[0]),
    .ack_tag_error  (ack_tag_error[0]),
    .ack_release    (ack_release[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_op         (cfg_op[0]),
    .cfg_tile       (cfg_tile[0]),
    .cfg_group      (cfg_group[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0])
  );

  // tile 1
  abus_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .tile_id        (3'd1),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[1]),
    .scan_out       (tile_chain[2]),
    .prod_valid     (core1_prod_valid),
    .prod_ready     (core1_prod_ready),
    .prod_data      (core1_prod_data),
    .prod_group     (core1_prod_group),
    .prod_index     (core1_prod_index),
    .prod_last      (core1_prod_last),
    .prod_release   (core1_prod_release),
    .bank_we        (core1_bank_we),
    .bank_addr      (core1_bank_addr),
    .bank_wdata     (core1_bank_wdata),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_last   (ring_last[0]),
    .ring_in_src    (ring_src[0]),
    .ring_in_group  (ring_group[0]),
    .ring_in_index  (ring_index[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_last  (ring_last[1]),
    .ring_out_src   (ring_src[1]),
    .ring_out_group (ring_group[1]),
    .ring_out_index (ring_index[1]),
    .ring_out_data  (ring_data[1]),
    .arb_req        (arb_req[1]),
    .arb_grant      (arb_grant[1]),
    .arb_done       (arb_done[1]),
    .ack_valid      (ack_valid[1]),
    .ack_src        (ack_src[1]),
    .ack_tag_error  (ack_tag_error[1]),
    .ack_release    (ack_release[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_op         (cfg_op[1]),
    .cfg_tile       (cfg_tile[1]),
    .cfg_group      (cfg_group[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1])
  );

  // tile 2
  abus_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .tile_id        (3'd2),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[2]),
    .scan_out       (tile_chain[3]),
    .prod_valid     (core2_prod_valid),
    .prod_ready     (core2_prod_ready),
    .prod_data      (core2_prod_data),
    .prod_group     (core2_prod_group),
    .prod_index     (core2_prod_index),
    .prod_last      (core2_prod_last),
    .prod_release   (core2_prod_release),
    .bank_we        (core2_bank_we),
    .bank_addr      (core2_bank_addr),
    .bank_wdata     (core2_bank_wdata),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_last   (ring_last[1]),
    .ring_in_src    (ring_src[1]),
    .ring_in_group  (ring_group[1]),
    .ring_in_index  (ring_index[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_last  (ring_last[2]),
    .ring_out_src   (ring_src[2]),
    .ring_out_group (ring_group[2]),
    .ring_out_index (ring_index[2]),
    .ring_out_data  (ring_data[2]),
    .arb_req        (arb_req[2]),
    .arb_grant      (arb_grant[2]),
    .arb_done       (arb_done[2]),
    .ack_valid      (ack_valid[2]),
    .ack_src        (ack_src[2]),
    .ack_tag_error  (ack_tag_error[2]),
    .ack_release    (ack_release[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_op         (cfg_op[2]),
    .cfg_tile       (cfg_tile[2]),
    .cfg_group      (cfg_group[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2])
  );

  // tile 3
  abus_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .tile_id        (3'd3),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[3]),
    .scan_out       (tile_chain[4]),
    .prod_valid     (core3_prod_valid),
    .prod_ready     (core3_prod_ready),
    .prod_data      (core3_prod_data),
    .prod_group     (core3_prod_group),
    .prod_index     (core3_prod_index),
    .prod_last      (core3_prod_last),
    .prod_release   (core3_prod_release),
    .bank_we        (core3_bank_we),
    .bank_addr      (core3_bank_addr),
    .bank_wdata     (core3_bank_wdata),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_last   (ring_last[2]),
    .ring_in_src    (ring_src[2]),
    .ring_in_group  (ring_group[2]),
    .ring_in_index  (ring_index[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_last  (ring_last[3]),
    .ring_out_src   (ring_src[3]),
    .ring_out_group (ring_group[3]),
    .ring_out_index (ring_index[3]),
    .ring_out_data  (ring_data[3]),
    .arb_req        (arb_req[3]),
    .arb_grant      (arb_grant[3]),
    .arb_done       (arb_done[3]),
    .ack_valid      (ack_valid[3]),
    .ack_src        (ack_src[3]),
    .ack_tag_error  (ack_tag_error[3]),
    .ack_release    (ack_release[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_op         (cfg_op[3]),
    .cfg_tile       (cfg_tile[3]),
    .cfg_group      (cfg_group[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3])
  );

  // tile 4
  abus_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .tile_id        (3'd4),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[4]),
    .scan_out       (tile_chain[5]),
    .prod_valid     (core4_prod_valid),
    .prod_ready     (core4_prod_ready),
    .prod_data      (core4_prod_data),
    .prod_group     (core4_prod_group),
    .prod_index     (core4_prod_index),
    .prod_last      (core4_prod_last),
    .prod_release   (core4_prod_release),
    .bank_we        (core4_bank_we),
    .bank_addr      (core4_bank_addr),
    .bank_wdata     (core4_bank_wdata),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_last   (ring_last[3]),
    .ring_in_src    (ring_src[3]),
    .ring_in_group  (ring_group[3]),
    .ring_in_index  (ring_index[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_last  (ring_last[4]),
    .ring_out_src   (ring_src[4]),
    .ring_out_group (ring_group[4]),
    .ring_out_index (ring_index[4]),
    .ring_out_data  (ring_data[4]),
    .arb_req        (arb_req[4]),
    .arb_grant      (arb_grant[4]),
    .arb_done       (arb_done[4]),
    .ack_valid      (ack_valid[4]),
    .ack_src        (ack_src[4]),
    .ack_tag_error  (ack_tag_error[4]),
    .ack_release    (ack_release[4]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_op         (cfg_op[4]),
    .cfg_tile       (cfg_tile[4]),
    .cfg_group      (cfg_group[4]),
    .cfg_wdata      (cfg_wdata[4]),
    .cfg_rvalid     (cfg_rvalid[4]),
    .cfg_rdata      (cfg_rdata[4])
  );

  // tile 5
  abus_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .tile_id        (3'd5),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[5]),
    .scan_out       (tile_chain[6]),
    .prod_valid     (core5_prod_valid),
    .prod_ready     (core5_prod_ready),
    .prod_data      (core5_prod_data),
    .prod_group     (core5_prod_group),
    .prod_index     (core5_prod_index),
    .prod_last      (core5_prod_last),
    .prod_release   (core5_prod_release),
    .bank_we        (core5_bank_we),
    .bank_addr      (core5_bank_addr),
    .bank_wdata     (core5_bank_wdata),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_last   (ring_last[4]),
    .ring_in_src    (ring_src[4]),
    .ring_in_group  (ring_group[4]),
    .ring_in_index  (ring_index[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_last  (ring_last[5]),
    .ring_out_src   (ring_src[5]),
    .ring_out_group (ring_group[5]),
    .ring_out_index (ring_index[5]),
    .ring_out_data  (ring_data[5]),
    .arb_req        (arb_req[5]),
    .arb_grant      (arb_grant[5]),
    .arb_done       (arb_done[5]),
    .ack_valid      (ack_valid[5]),
    .ack_src        (ack_src[5]),
    .ack_tag_error  (ack_tag_error[5]),
    .ack_release    (ack_release[5]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_op         (cfg_op[5]),
    .cfg_tile       (cfg_tile[5]),
    .cfg_group      (cfg_group[5]),
    .cfg_wdata      (cfg_wdata[5]),
    .cfg_rvalid     (cfg_rvalid[5]),
    .cfg_rdata      (cfg_rdata[5])
  );

  // tile 6
  abus_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .tile_id        (3'd6),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[6]),
    .scan_out       (tile_chain[7]),
    .prod_valid     (core6_prod_valid),
    .prod_ready     (core6_prod_ready),
    .prod_data      (core6_prod_data),
    .prod_group     (core6_prod_group),
    .prod_index     (core6_prod_index),
    .prod_last      (core6_prod_last),
    .prod_release   (core6_prod_release),
    .bank_we        (core6_bank_we),
    .bank_addr      (core6_bank_addr),
    .bank_wdata     (core6_bank_wdata),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_last   (ring_last[5]),
    .ring_in_src    (ring_src[5]),
    .ring_in_group  (ring_group[5]),
    .ring_in_index  (ring_index[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_last  (ring_last[6]),
    .ring_out_src   (ring_src[6]),
    .ring_out_group (ring_group[6]),
    .ring_out_index (ring_index[6]),
    .ring_out_data  (ring_data[6]),
    .arb_req        (arb_req[6]),
    .arb_grant      (arb_grant[6]),
    .arb_done       (arb_done[6]),
    .ack_valid      (ack_valid[6]),
    .ack_src        (ack_src[6]),
    .ack_tag_error  (ack_tag_error[6]),
    .ack_release    (ack_release[6]),
    .cfg_valid      (cfg_valid[6]),
    .cfg_op         (cfg_op[6]),
    .cfg_tile       (cfg_tile[6]),
    .cfg_group      (cfg_group[6]),
    .cfg_wdata      (cfg_wdata[6]),
    .cfg_rvalid     (cfg_rvalid[6]),
    .cfg_rdata      (cfg_rdata[6])
  );

  // tile 7
  abus_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .tile_id        (3'd7),
    .scan_en        (scan_en),
    .scan_in        (tile_chain[7]),
    .scan_out       (tile_chain[8]),
    .prod_valid     (core7_prod_valid),
    .prod_ready     (core7_prod_ready),
    .prod_data      (core7_prod_data),
    .prod_group     (core7_prod_group),
    .prod_index     (core7_prod_index),
    .prod_last      (core7_prod_last),
    .prod_release   (core7_prod_release),
    .bank_we        (core7_bank_we),
    .bank_addr      (core7_bank_addr),
    .bank_wdata     (core7_bank_wdata),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_last   (ring_last[6]),
    .ring_in_src    (ring_src[6]),
    .ring_in_group  (ring_group[6]),
    .ring_in_index  (ring_index[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_last  (ring_last[7]),
    .ring_out_src   (ring_src[7]),
    .ring_out_group (ring_group[7]),
    .ring_out_index (ring_index[7]),
    .ring_out_data  (ring_data[7]),
    .arb_req        (arb_req[7]),
    .arb_grant      (arb_grant[7]),
    .arb_done       (arb_done[7]),
    .ack_valid      (ack_valid[7]),
    .ack_src        (ack_src[7]),
    .ack_tag_error  (ack_tag_error[7]),
    .ack_release    (ack_release[7]),
    .cfg_valid      (cfg_valid[7]),
    .cfg_op         (cfg_op[7]),
    .cfg_tile       (cfg_tile[7]),
    .cfg_group      (cfg_group[7]),
    .cfg_wdata      (cfg_wdata[7]),
    .cfg_rvalid     (cfg_rvalid[7]),
    .cfg_rdata      (cfg_rdata[7])
  );

endmodule
