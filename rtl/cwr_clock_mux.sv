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
  logic reset_a_done;
  logic reset_b_done;
  logic leg_a_first;
  logic leg_a_on;
  logic leg_b_first;
  logic leg_b_on;
  logic gated_a_n;
  logic gated_b_n;
  logic gated_scan_n;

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

  // LEG RESETS
  // clk_rst_n is the only asynchronous reset in the block, and it reaches only
  // these two synchronizers. Each clears its leg at once, from the first
  // instant of clk_rst_n, and releases it on the leg's own select clock.
  cwr_reset_release u_reset_a (
    .clk(select_clk_a),
    .rst_n(clk_rst_n),
    .released(reset_a_done)
  );

  cwr_reset_release u_reset_b (
    .clk(select_clk_b),
    .rst_n(clk_rst_n),
    .released(reset_b_done)
  );

  // SELECT FLOPS
  // A leg starts only when both stages of the other leg are seen off, at its
  // first stage and again at its second. Watching the other leg's last stage
  // alone lets both legs start when clk_sel moves back during a switch.
  // Each leg is cleared by its own synchronized reset.
  always_ff @(posedge select_clk_a or negedge reset_a_done) begin
    if (!reset_a_done) begin
      leg_a_first <= 1'b0;
      leg_a_on <= 1'b0;
    end else begin
      leg_a_first <= !clk_sel && !leg_b_first && !leg_b_on;
      leg_a_on <= leg_a_first && !leg_b_first && !leg_b_on;
    end
  end

  always_ff @(posedge select_clk_b or negedge reset_b_done) begin
    if (!reset_b_done) begin
      leg_b_first <= 1'b0;
      leg_b_on <= 1'b0;
    end else begin
      leg_b_first <= clk_sel && !leg_a_first && !leg_a_on;
      leg_b_on <= leg_b_first && !leg_a_first && !leg_a_on;
    end
  end

  // LEG GATES
  // Each leg is a latch-held NAND2 and the merge a NAND3, so every source passes two
  // inverting stages and its rise and fall nearly cancel. test_mode clears the clk_a and
  // clk_b enables and opens the scan leg. A move of test_mode can cut a pulse, which is
  // why a core reset must follow it. The scan leg has no latch, because scan_clk may be
  // parked high while test_mode rises and a latch would then keep its old value.
  cwr_clock_gate u_gate_a (
    .clk(clk_a),
    .latch_clk(select_clk_a),
    .enable(leg_a_on && !test_mode),
    .gated_clk_n(gated_a_n)
  );

  cwr_clock_gate u_gate_b (
    .clk(clk_b),
    .latch_clk(select_clk_b),
    .enable(leg_b_on && !test_mode),
    .gated_clk_n(gated_b_n)
  );

  cwr_scan_clock_gate u_gate_scan (
    .clk(scan_clk),
    .enable(test_mode),
    .gated_clk_n(gated_scan_n)
  );

  // MERGE
  // clk_a sets the shortest phase, so it takes pin A, whose rise and fall are closest. The
  // sizes balance rise and fall for the flow's root buffer beside the merge, about 3 fF.
  NAND3x1_ASAP7_75t_SL u_merge (
    .A(gated_a_n),
    .B(gated_b_n),
    .C(gated_scan_n),
    .Y(core_clk)
  );

endmodule
