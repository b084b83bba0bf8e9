// AXI reset testbench of abus_top: short resets, held responses and accesses right after a reset
`timescale 1ns/1ps

module abus_axi_reset_tb;

  import abus_pkg::*;

  // register map
  localparam logic [13:0] ID_ADDRESS    = 14'h0000;
  localparam logic [31:0] ID_VALUE      = 32'h4142_5553;
  localparam logic [13:0] SHADOW_REGION = 14'h1000;
  localparam int          TILE_STRIDE   = 'h200;
  localparam logic [1:0]  OKAY          = 2'b00;

  // limits from the interface
  localparam int AXI_ANSWER_LIMIT = 40;

  // The interface gives no bound for taking an access. After a reset the
  // ready signals wait only for the core side, so 40 axi_clk cycles means a hang.
  localparam int ACCEPT_LIMIT = 40;

  // A quiet stretch after a reset in which a dropped response would show
  localparam int QUIET_CYCLES = 25;

  localparam int CORE_RESET_CYCLES = 12;

  // A run takes about 4,200 cycles.
  localparam int WATCHDOG_CYCLES = 20000;

  // run options
  int seed = 1;
  real period_ns = 1.0;
  int error_count = 0;
  int access_count = 0;
  int axi_reset_count = 0;
  int core_reset_count = 0;
  string case_name = "power-up";

  // clocks
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        test_mode = 1'b0;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [13:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  wire         seq_swap_done;
  wire         seq_error;

  // The producers and the sequencer stay idle.
  abus_top dut (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .core0_prod_valid   (1'b0),
    .core0_prod_ready   (),
    .core0_prod_data    ('0),
    .core0_prod_group   ('0),
    .core0_prod_index   ('0),
    .core0_prod_last    (1'b0),
    .core0_prod_release (),
    .core0_bank_we      (),
    .core0_bank_addr    (),
    .core0_bank_wdata   (),
    .core1_prod_valid   (1'b0),
    .core1_prod_ready   (),
    .core1_prod_data    ('0),
    .core1_prod_group   ('0),
    .core1_prod_index   ('0),
    .core1_prod_last    (1'b0),
    .core1_prod_release (),
    .core1_bank_we      (),
    .core1_bank_addr    (),
    .core1_bank_wdata   (),
    .core2_prod_valid   (1'b0),
    .core2_prod_ready   (),
    .core2_prod_data    ('0),
    .core2_prod_group   ('0),
    .core2_prod_index   ('0),
    .core2_prod_last    (1'b0),
    .core2_prod_release (),
    .core2_bank_we      (),
    .core2_bank_addr    (),
    .core2_bank_wdata   (),
    .core3_prod_valid   (1'b0),
    .core3_prod_ready   (),
    .core3_prod_data    ('0),
    .core3_prod_group   ('0),
    .core3_prod_index   ('0),
    .core3_prod_last    (1'b0),
    .core3_prod_release (),
    .core3_bank_we      (),
    .core3_bank_addr    (),
    .core3_bank_wdata   (),
    .core4_prod_valid   (1'b0),
    .core4_prod_ready   (),
    .core4_prod_data    ('0),
    .core4_prod_group   ('0),
    .core4_prod_index   ('0),
    .core4_prod_last    (1'b0),
    .core4_prod_release (),
    .core4_bank_we      (),
    .core4_bank_addr    (),
    .core4_bank_wdata   (),
    .core5_prod_valid   (1'b0),
    .core5_prod_ready   (),
    .core5_prod_data    ('0),
    .core5_prod_group   ('0),
    .core5_prod_index   ('0),
    .core5_prod_last    (1'b0),
    .core5_prod_release (),
    .core5_bank_we      (),
    .core5_bank_addr    (),
    .core5_bank_wdata   (),
    .core6_prod_valid   (1'b0),
    .core6_prod_ready   (),
    .core6_prod_data    ('0),
    .core6_prod_group   ('0),
    .core6_prod_index   ('0),
    .core6_prod_last    (1'b0),
    .core6_prod_release (),
    .core6_bank_we      (),
    .core6_bank_addr    (),
    .core6_bank_wdata   (),
    .core7_prod_valid   (1'b0),
    .core7_prod_ready   (),
    .core7_prod_data    ('0),
    .core7_prod_group   ('0),
    .core7_prod_index   ('0),
    .core7_prod_last    (1'b0),
    .core7_prod_release (),
    .core7_bank_we      (),
    .core7_bank_addr    (),
    .core7_bank_wdata   (),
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
    .seq_layer_end      (1'b0),
    .seq_swap_done      (seq_swap_done),
    .seq_error          (seq_error)
  );

  // expected registers, by word address
  logic [31:0] expected [4096];

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles in %s, %0d accesses, %0d AXI resets", WATCHDOG_CYCLES, case_name, access_count, axi_reset_count);
    $finish;
  end

  // The run goes on after a failure, so that every case reports. Verilator
  // stops at the first $error, so failures are counted and printed instead.
  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL cycle %0d: %s: %s", cycle, case_name, message);
  endtask

  // axi_clk edges
  // edge_count numbers the rising edges of axi_clk, and the cycle that starts
  // at an edge carries its number. reset_edge is edge R of the latest reset.
  int edge_count = 0;
  int reset_edge = 0;
  bit reset_sampled = 1'b0;

  always @(posedge axi_clk) begin
    edge_count = edge_count + 1;
    if (!axi_rst_n && !reset_sampled) reset_edge = edge_count;
    reset_sampled = !axi_rst_n;
  end

  function automatic string edge_text(input int edge_number);
    int offset;

    offset = edge_number - reset_edge;
    if (offset < 0) return $sformatf("edge %0d (R-%0d)", edge_number, -offset);
    if (offset == 0) return $sformatf("edge %0d (R)", edge_number);
    return $sformatf("edge %0d (R+%0d)", edge_number, offset);
  endfunction

  function automatic string edges_text(input int edges);
    if (edges == 1) return "1 edge";
    return $sformatf("%0d edges", edges);
  endfunction

  function automatic string reset_text(input int edges);
    return {"a reset of ", edges_text(edges)};
  endfunction

  // Every input of the bench changes at the early point, half a clk period
  // after a rising edge of axi_clk, and handshakes are judged at the late
  // point, half a clk period before the next one.
  task automatic to_early();
    do @(negedge clk); while (!axi_clk);
  endtask

  task automatic to_late();
    do @(negedge clk); while (axi_clk);
  endtask

  // outputs in AXI reset
  bit [4:0] reported = '0;

  task automatic check_low(input int index, input logic value, input string name);
    if (value !== 1'b0 && !reported[index]) begin
      reported[index] = 1'b1;
      fail($sformatf("%s is %b in the axi_clk cycle that starts at %s, which samples axi_rst_n low", name, value, edge_text(edge_count)));
    end
  endtask

  always @(negedge clk) begin
    if (axi_clk) reported = '0;
    if (reset_sampled) begin
      check_low(0, s_axi_awready, "s_axi_awready");
      check_low(1, s_axi_wready, "s_axi_wready");
      check_low(2, s_axi_arready, "s_axi_arready");
      check_low(3, s_axi_bvalid, "s_axi_bvalid");
      check_low(4, s_axi_rvalid, "s_axi_rvalid");
    end
  end

  // responses owed
  // A response is owed for every access taken since the last edge that
  // sampled axi_rst_n low. That edge drops whatever is still owed, so a
  // response without one is a response given again or given for nothing.
  int reads_owed = 0;
  int addresses_taken = 0;
  int data_taken = 0;
  int writes_answered = 0;
  bit rvalid_reported = 1'b0;
  bit bvalid_reported = 1'b0;

  function automatic int writes_taken();
    return addresses_taken < data_taken ? addresses_taken : data_taken;
  endfunction

  always @(negedge clk) begin
    if (axi_clk) begin
      if (reset_sampled) begin
        reads_owed = 0;
        addresses_taken = 0;
        data_taken = 0;
        writes_answered = 0;
      end
    end else if (!reset_sampled) begin
      if (s_axi_rvalid && reads_owed == 0 && !rvalid_reported) begin
        rvalid_reported = 1'b1;
        fail($sformatf("s_axi_rvalid high in the cycle that starts at %s with no read owed", edge_text(edge_count)));
      end
      if (s_axi_bvalid && writes_answered >= writes_taken() && !bvalid_reported) begin
        bvalid_reported = 1'b1;
        fail($sformatf("s_axi_bvalid high in the cycle that starts at %s with no write owed", edge_text(edge_count)));
      end
      if (s_axi_arvalid && s_axi_arready) reads_owed = reads_owed + 1;
      if (s_axi_rvalid && s_axi_rready && reads_owed > 0) reads_owed = reads_owed - 1;
      if (s_axi_awvalid && s_axi_awready) addresses_taken = addresses_taken + 1;
      if (s_axi_wvalid && s_axi_wready) data_taken = data_taken + 1;
      if (s_axi_bvalid && s_axi_bready && writes_answered < writes_taken()) writes_answered = writes_answered + 1;
      if (!s_axi_rvalid) rvalid_reported = 1'b0;
      if (!s_axi_bvalid) bvalid_reported = 1'b0;
    end
  end

  // AXI4-Lite master
  // Each task starts at an early point and returns at one. A held response
  // returns as soon as its valid is seen, with the ready left low.
  task automatic axi_read(input logic [13:0] address, input bit hold_response,
                          output logic [31:0] data, output logic [1:0] response, output bit answered);
    bit taken = 1'b0;
    int offered_edge;
    int taken_edge = 0;

    offered_edge = edge_count;
    answered = 1'b0;
    data = '0;
    response = '0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = !hold_response;
    forever begin
      to_late();
      if (taken && s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        answered = 1'b1;
      end
      if (!taken && s_axi_arready) begin
        taken = 1'b1;
        taken_edge = edge_count + 1;
      end
      to_early();
      if (taken) s_axi_arvalid = 1'b0;
      if (answered) break;
      if (!taken && edge_count - offered_edge > ACCEPT_LIMIT) begin
        fail($sformatf("read of 0x%04h offered at %s was not taken within %0d axi_clk cycles", address, edge_text(offered_edge), ACCEPT_LIMIT));
        break;
      end
      if (taken && 2 * (edge_count - taken_edge) > AXI_ANSWER_LIMIT) begin
        fail($sformatf("read of 0x%04h offered at %s and taken at %s got no s_axi_rvalid within %0d clk cycles",
                       address, edge_text(offered_edge), edge_text(taken_edge), AXI_ANSWER_LIMIT));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    if (!hold_response) s_axi_rready = 1'b0;
    access_count = access_count + 1;
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input bit hold_response,
                           output logic [1:0] response, output bit answered);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int offered_edge;
    int taken_edge = 0;

    offered_edge = edge_count;
    answered = 1'b0;
    response = '0;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = !hold_response;
    forever begin
      to_late();
      if (address_taken && data_taken && s_axi_bvalid) begin
        response = s_axi_bresp;
        answered = 1'b1;
      end
      if (s_axi_awvalid && s_axi_awready) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_taken = 1'b1;
      if (address_taken && data_taken && taken_edge == 0) taken_edge = edge_count + 1;
      to_early();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (answered) break;
      if (taken_edge == 0 && edge_count - offered_edge > ACCEPT_LIMIT) begin
        fail($sformatf("write of 0x%04h offered at %s was not taken within %0d axi_clk cycles", address, edge_text(offered_edge), ACCEPT_LIMIT));
        break;
      end
      if (taken_edge != 0 && 2 * (edge_count - taken_edge) > AXI_ANSWER_LIMIT) begin
        fail($sformatf("write of 0x%04h offered at %s and taken at %s got no s_axi_bvalid within %0d clk cycles",
                       address, edge_text(offered_edge), edge_text(taken_edge), AXI_ANSWER_LIMIT));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!hold_response) s_axi_bready = 1'b0;
    access_count = access_count + 1;
  endtask

  // The block is idle when all three ready signals are high.
  task automatic wait_idle();
    int waited = 0;

    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      if (waited == ACCEPT_LIMIT) begin
        fail("ready signals not all high while the block is idle");
        break;
      end
      to_early();
      waited = waited + 1;
    end
  endtask

  // axi_rst_n falls just after the current edge (R - 1) and rises just after
  // edge R + edges - 1. The task returns just after the first edge that
  // samples it high, where the master may drive again.
  task automatic axi_reset(input int edges);
    axi_rst_n = 1'b0;
    repeat (edges) to_early();
    axi_rst_n = 1'b1;
    to_early();
    axi_reset_count = axi_reset_count + 1;
  endtask

  // register checks
  function automatic logic [13:0] entry_address(input int step);
    int tile;
    int group;

    tile = (seed + step) % TILES;
    group = (seed * 29 + step * 11) % GROUPS;
    return SHADOW_REGION + 14'(tile * TILE_STRIDE) + 14'(group * 4);
  endfunction

  function automatic logic [31:0] entry_value(input int step);
    logic [11:0] base;

    base = 12'(seed * 'h5a7 + step * 'h13b);
    return {15'd0, 1'((seed + step) % 2 == 0), 4'd0, base};
  endfunction

  task automatic read_id(input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    int          offered_edge;

    offered_edge = edge_count;
    axi_read(ID_ADDRESS, 1'b0, data, response, answered);
    if (answered && (response !== OKAY || data !== ID_VALUE)) begin
      fail($sformatf("%s: read of ID offered at %s returned 0x%08h with response %0d, expected 0x%08h and OKAY",
                     what, edge_text(offered_edge), data, response, ID_VALUE));
    end
  endtask

  task automatic write_entry(input logic [13:0] address, input logic [31:0] value, input string what);
    logic [1:0] response;
    bit         answered;
    int         offered_edge;

    offered_edge = edge_count;
    axi_write(address, value, 1'b0, response, answered);
    if (answered && response !== OKAY) begin
      fail($sformatf("%s: write of 0x%04h offered at %s got response %0d", what, address, edge_text(offered_edge), response));
    end
    expected[address[13:2]] = value;
  endtask

  task automatic check_entry(input logic [13:0] address, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    axi_read(address, 1'b0, data, response, answered);
    if (!answered) return;
    if (response !== OKAY) begin
      fail($sformatf("%s: read of 0x%04h got response %0d", what, address, response));
    end else if (data !== expected[address[13:2]]) begin
      fail($sformatf("%s: 0x%04h reads mask %0d base 0x%03h (0x%08h), expected mask %0d base 0x%03h",
                     what, address, data[16], data[11:0], data, expected[address[13:2]][16], expected[address[13:2]][11:0]));
    end
  endtask

  // case a
  // The block is idle with its ready signals high when the reset falls, and
  // the master offers its access at the first edge after the reset.
  task automatic read_after_reset(input int edges, input string mode);
    case_name = $sformatf("case a%s, read at the first edge after %s", mode, reset_text(edges));
    wait_idle();
    axi_reset(edges);
    read_id("offered at the first edge after the reset");
    repeat (2) to_early();
    read_id("next access");
  endtask

  task automatic write_after_reset(input int edges, input int step, input string mode);
    logic [13:0] address;

    case_name = $sformatf("case a%s, write at the first edge after %s", mode, reset_text(edges));
    address = entry_address(step);
    wait_idle();
    axi_reset(edges);
    write_entry(address, entry_value(step), "offered at the first edge after the reset");
    check_entry(address, "read back");
  endtask

  // A read offered between two short resets is withdrawn when the second
  // falls, as a master in reset does, and offered again after it.
  task automatic read_between_resets(input int gap, input string mode);
    case_name = $sformatf("case a%s, read between two resets of 1 edge, %s apart", mode, edges_text(gap));
    wait_idle();
    axi_rst_n = 1'b0;
    to_early();
    axi_rst_n = 1'b1;
    s_axi_araddr  = ID_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    repeat (gap) to_early();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    axi_reset(1);
    read_id("offered at the first edge after the second reset");
  endtask

  // case b
  // The response is held by a low ready across the reset. It is owed, so the
  // reset drops it, and the answered write is carried out.
  task automatic write_response_held(input int edges, input int step, input string mode);
    logic [13:0] address;
    logic [1:0]  response;
    bit          answered;

    case_name = $sformatf("case b%s, s_axi_bvalid held by s_axi_bready low across %s", mode, reset_text(edges));
    address = entry_address(step);
    wait_idle();
    axi_write(address, entry_value(step), 1'b1, response, answered);
    if (!answered) return;
    expected[address[13:2]] = entry_value(step);
    repeat (2) to_early();
    if (!s_axi_bvalid) fail("s_axi_bvalid fell while s_axi_bready was low");
    axi_reset(edges);
    s_axi_bready = 1'b1;
    repeat (QUIET_CYCLES) to_early();
    s_axi_bready = 1'b0;
    check_entry(address, "read back of the held write");
    read_id("after the reset");
  endtask

  task automatic read_response_held(input int edges, input int step, input string mode);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    case_name = $sformatf("case b%s, s_axi_rvalid held by s_axi_rready low across %s", mode, reset_text(edges));
    wait_idle();
    axi_read(entry_address(step), 1'b1, data, response, answered);
    if (!answered) return;
    repeat (2) to_early();
    if (!s_axi_rvalid) fail("s_axi_rvalid fell while s_axi_rready was low");
    axi_reset(edges);
    s_axi_rready = 1'b1;
    repeat (QUIET_CYCLES) to_early();
    s_axi_rready = 1'b0;
    read_id("after the reset");
  endtask

  // case c
  // A write whose AW and W are both taken by edge R - 1 is carried out, and a
  // response that the master has not taken when axi_rst_n falls is dropped.
  // In test mode a write taken at edge R - 1 is dropped as well. The lead is
  // the number of edges from the handshake to edge R.
  task automatic write_taken_before_reset(input int step, input int lead, input int edges, input bit test_drop, input string mode);
    logic [13:0] address;
    bit          taken;

    case_name = $sformatf("case c%s, write taken at edge R-%0d of %s", mode, lead, reset_text(edges));
    address = entry_address(step);
    write_entry(address, entry_value(step) ^ 32'h0001_0fff, "before the reset");
    wait_idle();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = entry_value(step);
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    to_late();
    taken = s_axi_awready && s_axi_wready;
    to_early();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (!taken) fail("AW and W were not both taken at one edge with the block idle");
    if (!(test_drop && lead == 1)) expected[address[13:2]] = entry_value(step);
    repeat (lead - 1) to_early();
    s_axi_bready = 1'b0;
    axi_reset(edges);
    s_axi_bready = 1'b1;
    repeat (QUIET_CYCLES) to_early();
    s_axi_bready = 1'b0;
    check_entry(address, "read back");
  endtask

  // The response of a read still owed at the reset is dropped, and the read
  // offered at the first edge after the reset gets its own data.
  task automatic read_taken_before_reset(input int step, input int lead, input int edges, input string mode);
    bit taken;

    case_name = $sformatf("case c%s, read taken at edge R-%0d of %s", mode, lead, reset_text(edges));
    wait_idle();
    s_axi_araddr  = entry_address(step);
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    to_late();
    taken = s_axi_arready;
    to_early();
    s_axi_arvalid = 1'b0;
    if (!taken) fail("AR was not taken with the block idle");
    repeat (lead - 1) to_early();
    s_axi_rready = 1'b0;
    axi_reset(edges);
    read_id("offered at the first edge after the reset");
  endtask

  // A write with only AW or only W taken before the reset is dropped. The
  // next write goes to another address, so a channel kept from the dropped
  // write would show in one of the two entries.
  task automatic one_channel_before_reset(input int step, input bit address_only, input int lead, input string mode);
    logic [13:0] address;
    logic [13:0] next_address;
    bit          taken;
    string       channel;

    if (address_only) channel = "AW";
    else channel = "W";
    case_name = $sformatf("case c%s, %s alone taken at edge R-%0d of %s", mode, channel, lead, reset_text(lead));
    address = entry_address(step);
    next_address = entry_address(step + 1);
    write_entry(address, entry_value(step) ^ 32'h0001_0fff, "before the reset");
    wait_idle();
    s_axi_awaddr = address;
    s_axi_wdata  = entry_value(step);
    s_axi_wstrb  = 4'hf;
    if (address_only) s_axi_awvalid = 1'b1;
    else s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    to_late();
    taken = address_only ? s_axi_awready : s_axi_wready;
    to_early();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (!taken) fail("the channel was not taken with the block idle");
    repeat (lead - 1) to_early();
    axi_reset(lead);
    repeat (QUIET_CYCLES) to_early();
    s_axi_bready = 1'b0;
    write_entry(next_address, entry_value(step + 1), "next write");
    check_entry(address, "read back of the dropped write");
    check_entry(next_address, "read back of the next write");
  endtask

  // A core reset clears the masks and keeps the bases, and the AXI block
  // takes no access meanwhile. The ready signals are checked well inside the
  // reset only, in normal and in test mode alike.
  task automatic core_reset(input int step, input string mode);
    logic [13:0] address;
    int          fall_cycle;

    case_name = $sformatf("case c%s, core reset", mode);
    address = entry_address(step);
    write_entry(address, entry_value(step) | 32'h0001_0000, "before the core reset");
    wait_idle();
    rst_n = 1'b0;
    fall_cycle = cycle;
    while (cycle < fall_cycle + CORE_RESET_CYCLES + 8) begin
      @(negedge clk);
      if (cycle == fall_cycle + CORE_RESET_CYCLES) rst_n = 1'b1;
      if (cycle >= fall_cycle + 9 && cycle <= fall_cycle + CORE_RESET_CYCLES + 3) begin
        if ((s_axi_awready | s_axi_wready | s_axi_arready) !== 1'b0) begin
          fail($sformatf("an s_axi ready high %0d cycles after rst_n fell, with the core domain in reset", cycle - fall_cycle));
        end
      end
    end
    to_early();
    core_reset_count = core_reset_count + 1;
    foreach (expected[word]) expected[word][16] = 1'b0;
    read_id("after the core reset");
    check_entry(address, "read back after the core reset");
  endtask

  // all cases of one mode
  int reset_lengths [3] = '{1, 2, 5};

  task automatic run_cases(input string mode, input bit normal);
    int step = normal ? 0 : 100;

    foreach (reset_lengths[index]) begin
      read_after_reset(reset_lengths[index], mode);
      write_after_reset(reset_lengths[index], step, mode);
      step = step + 1;
    end
    read_between_resets(1, mode);
    read_between_resets(2, mode);
    $display("case a%s checked at cycle %0d", mode, cycle);

    foreach (reset_lengths[index]) begin
      write_response_held(reset_lengths[index], step, mode);
      step = step + 1;
      read_response_held(reset_lengths[index], step, mode);
      step = step + 1;
    end
    $display("case b%s checked at cycle %0d", mode, cycle);

    for (int lead = 1; lead <= 4; lead++) begin
      for (int edges = 1; edges <= 2; edges++) begin
        write_taken_before_reset(step, lead, edges, !normal, mode);
        step = step + 1;
        read_taken_before_reset(step, lead, edges, mode);
        step = step + 1;
      end
    end
    for (int lead = 1; lead <= 2; lead++) begin
      one_channel_before_reset(step, 1'b1, lead, mode);
      step = step + 2;
      one_channel_before_reset(step, 1'b0, lead, mode);
      step = step + 2;
    end
    core_reset(step, mode);
    $display("case c%s checked at cycle %0d", mode, cycle);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // power-up reset of both domains
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    to_early();
    read_id("first access");
    for (int step = 0; step < 4; step++) begin
      write_entry(entry_address(200 + step), entry_value(200 + step), "first load");
    end

    run_cases("", 1'b1);

    // Test mode is switched while both resets are high and the block is
    // idle, so the reset inputs do not change when the synchronizers are bypassed.
    case_name = "test mode";
    wait_idle();
    test_mode = 1'b1;
    repeat (4) to_early();
    run_cases(" in test mode", 1'b0);
    case_name = "after test mode";
    wait_idle();
    test_mode = 1'b0;
    repeat (4) to_early();

    for (int step = 0; step < 4; step++) begin
      check_entry(entry_address(200 + step), "first load after every reset");
    end
    read_id("last access");

    $display("%0d accesses, %0d AXI resets, %0d core resets in %0d cycles", access_count, axi_reset_count, core_reset_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
