// Reset synchronizer giving an active-high reset that is released on the clock.
module cwr_reset_sync #(
  parameter bit POWER_ON = 1'b0  // stages set by power_on_n while the clock may be stopped
) (
  input  logic clk,
  input  logic rst_n,
  input  logic power_on_n,
  input  logic test_mode,
  output logic reset
);

  logic synced;

  if (POWER_ON) begin : g_power_on
    logic [1:0] stages;

    // The core clock is stopped while clk_rst_n is low, so both stages are set
    // from it directly and the core is in reset from power-on.
    always_ff @(posedge clk or negedge power_on_n) begin
      if (!power_on_n) begin
        stages <= 2'b11;
      end else begin
        stages <= {stages[0], !rst_n};
      end
    end

    assign synced = stages[1];
  end else begin : g_plain
    cwr_sync #(.WIDTH(1)) u_sync (
      .clk(clk),
      .d(!rst_n),
      .q(synced)
    );
  end

  // Scan takes the port straight through so the tester controls every reset.
  assign reset = test_mode ? !rst_n : synced;

endmodule
