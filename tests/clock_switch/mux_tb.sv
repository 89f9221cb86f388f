`timescale 1ps / 1fs

module mux_tb;

  // CLOCKS
  localparam real HALF_A = 444.44;
  localparam real HALF_B = 666.665;
  localparam real HALF_SCAN = 5000.0;
  localparam real PERIOD_A = 2.0 * HALF_A;
  localparam real PERIOD_B = 2.0 * HALF_B;

  // PULSE RULES
  localparam real SHORTEST_PULSE = HALF_A;
  localparam real LONGEST_STOP = 3.0 * (PERIOD_A + PERIOD_B);
  localparam real TOLERANCE = 0.002;
  localparam real RESET_LOW = 40000.0;

  localparam int SWITCHES = 200;
  localparam int TOGGLES = 100;
  localparam int MUX_RESETS = 20;
  localparam int BINS = 10;

  int seed_state = 1;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_sel = 1'b0;
  logic clk_rst_n;                      // unknown until the power-on reset
  logic test_mode = 1'b0;
  wire core_clk;

  cwr_clock_mux dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .clk_sel(clk_sel),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .core_clk(core_clk)
  );

  function automatic real random_ps(input real limit);
    int unsigned draw;
    draw = $random(seed_state);
    return (draw % int'(limit * 1000.0)) / 1000.0;
  endfunction

  // SOURCES
  // The two periods are within 0.02 ps of a 2:3 ratio, so free-running sources would keep one
  // phase for the whole run. The idle source gets a random extra low time before each switch.
  real step_a = 0.0;
  real step_b = 0.0;
  realtime rise_a = -1.0;
  realtime fall_a = -1.0;
  realtime rise_b = -1.0;
  realtime fall_b = -1.0;
  int rises_a = 0;
  int rises_b = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed_state));
    #(random_ps(PERIOD_A));
    forever begin
      clk_a = 1'b1;
      rise_a = $realtime;
      rises_a++;
      #(HALF_A);
      clk_a = 1'b0;
      fall_a = $realtime;
      #(HALF_A);
      if (step_a > 0.0) begin
        #(step_a);
        step_a = 0.0;
      end
    end
  end

  initial begin
    #(1.0);
    #(random_ps(PERIOD_B));
    forever begin
      clk_b = 1'b1;
      rise_b = $realtime;
      rises_b++;
      #(HALF_B);
      clk_b = 1'b0;
      fall_b = $realtime;
      #(HALF_B);
      if (step_b > 0.0) begin
        #(step_b);
        step_b = 0.0;
      end
    end
  end

  initial
    forever #(HALF_SCAN) scan_clk = ~scan_clk;

  // FAILURES
  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // OUTPUT MONITOR
  // Every pulse must be one whole high phase of clk_a or clk_b, which bounds it from below by
  // half the clk_a period and from above by half the clk_b period.
  bit judging = 1'b0;
  bit reset_in_low = 1'b0;
  int source = -1;                      // 0 for clk_a, 1 for clk_b, -1 for either
  realtime out_rise = -1.0;
  realtime out_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_high = 0.0;
  realtime longest_stop = 0.0;
  int out_rises = 0;

  always @(core_clk) begin
    if (judging && core_clk !== 1'b0 && core_clk !== 1'b1)
      fail($sformatf("core_clk is %b", core_clk));

    if (judging && core_clk === 1'b1) begin
      out_rises++;
      if (rise_a == $realtime && rise_b == $realtime)
        source = -1;
      else if (rise_a == $realtime)
        source = 0;
      else if (rise_b == $realtime)
        source = 1;
      else
        fail("output rises without a source edge");
      if (out_fall >= 0.0) begin
        if ($realtime - out_fall < shortest_low)
          shortest_low = $realtime - out_fall;
        if ($realtime - out_fall < SHORTEST_PULSE - TOLERANCE)
          fail($sformatf("low pulse of %0.3f ps", $realtime - out_fall));
        if (!reset_in_low && $realtime - out_fall > longest_stop)
          longest_stop = $realtime - out_fall;
        if (!reset_in_low && $realtime - out_fall > LONGEST_STOP + TOLERANCE)
          fail($sformatf("core clock stopped for %0.3f ps", $realtime - out_fall));
      end
      out_rise = $realtime;
    end

    if (judging && core_clk === 1'b0 && out_rise >= 0.0) begin
      if (source == 0 && fall_a != $realtime || source == 1 && fall_b != $realtime
          || source == -1 && fall_a != $realtime && fall_b != $realtime)
        fail("output falls apart from the falling edge of the source that raised it");
      if ($realtime - out_rise < shortest_high)
        shortest_high = $realtime - out_rise;
      if ($realtime - out_rise > longest_high)
        longest_high = $realtime - out_rise;
      if ($realtime - out_rise < SHORTEST_PULSE - TOLERANCE)
        fail($sformatf("high pulse of %0.3f ps", $realtime - out_rise));
      out_fall = $realtime;
      reset_in_low = !clk_rst_n;
    end
  end

  always @(negedge clk_rst_n)
    reset_in_low = 1'b1;

  // STEADY RATE
  // Once a switch is over, eight output cycles must come from the selected source alone.
  task automatic expect_running(input bit selected, input string stage);
    realtime period;
    int start_rises;
    int start_source;
    period = selected ? PERIOD_B : PERIOD_A;
    #(LONGEST_STOP);
    start_rises = out_rises;
    start_source = selected ? rises_b : rises_a;
    repeat (8) begin
      @(posedge core_clk);
      if ((selected ? rise_b : rise_a) != $realtime)
        fail($sformatf("%s: output edge is not on %s", stage, selected ? "clk_b" : "clk_a"));
      else if ($realtime - out_fall > period / 2.0 + TOLERANCE)
        fail($sformatf("%s: output skips a cycle of %s", stage, selected ? "clk_b" : "clk_a"));
    end
    @(negedge core_clk);
    if ($realtime - out_rise > period / 2.0 + TOLERANCE || $realtime - out_rise < period / 2.0 - TOLERANCE)
      fail($sformatf("%s: high phase of %0.3f ps", stage, $realtime - out_rise));
    if ((selected ? rises_b : rises_a) - start_source != out_rises - start_rises)
      fail($sformatf("%s: %0d source cycles gave %0d output cycles", stage,
                     (selected ? rises_b : rises_a) - start_source, out_rises - start_rises));
  endtask

  // SWITCH PHASE BINS
  int phase_a [0:BINS-1];
  int phase_b [0:BINS-1];

  task automatic note_phase();
    phase_a[$rtoi(($realtime - rise_a) / PERIOD_A * BINS) % BINS]++;
    phase_b[$rtoi(($realtime - rise_b) / PERIOD_B * BINS) % BINS]++;
  endtask

  task automatic switch_to(input bit selected);
    if (selected) begin
      step_b = random_ps(PERIOD_B);
      wait (step_b == 0.0);
    end else begin
      step_a = random_ps(PERIOD_A);
      wait (step_a == 0.0);
    end
    #(random_ps(4.0 * PERIOD_B));
    note_phase();
    clk_sel = selected;
  endtask

  // MUX RESET
  // The select flops are cleared at once, and the pulse in progress must end whole. On release
  // the selected leg starts on the fifth rising edge of its own clock, two edges in the leg's
  // reset synchronizer and two in its select flops.
  task automatic pulse_mux_reset(input string stage);
    int rises_at_release;
    int start_rises;
    #(random_ps(PERIOD_B));
    clk_rst_n = 1'b0;
    start_rises = out_rises;
    #(RESET_LOW + random_ps(20000.0));
    if (out_rises != start_rises)
      fail($sformatf("%s: %0d output edges while clk_rst_n is low", stage, out_rises - start_rises));
    clk_sel = $random(seed_state);
    #(random_ps(PERIOD_B));
    clk_rst_n = 1'b1;
    rises_at_release = clk_sel ? rises_b : rises_a;
    @(posedge core_clk);
    if ((clk_sel ? rises_b : rises_a) - rises_at_release != 5)
      fail($sformatf("%s: first output edge on rising edge %0d of %s after the release", stage,
                     (clk_sel ? rises_b : rises_a) - rises_at_release, clk_sel ? "clk_b" : "clk_a"));
    expect_running(clk_sel, stage);
  endtask

  // SEQUENCE
  int to_a = 0;
  int to_b = 0;
  int toggles = 0;
  int mux_resets = 0;

  initial begin
    for (int bin = 0; bin < BINS; bin++) begin
      phase_a[bin] = 0;
      phase_b[bin] = 0;
    end
    #(random_ps(1000.0) + 1.0);
    clk_rst_n = 1'b0;
    #(RESET_LOW);
    judging = 1'b1;
    pulse_mux_reset("power-on");
    mux_resets++;

    // Switches each way
    clk_sel = 1'b0;
    expect_running(1'b0, "start");
    for (int i = 0; i < SWITCHES; i++) begin
      switch_to(1'b1);
      to_b++;
      expect_running(1'b1, $sformatf("switch %0d to clk_b", to_b));
      switch_to(1'b0);
      to_a++;
      expect_running(1'b0, $sformatf("switch %0d to clk_a", to_a));
    end

    // Moves back before a switch is over
    for (int i = 0; i < TOGGLES; i++) begin
      #(random_ps(3.0 * (PERIOD_A + PERIOD_B)));
      clk_sel = !clk_sel;
      toggles++;
    end
    expect_running(clk_sel, "after the toggles");

    // Mux resets, some during a switch
    for (int i = 0; i < MUX_RESETS; i++) begin
      if (i % 2 == 1) begin
        clk_sel = !clk_sel;
        #(random_ps(LONGEST_STOP));
      end
      pulse_mux_reset($sformatf("mux reset %0d", i + 1));
      mux_resets++;
    end

    $display("%0d switches to clk_b, %0d to clk_a, %0d moves of clk_sel within a switch, %0d mux resets",
             to_b, to_a, toggles, mux_resets);
    $display("clk_sel edges per tenth of the clk_a period: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             phase_a[0], phase_a[1], phase_a[2], phase_a[3], phase_a[4], phase_a[5], phase_a[6], phase_a[7],
             phase_a[8], phase_a[9]);
    $display("clk_sel edges per tenth of the clk_b period: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             phase_b[0], phase_b[1], phase_b[2], phase_b[3], phase_b[4], phase_b[5], phase_b[6], phase_b[7],
             phase_b[8], phase_b[9]);
    $display("%0d output cycles, shortest high %0.3f ps, shortest low %0.3f ps (at least %0.3f ps), longest high %0.3f ps",
             out_rises, shortest_high, shortest_low, SHORTEST_PULSE, longest_high);
    $display("longest stop during a switch %0.3f ps (limit %0.3f ps)", longest_stop, LONGEST_STOP);
    if (out_rises == 0)
      fail("no output cycle was seen");
    if (errors == 0)
      $display("MUX PASS");
    else
      $display("MUX FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(50.0e6);
    $display("MUX FAIL: watchdog at 50 us");
    $finish;
  end

endmodule
