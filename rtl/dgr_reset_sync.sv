// Reset synchronizer

module dgr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early
);

  logic released;

  // Both edges of the pin pass through the synchronizer, so the reset also
  // asserts on a clock edge and never cuts a handshake inside its cycle.
  dgr_sync #(
    .WIDTH(1)
  ) pin_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  // bypass for scan
  assign rst_early = test_mode ? ~rst_n : ~released;

endmodule
