`timescale 1ps / 1fs

module parked_tb;

  // CLOCKS
  localparam real HALF_A = 444.44;
  localparam real HALF_B = 666.665;
  localparam real HALF_DEC = 500.0;
  localparam real HALF_REG = 5000.0;
  localparam real HALF_SCAN = 5000.0;
  localparam real PERIOD_A = 2.0 * HALF_A;
  localparam real PERIOD_B = 2.0 * HALF_B;

  // SEQUENCE
  localparam real RESET_LOW = 40000.0;
  localparam int CORE_AFTER_CYCLES = 51;  // core_rst_n after clk_rst_n, in cycles of clk_a
  localparam int CORE_AFTER_CYCLES_B = 36;
  localparam real SETTLE = 20000.0;
  localparam int PULSES = 16;

  int seed_state = 1;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic dec_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  function automatic real random_ps(input real limit);
    int unsigned draw;
    draw = $random(seed_state);
    return (draw % int'(limit * 1000.0)) / 1000.0;
  endfunction

  // SOURCES
  // clk_a stops at the end of its low phase or of its high phase, as park_high asks.
  bit park_a = 1'b0;
  bit park_high = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed_state));
    #(1.0 + random_ps(PERIOD_A));
    forever begin
      if (park_a && !park_high)
        wait (!park_a);
      clk_a = 1'b1;
      #(HALF_A);
      if (park_a && park_high)
        wait (!park_a);
      clk_a = 1'b0;
      #(HALF_A);
    end
  end

  initial begin
    #(1.0 + random_ps(2.0 * HALF_B));
    forever #(HALF_B) clk_b = ~clk_b;
  end

  initial begin
    #(2.0 + random_ps(2.0 * HALF_DEC));
    forever #(HALF_DEC) dec_clk = ~dec_clk;
  end

  initial begin
    #(3.0 + random_ps(2.0 * HALF_REG));
    forever #(HALF_REG) reg_clk = ~reg_clk;
  end

  // PORTS
  logic clk_sel = 1'b0;
  logic clk_rst_n;                      // unknown until power-on
  logic core_rst_n;
  logic dec_rst_n;
  logic reg_rst_n;
  logic test_mode = 1'b0;
  logic [7:0] scan_out;

  logic eq_ready;
  logic map_ready;
  logic dec_valid;
  logic [127:0] dec_data;
  logic dec_restart;
  logic reg_ack;
  logic [31:0] reg_rdata;

  cwr dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .dec_clk(dec_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .clk_sel(clk_sel),
    .clk_rst_n(clk_rst_n),
    .core_rst_n(core_rst_n),
    .dec_rst_n(dec_rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .eq_valid(1'b0),
    .eq_ready(eq_ready),
    .eq_data(256'd0),
    .eq_sos(1'b0),
    .eq_eos(1'b0),
    .eq_sof(1'b0),
    .eq_frame(4'd0),
    .map_valid(1'b0),
    .map_ready(map_ready),
    .map_data(64'd0),
    .map_first(1'b0),
    .map_last(1'b0),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_data(dec_data),
    .dec_restart(dec_restart),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata)
  );

  // CORE CLOCK
  // Yosys flattens the design, so the leg's latch output keeps its path as an escaped name.
  int core_edges = 0;
  always @(posedge dut.core_clk)
    core_edges++;

  // FAILURES
  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("error at %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // SCAN PULSES
  // Each scan_clk pulse is counted at the core clock. test_mode moves only while scan_clk is low.
  task automatic scan_pulses(output int reached);
    int start_edges;
    start_edges = core_edges;
    repeat (PULSES) begin
      #(HALF_SCAN);
      scan_clk = 1'b1;
      #(HALF_SCAN);
      scan_clk = 1'b0;
    end
    reached = core_edges - start_edges;
  endtask

  task automatic enter_test(input bit high);
    park_high = high;
    park_a = 1'b1;
    #(SETTLE);
    test_mode = 1'b1;
    #(SETTLE);
  endtask

  // test_mode falls with clk_a still parked, and clk_a restarts before the core reset that
  // must follow test_mode's fall.
  task automatic leave_test();
    #(SETTLE);
    test_mode = 1'b0;
    #(SETTLE);
    park_a = 1'b0;
    #(SETTLE);
    core_rst_n = 1'b0;
    #(RESET_LOW);
    core_rst_n = 1'b1;
    #(SETTLE);
  endtask

  // FUNCTION WITH CLK_A PARKED HIGH
  // The switch away from clk_a, clk_rst_n and its release must all leave the core clock high,
  // with leg A's latch holding its enable, until clk_a falls.
  int edges_parked;
  logic core_clk_switch;
  logic [3:0] stages_switch;            // leg_a_first, leg_a_on, leg_b_first, leg_b_on
  logic held_switch;
  logic core_clk_reset;
  logic leg_a_reset;
  logic held_reset;
  logic core_clk_released;
  logic leg_b_released;
  logic [1:0] held_released;            // latched enables of legs A and B
  logic core_reset_released;
  logic eq_ready_released;
  int edges_stuck;
  realtime fall_a;
  realtime low_start;
  realtime first_low;
  bit rise_on_b;
  bit low_on_fall;
  int edges_b;
  int edges_core;
  logic core_reset_after;

  int rises_b = 0;
  realtime rise_b = -1.0;
  realtime fall_b = -1.0;
  always @(posedge clk_b) begin
    rises_b++;
    rise_b = $realtime;
  end

  always @(negedge clk_b)
    fall_b = $realtime;

  task automatic park_high_and_switch();
    park_high = 1'b1;
    park_a = 1'b1;
    #(SETTLE);
    edges_parked = core_edges;

    clk_sel = 1'b1;
    #(SETTLE);
    core_clk_switch = dut.core_clk;
    stages_switch = {dut.\u_clock_mux.leg_a_first , dut.\u_clock_mux.leg_a_on ,
                     dut.\u_clock_mux.leg_b_first , dut.\u_clock_mux.leg_b_on };
    held_switch = dut.\u_clock_mux.u_gate_a.enable_held ;

    // Core reset first, then clk_rst_n
    core_rst_n = 1'b0;
    #(RESET_LOW);
    clk_rst_n = 1'b0;
    #(RESET_LOW);
    core_clk_reset = dut.core_clk;
    leg_a_reset = dut.\u_clock_mux.leg_a_on ;
    held_reset = dut.\u_clock_mux.u_gate_a.enable_held ;

    clk_rst_n = 1'b1;
    #(CORE_AFTER_CYCLES_B * PERIOD_B);
    core_rst_n = 1'b1;
    #(SETTLE);
    core_clk_released = dut.core_clk;
    leg_b_released = dut.\u_clock_mux.leg_b_on ;
    held_released = {dut.\u_clock_mux.u_gate_a.enable_held , dut.\u_clock_mux.u_gate_b.enable_held };
    core_reset_released = dut.core_reset;
    eq_ready_released = eq_ready;
    edges_stuck = core_edges - edges_parked;
  endtask

  // clk_a falls and stays low, and the core clock takes up clk_b at once. Its first low phase
  // runs from whichever source fell last to the next rise of clk_b.
  task automatic release_clk_a();
    park_a = 1'b0;
    wait (clk_a === 1'b0);
    fall_a = $realtime;
    park_high = 1'b0;
    park_a = 1'b1;
    if (dut.core_clk !== 1'b0)
      @(negedge dut.core_clk);
    low_start = $realtime;
    low_on_fall = low_start == fall_a || low_start == fall_b;
    @(posedge dut.core_clk);
    first_low = $realtime - low_start;
    rise_on_b = rise_b == $realtime;

    #(1.0);
    edges_b = rises_b;
    edges_core = core_edges;
    #(16.0 * PERIOD_B);
    edges_b = rises_b - edges_b;
    edges_core = core_edges - edges_core;
    core_reset_after = dut.core_reset;
  endtask

  // SEQUENCE
  int reached_low;
  int reached_high;

  initial begin
    #(0.5);
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Power-on as the interface specification states it, in mode A
    #(RESET_LOW + random_ps(PERIOD_A));
    clk_rst_n = 1'b1;
    #(10000.0);
    dec_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(CORE_AFTER_CYCLES * PERIOD_A - 10000.0);
    core_rst_n = 1'b1;
    #(SETTLE);
    if (dut.core_clk !== clk_a)
      fail("the core clock does not follow clk_a after power-on");

    // Scan clock with clk_a stopped low, then high, through the rise of test_mode
    enter_test(1'b0);
    scan_pulses(reached_low);
    leave_test();

    enter_test(1'b1);
    scan_pulses(reached_high);
    leave_test();
    if (dut.core_clk !== clk_a)
      fail("the core clock does not follow clk_a after the core reset that ends test");

    // Function with clk_a parked high
    park_high_and_switch();
    release_clk_a();

    $display("test_mode rising with clk_a stopped low: %0d of %0d scan_clk pulses reached the core clock",
             reached_low, PULSES);
    $display("test_mode rising with clk_a stopped high: %0d of %0d reached it", reached_high, PULSES);
    $display("clk_a parked high, clk_sel moved to 1: core clock %b, select stages A %b%b, B %b%b, leg A's latched enable %b",
             core_clk_switch, stages_switch[3], stages_switch[2], stages_switch[1], stages_switch[0], held_switch);
    $display("then clk_rst_n low after core_rst_n: core clock %b, leg_a_on %b, leg A's latched enable %b",
             core_clk_reset, leg_a_reset, held_reset);
    $display("after the release of clk_rst_n and core_rst_n: core clock %b, leg_b_on %b, latched enables A %b B %b, core reset %b, eq_ready %b, %0d core edges since clk_a parked",
             core_clk_released, leg_b_released, held_released[1], held_released[0], core_reset_released,
             eq_ready_released, edges_stuck);
    $display("after clk_a fell: first low phase %0.3f ps from a fall of a source (%0d) to a rise of clk_b (%0d), then %0d core edges for %0d of clk_b, core reset %b",
             first_low, low_on_fall, rise_on_b, edges_core, edges_b, core_reset_after);

    if (reached_low != PULSES)
      fail("with clk_a stopped low the scan clock does not reach the core");
    if (reached_high != PULSES)
      fail("with clk_a stopped high the rise of test_mode does not let the scan clock through");
    if (core_clk_switch !== 1'b1 || stages_switch !== 4'b1100 || held_switch !== 1'b1)
      fail("the move of clk_sel away from the parked clk_a does not stall as stated");
    if (core_clk_reset !== 1'b1 || leg_a_reset !== 1'b0 || held_reset !== 1'b1)
      fail("clk_rst_n does not leave leg A's latched enable holding the core clock high");
    if (core_clk_released !== 1'b1 || leg_b_released !== 1'b1 || held_released !== 2'b11
        || core_reset_released !== 1'b1 || eq_ready_released !== 1'b0 || edges_stuck != 0)
      fail("after the release the core clock is not held high with the core in reset");
    if (!low_on_fall || !rise_on_b || first_low > HALF_B + 0.002)
      fail("after clk_a fell the core clock does not take up clk_b at its next rise");
    if (edges_core != edges_b || core_reset_after !== 1'b0)
      fail("after clk_a fell the core does not run on clk_b out of reset");
    if (errors == 0)
      $display("PARKED PASS: the stated failure is seen, clk_a parked high holds the core clock high until it falls");
    else
      $display("PARKED FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20.0e6);
    $display("PARKED FAIL: watchdog at 20 us");
    $finish;
  end

endmodule
