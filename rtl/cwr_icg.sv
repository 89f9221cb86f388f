// Integrated clock gate, open while enable is high or while scan shifts.
module cwr_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx4_ASAP7_75t_SL u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
