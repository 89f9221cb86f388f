`timescale 1ps / 1fs

module four_state_tb;

  // CASE LIMITS
  localparam int REG_OPS_MAX = 256;
  localparam int MAP_BEATS_MAX = 256;
  localparam int EQ_BEATS_MAX = 1024;
  localparam int EXP_BEATS_MAX = 2048;
  localparam int FRAMES_MAX = 16;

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
  localparam logic [5:0] ID = 6'h3F;

  // CLOCKS
  localparam real HALF_A = 444.44;
  localparam real HALF_B = 666.665;
  localparam real HALF_DEC = 500.0;
  localparam real HALF_REG = 5000.0;
  localparam real DRIVE = 100.0;
  localparam real IDLE = 2.0e6;         // checked with no traffic after the resets
  localparam int CORE_AFTER_CYCLES = 51;  // core_rst_n after clk_rst_n, in cycles of clk_a

  int seed_state = 1;
  string case_dir = "build/checks/four_state/case/";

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

  initial begin
    void'($value$plusargs("seed=%d", seed_state));
    void'($value$plusargs("case=%s", case_dir));
    #(1.0 + random_ps(2.0 * HALF_A));
    forever #(HALF_A) clk_a = ~clk_a;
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

  // scan_clk stays low, because test_mode is 0 throughout.

  // PORTS
  logic clk_sel = 1'b0;
  logic clk_rst_n;                      // unknown until power-on
  logic core_rst_n;
  logic dec_rst_n;
  logic reg_rst_n;
  logic [7:0] scan_out;

  initial begin
    #(0.5);
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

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

  // FAILURES
  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // CASE DATA
  logic [31:0] params [0:31];
  logic [127:0] reg_ops [0:REG_OPS_MAX-1];
  logic [127:0] map_mem [0:MAP_BEATS_MAX-1];
  logic [319:0] eq_mem [0:EQ_BEATS_MAX-1];
  logic [131:0] exp_mem [0:EXP_BEATS_MAX-1];
  logic [127:0] frame_mem [0:FRAMES_MAX-1];
  int frame_count;
  int expected_beats;

  initial begin
    #(1.0);
    $readmemh({case_dir, "params.hex"}, params);
    frame_count = params[P_FRAMES];
    expected_beats = params[P_EXP_BEATS];
    if (params[P_REG_OPS] > REG_OPS_MAX || params[P_MAP_BEATS] > MAP_BEATS_MAX
        || params[P_EQ_BEATS] > EQ_BEATS_MAX || expected_beats > EXP_BEATS_MAX
        || frame_count > FRAMES_MAX || frame_count == 0 || expected_beats == 0) begin
      $display("FOUR STATE FAIL: the case is empty or larger than the bench's limits");
      $finish;
    end
    $readmemh({case_dir, "regs.hex"}, reg_ops, 0, params[P_REG_OPS] - 1);
    $readmemh({case_dir, "map.hex"}, map_mem, 0, params[P_MAP_BEATS] - 1);
    $readmemh({case_dir, "eq.hex"}, eq_mem, 0, params[P_EQ_BEATS] - 1);
    $readmemh({case_dir, "exp.hex"}, exp_mem, 0, expected_beats - 1);
    $readmemh({case_dir, "frames.hex"}, frame_mem, 0, frame_count - 1);
  end

  // KNOWN OUTPUTS
  // Each output is judged from the release of the resets behind it, at both edges of its
  // own clock, and at every change.
  bit judge_core = 1'b0;
  bit judge_dec = 1'b0;
  bit judge_reg = 1'b0;
  int samples = 0;

  function automatic bit unknown(input logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic check_core(input string when);
    if (judge_core) begin
      samples++;
      if (unknown(eq_ready))
        fail($sformatf("eq_ready is %b %s", eq_ready, when));
      if (unknown(map_ready))
        fail($sformatf("map_ready is %b %s", map_ready, when));
    end
  endtask

  task automatic check_decoder(input string when);
    if (judge_dec) begin
      samples++;
      if (unknown(dec_valid))
        fail($sformatf("dec_valid is %b %s", dec_valid, when));
      if (unknown(dec_restart))
        fail($sformatf("dec_restart is %b %s", dec_restart, when));
      if (dec_valid === 1'b1 && unknown(dec_data))
        fail($sformatf("dec_data is %h while dec_valid is high %s", dec_data, when));
    end
  endtask

  task automatic check_register(input string when);
    if (judge_reg) begin
      samples++;
      if (unknown(reg_ack))
        fail($sformatf("reg_ack is %b %s", reg_ack, when));
      if (reg_ack === 1'b1 && unknown(reg_rdata))
        fail($sformatf("reg_rdata is %h while reg_ack is high %s", reg_rdata, when));
      if (unknown(scan_out))
        fail($sformatf("scan_out is %b %s", scan_out, when));
    end
  endtask

  // The last time each output was unknown shows that the run starts from unknown state.
  realtime unknown_until [0:5];
  initial begin
    for (int i = 0; i < 6; i++)
      unknown_until[i] = -1.0;
    forever begin
      #(10.0);
      if (unknown(eq_ready))
        unknown_until[0] = $realtime;
      if (unknown(map_ready))
        unknown_until[1] = $realtime;
      if (unknown(dec_valid))
        unknown_until[2] = $realtime;
      if (unknown(dec_restart))
        unknown_until[3] = $realtime;
      if (unknown(reg_ack))
        unknown_until[4] = $realtime;
      if (unknown(scan_out))
        unknown_until[5] = $realtime;
    end
  end

  function automatic string unknown_text(input int output_index);
    if (unknown_until[output_index] < 0.0)
      return "never";
    return $sformatf("%0.2f ns", unknown_until[output_index] / 1000.0);
  endfunction

  always @(posedge core_clock)
    check_core("at a rising edge of the core clock");
  always @(negedge core_clock)
    check_core("at a falling edge of the core clock");
  always @(eq_ready or map_ready)
    check_core("after a change");

  always @(posedge dec_clk)
    check_decoder("at a rising edge of dec_clk");
  always @(negedge dec_clk)
    check_decoder("at a falling edge of dec_clk");
  always @(dec_valid or dec_restart)
    check_decoder("after a change");

  always @(posedge reg_clk)
    check_register("at a rising edge of reg_clk");
  always @(negedge reg_clk)
    check_register("at a falling edge of reg_clk");
  always @(reg_ack or scan_out)
    check_register("after a change");

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(posedge reg_clk);
    #(DRIVE);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      cycles++;
      if (cycles > 3000) begin
        fail($sformatf("register access to 0x%02h not acknowledged", address));
        break;
      end
    end
    rdata = reg_rdata;
    #(DRIVE);
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 100) begin
      @(posedge reg_clk);
      cycles++;
    end
  endtask

  task automatic run_ops(input bit setup, inout int index);
    logic [127:0] op;
    logic [31:0] rdata;
    for (; index < int'(params[P_REG_OPS]); index++) begin
      op = reg_ops[index];
      case (int'(op[127:120]))
        OP_END: return;
        OP_WAIT_END: begin
          if (setup) begin
            index++;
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
            fail($sformatf("FRAMES reads %h after %0d frames", rdata[15:0], frame_count));
        end
        default: fail($sformatf("register operation %0d has an unknown code", index));
      endcase
    end
  endtask

  // TRAFFIC
  // Frames go in their order in the case, each page just ahead of its beats.
  task automatic send_traffic();
    int map_index = 0;
    int eq_index = 0;
    int cycles;
    for (int f = 0; f < frame_count; f++) begin
      do begin
        map_data = map_mem[map_index][63:0];
        map_first = map_mem[map_index][64];
        map_last = map_mem[map_index][65];
        map_valid = 1'b1;
        cycles = 0;
        do begin
          @(posedge core_clock);
          cycles++;
        end while (map_ready !== 1'b1 && cycles < 10000);
        #(DRIVE);
        map_index++;
      end while (!map_mem[map_index - 1][65]);
      map_valid = 1'b0;

      while (eq_index < int'(params[P_EQ_BEATS]) && int'(eq_mem[eq_index][279:264]) == f) begin
        eq_data = eq_mem[eq_index][255:0];
        eq_sos = eq_mem[eq_index][256];
        eq_eos = eq_mem[eq_index][257];
        eq_sof = eq_mem[eq_index][258];
        eq_frame = eq_mem[eq_index][262:259];
        eq_valid = 1'b1;
        cycles = 0;
        do begin
          @(posedge core_clock);
          cycles++;
        end while (eq_ready !== 1'b1 && cycles < 10000);
        #(DRIVE);
        eq_index++;
      end
      eq_valid = 1'b0;
    end
  endtask

  // DECODER PORT
  int received = 0;
  always @(posedge dec_clk) begin
    if (judge_dec && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (received < expected_beats && dec_data !== exp_mem[received][127:0])
        fail($sformatf("decoder beat %0d is %h, expected %h", received, dec_data, exp_mem[received][127:0]));
      received++;
    end
  end

  initial begin
    forever begin
      @(posedge dec_clk);
      #(DRIVE);
      dec_ready = ($random(seed_state) & 3) != 0;
    end
  end

  // SEQUENCE
  realtime release_time [0:3];

  // Resets in the order of the interface specification: the clock mux first, the core exactly
  // the stated time later, then the decoder and register ports.
  real core_after = CORE_AFTER_CYCLES * 2.0 * HALF_A;

  initial begin
    int index;
    logic [31:0] rdata;
    index = 0;
    if ($value$plusargs("core_after_ps=%f", core_after))
      $display("core_rst_n released %0.3f ps after clk_rst_n, by the plusarg", core_after);
    #(50000.0 + random_ps(1000.0));
    clk_rst_n = 1'b1;
    release_time[0] = $realtime;
    #(core_after);
    core_rst_n = 1'b1;
    release_time[1] = $realtime;
    judge_core = 1'b1;
    #(10000.0);
    dec_rst_n = 1'b1;
    release_time[2] = $realtime;
    judge_dec = 1'b1;
    #(10000.0);
    reg_rst_n = 1'b1;
    release_time[3] = $realtime;
    judge_reg = 1'b1;

    #(IDLE);
    reg_access(1'b0, ID, 32'h0, rdata);
    if (rdata !== 32'h43575231)
      fail($sformatf("ID reads %h", rdata));
    run_ops(1'b1, index);
    fork
      send_traffic();
    join_none
    wait (received >= expected_beats || $realtime > 200.0e6);
    #(1.0e6);
    if (received != expected_beats)
      fail($sformatf("%0d decoder beats of %0d expected", received, expected_beats));
    run_ops(1'b0, index);

    $display("resets released at %0.3f ns (clk_rst_n), %0.3f ns (core), %0.3f ns (decoder), %0.3f ns (register)",
             release_time[0] / 1000.0, release_time[1] / 1000.0, release_time[2] / 1000.0, release_time[3] / 1000.0);
    $display("last unknown at: eq_ready %s, map_ready %s, dec_valid %s, dec_restart %s, reg_ack %s, scan_out %s",
             unknown_text(0), unknown_text(1), unknown_text(2), unknown_text(3), unknown_text(4), unknown_text(5));
    $display("%0d samples of the outputs up to %0.3f ns, %0d decoder beats received",
             samples, $realtime / 1000.0, received);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(400.0e6);
    $display("FOUR STATE FAIL: watchdog at 400 us");
    $finish;
  end

endmodule
