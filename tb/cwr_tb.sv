`timescale 1ns / 1ps

module cwr_tb;

  // CASE LIMITS
  localparam int REG_OPS_MAX = 1024;
  localparam int MAP_BEATS_MAX = 2048;
  localparam int EQ_BEATS_MAX = 8192;
  localparam int EXP_BEATS_MAX = 32768;
  localparam int FRAMES_MAX = 256;
  localparam int NO_FRAME = 32'hFFFF;

  // PARAMETER WORDS
  localparam int P_REG_OPS = 0;
  localparam int P_MAP_BEATS = 1;
  localparam int P_EQ_BEATS = 2;
  localparam int P_EXP_BEATS = 3;
  localparam int P_FRAMES = 4;
  localparam int P_CLK_SEL = 5;
  localparam int P_READY_MODE = 6;
  localparam int P_READY_PERCENT = 7;
  localparam int P_SCENARIO = 8;
  localparam int P_VARIANTS = 9;
  localparam int P_WATCHDOG_US = 10;
  localparam int P_ITERATIONS = 11;
  localparam int P_STALL_CYCLES = 12;
  localparam int P_FIGURES = 13;
  localparam int P_CUT_TRIALS = 15;
  localparam int P_CUT_WORD = 16;
  localparam int P_CUT_BAD_LO = 17;
  localparam int P_CUT_BAD_HI = 18;
  localparam int P_CUT_GOOD_LO = 19;
  localparam int P_CUT_GOOD_HI = 20;
  localparam int P_CUT_RELEASE_PS = 21;
  localparam int P_CUT_STEP_PS = 22;
  localparam int P_STATUS_TRIALS = 23;
  localparam int P_STATUS_STEP_PS = 24;
  localparam int P_STATUS_FRAME = 25;
  localparam int P_STATUS_TOKEN = 26;
  localparam int PARAM_WORDS = 32;

  // REGISTER OPERATIONS
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT_PAGES = 3;
  localparam int OP_WAIT_FRAMES = 4;
  localparam int OP_WAIT_NS = 5;
  localparam int OP_WAIT_END = 6;
  localparam int OP_READ_FRAMES = 7;
  localparam int OP_SELECT = 8;
  localparam int FLAG_REPLAY = 1;
  localparam int FLAG_SWITCH = 2;

  localparam int WAIT_NONE = 0;
  localparam int WAIT_OPS = 1;
  localparam int WAIT_OUT = 2;
  localparam int WAIT_TOKEN = 3;
  localparam int WAIT_OPS_GAP = 4;    // register operations done, then the gap

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  localparam int SCENARIO_NONE = 0;
  localparam int SCENARIO_CORE = 1;
  localparam int SCENARIO_DEC = 2;
  localparam int SCENARIO_REG = 3;
  localparam int SCENARIO_RANDOM = 4;
  localparam int SCENARIO_SWEEP = 5;

  localparam int VARIANTS_FRESH = 1;
  localparam int VARIANTS_SWITCH = 2;

  localparam int FIGURE_LATENCY = 1;
  localparam int FIGURE_DRAIN = 2;
  localparam int FIGURE_BOUND = 4;

  localparam int LATENCY_MAX = 16;                // core cycles, last equalizer beat to first cell beat
  localparam logic [31:0] CORE_STICKY = 32'h0F;   // STATUS bits kept in the core
  localparam logic [31:0] PROFILE_LOST = 32'h200;

  // REGISTER ADDRESSES
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] CWSIZE = 6'h01;
  localparam logic [5:0] PILOT0 = 6'h02;
  localparam logic [5:0] PROF_ADDR = 6'h0A;
  localparam logic [5:0] PROF_LO = 6'h0B;
  localparam logic [5:0] PROF_HI = 6'h0C;
  localparam logic [5:0] STATUS = 6'h10;
  localparam logic [5:0] FRAMES = 6'h11;
  localparam logic [5:0] ID = 6'h3F;

  localparam real DRIVE = 0.1;              // inputs change this long after their clock edge
  localparam int RESET_MIN_PS = 40000;
  localparam int FIFO_DEPTH = 64;

  // CLOCKS
  // Every half period and phase is an even number of picoseconds and every reset edge falls on
  // an odd one, so a reset never changes on a clock edge and the bench knows which edge saw it.
  // The plusargs are read in the declarations, which run before any initial block.
  int seed = seed_value();
  bit trace = $test$plusargs("trace");
  int half_a_ps = half_a_value();
  int half_b_ps = 666;
  int half_dec_ps = 500;
  int half_reg_ps = 5000;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic dec_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;               // held low outside test

  function automatic int seed_value();
    int value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  // The flow appends +period_ns for the first clock, clk_a.
  function automatic int half_a_value();
    real period;
    if ($value$plusargs("period_ns=%f", period))
      return 2 * int'(period * 250.0);
    return 444;
  endfunction

  initial
    void'($urandom(seed));

  initial begin
    #(0.002 * (1 + seed % 97));
    forever #(half_a_ps / 1000.0) clk_a = ~clk_a;
  end

  initial begin
    #(0.002 * (1 + (seed * 7) % 151));
    forever #(half_b_ps / 1000.0) clk_b = ~clk_b;
  end

  initial begin
    #(0.002 * (1 + (seed * 13) % 211));
    forever #(half_dec_ps / 1000.0) dec_clk = ~dec_clk;
  end

  initial begin
    #(0.002 * (1 + (seed * 29) % 1999));
    forever #(half_reg_ps / 1000.0) reg_clk = ~reg_clk;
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

  logic eq_valid = 1'b0;
  logic eq_ready;
  logic [255:0] eq_data = '0;
  logic eq_sos = 1'b0;
  logic eq_eos = 1'b0;
  logic eq_sof = 1'b0;
  logic [3:0] eq_frame = '0;

  logic map_valid = 1'b0;
  logic map_ready;
  logic [63:0] map_data = '0;
  logic map_first = 1'b0;
  logic map_last = 1'b0;

  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [127:0] dec_data;
  logic dec_restart;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  wire core_clock = clk_sel ? clk_b : clk_a;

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

  // CASE DATA
  string test_name = "workload";
  string case_dir;
  logic [31:0] params [0:PARAM_WORDS-1];
  logic [127:0] reg_ops [0:REG_OPS_MAX-1];
  logic [127:0] map_mem [0:MAP_BEATS_MAX-1];
  logic [319:0] eq_mem [0:EQ_BEATS_MAX-1];
  logic [131:0] exp_mem [0:EXP_BEATS_MAX-1];
  logic [127:0] frame_mem [0:FRAMES_MAX-1];
  int reg_op_count;
  int map_count;
  int eq_count;
  int frame_count;
  int scenario;
  int variant_policy;
  bit loaded = 1'b0;

  int replay_index [$];
  logic [31:0] configured_ctrl = 32'h80;
  real core_period;

  // FRAME BOOKKEEPING
  int page_tag [0:FRAMES_MAX-1];
  int sof_tag [0:FRAMES_MAX-1];
  bit last_taken [0:FRAMES_MAX-1];
  realtime last_time [0:FRAMES_MAX-1];
  bit idle_at_last [0:FRAMES_MAX-1];
  bit mode_at_last [0:FRAMES_MAX-1];                 // clk_sel when the last beat was taken
  int beats_taken [0:FRAMES_MAX-1];
  bit latency_measured [0:FRAMES_MAX-1];
  realtime page_done_time [0:FRAMES_MAX-1];
  realtime page_reset_gap [0:FRAMES_MAX-1];          // page taken this long after a register reset
  realtime first_appear [0:FRAMES_MAX-1];

  // SHARED STATE
  int epoch = 1;                       // counts core resets, power-on included
  int decoder_epoch = 1;               // the last core reset that has reached the decoder side
  realtime decoder_epoch_fall = 0.0;
  int pages_done = 0;
  int ops_done = 0;
  int tokens = 0;
  bit sequencer_done = 1'b0;
  bit scenario_done = 1'b0;
  bit reg_lock = 1'b0;
  bit dec_hold = 1'b0;
  bit enable_off_armed = 1'b1;
  realtime enable_off_from = 0.0;
  realtime core_fall_time = 0.0;
  realtime dec_fall_time = 0.0;
  realtime flush_start = 0.0;
  realtime last_progress = 0.0;
  realtime switch_request = 1.0e12;
  realtime switch_ack = 1.0e12;
  int reg_epoch = 0;
  int resets_applied = 0;
  int first_cycle_eq = 0;
  int first_cycle_map = 0;
  int first_cycle_checks = 0;
  bit fork_ended;

  // CHECKER STATE
  int frame_ptr = 0;
  int variant = 0;
  int position = 0;
  bit restart_due = 1'b1;
  bit restart_core = 1'b1;
  bit switched = 1'b0;
  int latency_max = -1;
  int latency_count = 0;
  int drain_cycles = -1;
  longint beats_checked = 0;

  // FAILURE
  // Only the first failure is printed, and its process stops there, so the log ends on it.
  bit failed = 1'b0;
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $finish;
    end
    wait (1'b0);
  endtask

  function automatic string label(input bit on, input string text);
    return on ? text : "";
  endfunction

  function automatic string register_name(input logic [5:0] address);
    case (address)
      CTRL: return "CTRL";
      CWSIZE: return "CWSIZE";
      PROF_ADDR: return "PROF_ADDR";
      PROF_LO: return "PROF_LO";
      PROF_HI: return "PROF_HI";
      STATUS: return "STATUS";
      FRAMES: return "FRAMES";
      ID: return "ID";
      default: begin
        if (address >= PILOT0 && address < PILOT0 + 8)
          return $sformatf("PILOT%0d", address - PILOT0);
        return $sformatf("register 0x%02h", address);
      end
    endcase
  endfunction

  // FRAME TABLE FIELDS
  function automatic int frame_start(input int f, input int v);
    return v != 0 ? int'(frame_mem[f][55:36]) : int'(frame_mem[f][19:0]);
  endfunction

  function automatic int frame_length(input int f, input int v);
    return v != 0 ? int'(frame_mem[f][71:56]) : int'(frame_mem[f][35:20]);
  endfunction

  function automatic bit frame_dropped(input int f);
    return frame_mem[f][76];
  endfunction

  function automatic int frame_number(input int f);
    return int'(frame_mem[f][75:72]);
  endfunction

  function automatic bit frame_idle_due(input int f);
    return frame_mem[f][78];
  endfunction

  function automatic int frame_symbols(input int f);
    return int'(exp_mem[frame_start(f, 0)][65:62]);
  endfunction

  function automatic bit frame_empty(input int f);
    return frame_dropped(f) || frame_length(f, 0) == 0;
  endfunction

  // Rounded explicitly: a cast could land one picosecond low on an even edge time.
  function automatic longint now_ps();
    return $rtoi($realtime * 1000.0 + 0.5);
  endfunction

  function automatic int cycles_of(input realtime span);
    return int'($ceil(span / core_period - 1.0e-6));
  endfunction

  // LOAD
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/", test_name, "/"};

    // A case leaves out the last parameter words while they are 0
    for (int i = 0; i < PARAM_WORDS; i++)
      params[i] = '0;
    $readmemh({case_dir, "params.hex"}, params);
    reg_op_count = params[P_REG_OPS];
    map_count = params[P_MAP_BEATS];
    eq_count = params[P_EQ_BEATS];
    frame_count = params[P_FRAMES];
    if (reg_op_count > REG_OPS_MAX || map_count > MAP_BEATS_MAX || eq_count > EQ_BEATS_MAX
        || params[P_EXP_BEATS] > EXP_BEATS_MAX || frame_count > FRAMES_MAX)
      fail($sformatf("case %s is larger than the bench's limits", test_name));
    $readmemh({case_dir, "regs.hex"}, reg_ops, 0, reg_op_count - 1);
    if (map_count > 0)
      $readmemh({case_dir, "map.hex"}, map_mem, 0, map_count - 1);
    if (eq_count > 0)
      $readmemh({case_dir, "eq.hex"}, eq_mem, 0, eq_count - 1);
    if (params[P_EXP_BEATS] > 0)
      $readmemh({case_dir, "exp.hex"}, exp_mem, 0, params[P_EXP_BEATS] - 1);
    $readmemh({case_dir, "frames.hex"}, frame_mem, 0, frame_count - 1);

    scenario = params[P_SCENARIO];
    variant_policy = params[P_VARIANTS];
    clk_sel = params[P_CLK_SEL][0];
    core_period = 2.0 * (clk_sel ? half_b_ps : half_a_ps) / 1000.0;
    for (int f = 0; f < FRAMES_MAX; f++) begin
      page_tag[f] = -2;
      sof_tag[f] = -3;
      last_taken[f] = 1'b0;
      idle_at_last[f] = 1'b0;
      mode_at_last[f] = 1'b0;
      beats_taken[f] = 0;
      latency_measured[f] = 1'b0;
      page_done_time[f] = 0.0;
      page_reset_gap[f] = -1.0;
    end
    for (int i = 0; i < reg_op_count; i++)
      if (reg_ops[i][127:120] == 8'(OP_WRITE) && (reg_ops[i][112 +: 8] & 8'(FLAG_REPLAY)) != 0) begin
        replay_index.push_back(i);
        if (reg_ops[i][101:96] == CTRL)
          configured_ctrl = reg_ops[i][95:64] & 32'hF1;
      end
    while (frame_ptr < frame_count && frame_empty(frame_ptr))
      frame_ptr++;
    $display("case %s: %0d frames, %0d equalizer beats, %0d map beats, %0d expected beats, mode %s",
             test_name, frame_count, eq_count, map_count, params[P_EXP_BEATS], clk_sel ? "B" : "A");
    loaded = 1'b1;
  end

  // POWER-ON RESETS
  // The mux reset comes first, and the core reset follows it by more than the 40 ns minimum.
  // The core clock starts on the fifth or sixth edge of its source after clk_rst_n rises, so
  // the core's own reset acts from then on, and core outputs are judged from a few cycles later.
  realtime judge_core_from = 1.0e12;
  initial begin
    #50.001;
    clk_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (loaded);
    core_fall_time = $realtime + 3.0 * core_period;
    judge_core_from = $realtime + 8.0 * core_period;
    #50.0;
    core_rst_n = 1'b1;
  end

  always @(negedge core_rst_n) begin
    epoch++;
    core_fall_time = $realtime;
    if (restart_due == 1'b0)
      flush_start = $realtime;
  end

  always @(negedge dec_rst_n) begin
    dec_fall_time = $realtime;
    if (restart_due == 1'b0)
      flush_start = $realtime;
  end

  realtime reg_fall_time = -1.0;
  realtime enable_rewrite_time = 1.0e12;
  // The core takes the register reset values like a configuration write, which crosses clocks,
  // so readies are judged against CTRL.enable only from 150 ns after the reset edge. A reset that
  // cuts a profile write is not judged, because that copy then waits for the write, which waits
  // for the plan pass in progress.
  bit profile_cut = 1'b0;
  always @(negedge reg_rst_n) begin
    reg_epoch++;
    reg_fall_time = $realtime;
    enable_rewrite_time = 1.0e12;
    enable_off_from = $realtime + 150.0;
    enable_off_armed = !profile_cut;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(params[P_WATCHDOG_US] * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0d us (checker at frame index %0d, beat %0d)",
                   params[P_WATCHDOG_US], frame_ptr, position));
  end

  initial begin
    wait (loaded);
    forever begin
      #1000.0;
      if ($realtime - last_progress > 30000.0)
        fail($sformatf("watchdog: no transfer on any port for 30 us (checker at frame index %0d, beat %0d)",
                       frame_ptr, position));
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ended);
    int cycles;
    int start_epoch;
    start_epoch = reg_epoch;
    ended = 1'b0;
    rdata = '0;
    if (write && address == CTRL && data[0]) begin
      enable_off_armed = 1'b0;
      if (reg_fall_time >= 0.0 && enable_rewrite_time > $realtime)
        enable_rewrite_time = $realtime;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_epoch != start_epoch || !reg_rst_n) begin
        ended = 1'b1;
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      cycles++;
      if (cycles > 3000)
        fail($sformatf("register port: %s of %s not acknowledged within 3000 reg_clk cycles",
                       write ? "write" : "read", register_name(address)));
    end
    last_progress = $realtime;
    if (trace)
      $display("%0.3f ns: register %s %s 0x%08h%s", $realtime, write ? "write" : "read", register_name(address),
               write ? data : rdata, label(ended, " ended by a reset"));
    #DRIVE;
    reg_req = 1'b0;
    if (ended)
      return;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_epoch != start_epoch || !reg_rst_n || !reg_ack)
        break;
      cycles++;
      if (cycles > 100)
        fail($sformatf("register port: reg_ack stays high more than 100 cycles after reg_req fell (%s)",
                       register_name(address)));
    end
    #DRIVE;
  endtask

  task automatic lock_port();
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #DRIVE;
  endtask

  task automatic unlock_port();
    reg_lock = 1'b0;
  endtask

  task automatic reg_write_locked(input logic [5:0] address, input logic [31:0] data, output bit ended);
    logic [31:0] rdata;
    reg_access(1'b1, address, data, rdata, ended);
  endtask

  task automatic reg_check_locked(input logic [5:0] address, input logic [31:0] expect_value,
                                  input logic [31:0] mask, input string rule);
    logic [31:0] rdata;
    bit ended;
    reg_access(1'b0, address, 32'h0, rdata, ended);
    if (ended)
      return;
    if ((rdata & mask) != (expect_value & mask))
      fail($sformatf("register port: %s read 0x%08h, expected 0x%08h under mask 0x%08h (%s)",
                     register_name(address), rdata, expect_value, mask, rule));
  endtask

  function automatic logic [31:0] configured(input logic [5:0] address);
    logic [31:0] value = '0;
    foreach (replay_index[i])
      if (reg_ops[replay_index[i]][101:96] == address)
        value = reg_ops[replay_index[i]][95:64];
    return value;
  endfunction

  // Registers whose configured value is their reset value of 0 need no write.
  task automatic replay_configuration();
    bit ended;
    foreach (replay_index[i]) begin
      if (reg_ops[replay_index[i]][95:64] == 0)
        continue;
      reg_write_locked(reg_ops[replay_index[i]][101:96], reg_ops[replay_index[i]][95:64], ended);
      if (ended)
        return;
    end
  endtask

  function automatic int frames_since_core_reset();
    int count = 0;
    for (int f = 0; f < frame_count; f++)
      if (!frame_dropped(f) && page_tag[f] == epoch && sof_tag[f] == epoch)
        count++;
    return count;
  endfunction

  // Traffic is paused while clk_sel moves, and nothing is offered until the mux has changed legs.
  task automatic select_clock(input bit value);
    wait (!eq_valid && !map_valid);
    to_odd_picosecond();
    clk_sel = value;
    core_period = 2.0 * (clk_sel ? half_b_ps : half_a_ps) / 1000.0;
    $display("%0.3f ns: clk_sel moved to %0d (mode %s)", $realtime, value, value ? "B" : "A");
    repeat (100) begin
      #1.0;
      if (eq_valid || map_valid)
        fail("a beat was offered within 100 ns of a clk_sel move; the case must hold its traffic until the mux has changed legs");
    end
  endtask

  // REGISTER SEQUENCER
  initial begin
    logic [127:0] op;
    logic [31:0] rdata;
    bit ended;
    wait (loaded);
    wait (core_rst_n && reg_rst_n);
    for (int i = 0; i < reg_op_count; i++) begin
      op = reg_ops[i];
      case (int'(op[127:120]))
        OP_END: break;
        OP_WRITE: begin
          do begin
            lock_port();
            if ((op[112 +: 8] & 8'(FLAG_SWITCH)) != 0)
              switch_request = $realtime;
            reg_write_locked(op[101:96], op[95:64], ended);
            if ((op[112 +: 8] & 8'(FLAG_SWITCH)) != 0 && !ended)
              switch_ack = $realtime;
            unlock_port();
          end while (ended);
        end
        OP_READ: begin
          lock_port();
          reg_check_locked(op[101:96], op[31:0], op[63:32], $sformatf("register operation %0d", i));
          unlock_port();
        end
        OP_READ_FRAMES: begin
          lock_port();
          reg_check_locked(FRAMES, frames_since_core_reset(), op[63:32],
                           "FRAMES counts the frames drained since the core reset");
          unlock_port();
        end
        OP_WAIT_PAGES: wait (pages_done >= int'(op[95:64]));
        OP_WAIT_FRAMES: wait (frame_ptr >= int'(op[95:64]));
        OP_WAIT_NS: #(op[95:64] * 1.0);
        OP_WAIT_END: wait (frame_ptr >= frame_count && scenario_done);
        OP_SELECT: select_clock(op[64]);
        default: fail($sformatf("register operation %0d has an unknown code", i));
      endcase
      ops_done = i + 1;
    end
    ops_done = reg_op_count;
    sequencer_done = 1'b1;
  end

  // BEAT WAITS
  function automatic bit wait_met(input int kind, input int value);
    case (kind)
      WAIT_OPS, WAIT_OPS_GAP: return ops_done >= value;
      WAIT_OUT: return frame_ptr >= value;
      WAIT_TOKEN: return tokens >= value;
      default: return 1'b1;
    endcase
  endfunction

  function automatic int beat_tag();
    return core_rst_n ? epoch : -1;
  endfunction

  // MAP DRIVER
  initial begin
    logic [127:0] record;
    int page_frame;
    wait (loaded);
    page_frame = NO_FRAME;
    @(posedge core_clock);
    #DRIVE;
    for (int i = 0; i < map_count; i++) begin
      record = map_mem[i];
      if (record[127:112] != 0) begin
        map_valid = 1'b0;
        repeat (int'(record[127:112])) begin
          @(posedge core_clock);
          #DRIVE;
        end
      end
      while (!wait_met(int'(record[79:72]), int'(record[111:96]))) begin
        map_valid = 1'b0;
        @(posedge core_clock);
        #DRIVE;
      end
      map_data = record[63:0];
      map_first = record[64];
      map_last = record[65];
      map_valid = 1'b1;
      forever begin
        @(posedge core_clock);
        if (map_ready)
          break;
        #DRIVE;
      end
      last_progress = $realtime;
      if (record[64]) begin
        page_frame = int'(record[95:80]);
        if (page_frame != NO_FRAME)
          page_tag[page_frame] = beat_tag();
      end
      if (trace && (record[64] || record[65]))
        $display("%0.3f ns: map %s beat taken (page of frame index %0d)", $realtime,
                 record[64] ? "header" : "last", page_frame);
      if (record[65]) begin
        pages_done++;
        if (page_frame != NO_FRAME && page_frame < FRAMES_MAX) begin
          page_done_time[page_frame] = $realtime;
          page_reset_gap[page_frame] = reg_fall_time >= 0.0 && enable_rewrite_time > $realtime
                                       ? $realtime - reg_fall_time : -1.0;
        end
      end
      #DRIVE;
    end
    map_valid = 1'b0;
  end

  // EQUALIZER DRIVER
  int eq_waiting_token = 0;
  initial begin
    logic [319:0] record;
    int frame;
    int previous;
    wait (loaded);
    previous = NO_FRAME;
    @(posedge core_clock);
    #DRIVE;
    for (int i = 0; i < eq_count; i++) begin
      record = eq_mem[i];
      frame = int'(record[279:264]);
      if (record[295:280] != 0 && record[303:296] != 8'(WAIT_OPS_GAP)) begin
        eq_valid = 1'b0;
        repeat (int'(record[295:280])) begin
          @(posedge core_clock);
          #DRIVE;
        end
      end
      while (!wait_met(int'(record[303:296]), int'(record[319:304]))) begin
        if (record[303:296] == 8'(WAIT_TOKEN))
          eq_waiting_token = int'(record[319:304]);
        eq_valid = 1'b0;
        @(posedge core_clock);
        #DRIVE;
      end
      if (record[303:296] == 8'(WAIT_OPS_GAP)) begin
        eq_valid = 1'b0;
        repeat (int'(record[295:280])) begin
          @(posedge core_clock);
          #DRIVE;
        end
      end
      eq_data = record[255:0];
      eq_sos = record[256];
      eq_eos = record[257];
      eq_sof = record[258];
      eq_frame = record[262:259];
      eq_valid = 1'b1;
      forever begin
        @(posedge core_clock);
        if (eq_ready)
          break;
        #DRIVE;
      end
      last_progress = $realtime;
      if (frame != NO_FRAME)
        beats_taken[frame]++;
      if (frame != NO_FRAME && frame != previous) begin
        sof_tag[frame] = beat_tag();
        if (trace)
          $display("%0.3f ns: first equalizer beat of frame index %0d taken", $realtime, frame);
      end
      if (record[263]) begin
        last_taken[frame] = 1'b1;
        last_time[frame] = $realtime;
        idle_at_last[frame] = frame_ptr == frame && position == 0;
        mode_at_last[frame] = clk_sel;
      end
      previous = frame;
      #DRIVE;
    end
    eq_valid = 1'b0;
  end

  // DECODER READY
  initial begin
    static int stall = 0;
    bit ready;
    wait (loaded);
    forever begin
      @(posedge dec_clk);
      #DRIVE;
      case (int'(params[P_READY_MODE]))
        READY_RANDOM: ready = $urandom_range(99) < params[P_READY_PERCENT];
        READY_STALLS: begin
          if (stall == 0 && $urandom_range(2999) == 0)
            stall = params[P_STALL_CYCLES];
          if (stall > 0)
            stall--;
          ready = stall == 0 && $urandom_range(99) < params[P_READY_PERCENT];
        end
        default: ready = 1'b1;
      endcase
      dec_ready = ready && !dec_hold;
    end
  end

  // CORE PORT RULES
  // A two-flop synchronizer puts the core in reset from the second edge after core_rst_n is seen
  // low, and takes it out no earlier than the second edge after it is seen high.
  bit core_seen [0:1] = '{1'b0, 1'b0};
  logic eq_ready_before = 1'b0;
  logic map_ready_before = 1'b0;
  bit map_entry_before = 1'b0;
  always @(posedge core_clock) begin
    if (loaded && $realtime >= judge_core_from) begin
      if (!core_seen[1]) begin
        if (eq_ready)
          fail("equalizer port: eq_ready high while the core is in reset");
        if (map_ready)
          fail("map port: map_ready high while the core is in reset");
      end
      if (map_entry_before && map_ready)
        fail("map port: map_ready high in the cycle after an entry beat");
      if (enable_off_armed && $realtime >= enable_off_from) begin
        if (eq_ready)
          fail("equalizer port: eq_ready high while CTRL.enable is 0");
        if (map_ready)
          fail("map port: map_ready high while CTRL.enable is 0");
      end
    end
    if (trace && (eq_ready != eq_ready_before || map_ready != map_ready_before))
      $display("%0.3f ns: eq_ready %b map_ready %b", $realtime, eq_ready, map_ready);
    eq_ready_before = eq_ready;
    map_ready_before = map_ready;
    map_entry_before = map_valid && map_ready && !map_first;
    core_seen[1] = core_seen[0];
    core_seen[0] = core_rst_n;
  end

  // REGISTER PORT RULES
  bit reg_seen [0:1] = '{1'b0, 1'b0};
  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;
  int reg_edges = 0;
  always @(posedge reg_clk) begin
    if (reg_edges < 3)
      reg_edges++;
    else begin
      if (!reg_ack && reg_rdata != 0)
        fail($sformatf("register port: reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
      if (!reg_seen[1] && reg_ack)
        fail("register port: reg_ack high while the register port is in reset");
      if (reg_ack && !reg_ack_before && !reg_req_before)
        fail("register port: reg_ack rose without a request");
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    reg_seen[1] = reg_seen[0];
    reg_seen[0] = reg_rst_n;
  end

  // DECODER PORT RULES
  bit dec_seen [0:1] = '{1'b0, 1'b0};
  bit valid_before = 1'b0;
  bit taken_before = 1'b0;
  logic [127:0] data_before;
  logic restart_before;
  realtime edge_before = 0.0;
  realtime appear = 0.0;
  realtime reset_activity = 0.0;
  int dec_edges = 0;
  always @(posedge dec_clk) begin
    bit in_reset;
    bit core_reached;
    if (dec_edges < 3)
      dec_edges++;
    if (!core_rst_n || !dec_rst_n || !dec_seen[0] || !dec_seen[1])
      reset_activity = $realtime;
    core_reached = !core_rst_n && $realtime - core_fall_time >= 3.0 * core_period + 4.0;
    in_reset = !dec_seen[1] || core_reached;
    if (!dec_seen[1])
      restart_due = 1'b1;
    if (core_reached) begin
      restart_due = 1'b1;
      restart_core = 1'b1;
      decoder_epoch = epoch;
      decoder_epoch_fall = core_fall_time;
    end
    if (loaded && dec_edges >= 3) begin
      if (in_reset && dec_valid) begin
        string what;
        what = core_reached ? "the core" : "the decoder port";
        fail($sformatf("decoder port: dec_valid high while %s is in reset", what));
      end
      if (valid_before && !taken_before && $realtime - reset_activity > 4.0 * core_period + 5.0) begin
        if (!dec_valid)
          fail("decoder port: dec_valid fell before the beat was taken");
        else if (dec_data != data_before || dec_restart != restart_before)
          fail($sformatf("decoder port: dec_data changed before the beat was taken (was %h, now %h)",
                         data_before, dec_data));
      end
      if (dec_valid && !(valid_before && !taken_before))
        appear = edge_before;
      if (dec_valid && dec_ready) begin
        last_progress = $realtime;
        check_beat(dec_data, dec_restart, appear);
      end
    end
    valid_before = dec_valid;
    taken_before = dec_valid && dec_ready;
    data_before = dec_data;
    restart_before = dec_restart;
    edge_before = $realtime;
    dec_seen[1] = dec_seen[0];
    dec_seen[0] = dec_rst_n;
  end

  // OUTPUT CHECKER
  function automatic string descriptor_difference(input logic [127:0] expected, input logic [127:0] seen);
    string text = "";
    if (expected[7:0] != seen[7:0])
      text = {text, $sformatf(" block %0d/%0d (minislot order and skip rule)", expected[7:0], seen[7:0])};
    if (expected[13:8] != seen[13:8])
      text = {text, $sformatf(" grant %0d/%0d", expected[13:8], seen[13:8])};
    if (expected[17:14] != seen[17:14])
      text = {text, $sformatf(" profile %0d/%0d", expected[17:14], seen[17:14])};
    if (expected[21:18] != seen[21:18])
      text = {text, $sformatf(" bpc %0d/%0d (profile table code)", expected[21:18], seen[21:18])};
    if (expected[28:22] != seen[28:22])
      text = {text, $sformatf(" cells %0d/%0d (data cells after pilots and exclusions)",
                              expected[28:22], seen[28:22])};
    if (expected[31:29] != seen[31:29])
      text = {text, $sformatf(" first,last,end %b/%b (codeword rules)", expected[31:29], seen[31:29])};
    if (expected[41:32] != seen[41:32])
      text = {text, $sformatf(" end_bits %0d/%0d (codeword rules)", expected[41:32], seen[41:32])};
    if (expected[55:42] != seen[55:42])
      text = {text, $sformatf(" owed %0d/%0d (codeword rules)", expected[55:42], seen[55:42])};
    if (expected[57:56] != seen[57:56])
      text = {text, $sformatf(" size %0d/%0d (CWSIZE of the page)", expected[57:56], seen[57:56])};
    if (expected[61:58] != seen[61:58])
      text = {text, $sformatf(" frame %0d/%0d (frame order)", expected[61:58], seen[61:58])};
    if (expected[65:62] != seen[65:62])
      text = {text, $sformatf(" k %0d/%0d (CTRL.k of the page)", expected[65:62], seen[65:62])};
    if (expected[127:66] != seen[127:66])
      text = {text, " reserved bits not 0"};
    return text;
  endfunction

  task automatic check_beat(input logic [127:0] data, input logic restart, input realtime shown);
    logic [131:0] expected;
    int index;
    beats_checked++;
    if (trace)
      $display("%0.3f ns: decoder beat %h%s (checker at frame index %0d beat %0d)", $realtime, data,
               label(restart, " restart"), frame_ptr, position);
    if (restart) begin
      if (!restart_due)
        fail("decoder port: dec_restart high on a beat that does not follow a reset of the core or the decoder port");
      if (restart_core)
        resync_core(data);
      else
        resync_decoder(data);
      restart_due = 1'b0;
      restart_core = 1'b0;
    end else if (restart_due) begin
      fail($sformatf("decoder port: the first beat after the output FIFO was flushed by a reset has dec_restart low (%h)",
                     data));
    end
    if (frame_ptr >= frame_count)
      fail($sformatf("decoder port: beat %h after the last expected frame", data));
    if (position == 0)
      start_frame(data, shown);

    index = frame_start(frame_ptr, variant) + position;
    expected = exp_mem[index];
    if (expected[127:0] != data) begin
      if (expected[128] && position == 0)
        fail($sformatf("decoder port: frame index %0d (frame %0d), beat %0d: descriptor differs from the model:%s%s\n  expected %h\n  seen     %h",
                       frame_ptr, frame_number(frame_ptr), position,
                       descriptor_difference(expected[127:0], data), page_note(frame_ptr), expected[127:0], data));
      else if (expected[128])
        fail($sformatf("decoder port: frame index %0d (frame %0d), beat %0d: descriptor differs from the model:%s (or a minislot has the wrong number of cell beats)\n  expected %h\n  seen     %h",
                       frame_ptr, frame_number(frame_ptr), position,
                       descriptor_difference(expected[127:0], data), expected[127:0], data));
      else
        fail($sformatf("decoder port: frame index %0d (frame %0d), beat %0d: cell beat differs from the model (compaction, de-interleaved order or zero padding)\n  expected %h\n  seen     %h",
                       frame_ptr, frame_number(frame_ptr), position, expected[127:0], data));
    end

    if (position == 1 && (params[P_FIGURES] & FIGURE_LATENCY) != 0 && scenario == SCENARIO_NONE
        && idle_at_last[frame_ptr]) begin
      int latency;
      latency = cycles_of(shown - last_time[frame_ptr]);
      $display("frame index %0d: first cell beat %0d core cycles after its last equalizer beat",
               frame_ptr, latency);
      latency_count++;
      latency_measured[frame_ptr] = 1'b1;
      if (latency > latency_max)
        latency_max = latency;
      if ((params[P_FIGURES] & FIGURE_BOUND) != 0 && latency > LATENCY_MAX)
        fail($sformatf("latency: frame index %0d (frame %0d, mode %s, K %0d, B %0d): the first cell beat is on dec_data %0.2f core cycles after the edge that took the frame's last equalizer beat, more than %0d",
                       frame_ptr, frame_number(frame_ptr), mode_at_last[frame_ptr] ? "B" : "A",
                       frame_symbols(frame_ptr), beats_taken[frame_ptr] / frame_symbols(frame_ptr),
                       (shown - last_time[frame_ptr]) / core_period, LATENCY_MAX));
    end

    position++;
    if (position == frame_length(frame_ptr, variant)) begin
      if (frame_mem[frame_ptr][77])
        drain_cycles = cycles_of(shown - first_appear[frame_ptr]);
      next_frame();
    end
  endtask

  function automatic string page_note(input int f);
    if (page_reset_gap[f] >= 0.0)
      return $sformatf("\n  its page completed %0.3f ns after a register port reset began and before CTRL.enable was written again, so it must carry the settings from before the reset (the reset values have enable 0)",
                       page_reset_gap[f]);
    return "";
  endfunction

  task automatic next_frame();
    frame_ptr++;
    position = 0;
    variant = 0;
    while (frame_ptr < frame_count && frame_empty(frame_ptr))
      frame_ptr++;
  endtask

  task automatic start_frame(input logic [127:0] data, input realtime shown);
    first_appear[frame_ptr] = shown;
    if (!last_taken[frame_ptr])
      fail($sformatf("decoder port: frame index %0d sends a descriptor before its last equalizer beat was taken",
                     frame_ptr));
    if (variant_policy == VARIANTS_SWITCH && frame_start(frame_ptr, 1) != frame_start(frame_ptr, 0)) begin
      bit is_new;
      is_new = exp_mem[frame_start(frame_ptr, 1)][127:0] == data;
      if (!is_new && exp_mem[frame_start(frame_ptr, 0)][127:0] != data)
        fail($sformatf("decoder port: frame index %0d starts with a descriptor that matches neither the old nor the new profile table:%s\n  old %h\n  new %h\n  seen %h",
                       frame_ptr, descriptor_difference(exp_mem[frame_start(frame_ptr, 0)][127:0], data),
                       exp_mem[frame_start(frame_ptr, 0)][127:0], exp_mem[frame_start(frame_ptr, 1)][127:0], data));
      if (!is_new && switched)
        fail($sformatf("decoder port: frame index %0d uses the old profile table after an earlier frame used the new one",
                       frame_ptr));
      if (!is_new && page_done_time[frame_ptr] > switch_ack)
        fail($sformatf("decoder port: frame index %0d uses the old profile table although its page completed after the write was acknowledged",
                       frame_ptr));
      if (is_new && shown < switch_request)
        fail($sformatf("decoder port: frame index %0d uses the new profile table before the write was requested",
                       frame_ptr));
      if (is_new)
        switched = 1'b1;
      variant = is_new ? 1 : 0;
      $display("frame index %0d planned with the %s profile table", frame_ptr, is_new ? "new" : "old");
    end
  endtask

  // A beat can leave in the first cycles of a later core reset, before that reset reaches the
  // decoder side, so frames are paired by the reset that the decoder side has seen.
  task automatic resync_core(input logic [127:0] data);
    int target;
    target = -1;
    for (int f = frame_ptr; f < frame_count; f++)
      if (!frame_empty(f) && page_tag[f] == decoder_epoch && sof_tag[f] == decoder_epoch) begin
        target = f;
        break;
      end
    if (target < 0)
      fail("decoder port: a beat after a core reset, but no frame has had both its page and its first beat taken since the reset");
    frame_ptr = target;
    position = 0;
    variant = variant_policy == VARIANTS_FRESH ? 1 : 0;
    if (dec_fall_time > decoder_epoch_fall) begin
      resync_decoder(data);
      return;
    end
    if (exp_mem[frame_start(frame_ptr, variant)][127:0] != data)
      fail($sformatf("decoder port: the first beat after a core reset is not the first descriptor of frame index %0d, the first frame paired after the reset (every context closed):%s\n  expected %h\n  seen     %h",
                     target, descriptor_difference(exp_mem[frame_start(frame_ptr, variant)][127:0], data),
                     exp_mem[frame_start(frame_ptr, variant)][127:0], data));
  endtask

  // The beats lost to a decoder port reset are those in the FIFO and those that the drain
  // wrote meanwhile, at most one a core cycle, so the search for the restart point is bounded.
  task automatic resync_decoder(input logic [127:0] data);
    int f;
    int p;
    int v;
    int skipped;
    int bound;
    f = frame_ptr;
    p = position;
    v = variant;
    skipped = 0;
    bound = FIFO_DEPTH + cycles_of($realtime - flush_start) + 8;
    while (f < frame_count && skipped <= bound) begin
      if (frame_empty(f)) begin
        f++;
        p = 0;
        v = 0;
        continue;
      end
      if (exp_mem[frame_start(f, v) + p][128] && exp_mem[frame_start(f, v) + p][127:0] == data) begin
        $display("decoder port reset: restart at frame index %0d beat %0d, %0d beats lost", f, p, skipped);
        frame_ptr = f;
        position = p;
        variant = v;
        return;
      end
      p++;
      skipped++;
      if (p == frame_length(f, v)) begin
        f++;
        p = 0;
        v = 0;
      end
    end
    fail($sformatf("decoder port: the first beat after a decoder port reset (%h) is not the descriptor of a minislot within %0d beats after the last one received (a beat repeated, stale or out of order)",
                   data, bound));
  endtask

  // SCENARIOS
  task automatic to_odd_picosecond();
    if (now_ps() % 2 == 0)
      #0.001;
  endtask

  task automatic pulse_resets(input bit core, input bit dec, input bit register, input int length_ps);
    to_odd_picosecond();
    if (core)
      core_rst_n = 1'b0;
    if (dec)
      dec_rst_n = 1'b0;
    if (register)
      reg_rst_n = 1'b0;
    resets_applied++;
    $display("%0.3f ns: reset %0d:%s%s%s for %0d ps", $realtime, resets_applied, label(core, " core"),
             label(dec, " decoder"), label(register, " register"), length_ps);
    #((length_ps & ~1) / 1000.0);
    core_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // The host offers a map beat, an equalizer beat and a register access in the first cycle after
  // the release, and rewrites the configuration after a register port reset.
  task automatic after_release(input bit register);
    dec_hold = 1'b0;
    fork
      begin
        @(posedge core_clock);
        first_cycle_checks++;
        if (eq_valid)
          first_cycle_eq++;
        if (map_valid)
          first_cycle_map++;
      end
    join_none
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #DRIVE;
    reg_check_locked(CTRL, register ? 32'h80 : configured_ctrl, 32'hFFFFFFFF,
                     register ? "reset value after a register port reset" : "the register domain keeps its configuration");
    if (register) begin
      reg_check_locked(CWSIZE, 32'h0, 32'hFFFFFFFF, "reset value after a register port reset");
      reg_check_locked(PILOT0 + 1, 32'h0, 32'hFFFFFFFF, "reset value after a register port reset");
      replay_configuration();
    end
    reg_lock = 1'b0;
  endtask

  task automatic wait_frames(input int count);
    wait (frame_ptr >= count || frame_ptr >= frame_count - 1);
    if (frame_ptr >= frame_count - 1)
      fail($sformatf("case %s has too few frames for its reset scenario", test_name));
  endtask

  task automatic wait_mid_frame();
    while (position == 0 || frame_ptr >= frame_count)
      @(posedge dec_clk);
  endtask

  task automatic scenario_core();
    int mark;
    for (int i = 0; i < params[P_ITERATIONS]; i++) begin
      mark = frame_ptr;
      wait_frames(mark + 2);
      if (i % 2 == 0) begin
        bit ended;
        wait_mid_frame();
        dec_hold = 1'b1;
        #40.0;
        to_odd_picosecond();
        core_rst_n = 1'b0;
        resets_applied++;
        $display("%0.3f ns: reset %0d: core for 400 ns with the FIFO part full", $realtime, resets_applied);
        #60.0;
        lock_port();
        reg_check_locked(STATUS, 32'h100, 32'hFFFFFFFF, "STATUS reads core_reset alone while the core is in reset");
        reg_check_locked(FRAMES, 32'h0, 32'hFFFFFFFF, "FRAMES reads 0 while the core is in reset");
        reg_write_locked(PROF_ADDR, 32'hF0, ended);
        reg_write_locked(PROF_LO, 32'h0, ended);
        reg_write_locked(PROF_HI, 32'h0, ended);
        reg_write_locked(PILOT0 + 7, 32'h5A5A5A5A, ended);
        reg_check_locked(PILOT0 + 7, 32'h5A5A5A5A, 32'hFFFFFFFF,
                         "a write during a core reset completes in the register domain");
        reg_write_locked(PILOT0 + 7, configured(PILOT0 + 7), ended);
        unlock_port();
        dec_hold = 1'b0;
        if ($realtime - core_fall_time < 400.0)
          #(400.0 - ($realtime - core_fall_time));
        to_odd_picosecond();
        core_rst_n = 1'b1;
        after_release(1'b0);
        #100.0;
        lock_port();
        reg_check_locked(STATUS, 32'h200, 32'h300,
                         "a PROF_HI write during a core reset is dropped and sets STATUS.profile_lost");
        reg_check_locked(STATUS, 32'h0, 32'h200, "STATUS.profile_lost clears when read");
        unlock_port();
      end else begin
        #($urandom_range(200) * 1.0);
        while (!eq_valid)
          @(posedge core_clock);
        #($urandom_range(999) / 1000.0);
        pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_PS + 2 * $urandom_range(20000));
        after_release(1'b0);
      end
    end
  endtask

  task automatic scenario_decoder();
    int mark;
    for (int i = 0; i < params[P_ITERATIONS]; i++) begin
      mark = frame_ptr;
      wait_frames(mark + 2);
      wait_mid_frame();
      if (i % 2 == 0) begin
        dec_hold = 1'b1;
        #40.0;
        to_odd_picosecond();
        dec_rst_n = 1'b0;
        resets_applied++;
        $display("%0.3f ns: reset %0d: decoder port for 50 ns with the FIFO part full", $realtime,
                 resets_applied);
        #25.0;
        dec_hold = 1'b0;
        #25.0;
        dec_rst_n = 1'b1;
      end else begin
        #($urandom_range(999) / 1000.0);
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_PS);
      end
      after_release(1'b0);
    end
  endtask

  task automatic scenario_register();
    int mark;
    for (int i = 0; i < params[P_ITERATIONS]; i++) begin
      mark = frame_ptr;
      wait_frames(mark + 2);
      if (i % 2 == 0) begin
        lock_port();
        fork
          reg_write_locked(CTRL, configured_ctrl, fork_ended);
        join_none
        #(1.0 + $urandom_range(20));
        pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_PS + 2 * $urandom_range(5000));
        wait (!reg_req);
        reg_lock = 1'b0;
      end else begin
        #($urandom_range(300) * 1.0);
        pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_PS);
      end
      after_release(1'b1);
    end
    if (params[P_CUT_TRIALS] > 0)
      scenario_profile_cut();
    if (params[P_STATUS_TRIALS] > 0)
      scenario_status_cut();
  endtask

  // The trial frame's last beat is held, so its plan pass, and a PROF_HI write of a wrong word
  // behind it, wait in the core. A register reset cuts the write. After the configuration is
  // written again, the right word goes out CUT_LEAD reg_clk cycles after an anchor edge, and the
  // held beat is released at an offset from that edge which grows by cut_step_ps every trial, so
  // that in some trial the new request meets the completion of the cut write.
  localparam int CUT_ANCHOR = 150;      // reg_clk cycles from the reset, past the rewrite
  localparam int CUT_LEAD = 4;

  task automatic scenario_profile_cut();
    bit ended;
    bit anchored;
    bit rewritten;
    for (int trial = 0; trial < params[P_CUT_TRIALS]; trial++) begin
      tokens = 2 * trial + 1;
      wait (eq_waiting_token == 2 * trial + 2);

      lock_port();
      reg_write_locked(PROF_ADDR, params[P_CUT_WORD], ended);
      reg_write_locked(PROF_LO, params[P_CUT_BAD_LO], ended);
      fork
        reg_write_locked(PROF_HI, params[P_CUT_BAD_HI], fork_ended);
      join_none
      #60.0;
      profile_cut = 1'b1;
      pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_PS);
      wait (!reg_req);
      reg_lock = 1'b0;

      anchored = 1'b0;
      rewritten = 1'b0;
      fork
        begin
          after_release(1'b1);
          lock_port();
          reg_write_locked(PROF_ADDR, params[P_CUT_WORD], ended);
          reg_write_locked(PROF_LO, params[P_CUT_GOOD_LO], ended);
          wait (anchored);
          repeat (CUT_LEAD)
            @(posedge reg_clk);
          #DRIVE;
          reg_write_locked(PROF_HI, params[P_CUT_GOOD_HI], ended);
          unlock_port();
          rewritten = 1'b1;
        end
      join_none

      repeat (CUT_ANCHOR)
        @(posedge reg_clk);
      anchored = 1'b1;
      #((params[P_CUT_RELEASE_PS] + trial * params[P_CUT_STEP_PS]) / 1000.0);
      tokens = 2 * trial + 2;
      wait (rewritten);
      profile_cut = 1'b0;
    end
    tokens = 2 * params[P_CUT_TRIALS] + 1;
    $display("%0.3f ns: %0d profile writes cut by a register reset", $realtime, params[P_CUT_TRIALS]);
  endtask

  task automatic scenario_random();
    int order [$];
    int mark;
    int combination;
    for (int i = 0; i < params[P_ITERATIONS]; i++)
      order.push_back(1 + i % 7);
    order.shuffle();
    foreach (order[i]) begin
      combination = order[i];
      mark = frame_ptr;
      wait_frames(mark + 1);
      #($urandom_range(120) * 1.0 + $urandom_range(999) / 1000.0);
      pulse_resets(combination[0], combination[1], combination[2], RESET_MIN_PS);
      after_release(combination[2]);
    end
  endtask

  task automatic scenario_sweep();
    int frame;
    real offset;
    bit core;
    frame = 0;

    // Reset edge across the crossing of a frame's first beats into the decoder clock
    for (int i = 0; i < 48; i++) begin
      core = i % 2 == 1;
      offset = 3.0 + (i / 2) * 0.55;
      tokens = frame + 1;
      wait (last_taken[frame]);
      #(last_time[frame] + offset - $realtime);
      pulse_resets(core, !core, 1'b0, RESET_MIN_PS);
      after_release(1'b0);
      #150.0;
      frame++;
    end

    // Reset edge across a register write's crossing into the core
    for (int i = 0; i < 24; i++) begin
      core = i % 2 == 1;
      offset = 0.5 + (i / 2) * 2.5;
      lock_port();
      fork
        reg_write_locked(CTRL, configured_ctrl, fork_ended);
      join_none
      #offset;
      pulse_resets(core, 1'b0, !core, RESET_MIN_PS);
      wait (!reg_req);
      reg_lock = 1'b0;
      after_release(!core);
      tokens = frame + 1;
      wait (last_taken[frame]);
      frame++;
      #300.0;
    end

    // Page offered across the window in which the core takes the register reset values
    for (int i = 0; i < 166; i++) begin
      fork
        pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_PS);
      join_none
      #(1.0 + 0.6 * i);
      tokens = frame + 1;
      wait (reg_rst_n);
      after_release(1'b1);
      wait (last_taken[frame]);
      frame++;
      #150.0;
    end
    tokens = 1 << 30;
  endtask

  // A register port reset cuts a STATUS read, later by status_step_ps in each trial, in mode A and
  // then in mode B. Every core-kept event must be reported once over the cut read and the two
  // reads after the reset, while profile_lost returns to 0 with the register domain. The trials
  // start once every earlier frame has been checked, and each one releases its own frame with a
  // token.
  task automatic scenario_status_cut();
    int first_frame;
    int per_mode;
    int offset_ps;
    bit ended;
    bit completed;
    logic [31:0] cut_value;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] reported;
    string cut_text;

    first_frame = params[P_STATUS_FRAME];
    wait (frame_ptr >= first_frame);
    per_mode = params[P_STATUS_TRIALS];

    for (int trial = 0; trial < 2 * per_mode; trial++) begin
      if (trial == per_mode)
        select_clock(!clk_sel);

      // PROF_HI write during a core reset
      to_odd_picosecond();
      core_rst_n = 1'b0;
      resets_applied++;
      #60.0;
      lock_port();
      reg_write_locked(PROF_ADDR, 32'hF0, ended);
      reg_write_locked(PROF_LO, 32'h0, ended);
      reg_write_locked(PROF_HI, 32'h0, ended);
      unlock_port();
      to_odd_picosecond();
      core_rst_n = 1'b1;
      after_release(1'b0);

      // Core events
      tokens = params[P_STATUS_TOKEN] + trial + 1;
      wait (frame_ptr > first_frame + trial);
      #20.0;

      // Cut read
      offset_ps = (trial % per_mode) * params[P_STATUS_STEP_PS];
      lock_port();
      status_cut_read(offset_ps, completed, cut_value);
      reg_lock = 1'b0;
      after_release(1'b1);
      lock_port();
      reg_access(1'b0, STATUS, 32'h0, second, ended);
      reg_access(1'b0, STATUS, 32'h0, third, ended);
      reg_check_locked(FRAMES, frames_since_core_reset(), 32'hFFFF,
                       "FRAMES is kept in the core through a register port reset");
      unlock_port();

      cut_text = completed ? $sformatf("acknowledged with 0x%08h before the cut", cut_value)
                           : "not acknowledged before the cut";
      $display("%0.3f ns: STATUS read in mode %s cut %0d ps after reg_req rose, %s; reads after the reset 0x%08h 0x%08h",
               $realtime, clk_sel ? "B" : "A", offset_ps + 1, cut_text, second, third);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        int count;
        count = int'(completed && cut_value[bit_index]) + int'(second[bit_index]) + int'(third[bit_index]);
        if (count != 1)
          fail($sformatf("register port: STATUS bit %0d (%s) reported %0d times, expected once: mode %s, reg_rst_n fell %0d ps after reg_req rose for a STATUS read, which was %s, and the reads after the reset returned 0x%08h and 0x%08h",
                         bit_index, status_name(bit_index), count, clk_sel ? "B" : "A", offset_ps + 1, cut_text,
                         second, third));
      end
      if (completed && (cut_value & PROFILE_LOST) == 0)
        fail($sformatf("register port: STATUS read 0x%08h before the cut, without profile_lost from the PROF_HI write during the core reset (mode %s, cut %0d ps after the request)",
                       cut_value, clk_sel ? "B" : "A", offset_ps + 1));
      reported = (completed ? cut_value : 32'h0) | second | third;
      if (((second | third) & PROFILE_LOST) != 0)
        fail($sformatf("register port: STATUS.profile_lost read after a register port reset (0x%08h, 0x%08h); the reset returns it to 0 (mode %s, cut %0d ps after the request)",
                       second, third, clk_sel ? "B" : "A", offset_ps + 1));
      if ((reported & ~(CORE_STICKY | PROFILE_LOST)) != 0)
        fail($sformatf("register port: STATUS reads 0x%08h, 0x%08h and 0x%08h set bits other than the sticky ones while the core runs (mode %s, cut %0d ps after the request)",
                       completed ? cut_value : 32'h0, second, third, clk_sel ? "B" : "A", offset_ps + 1));
    end
  endtask

  // The read counts as done when reg_ack rose at an edge before reg_rst_n fell, since the port then
  // showed the acknowledge and its data while reg_req was high. The reset synchronizer keeps both
  // on the port for the first edge after the cut, where the host still samples them.
  task automatic status_cut_read(input int offset_ps, output bit completed, output logic [31:0] value);
    realtime cut_time;
    realtime edge_before;
    bit cut_done;
    completed = 1'b0;
    value = '0;
    cut_done = 1'b0;
    reg_write = 1'b0;
    reg_addr = STATUS;
    reg_wdata = '0;
    reg_req = 1'b1;
    cut_time = $realtime + (offset_ps + 1) / 1000.0;
    edge_before = $realtime - DRIVE;
    fork
      begin
        #((offset_ps + 1) / 1000.0);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        resets_applied++;
        #(RESET_MIN_PS / 1000.0);
        reg_rst_n = 1'b1;
        cut_done = 1'b1;
      end
    join_none
    forever begin
      @(posedge reg_clk);
      if (reg_ack) begin
        completed = edge_before < cut_time;
        value = reg_rdata;
        if (reg_rst_n) begin
          #DRIVE;
          reg_req = 1'b0;
        end
        break;
      end
      if (!reg_rst_n)
        break;
      edge_before = $realtime;
    end
    last_progress = $realtime;
    wait (cut_done);
  endtask

  function automatic string status_name(input int bit_index);
    case (bit_index)
      0: return "eq_framing";
      1: return "map_framing";
      2: return "frame_dropped";
      default: return "no_first";
    endcase
  endfunction

  initial begin
    wait (loaded);
    wait (core_rst_n);
    case (scenario)
      SCENARIO_CORE: scenario_core();
      SCENARIO_DEC: scenario_decoder();
      SCENARIO_REG: scenario_register();
      SCENARIO_RANDOM: scenario_random();
      SCENARIO_SWEEP: scenario_sweep();
      default: ;
    endcase
    if (scenario != SCENARIO_NONE)
      $display("%0.3f ns: scenario done with the checker at frame index %0d of %0d", $realtime, frame_ptr,
               frame_count);
    scenario_done = 1'b1;
  end

  // END OF RUN
  initial begin
    wait (loaded);
    wait (sequencer_done && scenario_done && frame_ptr >= frame_count);
    repeat (20)
      @(posedge dec_clk);
    if (resets_applied > 0)
      $display("%0d resets applied; in the first core cycle after a release an equalizer beat was offered %0d times and a map beat %0d times of %0d",
               resets_applied, first_cycle_eq, first_cycle_map, first_cycle_checks);
    $display("%0d decoder beats checked against the model", beats_checked);
    if ((params[P_FIGURES] & FIGURE_LATENCY) != 0) begin
      if (latency_count == 0)
        fail("no frame was sent with the drain idle, so the latency was not measured");
      for (int f = 0; f < frame_count; f++)
        if (frame_idle_due(f) && !latency_measured[f])
          fail($sformatf("latency: frame index %0d was held until every earlier frame had left, yet the checker had not seen the earlier frames in full when its last beat was taken, so its latency was not measured",
                         f));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if ((params[P_FIGURES] & FIGURE_DRAIN) != 0) begin
      if (drain_cycles < 0)
        fail("the full frame's drain was not measured");
      $display("FIGURE frame_drain_cycles %0d", drain_cycles);
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
