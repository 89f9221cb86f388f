`timescale 1ps / 1fs

module block_tb;

  // CASE LIMITS
  localparam int REG_OPS_MAX = 256;
  localparam int MAP_BEATS_MAX = 4096;
  localparam int EQ_BEATS_MAX = 32768;
  localparam int EXP_BEATS_MAX = 65536;
  localparam int FRAMES_MAX = 256;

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
  localparam real PERIOD_A = 2.0 * HALF_A;
  localparam real PERIOD_B = 2.0 * HALF_B;
  localparam real DRIVE = 100.0;        // inputs change this long after their clock edge

  // SWITCHING
  localparam real SHORTEST_PULSE = HALF_A;
  localparam real LONGEST_STOP = 3.0 * (PERIOD_A + PERIOD_B);
  localparam real TOLERANCE = 0.002;
  localparam int MOVES_MAX = 300;       // clk_sel moves before a frame, at most
  localparam real DWELL_MAX = 16000.0;

  // POWER-ON
  localparam real RESET_LOW = 40000.0;
  localparam int START_CYCLES = 6;
  localparam int CORE_RESET_A = 45;     // core_rst_n's own 40 ns in cycles of clk_a
  localparam int CORE_RESET_B = 30;
  localparam int SYNC_STAGES = 2;

  int seed_state = 1;
  string case_dir = "build/checks/clock_switch/case_a/";

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic dec_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  function automatic real random_ps(input real limit);
    int unsigned draw;
    draw = $random(seed_state);
    return real'(draw % int'(limit * 1000.0)) / 1000.0;
  endfunction

  // SOURCES
  // clk_b's idle phases are stretched at random before each frame's switches, so that the two
  // core sources, nearly in a 2:3 ratio, meet at a new phase every time.
  real step_b = 0.0;
  realtime rise_a = -1.0;
  realtime fall_a = -1.0;
  realtime rise_b = -1.0;
  realtime fall_b = -1.0;
  int rises_a = 0;
  int rises_b = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed_state));
    void'($value$plusargs("case=%s", case_dir));
    #(random_ps(PERIOD_A));
    forever begin
      clk_a = 1'b1;
      rise_a = $realtime;
      rises_a++;
      #(HALF_A);
      clk_a = 1'b0;
      fall_a = $realtime;
      #(HALF_A);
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

  initial begin
    #(2.0);
    #(random_ps(2.0 * HALF_DEC));
    forever #(HALF_DEC) dec_clk = ~dec_clk;
  end

  initial begin
    #(3.0);
    #(random_ps(2.0 * HALF_REG));
    forever #(HALF_REG) reg_clk = ~reg_clk;
  end

  // scan_clk stays low, because test_mode is 0 throughout.

  // PORTS
  logic clk_sel = 1'b0;
  logic clk_rst_n = 1'b1;               // falls at 0.5 ps, so that its asynchronous clears see an edge
  logic core_rst_n = 1'b0;
  logic dec_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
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

  // FAILURE
  bit failed = 1'b0;
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BLOCK FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
      $finish;
    end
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
  int frame_count;
  bit loaded = 1'b0;

  initial begin
    int frame;
    #(1.0);
    $readmemh({case_dir, "params.hex"}, params);
    frame_count = params[P_FRAMES];
    if (params[P_REG_OPS] > REG_OPS_MAX || params[P_MAP_BEATS] > MAP_BEATS_MAX
        || params[P_EQ_BEATS] > EQ_BEATS_MAX || params[P_EXP_BEATS] > EXP_BEATS_MAX
        || frame_count > FRAMES_MAX || frame_count == 0)
      fail("the case is empty or larger than the bench's limits");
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
    loaded = 1'b1;
  end

  // MUX OUTPUT
  // Every pulse must be a whole high phase of the source that raised it.
  wire mux_clock = dut.u_clock_mux.core_clk;
  bit judging = 1'b0;
  int source = -1;
  realtime out_rise = -1.0;
  realtime out_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  longint out_cycles = 0;

  always @(posedge mux_clock) begin
    if (judging) begin
      out_cycles++;
      if (rise_a == $realtime)
        source = 0;
      else if (rise_b == $realtime)
        source = 1;
      else
        fail("core clock rises without a source edge");
      if (out_fall >= 0.0 && $realtime - out_fall < shortest_low)
        shortest_low = $realtime - out_fall;
    end
    out_rise = $realtime;
  end

  always @(negedge mux_clock) begin
    if (judging && out_rise >= 0.0) begin
      if (source == 0 && fall_a != $realtime || source == 1 && fall_b != $realtime)
        fail("core clock falls apart from the falling edge of the source that raised it");
      if ($realtime - out_rise < shortest_high)
        shortest_high = $realtime - out_rise;
    end
    out_fall = $realtime;
  end

  // LEGS
  // The select stages and the latched enables of the two core legs are never on together.
  always @(dut.u_clock_mux.leg_a_on or dut.u_clock_mux.leg_b_on or dut.u_clock_mux.u_gate_a.enable_held
           or dut.u_clock_mux.u_gate_b.enable_held) begin
    if (judging && (dut.u_clock_mux.leg_a_on && dut.u_clock_mux.leg_b_on
                    || dut.u_clock_mux.u_gate_a.enable_held && dut.u_clock_mux.u_gate_b.enable_held))
      fail("both core legs are on");
  end

  // POWER-ON RESET
  // From the release of clk_rst_n until the core leaves reset, count the source edges before
  // the first core clock edge and the core clock edges that the core takes in reset.
  bit powering = 1'b0;
  int first_edge = 0;
  int reset_edges = 0;
  int rises_at_release = 0;

  always @(posedge mux_clock) begin
    if (powering) begin
      if (first_edge == 0)
        first_edge = (clk_sel ? rises_b : rises_a) - rises_at_release;
      if (dut.core_reset) begin
        reset_edges++;
        if (eq_ready || map_ready)
          fail("eq_ready or map_ready is high while the core is in reset");
      end else begin
        powering = 1'b0;
      end
    end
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
      if (reg_ack)
        break;
      cycles++;
      if (cycles > 3000)
        fail($sformatf("register access to 0x%02h not acknowledged", address));
    end
    rdata = reg_rdata;
    #(DRIVE);
    reg_req = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack)
        break;
    end
    #(DRIVE);
  endtask

  int op_index = 0;
  task automatic run_ops(input bit setup);
    logic [127:0] op;
    logic [31:0] rdata;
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
          if ((rdata & op[63:32]) != op[31:0])
            fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                           op[101:96], rdata, op[31:0], op[63:32]));
        end
        OP_READ_FRAMES: begin
          reg_access(1'b0, FRAMES, 32'h0, rdata);
          if (rdata[15:0] != 16'(frame_count))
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
        @(posedge core_clock);
        if (map_ready)
          break;
      end
      #(DRIVE);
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
        @(posedge core_clock);
        if (eq_ready)
          break;
      end
      #(DRIVE);
    end
    eq_valid = 1'b0;
  endtask

  // DECODER PORT
  int frame_ptr = 0;
  int position = 0;
  longint beats_checked = 0;
  bit restart_due = 1'b1;

  always @(posedge dec_clk) begin
    if (loaded && judging && dec_valid && dec_ready) begin
      logic [131:0] expected;
      if (frame_ptr >= frame_count)
        fail($sformatf("decoder beat %h after the last frame", dec_data));
      expected = exp_mem[int'(frame_mem[frame_ptr][19:0]) + position];
      if (dec_restart != restart_due)
        fail($sformatf("dec_restart is %b on decoder beat %0d, and only the first beat after power-on has it",
                       dec_restart, beats_checked));
      restart_due = 1'b0;
      if (expected[127:0] != dec_data)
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
      #(DRIVE);
      dec_ready = ($random(seed_state) & 7) != 0;
    end
  end

  // SWITCHES
  int moves = 0;
  int completed_to_a = 0;
  int completed_to_b = 0;
  int frames_in_b = 0;

  task automatic switch_clocks();
    int count;
    real dwell;
    count = 1 + ($random(seed_state) & 32'h7FFF_FFFF) % MOVES_MAX;
    if (!clk_sel) begin
      step_b = random_ps(PERIOD_B);
      wait (step_b == 0.0);
    end
    for (int i = 0; i < count; i++) begin
      clk_sel = !clk_sel;
      moves++;
      dwell = random_ps(DWELL_MAX);
      #(dwell);
      if (dwell > LONGEST_STOP) begin
        if (clk_sel)
          completed_to_b++;
        else
          completed_to_a++;
      end
    end
    #(LONGEST_STOP);
  endtask

  // SEQUENCE
  int start_select = 0;
  real core_after;
  int minimum_edges;

  initial
    #(0.5) clk_rst_n = 1'b0;

  initial begin
    bit page_sent [0:FRAMES_MAX-1];
    wait (loaded);

    // All four resets are asserted together, and clk_rst_n is held for its minimum. core_rst_n
    // ends exactly the stated number of cycles of the selected clock after clk_rst_n.
    void'($value$plusargs("clk_sel=%d", start_select));
    clk_sel = start_select[0];
    if ($value$plusargs("core_after_ps=%f", core_after))
      $display("core_rst_n released %0.3f ps after clk_rst_n, by the plusarg", core_after);
    else
      core_after = (START_CYCLES + (clk_sel ? CORE_RESET_B : CORE_RESET_A)) * (clk_sel ? PERIOD_B : PERIOD_A);
    #(RESET_LOW + random_ps(PERIOD_B));
    rises_at_release = clk_sel ? rises_b : rises_a;
    clk_rst_n = 1'b1;
    powering = 1'b1;
    judging = 1'b1;
    fork
      begin
        #(10000.0);
        dec_rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
      begin
        #(core_after);
        core_rst_n = 1'b1;
      end
    join
    wait (!powering);
    minimum_edges = (clk_sel ? CORE_RESET_B : CORE_RESET_A) + SYNC_STAGES;
    $display("power-on in mode %s: core_rst_n released %0.3f ps after clk_rst_n, core clock from rising edge %0d of %s, %0d core edges in reset (at least %0d)",
             clk_sel ? "B" : "A", core_after, first_edge, clk_sel ? "clk_b" : "clk_a", reset_edges, minimum_edges);
    if (first_edge < 5 || first_edge > START_CYCLES)
      fail($sformatf("the core clock starts on rising edge %0d after clk_rst_n", first_edge));
    if (reset_edges < minimum_edges)
      fail($sformatf("the core took its reset on %0d clock edges, fewer than %0d", reset_edges, minimum_edges));
    run_ops(1'b1);

    for (int f = 0; f < frame_count; f++)
      page_sent[f] = 1'b0;
    if (frame_mem[0][35:20] == 0)
      next_frame();
    for (int f = 0; f < frame_count; f++) begin
      switch_clocks();
      if (clk_sel)
        frames_in_b++;
      @(posedge core_clock);
      #(DRIVE);
      if (!page_sent[f])
        send_page(f);
      send_frame(f);
      deadline = $realtime + 100.0e6;
      wait (frame_ptr > f);
      deadline = 1.0e18;

      // The next page goes ahead of the switches for every other frame
      if (f + 1 < frame_count && ($random(seed_state) & 1)) begin
        @(posedge core_clock);
        #(DRIVE);
        send_page(f + 1);
        page_sent[f + 1] = 1'b1;
      end
    end

    #(2.0e6);
    run_ops(1'b0);
    $display("%0d clk_sel moves, %0d switches to clk_a and %0d to clk_b given time to complete",
             moves, completed_to_a, completed_to_b);
    $display("%0d frames (%0d in mode B), %0d decoder beats checked against the model",
             frame_count, frames_in_b, beats_checked);
    $display("%0d core clock cycles, shortest high %0.3f ps, shortest low %0.3f ps (at least %0.3f ps)",
             out_cycles, shortest_high, shortest_low, SHORTEST_PULSE);
    if (shortest_high < SHORTEST_PULSE - TOLERANCE || shortest_low < SHORTEST_PULSE - TOLERANCE)
      fail("a core clock pulse is shorter than half a clk_a period");
    if (!failed)
      $display("BLOCK PASS");
    $finish;
  end

endmodule
