// Reset synchronizer giving an active-high synchronous reset.
module cwr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic synced;

  cwr_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(!rst_n),
    .q(synced)
  );

  // Scan takes the port straight through so the tester controls every reset.
  assign reset = test_mode ? !rst_n : synced;

endmodule
