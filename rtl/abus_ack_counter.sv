// Multicast acknowledgment counters.
// Every tile acknowledges every tail, so we count the acknowledgments per
// producer and release the producer on the eighth. All acknowledgments of a
// cycle are added at once, up to eight for one producer or spread over several.
// A slice stays open from its grant to its release, which the layer end waits on.
module abus_ack_counter
  import abus_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [TILES-1:0]                granted,
  input  logic [TILES-1:0]                ack_valid,
  input  logic [TILES-1:0][SRC_BITS-1:0]  ack_src,
  input  logic [TILES-1:0]                ack_tag_error,
  output logic [TILES-1:0]                ack_release,
  output logic                            slice_open,
  output logic                            tag_error
);

  logic [TILES-1:0] tag_error_seen;
  logic [TILES-1:0] release_pending;
  logic [TILES-1:0] open;
  logic [TILES-1:0] matched;
  logic             counter_clk;

  // tag errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error_seen <= '0;
    end else begin
      tag_error_seen <= ack_tag_error;
    end
  end

  assign tag_error = |tag_error_seen;

  // clock gate
  // With no acknowledgment, grant or release on its way, every counter register holds its value, so the gate shuts.
  abus_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    ((|ack_valid) || (|matched) || (|release_pending) || (|ack_release) || (|granted)),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // one counter per producer
  for (genvar producer = 0; producer < TILES; producer++) begin : g_producer
    logic [TILES-1:0] match;
    logic [3:0]       arrivals;
    logic [2:0]       count;
    logic [3:0]       total;
    logic             complete;

    // The source is decoded before the input register, which keeps the
    // compare out of the counter's cycle.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        match <= '0;
      end else begin
        for (int tile = 0; tile < TILES; tile++) begin
          match[tile] <= ack_valid[tile] && ack_src[tile] == SRC_BITS'(producer);
        end
      end
    end

    always_comb begin
      arrivals = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        arrivals = arrivals + 4'(match[tile]);
      end
    end

    assign matched[producer] = |match;
    assign total = {1'b0, count} + arrivals;
    assign complete = total[3];

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
        release_pending[producer] <= 1'b0;
        open[producer] <= 1'b0;
      end else begin
        count <= total[2:0];
        release_pending[producer] <= complete;
        open[producer] <= granted[producer] || (open[producer] && !complete);
      end
    end
  end

  assign slice_open = |open;

  // release retiming
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      ack_release <= '0;
    end else begin
      ack_release <= release_pending;
    end
  end

endmodule
