// Two-stage reset synchronizer with a scan-test bypass
module abus_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync,
  // Low in every cycle that starts at an edge at which the pin, the first
  // stage or the output is low: from the first edge that samples the pin low
  // until the output releases. Its release is the output's, since both stages
  // are low behind a pin that has just risen.
  output logic rst_n_any
);

  // sync_stage stays out of the scan chains
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_n_pin};
  end

  // In scan test the pin drives the reset directly, so ATPG controls it.
  assign rst_n_sync = test_mode ? rst_n_pin : sync_stage[1];
  assign rst_n_any = rst_n_pin && rst_n_sync && (test_mode || sync_stage[0]);

endmodule
