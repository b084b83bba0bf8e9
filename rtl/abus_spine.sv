// Spine logic between the tile rows, from the core reset fan-out to the AXI bridge
module abus_spine
  import abus_pkg::*;
(
  input  logic                                clk,
  input  logic                                axi_clk,
  input  logic                                core_rst_n_sync,
  input  logic                                axi_rst_n_sync,
  input  logic                                axi_rst_n_any,
  input  logic                                scan_en,

  // tiles
  output logic [TILES-1:0]                    tile_rst_n,
  input  logic [TILES-1:0]                    arb_req,
  output logic [TILES-1:0]                    arb_grant,
  input  logic [TILES-1:0]                    arb_done,
  input  logic [TILES-1:0]                    ack_valid,
  input  logic [TILES-1:0][SRC_BITS-1:0]      ack_src,
  input  logic [TILES-1:0]                    ack_tag_error,
  output logic [TILES-1:0]                    ack_release,
  output logic [TILES-1:0]                    cfg_valid,
  output logic [TILES-1:0][1:0]               cfg_op,
  output logic [TILES-1:0][SRC_BITS-1:0]      cfg_tile,
  output logic [TILES-1:0][TAG_BITS-1:0]      cfg_group,
  output logic [TILES-1:0][CFG_DATA_BITS-1:0] cfg_wdata,
  input  logic [TILES-1:0]                    cfg_rvalid,
  input  logic [TILES-1:0][CFG_DATA_BITS-1:0] cfg_rdata,

  // sequencer
  input  logic                                seq_layer_end,
  output logic                                seq_swap_done,
  output logic                                seq_error,

  // AXI4-Lite slave
  input  logic                                s_axi_awvalid,
  output logic                                s_axi_awready,
  input  logic [13:0]                         s_axi_awaddr,
  input  logic                                s_axi_wvalid,
  output logic                                s_axi_wready,
  input  logic [31:0]                         s_axi_wdata,
  input  logic [3:0]                          s_axi_wstrb,
  output logic                                s_axi_bvalid,
  input  logic                                s_axi_bready,
  output logic [1:0]                          s_axi_bresp,
  input  logic                                s_axi_arvalid,
  output logic                                s_axi_arready,
  input  logic [13:0]                         s_axi_araddr,
  output logic                                s_axi_rvalid,
  input  logic                                s_axi_rready,
  output logic [31:0]                         s_axi_rdata,
  output logic [1:0]                          s_axi_rresp
);

  // core reset
  logic early_rst_n;
  logic spine_rst_next_n;
  logic spine_rst_n;

  abus_reset_pipeline u_reset_pipeline (
    .clk         (clk),
    .rst_n_sync  (core_rst_n_sync),
    .early_rst_n (early_rst_n),
    .tile_rst_n  (tile_rst_n),
    .spine_rst_n (spine_rst_next_n)
  );

  // This register matches the tile's own rst_n register, so the spine and the
  // tiles enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    spine_rst_n <= spine_rst_next_n;
  end

  // arbiter
  logic             hold;
  logic [TILES-1:0] choice;
  logic             arbiter_busy;

  abus_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .hold      (hold),
    .arb_req   (arb_req),
    .arb_done  (arb_done),
    .arb_grant (arb_grant),
    .choice    (choice),
    .busy      (arbiter_busy)
  );

  // acknowledgment counters
  logic slice_open;
  logic tag_error;

  abus_ack_counter u_ack_counter (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .granted       (choice),
    .ack_valid     (ack_valid),
    .ack_src       (ack_src),
    .ack_tag_error (ack_tag_error),
    .ack_release   (ack_release),
    .slice_open    (slice_open),
    .tag_error     (tag_error)
  );

  // layer end
  logic quiet;
  logic swap_request;
  logic swap_issued;
  logic layer_end_error;
  logic layer_end_busy;
  logic active_bank;

  assign quiet = !arbiter_busy && !slice_open;

  abus_layer_end u_layer_end (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .rst_n_next      (spine_rst_next_n),
    .seq_layer_end   (seq_layer_end),
    .quiet           (quiet),
    .swap_issued     (swap_issued),
    .hold            (hold),
    .swap_request    (swap_request),
    .seq_swap_done   (seq_swap_done),
    .layer_end_error (layer_end_error),
    .layer_end_busy  (layer_end_busy),
    .active_bank     (active_bank)
  );

  // register block
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_wstrb_full;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        regs_busy;

  abus_regs u_regs (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .rst_n_next         (spine_rst_next_n),
    .early_rst_n        (early_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_wstrb_full (request_wstrb_full),
    .ack                (ack),
    .ack_error          (ack_error),
    .ack_rdata          (ack_rdata),
    .busy               (regs_busy),
    .layer_end_busy     (layer_end_busy),
    .active_bank        (active_bank),
    .tag_error          (tag_error),
    .layer_end_error    (layer_end_error),
    .seq_error          (seq_error),
    .swap_request       (swap_request),
    .swap_issued        (swap_issued),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_tile           (cfg_tile),
    .cfg_group          (cfg_group),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata)
  );

  // AXI bridge
  abus_axi_bridge u_axi_bridge (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n_sync),
    .axi_rst_n_any      (axi_rst_n_any),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_early_rst_n   (early_rst_n),
    .core_rst_next_n    (spine_rst_next_n),
    .request            (request),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_wstrb_full (request_wstrb_full),
    .core_ack           (ack),
    .core_ack_error     (ack_error),
    .core_ack_rdata     (ack_rdata),
    .core_busy          (regs_busy)
  );

endmodule
