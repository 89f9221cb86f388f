// Scan clock selection in front of a functional clock.
module cwr_test_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  INVx2_ASAP7_75t_SL u_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  // The library has no MUX2, so the select is an AND-OR with its own inverter.
  AO22x2_ASAP7_75t_SL u_select (
    .A1(clk),
    .A2(functional_mode),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
