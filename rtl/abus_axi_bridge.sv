// AXI4-Lite slave on axi_clk that hands one access at a time to the core domain.
// We hold the taken channels, send a complete write before a waiting read, and
// pass the access on with a request level that the core answers with an
// acknowledgment level. A core reset answers every taken access with SLVERR,
// and after our own reset the ready signals wait until the core side is idle.
module abus_axi_bridge (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  // low from the first edge that samples the AXI reset pin low until
  // axi_rst_n releases (abus_reset_sync's rst_n_any)
  input  logic        axi_rst_n_any,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core side, all levels on clk that stay stable for at least two clk cycles
  input  logic        core_early_rst_n,
  input  logic        core_rst_next_n,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_wstrb_full,
  input  logic        core_ack,
  input  logic        core_ack_error,
  input  logic [31:0] core_ack_rdata,
  input  logic        core_busy
);

  // The core logic is in reset from the early tap until the spine's last reset
  // register releases. core_rst_next_n is that register's input, so the ready
  // signals can rise in the first axi_clk cycle after the release.
  logic core_in_reset;

  assign core_in_reset = !core_early_rst_n || !core_rst_next_n;

  // channel handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // held channels
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic        write_abort;
  logic        read_abort;

  // dispatch, write before read
  logic write_waiting;
  logic dispatch_open;
  logic dispatch_write;
  logic dispatch_read;
  logic write_refused;
  logic read_refused;
  logic launch_write;
  logic launch_read;
  logic write_finished;
  logic read_finished;
  logic answer;
  logic answer_error;

  assign write_waiting = aw_held && w_held;
  assign dispatch_open = !request && !s_axi_bvalid && !s_axi_rvalid;
  assign dispatch_write = dispatch_open && write_waiting;
  assign dispatch_read = dispatch_open && ar_held && !write_waiting;
  assign write_refused = dispatch_write && (core_in_reset || write_abort);
  assign read_refused = dispatch_read && (core_in_reset || read_abort);
  assign launch_write = dispatch_write && !write_refused && !core_busy;
  assign launch_read = dispatch_read && !read_refused && !core_busy;
  assign write_finished = launch_write || write_refused;
  assign read_finished = launch_read || read_refused;

  // An acknowledgment seen together with the core reset still answers, because
  // the core only starts an access before its early reset tap falls.
  assign answer = request && (core_ack || core_in_reset);
  assign answer_error = !core_ack || core_ack_error;

  // next state
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic write_abort_next;
  logic read_abort_next;
  logic request_next;
  logic bvalid_next;
  logic rvalid_next;
  logic recovering;
  logic recovering_next;
  logic accept;

  assign aw_held_next = aw_take || (aw_held && !write_finished);
  assign w_held_next = w_take || (w_held && !write_finished);
  assign ar_held_next = ar_take || (ar_held && !read_finished);

  // A channel taken before a core reset belongs to an access that must get SLVERR.
  assign write_abort_next = !write_finished && (write_abort || (core_in_reset && (aw_held_next || w_held_next)));
  assign read_abort_next = !read_finished && (read_abort || (core_in_reset && ar_held_next));

  assign request_next = launch_write || launch_read || (request && !answer);
  assign bvalid_next = write_refused || (answer && request_write) || (s_axi_bvalid && !s_axi_bready);
  assign rvalid_next = read_refused || (answer && !request_write) || (s_axi_rvalid && !s_axi_rready);
  assign recovering_next = recovering && core_busy;

  // One access at a time. A read is taken only with no write half taken.
  // The ready and response valid outputs are low in every cycle that starts at
  // an edge that samples the reset pin low, and stay low until axi_rst_n has
  // released, so that no handshake completes that our reset then discards.
  // The rest of the bridge takes its reset from axi_rst_n alone.
  assign accept = axi_rst_n_any && !core_in_reset && !recovering_next && !request_next && !bvalid_next && !rvalid_next && !ar_held_next;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_abort <= 1'b0;
      read_abort <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      recovering <= 1'b1;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      write_abort <= write_abort_next;
      read_abort <= read_abort_next;
      request <= request_next;
      if (launch_write || launch_read) begin
        request_write <= launch_write;
      end
      recovering <= recovering_next;
      s_axi_awready <= accept && !aw_held_next;
      s_axi_wready <= accept && !w_held_next;
      s_axi_arready <= accept && !aw_held_next && !w_held_next;
      s_axi_bvalid <= axi_rst_n_any && bvalid_next;
      s_axi_rvalid <= axi_rst_n_any && rvalid_next;
    end
  end

  // responses
  logic bresp_error;
  logic rresp_error;
  logic rdata_load;
  logic rdata_clk;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      if (write_refused || (answer && request_write)) begin
        bresp_error <= write_refused || answer_error;
      end
      if (read_refused || (answer && !request_write)) begin
        rresp_error <= read_refused || answer_error;
      end
    end
  end

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};
  assign rdata_load = read_refused || (answer && !request_write);

  abus_clock_gate u_rdata_gate (
    .clk       (axi_clk),
    .enable    (rdata_load),
    .in_reset  (!axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= (read_refused || answer_error) ? 32'd0 : core_ack_rdata;
    end
  end

  // address and data capture
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  abus_clock_gate u_aw_gate (
    .clk       (axi_clk),
    .enable    (aw_take),
    .in_reset  (!axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  abus_clock_gate u_w_gate (
    .clk       (axi_clk),
    .enable    (w_take),
    .in_reset  (!axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  abus_clock_gate u_ar_gate (
    .clk       (axi_clk),
    .enable    (ar_take),
    .in_reset  (!axi_rst_n),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (!axi_rst_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= s_axi_awaddr[13:2];
    end
  end

  always_ff @(posedge w_clk) begin
    if (!axi_rst_n) begin
      request_wdata <= '0;
      request_wstrb_full <= 1'b0;
    end else begin
      request_wdata <= s_axi_wdata;
      request_wstrb_full <= &s_axi_wstrb;
    end
  end

  always_ff @(posedge ar_clk) begin
    if (!axi_rst_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= s_axi_araddr[13:2];
    end
  end

  // The held address of the access in flight stays stable while request is high.
  assign request_addr = request_write ? aw_addr : ar_addr;

endmodule
