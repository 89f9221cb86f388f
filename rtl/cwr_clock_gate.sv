// Latch-held clock gate giving an inverted gated clock.
module cwr_clock_gate (
  input  logic clk,
  input  logic latch_clk,
  input  logic enable,
  output logic gated_clk_n
);

  logic enable_held;

  // The latch is open while its clock is low, so the enable moves only between pulses.
  // Its clock is clk taken through the select flops' test mux, which is a little later
  // than clk and turns to scan_clk in test, where clk is parked and undefined.
  DLLx1_ASAP7_75t_SL u_latch (
    .CLK(latch_clk),
    .D(enable),
    .Q(enable_held)
  );

  // clk takes pin A, whose rise and fall are the closer pair on this cell.
  NAND2x2_ASAP7_75t_SL u_nand (
    .A(clk),
    .B(enable_held),
    .Y(gated_clk_n)
  );

endmodule
