// Subscription masks, base rows and the configuration port
//
// Two banks hold a mask bit and a 12-bit base row for every channel group.
// The filter reads the active bank with the group of the beat in the ring
// register, while the configuration bus writes and reads entries of the
// addressed tile one edge after registering each operation. A swap flips the
// active bank and clears every mask bit of the bank that becomes the shadow.
// Each entry has its own clock gate, and each bank a gate above them that
// opens only for a write to that bank, a swap that clears it, or a reset.
module abus_tile_tables
  import abus_pkg::*;
(
  input  logic                     clk,
  input  logic                     in_reset,
  input  logic                     reset_ahead,
  input  logic                     scan_en,
  input  logic [SRC_BITS-1:0]      tile_id,

  input  logic                     cfg_valid,
  input  logic [1:0]               cfg_op,
  input  logic [SRC_BITS-1:0]      cfg_tile,
  input  logic [TAG_BITS-1:0]      cfg_group,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic                     cfg_rvalid,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  input  logic [TAG_BITS-1:0]      filter_group,
  output logic                     filter_in_range,
  output logic                     filter_mask,
  output logic [ROW_BITS-1:0]      filter_base
);

  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);

  logic                          addressed;
  logic                          config_clk;
  logic                          write_q;
  logic                          read_q;
  logic                          read_active_q;
  logic                          swap_q;
  logic [TAG_BITS-1:0]           group_q;
  logic [CFG_DATA_BITS-1:0]      wdata_q;
  logic                          table_write;
  logic                          mask_write_bit;
  logic                          active_bank_q;
  wire  [GROUPS-1:0]             mask_table [2];
  wire  [ROW_BITS-1:0]           base_table [2][GROUPS];
  logic                          read_bank;
  logic                          read_in_range;
  logic [GROUP_INDEX_BITS-1:0]   read_index;
  logic [GROUP_INDEX_BITS-1:0]   filter_index;
  logic                          rvalid_q;
  logic [CFG_DATA_BITS-1:0]      rdata_q;

  // configuration bus register
  assign addressed = cfg_tile == tile_id;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      swap_q  <= 1'b0;
    end else begin
      write_q <= cfg_valid & addressed & (cfg_op == CFG_WRITE);
      read_q  <= cfg_valid & addressed & ((cfg_op == CFG_READ_SHADOW) | (cfg_op == CFG_READ_ACTIVE));
      swap_q  <= cfg_valid & (cfg_op == CFG_SWAP);
    end
  end

  // The operation and read registers hold between operations, so their gate opens only around one.
  abus_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (cfg_valid | read_q | rvalid_q | reset_ahead),
    .in_reset  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    read_active_q <= cfg_op == CFG_READ_ACTIVE;
    group_q       <= cfg_group;
    wdata_q       <= cfg_wdata;
  end

  // active bank
  always_ff @(posedge clk) begin
    if (in_reset) begin
      active_bank_q <= 1'b0;
    end else if (swap_q) begin
      active_bank_q <= ~active_bank_q;
    end
  end

  // table entries
  // Drop a write that meets the first cycle of a reset, because the AXI block answers it with SLVERR and it must change nothing.
  assign table_write    = write_q & ~in_reset;
  assign mask_write_bit = table_write & wdata_q[ROW_BITS];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic clear_masks;
    logic bank_write;
    logic bank_clk;

    assign clear_masks = swap_q & (active_bank_q == 1'(bank));
    assign bank_write  = write_q & (active_bank_q != 1'(bank));

    // The bank gate feeds every entry gate of the bank, so the entry gates see no edge while the tables stand still.
    abus_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (bank_write | clear_masks),
      .in_reset  (in_reset),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    for (genvar entry = 0; entry < GROUPS; entry++) begin : gen_entry
      logic                write_select;
      logic                base_clk;
      logic                mask_clk;
      logic [ROW_BITS-1:0] base_q;
      logic                mask_q;

      assign write_select = table_write & (active_bank_q != 1'(bank)) & (group_q == TAG_BITS'(entry));

      // Bases have no reset and keep their value through one, so their gate stays shut in reset.
      abus_clock_gate u_base_gate (
        .clk       (bank_clk),
        .enable    (write_select),
        .in_reset  (1'b0),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
      );

      // The mask gate also opens for a swap that clears this bank and for the reset, and mask_write_bit is low in both cases.
      abus_clock_gate u_mask_gate (
        .clk       (bank_clk),
        .enable    (write_select | clear_masks),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
      );

      always_ff @(posedge base_clk) begin
        base_q <= wdata_q[ROW_BITS-1:0];
      end

      always_ff @(posedge mask_clk) begin
        mask_q <= mask_write_bit;
      end

      assign base_table[bank][entry] = base_q;
      assign mask_table[bank][entry] = mask_q;
    end
  end

  // filter read
  assign filter_index    = filter_group[GROUP_INDEX_BITS-1:0];
  assign filter_in_range = {1'b0, filter_group} < (TAG_BITS + 1)'(GROUPS);
  assign filter_mask     = mask_table[active_bank_q][filter_index];
  assign filter_base     = base_table[active_bank_q][filter_index];

  // configuration read
  assign read_bank     = read_active_q ? active_bank_q : ~active_bank_q;
  assign read_index    = group_q[GROUP_INDEX_BITS-1:0];
  assign read_in_range = {1'b0, group_q} < (TAG_BITS + 1)'(GROUPS);

  always_ff @(posedge config_clk) begin
    if (in_reset | reset_ahead) begin
      rvalid_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      rvalid_q <= read_q;
      rdata_q  <= (read_q & read_in_range) ? {mask_table[read_bank][read_index], base_table[read_bank][read_index]} : '0;
    end
  end

  assign cfg_rvalid = rvalid_q;
  assign cfg_rdata  = rdata_q;

endmodule
