module rrf_reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  rrf_synchronizer u_sync (
    .clk(clk),
    .rst_n(async_rst_n),
    .d(1'b1),
    .q(released)
  );

  // scan holds the reset inactive
  assign sync_rst_n = test_mode ? 1'b1 : released;

endmodule
