// Static clock gate for the scan leg, enabled by a strap without a latch.
module cwr_scan_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk_n
);

  NAND2x2_ASAP7_75t_SL u_nand (
    .A(clk),
    .B(enable),
    .Y(gated_clk_n)
  );

endmodule
