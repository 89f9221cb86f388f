// Glitch-free core clock mux over clk_a, clk_b and scan_clk.
module cwr_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic clk_sel,
  input  logic clk_rst_n,
  input  logic test_mode,
  output logic core_clk
);

  logic select_clk_a;                 // select flop clocks, scan_clk in test mode
  logic select_clk_b;
  logic leg_a_first;
  logic leg_a_on;
  logic leg_b_first;
  logic leg_b_on;
  logic gated_a;
  logic gated_b;
  logic gated_scan;

  // SELECT FLOP CLOCKS
  cwr_test_clock_mux u_select_clock_a (
    .clk(clk_a),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(select_clk_a)
  );

  cwr_test_clock_mux u_select_clock_b (
    .clk(clk_b),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(select_clk_b)
  );

  // SELECT FLOPS
  // A leg starts only when both stages of the other leg are seen off, at its
  // first stage and again at its second. Watching the other leg's last stage
  // alone lets both legs start when clk_sel moves back during a switch.
  // clk_rst_n is the only asynchronous reset in the block.
  always_ff @(posedge select_clk_a or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      leg_a_first <= 1'b0;
      leg_a_on <= 1'b0;
    end else begin
      leg_a_first <= !clk_sel && !leg_b_first && !leg_b_on;
      leg_a_on <= leg_a_first && !leg_b_first && !leg_b_on;
    end
  end

  always_ff @(posedge select_clk_b or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      leg_b_first <= 1'b0;
      leg_b_on <= 1'b0;
    end else begin
      leg_b_first <= clk_sel && !leg_a_first && !leg_a_on;
      leg_b_on <= leg_b_first && !leg_a_first && !leg_a_on;
    end
  end

  // LEG GATES
  // test_mode acts on the enables directly. A move of test_mode can cut a
  // pulse, which is why a core reset must follow it.
  cwr_clock_gate u_gate_a (
    .clk(clk_a),
    .enable(leg_a_on && !test_mode),
    .test_enable(1'b0),
    .gated_clk(gated_a)
  );

  cwr_clock_gate u_gate_b (
    .clk(clk_b),
    .enable(leg_b_on && !test_mode),
    .test_enable(1'b0),
    .gated_clk(gated_b)
  );

  cwr_clock_gate u_gate_scan (
    .clk(scan_clk),
    .enable(test_mode),
    .test_enable(1'b0),
    .gated_clk(gated_scan)
  );

  // MERGE
  OR3x4_ASAP7_75t_SL u_merge (
    .A(gated_a),
    .B(gated_b),
    .C(gated_scan),
    .Y(core_clk)
  );

endmodule
