// Reset synchronizer with test-mode bypass
module rtu_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_n_synced;

  rtu_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n_pin),
    .data_out (reset_n_synced)
  );

  // the pin drives the reset directly so that scan can control it
  assign reset_n = test_mode ? reset_n_pin : reset_n_synced;

endmodule
