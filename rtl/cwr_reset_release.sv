// Reset synchronizer that clears at once and releases on its clock.
module cwr_reset_release (
  input  logic clk,
  input  logic rst_n,
  output logic released
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      released <= 1'b0;
    end else begin
      first <= 1'b1;
      released <= first;
    end
  end

endmodule
