// Reset synchronizer

module kudu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;

  kudu_sync u_sync (
    .clk      (clk),
    .async_in (rst_n_in),
    .sync_out (synced)
  );

  // Pass the pin straight through in test mode so that scan controls the reset.
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
