`timescale 1ps / 1fs

module mux_tb;

  // CLOCKS
  localparam real HALF_A = 444.44;
  localparam real HALF_B = 666.665;
  localparam real PERIOD_A = 2.0 * HALF_A;
  localparam real PERIOD_B = 2.0 * HALF_B;

  // PULSE RULES
  localparam real SHORTEST_PULSE = HALF_A;
  localparam real LONGEST_STOP = 3.0 * (PERIOD_A + PERIOD_B);
  localparam real SELECT_HOLD = 8.0 * PERIOD_B;  // clk_sel stays put this long after a move
  localparam real TOLERANCE = 0.002;
  localparam real RESET_LOW = 40000.0;
  localparam int CORE_AFTER_A = 51;     // core_rst_n after clk_rst_n, in cycles of the selected clock
  localparam int CORE_AFTER_B = 36;
  localparam real AIM_WINDOW = 40.0;    // aimed clk_rst_n falls this far after a rising edge at most
  localparam real STALL_WAIT = 50000.0;

  localparam int SWITCHES = 200;
  localparam int TOGGLES = 100;
  localparam int MOVE_BACKS = 200;
  localparam int MUX_RESETS = 20;
  localparam int AIMED_RESETS = 20;
  localparam int BINS = 10;

  int seed_state = 1;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_sel = 1'b0;
  logic clk_rst_n;                      // unknown until the power-on reset
  logic test_mode = 1'b0;
  logic core_rst_n;                     // not connected, kept in the order that the mux needs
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
  bit stop_a = 1'b0;
  bit a_stopped = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed_state));
    #(random_ps(PERIOD_A));
    forever begin
      if (stop_a) begin
        a_stopped = 1'b1;
        wait (!stop_a);
        a_stopped = 1'b0;
      end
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

  // scan_clk is held low, since test_mode stays 0 in this bench.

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
  real stop_limit = LONGEST_STOP;
  int source = -1;                      // 0 for clk_a, 1 for clk_b, -1 for either
  realtime out_rise = -1.0;
  realtime out_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_high = 0.0;
  realtime longest_stop = 0.0;
  int out_rises = 0;
  int runts = 0;
  realtime shortest_runt = 1.0e9;
  realtime longest_runt = 0.0;
  bit apart;
  bit core_in_reset = 1'b0;
  realtime core_low_since = 0.0;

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
        if (!reset_in_low && $realtime - out_fall > stop_limit + TOLERANCE)
          fail($sformatf("core clock stopped for %0.3f ps", $realtime - out_fall));
      end
      out_rise = $realtime;
    end

    if (judging && core_clk === 1'b0 && out_rise >= 0.0) begin
      apart = source == 0 && fall_a != $realtime || source == 1 && fall_b != $realtime
              || source == -1 && fall_a != $realtime && fall_b != $realtime;

      // A pulse cut short while clk_rst_n is low is the runt that clk_rst_n can cause. It is
      // allowed only into a core that core_rst_n had put in reset beforehand.
      if (clk_rst_n === 1'b0 && (apart || $realtime - out_rise < SHORTEST_PULSE - TOLERANCE)) begin
        runts++;
        if ($realtime - out_rise < shortest_runt)
          shortest_runt = $realtime - out_rise;
        if ($realtime - out_rise > longest_runt)
          longest_runt = $realtime - out_rise;
        if (!core_in_reset)
          fail($sformatf("runt of %0.3f ps after clk_rst_n reaches a core that is not in reset",
                         $realtime - out_rise));
      end else begin
        if (apart)
          fail("output falls apart from the falling edge of the source that raised it");
        if ($realtime - out_rise < shortest_high)
          shortest_high = $realtime - out_rise;
        if ($realtime - out_rise > longest_high)
          longest_high = $realtime - out_rise;
        if ($realtime - out_rise < SHORTEST_PULSE - TOLERANCE)
          fail($sformatf("high pulse of %0.3f ps", $realtime - out_rise));
      end
      out_fall = $realtime;
      reset_in_low = !clk_rst_n;
    end
  end

  // CORE RESET ORDER
  // The core counts as in reset once core_rst_n has been low for its 40 ns.
  always @(negedge core_rst_n)
    core_low_since = $realtime;

  always @(negedge clk_rst_n) begin
    reset_in_low = 1'b1;
    core_in_reset = core_rst_n === 1'b0 && $realtime - core_low_since >= RESET_LOW - TOLERANCE;
  end

  // LEGS
  // The two core legs must never be on together, neither at their second select stages nor
  // at the latched enables that reach the leg gates.
  int overlaps = 0;
  always @(dut.leg_a_on or dut.leg_b_on or dut.u_gate_a.enable_held or dut.u_gate_b.enable_held) begin
    if (judging && (dut.leg_a_on === 1'b1 && dut.leg_b_on === 1'b1
                    || dut.u_gate_a.enable_held === 1'b1 && dut.u_gate_b.enable_held === 1'b1)) begin
      overlaps++;
      fail($sformatf("both legs on: select stages %b %b, latched enables %b %b", dut.leg_a_on, dut.leg_b_on,
                     dut.u_gate_a.enable_held, dut.u_gate_b.enable_held));
    end
  end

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
  // core_rst_n is asserted first and clk_rst_n follows once the core is in reset, at random
  // phase, during a switch, or just after a rising edge of the running source. The select
  // flops are cleared at once. On release the selected leg starts on the fifth rising edge of
  // its own clock, two edges in the leg's reset synchronizer and two in its select flops, and
  // core_rst_n is released exactly the stated number of cycles after clk_rst_n.
  real core_lead = RESET_LOW;

  task automatic pulse_mux_reset(input string stage, input int timing);
    int rises_at_release;
    int start_rises;
    realtime core_release;
    core_rst_n = 1'b0;
    #(core_lead);
    if (timing == 1) begin
      clk_sel = !clk_sel;
      #(random_ps(LONGEST_STOP));
    end else if (timing == 2) begin
      if (dut.leg_b_on === 1'b1)
        @(posedge clk_b);
      else
        @(posedge clk_a);
      #(random_ps(AIM_WINDOW));
    end else begin
      #(random_ps(PERIOD_B));
    end
    clk_rst_n = 1'b0;
    start_rises = out_rises;
    #(RESET_LOW + random_ps(20000.0));
    if (out_rises != start_rises)
      fail($sformatf("%s: %0d output edges while clk_rst_n is low", stage, out_rises - start_rises));
    clk_sel = $random(seed_state);
    #(random_ps(PERIOD_B));
    clk_rst_n = 1'b1;
    core_release = $realtime + (clk_sel ? CORE_AFTER_B * PERIOD_B : CORE_AFTER_A * PERIOD_A);
    rises_at_release = clk_sel ? rises_b : rises_a;
    @(posedge core_clk);
    if ((clk_sel ? rises_b : rises_a) - rises_at_release != 5)
      fail($sformatf("%s: first output edge on rising edge %0d of %s after the release", stage,
                     (clk_sel ? rises_b : rises_a) - rises_at_release, clk_sel ? "clk_b" : "clk_a"));
    expect_running(clk_sel, stage);
    if ($realtime < core_release)
      #(core_release - $realtime);
    core_rst_n = 1'b1;
  endtask

  // SWITCH AWAY FROM A STOPPED SOURCE
  // clk_a stops low and clk_sel moves to clk_b. Leg A's select stages see no edge, so the switch
  // must stall with the core clock stopped. clk_rst_n with core_rst_n must then start leg B alone
  // on its fifth rising edge, while leg A's reset synchronizer holds leg A off.
  int stall_edges;
  logic [3:0] stall_stages;             // leg_a_first, leg_a_on, leg_b_first, leg_b_on
  int recovery_edge;
  logic [2:0] recovery_leg_a;           // reset_a_done, leg_a_first, leg_a_on

  task automatic stopped_switch();
    int start_rises;
    int rises_at_release;
    realtime core_release;
    if (clk_sel !== 1'b0) begin
      switch_to(1'b0);
      expect_running(1'b0, "before the stop of clk_a");
    end
    stop_a = 1'b1;
    wait (a_stopped);
    #(random_ps(PERIOD_B));
    start_rises = out_rises;
    clk_sel = 1'b1;
    #(STALL_WAIT);
    stall_edges = out_rises - start_rises;
    stall_stages = {dut.leg_a_first, dut.leg_a_on, dut.leg_b_first, dut.leg_b_on};
    if (stall_edges != 0 || stall_stages !== 4'b1100)
      fail($sformatf("switch from the stopped clk_a: %0d output edges and select stages %b after the move",
                     stall_edges, stall_stages));

    core_rst_n = 1'b0;
    #(core_lead);
    clk_rst_n = 1'b0;
    #(RESET_LOW);
    clk_rst_n = 1'b1;
    core_release = $realtime + CORE_AFTER_B * PERIOD_B;
    rises_at_release = rises_b;
    start_rises = out_rises;
    fork
      @(posedge core_clk);
      #(20.0 * PERIOD_B);
    join_any
    disable fork;
    recovery_edge = out_rises == start_rises ? 0 : rises_b - rises_at_release;
    if (recovery_edge != 5)
      fail($sformatf("switch from the stopped clk_a: after clk_rst_n the core clock starts on rising edge %0d of clk_b",
                     recovery_edge));
    expect_running(1'b1, "recovery with clk_a stopped");
    recovery_leg_a = {dut.reset_a_done, dut.leg_a_first, dut.leg_a_on};
    if (recovery_leg_a !== 3'b000)
      fail($sformatf("switch from the stopped clk_a: leg A is not held off, reset_a_done and stages %b",
                     recovery_leg_a));
    if ($realtime < core_release)
      #(core_release - $realtime);
    core_rst_n = 1'b1;

    stop_a = 1'b0;
    expect_running(1'b1, "after clk_a restarts");
    switch_to(1'b0);
    expect_running(1'b0, "back to clk_a after the stop");
  endtask

  // SEQUENCE
  int to_a = 0;
  int to_b = 0;
  int toggles = 0;
  int move_backs = 0;
  int mux_resets = 0;
  int aimed_resets = 0;
  int back_delay [0:BINS-1];
  realtime longest_back_stop = 0.0;
  realtime switch_stop;

  initial begin
    for (int bin = 0; bin < BINS; bin++) begin
      phase_a[bin] = 0;
      phase_b[bin] = 0;
      back_delay[bin] = 0;
    end
    void'($value$plusargs("core_lead_ps=%f", core_lead));
    if (core_lead != RESET_LOW)
      $display("core_rst_n asserted %0.3f ps ahead of clk_rst_n, by the plusarg", core_lead);
    #(random_ps(1000.0) + 1.0);
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_LOW);
    judging = 1'b1;
    pulse_mux_reset("power-on", 0);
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

    // Moves in quick succession
    for (int i = 0; i < TOGGLES; i++) begin
      #(random_ps(3.0 * (PERIOD_A + PERIOD_B)));
      clk_sel = !clk_sel;
      toggles++;
    end
    expect_running(clk_sel, "after the toggles");

    // Move and move back within the hold time
    // The specification bounds the stop only for a move that is held, so a move back is given
    // the hold time plus a whole switch.
    switch_stop = longest_stop;
    for (int i = 0; i < MOVE_BACKS; i++) begin
      bit start;
      real delay;
      start = clk_sel;
      switch_to(!start);
      delay = random_ps(SELECT_HOLD);
      back_delay[$rtoi(delay / SELECT_HOLD * BINS)]++;
      stop_limit = SELECT_HOLD + LONGEST_STOP;
      longest_stop = 0.0;
      #(delay);
      clk_sel = start;
      move_backs++;
      expect_running(start, $sformatf("move back %0d after %0.3f ps", move_backs, delay));
      if (longest_stop > longest_back_stop)
        longest_back_stop = longest_stop;
      stop_limit = LONGEST_STOP;
    end
    longest_stop = switch_stop;

    // Mux resets, some during a switch
    for (int i = 0; i < MUX_RESETS; i++) begin
      pulse_mux_reset($sformatf("mux reset %0d", i + 1), i % 2);
      mux_resets++;
    end

    // Mux resets just after a rising edge of the running source
    for (int i = 0; i < AIMED_RESETS; i++) begin
      pulse_mux_reset($sformatf("aimed mux reset %0d", i + 1), 2);
      mux_resets++;
      aimed_resets++;
    end

    // Switch away from a stopped source
    stopped_switch();

    $display("%0d switches to clk_b, %0d to clk_a, %0d moves of clk_sel within a switch, %0d mux resets",
             to_b, to_a, toggles, mux_resets);
    $display("every clk_rst_n fall %0.3f ps after core_rst_n, %0d of them within %0.3f ps after a rising edge of the running source: %0d runt pulses (%0.3f to %0.3f ps)",
             core_lead, aimed_resets, AIM_WINDOW, runts, runts ? shortest_runt : 0.0, longest_runt);
    $display("switch from clk_a stopped low: %0d output edges and select stages %b in %0.3f ps after the move, then the core clock from rising edge %0d of clk_b after clk_rst_n with leg A held at %b",
             stall_edges, stall_stages, STALL_WAIT, recovery_edge, recovery_leg_a);
    $display("%0d moves back within %0.3f ps of a move, per tenth of that time: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             move_backs, SELECT_HOLD, back_delay[0], back_delay[1], back_delay[2], back_delay[3], back_delay[4],
             back_delay[5], back_delay[6], back_delay[7], back_delay[8], back_delay[9]);
    $display("longest stop around a move back %0.3f ps (limit %0.3f ps), legs on together %0d times",
             longest_back_stop, SELECT_HOLD + LONGEST_STOP, overlaps);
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
