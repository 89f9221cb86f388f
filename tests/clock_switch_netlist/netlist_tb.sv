`timescale 1ps / 10fs

module netlist_tb;

  // CASE LIMITS
  localparam int REG_OPS_MAX = 256;
  localparam int MAP_BEATS_MAX = 4096;
  localparam int EQ_BEATS_MAX = 32768;
  localparam int EXP_BEATS_MAX = 65536;
  localparam int FRAMES_MAX = 1024;

  // PARAMETER WORDS
  localparam int P_REG_OPS = 0;
  localparam int P_MAP_BEATS = 1;
  localparam int P_EQ_BEATS = 2;
  localparam int P_EXP_BEATS = 3;
  localparam int P_FRAMES = 4;

  // REGISTER OPERATIONS
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT_END = 6;
  localparam int OP_READ_FRAMES = 7;
  localparam logic [5:0] FRAMES = 6'h11;

  // CLOCKS
  localparam real HALF_A = 444.44;
  localparam real HALF_B = 666.665;
  localparam real HALF_DEC = 500.0;
  localparam real HALF_REG = 5000.0;
  localparam real HALF_SCAN = 5000.0;
  localparam real PERIOD_A = 2.0 * HALF_A;
  localparam real PERIOD_B = 2.0 * HALF_B;
  // The tree delays every register's clock by up to 350 ps, so inputs change later in the
  // cycle than in the RTL bench, and outputs are still read at the source edge.
  localparam real DRIVE_CORE = 600.0;
  localparam real DRIVE_DEC = 600.0;
  localparam real DRIVE_REG = 2000.0;

  // SWITCHING
  // Periods are compared with 1 ps of slack, which covers the rounding of annotated delays.
  localparam real SHORTEST_PULSE = HALF_A;
  localparam real LONGEST_STOP = 3.0 * (PERIOD_A + PERIOD_B);
  localparam real TOLERANCE = 0.002;
  localparam real PERIOD_SLACK = 1.0;
  localparam real RESET_LOW = 50000.0;
  localparam int START_EDGES = 16;
  localparam int STEADY_CYCLES = 4;

  int seed_state = 1;
  int switches = 200;
  int frames = -1;                      // switches followed by a frame, all by default
  string case_dir = "case/";
  string sdf_file = "";

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic dec_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  function automatic real random_ps(input real limit);
    int unsigned draw;
    draw = $random(seed_state);
    return real'(draw % int'(limit * 100.0)) / 100.0;
  endfunction

  // SOURCES
  // The idle source gets a random extra low time before each switch, so that the two core
  // sources, nearly in a 2:3 ratio, meet at a new phase every time.
  real step_a = 0.0;
  real step_b = 0.0;
  int rises_a = 0;
  int rises_b = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed_state));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("frames=%d", frames));
    if (frames < 0 || frames > 2 * switches)
      frames = 2 * switches;
    void'($value$plusargs("case=%s", case_dir));
    #(random_ps(PERIOD_A));
    forever begin
      clk_a = 1'b1;
      rises_a++;
      #(HALF_A);
      clk_a = 1'b0;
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
      rises_b++;
      #(HALF_B);
      clk_b = 1'b0;
      #(HALF_B);
      if (step_b > 0.0) begin
        #(step_b);
        step_b = 0.0;
      end
    end
  end

  // A run without frames keeps the other clocks still, which saves most of the simulation time.
  initial begin
    #(2.0);
    #(random_ps(2.0 * HALF_DEC));
    if (frames > 0)
      forever #(HALF_DEC) dec_clk = ~dec_clk;
  end

  initial begin
    #(3.0);
    #(random_ps(2.0 * HALF_REG));
    if (frames > 0)
      forever #(HALF_REG) reg_clk = ~reg_clk;
  end

  initial begin
    #(4.0);
    if (frames > 0)
      forever #(HALF_SCAN) scan_clk = ~scan_clk;
  end

  // PORTS
  logic clk_sel = 1'b0;
  logic clk_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic dec_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  wire [7:0] scan_out;

  logic eq_valid = 1'b0;
  wire eq_ready;
  logic [255:0] eq_data = '0;
  logic eq_sos = 1'b0;
  logic eq_eos = 1'b0;
  logic eq_sof = 1'b0;
  logic [3:0] eq_frame = '0;

  logic map_valid = 1'b0;
  wire map_ready;
  logic [63:0] map_data = '0;
  logic map_first = 1'b0;
  logic map_last = 1'b0;

  wire dec_valid;
  logic dec_ready = 1'b0;
  wire [127:0] dec_data;
  wire dec_restart;

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

  wire core_source = clk_sel ? clk_b : clk_a;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_sos(eq_sos),
    .eq_eos(eq_eos),
    .eq_sof(eq_sof),
    .eq_frame(eq_frame),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_first(map_first),
    .map_last(map_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_restart(dec_restart),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  initial
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("annotated %s", sdf_file);
    end

  // FAILURE
  bit failed = 1'b0;
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("SWITCH FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
      $finish;
    end
  endtask

  // PROBES
  // The mux output pin and the clock pin of one flop of the core tree, found from the netlist.
  wire merge_clock;
  wire leaf_clock;
  `include "probes.vh"

  // PULSES
  // Every high and low phase at the two probes is measured from power-on release to the end.
  // Phases that take in a clk_sel move are counted apart from steady ones.
  bit judging = 1'b0;
  bit switching = 1'b0;
  realtime merge_rise = -1.0;
  realtime merge_fall = -1.0;
  realtime leaf_rise = -1.0;
  realtime leaf_fall = -1.0;
  realtime merge_high [0:1] = '{1.0e9, 1.0e9};   // steady, switching
  realtime merge_low [0:1] = '{1.0e9, 1.0e9};
  realtime leaf_high [0:1] = '{1.0e9, 1.0e9};
  realtime leaf_low [0:1] = '{1.0e9, 1.0e9};
  longint merge_cycles = 0;
  longint leaf_cycles = 0;
  realtime move_time = -1.0;

  function automatic int phase_kind(input realtime start);
    return (switching || move_time >= start) ? 1 : 0;
  endfunction

  always @(merge_clock) begin
    if (judging && merge_clock !== 1'b0 && merge_clock !== 1'b1)
      fail($sformatf("the mux output is %b", merge_clock));
    if (merge_clock === 1'b1) begin
      if (judging && merge_fall >= 0.0) begin
        merge_cycles++;
        if ($realtime - merge_fall < merge_low[phase_kind(merge_fall)])
          merge_low[phase_kind(merge_fall)] = $realtime - merge_fall;
      end
      merge_rise = $realtime;
    end else if (merge_clock === 1'b0) begin
      if (judging && merge_rise >= 0.0 && $realtime - merge_rise < merge_high[phase_kind(merge_rise)])
        merge_high[phase_kind(merge_rise)] = $realtime - merge_rise;
      merge_fall = $realtime;
    end
  end

  always @(leaf_clock) begin
    if (judging && leaf_clock !== 1'b0 && leaf_clock !== 1'b1)
      fail($sformatf("the probed leaf clock pin is %b", leaf_clock));
    if (leaf_clock === 1'b1) begin
      if (judging && leaf_fall >= 0.0) begin
        leaf_cycles++;
        if ($realtime - leaf_fall < leaf_low[phase_kind(leaf_fall)])
          leaf_low[phase_kind(leaf_fall)] = $realtime - leaf_fall;
      end
      leaf_rise = $realtime;
    end else if (leaf_clock === 1'b0) begin
      if (judging && leaf_rise >= 0.0 && $realtime - leaf_rise < leaf_high[phase_kind(leaf_rise)])
        leaf_high[phase_kind(leaf_rise)] = $realtime - leaf_rise;
      leaf_fall = $realtime;
    end
  end

  // STEADY RATE
  // A switch is over once two output rises lie one period of the selected source apart. The
  // output must then follow that source cycle for cycle.
  task automatic expect_running(input string stage);
    realtime period;
    realtime last_rise;
    realtime start;
    int start_source;
    longint start_cycles;
    period = clk_sel ? PERIOD_B : PERIOD_A;
    start = $realtime;
    @(posedge merge_clock);
    last_rise = $realtime;
    forever begin
      @(posedge merge_clock);
      if ($realtime - last_rise <= period + PERIOD_SLACK && $realtime - last_rise >= period - PERIOD_SLACK)
        break;
      last_rise = $realtime;
      if ($realtime - start > LONGEST_STOP + 2.0 * PERIOD_B)
        fail($sformatf("%s: the mux output does not settle on %s", stage, clk_sel ? "clk_b" : "clk_a"));
    end
    last_rise = $realtime;
    start_source = clk_sel ? rises_b : rises_a;
    start_cycles = merge_cycles;
    repeat (STEADY_CYCLES) begin
      @(posedge merge_clock);
      if ($realtime - last_rise > period + PERIOD_SLACK || $realtime - last_rise < period - PERIOD_SLACK)
        fail($sformatf("%s: mux output period %0.3f ps where %s gives %0.3f ps", stage, $realtime - last_rise,
                       clk_sel ? "clk_b" : "clk_a", period));
      last_rise = $realtime;
    end
    if ((clk_sel ? rises_b : rises_a) - start_source != merge_cycles - start_cycles)
      fail($sformatf("%s: %0d source cycles gave %0d mux output cycles", stage,
                     (clk_sel ? rises_b : rises_a) - start_source, merge_cycles - start_cycles));
    switching = 1'b0;
  endtask

  // CASE DATA
  logic [31:0] params [0:31];
  logic [127:0] reg_ops [0:REG_OPS_MAX-1];
  logic [127:0] map_mem [0:MAP_BEATS_MAX-1];
  logic [319:0] eq_mem [0:EQ_BEATS_MAX-1];
  logic [131:0] exp_mem [0:EXP_BEATS_MAX-1];
  logic [127:0] frame_mem [0:FRAMES_MAX-1];
  int page_first [0:FRAMES_MAX-1];
  int page_last [0:FRAMES_MAX-1];
  int eq_first [0:FRAMES_MAX-1];
  int eq_last [0:FRAMES_MAX-1];
  int frame_count = 0;
  bit loaded = 1'b0;

  task automatic load_case();
    int frame;
    $readmemh({case_dir, "params.hex"}, params);
    frame_count = params[P_FRAMES];
    if (params[P_REG_OPS] > REG_OPS_MAX || params[P_MAP_BEATS] > MAP_BEATS_MAX
        || params[P_EQ_BEATS] > EQ_BEATS_MAX || params[P_EXP_BEATS] > EXP_BEATS_MAX
        || frame_count > FRAMES_MAX || frame_count != frames)
      fail("the case does not hold one frame for each switch that needs one, or is larger than the bench's limits");
    $readmemh({case_dir, "regs.hex"}, reg_ops, 0, params[P_REG_OPS] - 1);
    $readmemh({case_dir, "map.hex"}, map_mem, 0, params[P_MAP_BEATS] - 1);
    $readmemh({case_dir, "eq.hex"}, eq_mem, 0, params[P_EQ_BEATS] - 1);
    $readmemh({case_dir, "exp.hex"}, exp_mem, 0, params[P_EXP_BEATS] - 1);
    $readmemh({case_dir, "frames.hex"}, frame_mem, 0, frame_count - 1);

    for (int f = 0; f < FRAMES_MAX; f++) begin
      page_first[f] = -1;
      eq_first[f] = -1;
    end
    for (int i = 0; i < int'(params[P_MAP_BEATS]); i++)
      if (map_mem[i][64]) begin
        frame = int'(map_mem[i][95:80]);
        page_first[frame] = i;
        for (int j = i; j < int'(params[P_MAP_BEATS]); j++)
          if (map_mem[j][65]) begin
            page_last[frame] = j;
            break;
          end
      end
    for (int i = 0; i < int'(params[P_EQ_BEATS]); i++) begin
      frame = int'(eq_mem[i][279:264]);
      if (eq_first[frame] < 0)
        eq_first[frame] = i;
      eq_last[frame] = i;
    end
    for (int f = 0; f < frame_count; f++)
      if (page_first[f] < 0 || eq_first[f] < 0 || frame_mem[f][76])
        fail($sformatf("frame index %0d lacks its page or its beats", f));
  endtask

  initial begin
    #(1.0);
    if (frames > 0)
      load_case();
    loaded = 1'b1;
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int cycles = 0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      cycles++;
      if (cycles > 3000)
        fail($sformatf("register access to 0x%02h not acknowledged", address));
    end
    rdata = reg_rdata;
    #(DRIVE_REG);
    reg_req = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0)
        break;
    end
    #(DRIVE_REG);
  endtask

  int op_index = 0;
  task automatic run_ops(input bit setup);
    logic [127:0] op;
    logic [31:0] rdata;
    @(posedge reg_clk);
    #(DRIVE_REG);
    for (; op_index < int'(params[P_REG_OPS]); op_index++) begin
      op = reg_ops[op_index];
      case (int'(op[127:120]))
        OP_END: return;
        OP_WAIT_END: begin
          if (setup) begin
            op_index++;
            return;
          end
        end
        OP_WRITE: reg_access(1'b1, op[101:96], op[95:64], rdata);
        OP_READ: begin
          reg_access(1'b0, op[101:96], 32'h0, rdata);
          if ((rdata & op[63:32]) !== op[31:0])
            fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                           op[101:96], rdata, op[31:0], op[63:32]));
        end
        OP_READ_FRAMES: begin
          reg_access(1'b0, FRAMES, 32'h0, rdata);
          if (rdata[15:0] !== 16'(frame_count))
            fail($sformatf("FRAMES reads %0d after %0d frames", rdata[15:0], frame_count));
        end
        default: fail($sformatf("register operation %0d has an unknown code", op_index));
      endcase
    end
  endtask

  // TRAFFIC
  task automatic send_page(input int frame);
    for (int i = page_first[frame]; i <= page_last[frame]; i++) begin
      map_data = map_mem[i][63:0];
      map_first = map_mem[i][64];
      map_last = map_mem[i][65];
      map_valid = 1'b1;
      forever begin
        @(posedge core_source);
        if (map_ready === 1'b1)
          break;
      end
      #(DRIVE_CORE);
    end
    map_valid = 1'b0;
  endtask

  task automatic send_frame(input int frame);
    for (int i = eq_first[frame]; i <= eq_last[frame]; i++) begin
      eq_data = eq_mem[i][255:0];
      eq_sos = eq_mem[i][256];
      eq_eos = eq_mem[i][257];
      eq_sof = eq_mem[i][258];
      eq_frame = eq_mem[i][262:259];
      eq_valid = 1'b1;
      forever begin
        @(posedge core_source);
        if (eq_ready === 1'b1)
          break;
      end
      #(DRIVE_CORE);
    end
    eq_valid = 1'b0;
  endtask

  // DECODER PORT
  int frame_ptr = 0;
  int position = 0;
  longint beats_checked = 0;
  bit restart_due = 1'b1;

  always @(posedge dec_clk) begin
    if (loaded && judging && dec_valid !== 1'b0 && dec_ready) begin
      logic [131:0] expected;
      if (dec_valid !== 1'b1)
        fail("dec_valid is unknown");
      if (frame_ptr >= frame_count)
        fail($sformatf("decoder beat %h after the last frame", dec_data));
      expected = exp_mem[int'(frame_mem[frame_ptr][19:0]) + position];
      if (dec_restart !== restart_due)
        fail($sformatf("dec_restart is %b on decoder beat %0d, and only the first beat after power-on has it",
                       dec_restart, beats_checked));
      restart_due = 1'b0;
      if (expected[127:0] !== dec_data)
        fail($sformatf("frame index %0d beat %0d differs from the model\n  expected %h\n  seen     %h",
                       frame_ptr, position, expected[127:0], dec_data));
      beats_checked++;
      position++;
      if (position == int'(frame_mem[frame_ptr][35:20])) begin
        position = 0;
        next_frame();
      end
    end
  end

  task automatic next_frame();
    frame_ptr++;
    while (frame_ptr < frame_count && frame_mem[frame_ptr][35:20] == 0)
      frame_ptr++;
  endtask

  // WATCHDOG
  realtime deadline = 1.0e18;
  initial
    forever begin
      #(1.0e6);
      if ($realtime > deadline)
        fail($sformatf("frame index %0d not received within 100 us of its last beat", frame_ptr));
    end

  // DECODER READY
  initial begin
    forever begin
      @(posedge dec_clk);
      #(DRIVE_DEC);
      dec_ready = ($random(seed_state) & 7) != 0;
    end
  end

  // SWITCHES
  int to_a = 0;
  int to_b = 0;

  task automatic switch_to(input bit selected);
    if (selected) begin
      step_b = random_ps(PERIOD_B);
      wait (step_b == 0.0);
    end else begin
      step_a = random_ps(PERIOD_A);
      wait (step_a == 0.0);
    end
    #(random_ps(2.0 * PERIOD_B));
    switching = 1'b1;
    move_time = $realtime;
    clk_sel = selected;
    if (selected)
      to_b++;
    else
      to_a++;
  endtask

  // VERDICT
  // The mux output is held to half a clk_a period. At both probes a phase around a clk_sel
  // move must be no shorter than in steady running, which tells a switching fault from the duty
  // cycle of the clock path.
  string misses;

  task automatic note_miss(input string where, input realtime steady, input realtime moving, input bit limited);
    if (moving < steady - TOLERANCE)
      misses = {misses, $sformatf(" %s %0.3f ps around a clk_sel move against %0.3f ps in steady running",
                                  where, moving, steady)};
    else if (limited && steady < SHORTEST_PULSE - TOLERANCE)
      misses = {misses, $sformatf(" %s %0.3f ps in steady running, under the %0.3f ps limit",
                                  where, steady, SHORTEST_PULSE)};
  endtask

  // SEQUENCE
  // After power-on the bench waits for the mux output to run, whatever the number of select
  // clock edges that its reset release takes.
  initial begin
    bit page_sent [0:FRAMES_MAX-1];
    wait (loaded);

    #(RESET_LOW + random_ps(1000.0));
    judging = 1'b1;
    clk_rst_n = 1'b1;
    fork
      repeat (START_EDGES) @(posedge merge_clock);
      begin
        #(RESET_LOW);
        fail("the mux output does not run after clk_rst_n is released");
      end
    join_any
    disable fork;
    expect_running("power-on");

    if (frames > 0) begin
      dec_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      #(30000.0);
      core_rst_n = 1'b1;
      run_ops(1'b1);
      for (int f = 0; f < frame_count; f++)
        page_sent[f] = 1'b0;
      if (frame_mem[0][35:20] == 0)
        next_frame();
    end

    // Frames are spread evenly over the switches when there are fewer of them
    for (int i = 0; i < 2 * switches; i++) begin
      int f;
      switch_to(i % 2 == 0);
      expect_running($sformatf("switch %0d to %s", i % 2 == 0 ? to_b : to_a, clk_sel ? "clk_b" : "clk_a"));
      f = (i + 1) * frames / (2 * switches) - 1;
      if (f >= 0 && i * frames / (2 * switches) != f + 1) begin
        @(posedge core_source);
        #(DRIVE_CORE);
        if (!page_sent[f])
          send_page(f);
        send_frame(f);
        deadline = $realtime + 100.0e6;
        wait (frame_ptr > f);
        deadline = 1.0e18;
        if (f + 1 < frame_count && ($random(seed_state) & 1)) begin
          @(posedge core_source);
          #(DRIVE_CORE);
          send_page(f + 1);
          page_sent[f + 1] = 1'b1;
        end
      end
      if ((i + 1) % 50 == 0)
        $display("progress: %0d switches at %0.1f ns", i + 1, $realtime / 1000.0);
    end

    if (frames > 0) begin
      #(20000.0);
      run_ops(1'b0);
    end
    $display("switches: %0d to clk_b and %0d to clk_a, %0d of them followed by a frame", to_b, to_a, frames);
    $display("frames: %0d decoder beats checked against the model", beats_checked);
    $display("clock cycles judged: %0d at the mux output, %0d at the leaf", merge_cycles, leaf_cycles);
    $display("shortest at the mux output: high %0.3f ps, low %0.3f ps (limit %0.3f ps)",
             merge_high[0] < merge_high[1] ? merge_high[0] : merge_high[1],
             merge_low[0] < merge_low[1] ? merge_low[0] : merge_low[1], SHORTEST_PULSE);
    $display("shortest at the leaf: high %0.3f ps, low %0.3f ps",
             leaf_high[0] < leaf_high[1] ? leaf_high[0] : leaf_high[1],
             leaf_low[0] < leaf_low[1] ? leaf_low[0] : leaf_low[1]);
    $display("steady phases, mux output high %0.3f low %0.3f, leaf high %0.3f low %0.3f ps",
             merge_high[0], merge_low[0], leaf_high[0], leaf_low[0]);
    $display("phases around a clk_sel move, mux output high %0.3f low %0.3f, leaf high %0.3f low %0.3f ps",
             merge_high[1], merge_low[1], leaf_high[1], leaf_low[1]);
    misses = "";
    note_miss("mux output high", merge_high[0], merge_high[1], 1'b1);
    note_miss("mux output low", merge_low[0], merge_low[1], 1'b1);
    note_miss("leaf high", leaf_high[0], leaf_high[1], 1'b0);
    note_miss("leaf low", leaf_low[0], leaf_low[1], 1'b0);
    if (misses != "")
      fail($sformatf("short phases:%s", misses));
    if (!failed)
      $display("SWITCH PASS");
    $finish;
  end

endmodule
