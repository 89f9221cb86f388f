`timescale 1ns / 1ps

module inservice_tb;

  // CASE LIMITS
  localparam int REG_WRITES_MAX = 512;
  localparam int MAP_BEATS_MAX = 1024;
  localparam int EQ_BEATS_MAX = 8192;
  localparam int EXP_BEATS_MAX = 16384;

  // PARAMETER WORDS
  localparam int P_REG_WRITES = 0;
  localparam int P_MAP_BEATS = 1;
  localparam int P_EQ_BEATS = 2;
  localparam int P_EXP_BEATS = 3;
  localparam int P_DESCRIPTORS = 4;
  localparam int P_FRAMES = 5;
  localparam int P_SYMBOLS = 6;
  localparam int P_BLOCKS = 7;
  localparam int P_SYMBOL_PERIOD_NS = 8;
  localparam int P_WINDOW_NS = 9;

  // REGISTER ADDRESSES
  localparam logic [5:0] STATUS = 6'h10;
  localparam logic [5:0] FRAMES = 6'h11;
  localparam logic [5:0] ID = 6'h3F;

  localparam real DRIVE = 0.1;              // inputs change this long after their clock edge

  // CLOCKS
  // clk_a and clk_b alternate two half periods, so their periods are 0.889 ns and 1.333 ns.
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic dec_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.013;
    forever begin
      #0.444 clk_a = 1'b1;
      #0.445 clk_a = 1'b0;
    end
  end

  initial begin
    #0.029;
    forever begin
      #0.667 clk_b = 1'b1;
      #0.666 clk_b = 1'b0;
    end
  end

  initial begin
    #0.051;
    forever #0.5 dec_clk = ~dec_clk;
  end

  initial begin
    #0.377;
    forever #5.0 reg_clk = ~reg_clk;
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
  logic dec_ready = 1'b1;
  wire [127:0] dec_data;
  wire dec_restart;

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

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
  string case_dir = "tests/cases/inservice/";
  logic [31:0] params [0:15];
  logic [39:0] reg_mem [0:REG_WRITES_MAX-1];
  logic [81:0] map_mem [0:MAP_BEATS_MAX-1];
  logic [262:0] eq_mem [0:EQ_BEATS_MAX-1];
  logic [128:0] exp_mem [0:EXP_BEATS_MAX-1];

  int errors = 0;
  int symbols_started = 0;
  int pages_done = 0;
  bit configured = 1'b0;
  bit window_open = 1'b0;
  realtime window_start = 0.0;
  realtime last_symbol_taken = 0.0;

  function automatic void fail(input string message);
    $display("%0.3f ns: ERROR %s", $realtime, message);
    errors++;
  endfunction

  initial begin
    int value;
    if ($value$plusargs("clk_sel=%d", value))
      clk_sel = value[0];
    void'($value$plusargs("case_dir=%s", case_dir));
    $readmemh({case_dir, "params.hex"}, params);
    if (params[P_REG_WRITES] > REG_WRITES_MAX || params[P_MAP_BEATS] > MAP_BEATS_MAX
        || params[P_EQ_BEATS] > EQ_BEATS_MAX || params[P_EXP_BEATS] > EXP_BEATS_MAX
        || params[P_EQ_BEATS] != params[P_SYMBOLS] * params[P_BLOCKS]) begin
      $display("INSERVICE FAIL: the case in %s does not fit the bench", case_dir);
      $finish;
    end
    $readmemh({case_dir, "regs.hex"}, reg_mem, 0, params[P_REG_WRITES] - 1);
    $readmemh({case_dir, "map.hex"}, map_mem, 0, params[P_MAP_BEATS] - 1);
    $readmemh({case_dir, "eq.hex"}, eq_mem, 0, params[P_EQ_BEATS] - 1);
    $readmemh({case_dir, "exp.hex"}, exp_mem, 0, params[P_EXP_BEATS] - 1);
    $display("case %s: %0d symbols of %0d beats every %0d ns, %0d map beats, %0d decoder beats, mode %s",
             case_dir, params[P_SYMBOLS], params[P_BLOCKS], params[P_SYMBOL_PERIOD_NS], params[P_MAP_BEATS],
             params[P_EXP_BEATS], clk_sel ? "B" : "A");
  end

  // POWER-ON RESETS
  // The mux reset releases first, and the core reset follows after the core clock has started.
  initial begin
    #50.001;
    clk_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #100.0;
    core_rst_n = 1'b1;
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
      if (cycles > 3000) begin
        fail($sformatf("register 0x%02h not acknowledged within 3000 reg_clk cycles", address));
        break;
      end
    end
    rdata = reg_rdata;
    #DRIVE;
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge reg_clk);
    #DRIVE;
  endtask

  // CONFIGURATION, WINDOW AND STATUS
  // The window opens with the first symbol. The host reads STATUS and FRAMES inside the window,
  // after the last frame has drained, so that the activity covers only in-service traffic.
  initial begin
    logic [31:0] rdata;
    wait (core_rst_n);
    #200.0;
    @(posedge reg_clk);
    #DRIVE;
    reg_access(1'b0, ID, 0, rdata);
    if (rdata != 32'h43575231)
      fail($sformatf("ID reads 0x%08h", rdata));
    for (int i = 0; i < params[P_REG_WRITES]; i++)
      reg_access(1'b1, reg_mem[i][37:32], reg_mem[i][31:0], rdata);
    configured = 1'b1;
    wait (pages_done >= 1);
    #1000.0;
    @(posedge core_clock);
    window_start = $realtime;
    activity_window::open = 1'b1;
    window_open = 1'b1;
    $display("%0.3f ns: window opens for %0d ns", $realtime, params[P_WINDOW_NS]);

    #(params[P_WINDOW_NS] - 8000.0);
    @(posedge reg_clk);
    #DRIVE;
    reg_access(1'b0, STATUS, 0, rdata);
    if ((rdata & 32'h20F) != 0)
      fail($sformatf("STATUS reads 0x%08h", rdata));
    reg_access(1'b0, FRAMES, 0, rdata);
    if (rdata[15:0] != params[P_FRAMES])
      fail($sformatf("FRAMES reads %0d where %0d frames were sent", rdata[15:0], params[P_FRAMES]));
    #(window_start + params[P_WINDOW_NS] - $realtime);
    activity_window::open = 1'b0;
    #1.0;
    finish_run();
  end

  // MAP DRIVER
  // Bits 81:66 of a record give the symbol from whose start the beat may go out.
  initial begin
    logic [81:0] record;
    wait (configured);
    @(posedge core_clock);
    #DRIVE;
    for (int i = 0; i < params[P_MAP_BEATS]; i++) begin
      record = map_mem[i];
      while (symbols_started < int'(record[81:66])) begin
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
      end
      if (record[65])
        pages_done++;
      #DRIVE;
      map_valid = 1'b0;
    end
    map_valid = 1'b0;
  end

  // EQUALIZER DRIVER
  // One symbol starts every symbol period from the window's start, and its beats go back to back.
  initial begin
    logic [262:0] record;
    int beat = 0;
    wait (window_open);
    for (int symbol = 0; symbol < params[P_SYMBOLS]; symbol++) begin
      if (window_start + symbol * params[P_SYMBOL_PERIOD_NS] > $realtime)
        #(window_start + symbol * params[P_SYMBOL_PERIOD_NS] - $realtime);
      @(posedge core_clock);
      #DRIVE;
      symbols_started = symbol + 1;
      for (int block = 0; block < params[P_BLOCKS]; block++) begin
        record = eq_mem[beat];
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
        end
        beat++;
        #DRIVE;
      end
      eq_valid = 1'b0;
      last_symbol_taken = $realtime;
      if ($realtime - window_start > (symbol + 1) * params[P_SYMBOL_PERIOD_NS])
        fail($sformatf("symbol %0d was still being taken at the start of the next", symbol));
    end
  end

  // DECODER MONITOR
  int position = 0;
  int descriptors = 0;
  int cell_beats = 0;
  int mismatches = 0;
  realtime last_output = 0.0;
  always @(posedge dec_clk) begin
    if (dec_valid && dec_ready) begin
      if (position >= params[P_EXP_BEATS]) begin
        if (mismatches < 10)
          fail($sformatf("decoder beat %0d is beyond the %0d expected", position, params[P_EXP_BEATS]));
        mismatches++;
      end else begin
        if (dec_data !== exp_mem[position][127:0]) begin
          if (mismatches < 10)
            fail($sformatf("decoder beat %0d is %h where the model gives %h", position, dec_data,
                           exp_mem[position][127:0]));
          mismatches++;
        end
        if (exp_mem[position][128])
          descriptors++;
        else
          cell_beats++;
      end
      position++;
      last_output = $realtime;
    end
  end

  task automatic finish_run();
    $display("%0.3f ns: window closes; %0d symbols sent, the last taken at %0.3f ns", $realtime,
             symbols_started, last_symbol_taken);
    $display("decoder beats %0d of %0d expected: %0d descriptors (%0d expected), %0d cell beats, %0d mismatches, last at %0.3f ns",
             position, params[P_EXP_BEATS], descriptors, params[P_DESCRIPTORS], cell_beats, mismatches,
             last_output);
    if (symbols_started != params[P_SYMBOLS])
      fail($sformatf("%0d of %0d symbols were sent", symbols_started, params[P_SYMBOLS]));
    if (position != params[P_EXP_BEATS] || descriptors != params[P_DESCRIPTORS])
      fail("the decoder port did not give every expected beat");
    if (mismatches != 0)
      fail($sformatf("%0d decoder beats differ from the model", mismatches));
    if (errors == 0)
      $display("INSERVICE PASS");
    else
      $display("INSERVICE FAIL: %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #1.0;
    #((params[P_WINDOW_NS] + 100000) * 1.0);
    fail("the window never closed");
    $display("INSERVICE FAIL: watchdog");
    $finish;
  end

endmodule
