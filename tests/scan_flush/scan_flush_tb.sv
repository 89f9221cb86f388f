`timescale 1ps / 1fs

module scan_flush_tb;

  // CLOCKS
  localparam real HALF_A = 444.444;
  localparam real HALF_B = 666.667;
  localparam real HALF_DEC = 500.0;
  localparam real HALF_REG = 5000.0;
  localparam real HALF_SCAN = 5000.0;
  localparam real NS = 1000.0;
  localparam int CYCLES_MAX = 16384;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic dec_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Each generator notes the time of a rising edge before it makes the edge, so a probe that
  // sees the edge later in the same time step always finds the note.
  bit judging = 1'b0;
  realtime rise_a = -1.0;
  realtime rise_dec = -1.0;
  realtime rise_reg = -1.0;
  int rises_a = 0;
  int rises_dec = 0;
  int rises_reg = 0;

  initial begin
    #(1.0);
    forever begin
      #(HALF_A);
      if (!clk_a) begin
        rise_a = $realtime;
        rises_a += judging;
      end
      clk_a = ~clk_a;
    end
  end

  // clk_b starts 100 ps late, so none of its edges meets one of clk_a's.
  initial begin
    #(101.0);
    forever #(HALF_B) clk_b = ~clk_b;
  end

  initial begin
    #(2.0);
    forever begin
      #(HALF_DEC);
      if (!dec_clk) begin
        rise_dec = $realtime;
        rises_dec += judging;
      end
      dec_clk = ~dec_clk;
    end
  end

  initial begin
    #(3.0);
    forever begin
      #(HALF_REG);
      if (!reg_clk) begin
        rise_reg = $realtime;
        rises_reg += judging;
      end
      reg_clk = ~reg_clk;
    end
  end

  // PORTS
  logic clk_sel = 1'b0;
  logic clk_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic dec_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // FLOP CLOCK PROBES
  wire core_flop_clk;
  wire dec_flop_clk;
  wire reg_flop_clk;
  `include "probes.vh"

  // SDFH PIN LIST
  `include "shift_pins.vh"

  // FAILURES
  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at %0.3f ns: %s", $realtime / NS, message);
  endtask

  // CLOCKS AFTER THE CORE RESET
  int core_edges = 0;
  int dec_edges = 0;
  int reg_edges = 0;

  always @(posedge core_flop_clk) begin
    if (judging) begin
      core_edges++;
      if ($realtime != rise_a)
        fail("a core flop is clocked away from a rising edge of clk_a");
    end
  end

  always @(posedge dec_flop_clk) begin
    if (judging) begin
      dec_edges++;
      if ($realtime != rise_dec)
        fail("a dec_clk flop is clocked away from a rising edge of dec_clk");
    end
  end

  always @(posedge reg_flop_clk) begin
    if (judging) begin
      reg_edges++;
      if ($realtime != rise_reg)
        fail("a reg_clk flop is clocked away from a rising edge of reg_clk");
    end
  end

  // KNOWN CONTROL OUTPUTS
  task automatic check_controls(input string when);
    if (^{eq_ready, map_ready, dec_valid, dec_restart, reg_ack} === 1'bx)
      fail($sformatf("eq_ready %b map_ready %b dec_valid %b dec_restart %b reg_ack %b %s",
                     eq_ready, map_ready, dec_valid, dec_restart, reg_ack, when));
  endtask

  always @(eq_ready or map_ready or dec_valid or dec_restart or reg_ack) begin
    if (judging)
      check_controls("after a change");
  end

  // SHIFT DATA
  logic [7:0] pattern [0:CYCLES_MAX-1];
  string pattern_file;
  string stream_file;
  int cycles = 0;
  int stream;

  task automatic scan_pulse();
    #(HALF_SCAN);
    scan_clk = 1'b1;
    #(HALF_SCAN);
    scan_clk = 1'b0;
  endtask

  // SDFH PINS IN SHIFT
  localparam int RANDOM_WORDS = (SDFH_COUNT + 31) / 32;

  bit shifting = 1'b0;
  bit d_fresh = 1'b0;
  logic [32*RANDOM_WORDS-1:0] d_random;
  integer d_seed = 1;
  int drop_cycle = -1;
  int shift_edges = 0;
  int d_updates = 0;

  task automatic new_d();
    for (int word = 0; word < RANDOM_WORDS; word++)
      d_random[32*word +: 32] = $random(d_seed);
    force_d(d_random[SDFH_COUNT-1:0]);
    d_updates++;
    d_fresh = 1'b1;
  endtask

  task automatic check_shift_edge();
    int first;
    int count;
    shift_edges++;
    if (&se_pins !== 1'b1) begin
      first = -1;
      count = 0;
      for (int n = 0; n < SDFH_COUNT; n++) begin
        if (se_pins[n] !== 1'b1) begin
          if (first < 0)
            first = n;
          count++;
        end
      end
      fail($sformatf("SE of %s is %b at a rising edge of scan_clk, and %0d SDFH SE pins in all are not 1",
                     sdfh_name(first), se_pins[first], count));
    end
    if (!d_fresh)
      fail("the SDFH D pins kept the values of the last shift cycle");
    d_fresh = 1'b0;
  endtask

  // New D values and the SE drop go in a quarter period after a rising edge of scan_clk, so they
  // never share a time step with an edge.
  always @(posedge scan_clk) begin
    if (shifting) begin
      check_shift_edge();
      #(HALF_SCAN / 2.0);
      if (shifting) begin
        new_d();
        if (shift_edges == drop_cycle)
          drop_se();
        if (shift_edges == drop_cycle + 1)
          restore_se();
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("stream=%s", stream_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("BENCH FAIL: +pattern, +stream and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > CYCLES_MAX) begin
      $display("BENCH FAIL: %0d shift cycles is outside 1 to %0d", cycles, CYCLES_MAX);
      $finish;
    end
    void'($value$plusargs("seed=%d", d_seed));
    if ($value$plusargs("drop_se=%d", drop_cycle) && (DROP_COUNT == 0 || drop_cycle < 1 || drop_cycle >= cycles)) begin
      $display("BENCH FAIL: SE of %0d SDFH pins cannot be dropped at shift cycle %0d", DROP_COUNT, drop_cycle);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int n = 0; n < cycles; n++) begin
      if (^pattern[n] === 1'bx) begin
        $display("BENCH FAIL: the pattern file has no known word %0d", n);
        $finish;
      end
    end
    stream = $fopen(stream_file, "w");
    if (stream == 0) begin
      $display("BENCH FAIL: cannot write %s", stream_file);
      $finish;
    end

    // Power-on reset in mode A. The clock mux leaves reset first, and the core reset stays low
    // 60 ns after it so that the core synchronizer sees a full reset on the started clock.
    #(100.0 * NS);
    clk_rst_n = 1'b1;
    #(60.0 * NS);
    core_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(200.0 * NS);

    // ENTER SHIFT
    // clk_sel takes its shift value while the block is still functional, and nothing but
    // scan_en moves while test_mode is high.
    clk_sel = 1'b1;
    #(100.0 * NS);
    test_mode = 1'b1;
    #(20.0 * NS);
    scan_en = 1'b1;
    #(20.0 * NS);

    // SHIFT
    // A word is recorded before the scan_in word of the same cycle is applied, so scan_out of
    // cycle n + L shows scan_in of cycle n on a chain of L flops.
    shifting = 1'b1;
    new_d();
    for (int n = 0; n < cycles; n++) begin
      $fdisplay(stream, "%b", scan_out);
      scan_in = pattern[n];
      scan_pulse();
    end
    $fclose(stream);
    shifting = 1'b0;
    release_d();
    $display("shift checks: SE of %0d SDFH pins at %0d rising edges, D of %0d pins forced %0d times",
             SDFH_COUNT, shift_edges, SDFH_COUNT, d_updates);

    // LEAVE SHIFT
    #(20.0 * NS);
    scan_en = 1'b0;
    #(20.0 * NS);
    test_mode = 1'b0;
    #(50.0 * NS);
    clk_sel = 1'b0;
    #(100.0 * NS);

    // CORE RESET
    core_rst_n = 1'b0;
    #(60.0 * NS);
    core_rst_n = 1'b1;
    judging = 1'b1;
    check_controls("at the release of the core reset");
    #(500.0 * NS);
    judging = 1'b0;
    check_controls("at the end of the run");

    // VERDICT
    if (core_edges == 0 || core_edges < rises_a - 1)
      fail($sformatf("the core flop saw %0d edges against %0d of clk_a", core_edges, rises_a));
    if (dec_edges == 0 || dec_edges < rises_dec - 1)
      fail($sformatf("the dec_clk flop saw %0d edges against %0d of dec_clk", dec_edges, rises_dec));
    if (reg_edges == 0 || reg_edges < rises_reg - 1)
      fail($sformatf("the reg_clk flop saw %0d edges against %0d of reg_clk", reg_edges, rises_reg));
    $display("clock edges after the core reset: core %0d of clk_a %0d, dec %0d of %0d, reg %0d of %0d",
             core_edges, rises_a, dec_edges, rises_dec, reg_edges, rises_reg);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
