// Register port, configuration copy to the core, status and counters.
module cwr_regs
  import cwr_pkg::*;
(
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_reset,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic [3:0]   cfg_k,
  output logic [31:0]  cfg_cwsize,
  output logic [255:0] cfg_pilots,

  output logic         prof_wr_req,
  output logic [7:0]   prof_wr_addr,
  output logic [63:0]  prof_wr_data,
  input  logic         prof_wr_done,

  input  logic         ev_eq_framing,
  input  logic         ev_map_framing,
  input  logic         ev_frame_dropped,
  input  logic         ev_no_first,
  input  logic         ev_frame_done
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_CWSIZE = 6'h01;
  localparam logic [5:0] ADDR_PILOT_LAST = 6'h09;
  localparam logic [5:0] ADDR_PROF_ADDR = 6'h0A;
  localparam logic [5:0] ADDR_PROF_LO = 6'h0B;
  localparam logic [5:0] ADDR_PROF_HI = 6'h0C;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_FRAMES = 6'h11;
  localparam logic [5:0] ADDR_ID = 6'h3F;
  localparam logic [31:0] BLOCK_ID = 32'h43575231;
  localparam logic [3:0] K_RESET = 4'(K_MAX);

  typedef enum logic [2:0] {
    OP_CONFIG,
    OP_STATUS,
    OP_FRAMES,
    OP_PROFILE,
    OP_CONFIRM
  } op_t;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_REQ,
    XFER_DROP
  } xfer_state_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_COPY,
    PORT_CORE,
    PORT_ACK
  } port_state_t;

  // Register domain copy
  logic         ctrl_enable;
  logic [3:0]   ctrl_k;
  logic [31:0]  cwsize;
  logic [255:0] pilots;
  logic [7:0]   prof_addr;
  logic [31:0]  prof_lo;
  logic [31:0]  prof_hi;
  logic         profile_lost;

  // Register domain sequencing
  port_state_t  port_state;
  logic         port_ack;
  logic [31:0]  port_rdata;
  logic         port_sticky;              // port_rdata carries the core's sticky bits
  logic         port_started;             // the engine has taken the port's operation
  op_t          port_op;
  logic         access;
  logic         config_target;
  logic         config_write;
  logic [3:0]   k_clamped;
  logic [31:0]  local_rdata;
  xfer_state_t  xfer_state;
  logic         xfer_req;                 // crosses to the core
  op_t          xfer_op;                  // held with xfer_req
  logic         xfer_done;
  logic         xfer_ok;
  logic [15:0]  xfer_result;
  logic         copy_pending;
  logic         engine_free;
  logic         start_config;
  logic         start_confirm;
  logic         start_port;
  logic         confirm_due;              // the host took sticky bits that the core still holds
  logic         core_held;                // core_rst_n seen on reg_clk
  logic         ack_seen;
  logic         request_was_up;
  logic         data_reset;

  // Core side
  logic         req_seen;
  logic         core_ack;                 // crosses to the register domain
  logic         core_armed;               // request seen low since the last start
  logic         core_busy;
  logic         core_ready;
  logic         config_waiting;
  logic         config_hold;
  logic         core_start;
  logic         enable_copy;
  logic         register_held;            // reg_rst_n seen on core_clk
  logic [3:0]   sticky;
  logic [3:0]   returned;                 // returned by a snapshot, not yet confirmed
  logic [3:0]   events;
  logic [15:0]  frames;
  logic [15:0]  core_result;              // held with core_ack
  logic         config_load;
  logic         profile_load;
  logic         result_load;
  logic         status_load;
  logic         confirm_load;
  logic         frames_load;

  // CROSSINGS
  cwr_reset_sync u_core_reset_view (
    .clk(reg_clk),
    .rst_n(core_rst_n),
    .power_on_n(1'b1),
    .test_mode(test_mode),
    .reset(core_held)
  );

  cwr_reset_sync u_register_reset_view (
    .clk(core_clk),
    .rst_n(reg_rst_n),
    .power_on_n(1'b1),
    .test_mode(test_mode),
    .reset(register_held)
  );

  cwr_sync #(.WIDTH(1)) u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  cwr_sync #(.WIDTH(1)) u_req_sync (
    .clk(core_clk),
    .d(xfer_req),
    .q(req_seen)
  );

  // ADDRESS DECODE
  assign access = reg_req && (port_state == PORT_IDLE) && !reg_reset;
  assign config_target = (reg_addr <= ADDR_PILOT_LAST);

  always_comb begin
    if (reg_addr == ADDR_STATUS) begin
      port_op = OP_STATUS;
    end else if (reg_addr == ADDR_FRAMES) begin
      port_op = OP_FRAMES;
    end else begin
      port_op = OP_PROFILE;
    end
  end

  always_comb begin
    if (reg_wdata[7:4] < 4'(K_MIN)) begin
      k_clamped = 4'(K_MIN);
    end else if (reg_wdata[7:4] > 4'(K_MAX)) begin
      k_clamped = 4'(K_MAX);
    end else begin
      k_clamped = reg_wdata[7:4];
    end
  end

  always_comb begin
    local_rdata = '0;
    if (reg_addr == ADDR_CTRL) begin
      local_rdata = {24'd0, ctrl_k, 3'd0, ctrl_enable};
    end else if (reg_addr == ADDR_CWSIZE) begin
      local_rdata = cwsize;
    end else if (reg_addr <= ADDR_PILOT_LAST) begin
      for (int word = 0; word < 8; word++) begin
        if (reg_addr[3:0] == 4'(word + 2)) begin
          local_rdata = pilots[32 * word +: 32];
        end
      end
    end else if (reg_addr == ADDR_PROF_ADDR) begin
      local_rdata = {24'd0, prof_addr};
    end else if (reg_addr == ADDR_PROF_LO) begin
      local_rdata = prof_lo;
    end else if (reg_addr == ADDR_PROF_HI) begin
      local_rdata = prof_hi;
    end else if (reg_addr == ADDR_ID) begin
      local_rdata = BLOCK_ID;
    end
  end

  // Configuration registers change only while no transfer holds them.
  assign config_write = access && reg_write && config_target && (xfer_state == XFER_IDLE);

  // A register reset drops xfer_req on its first cycle but clears the data and
  // operation that the request holds only once it has been low for two cycles,
  // so the core never samples them while they change.
  always_ff @(posedge reg_clk) begin
    request_was_up <= xfer_req;
  end

  assign data_reset = reg_reset && !xfer_req && !request_was_up;

  // CONFIGURATION REGISTERS
  always_ff @(posedge reg_clk) begin
    if (data_reset) begin
      ctrl_enable <= 1'b0;
      ctrl_k <= K_RESET;
      cwsize <= '0;
      pilots <= '0;
    end else if (config_write) begin
      if (reg_addr == ADDR_CTRL) begin
        ctrl_enable <= reg_wdata[0];
        ctrl_k <= k_clamped;
      end else if (reg_addr == ADDR_CWSIZE) begin
        cwsize <= reg_wdata;
      end else begin
        for (int word = 0; word < 8; word++) begin
          if (reg_addr[3:0] == 4'(word + 2)) begin
            pilots[32 * word +: 32] <= reg_wdata;
          end
        end
      end
    end
  end

  // TRANSFER ENGINE
  // Every operation crosses on one four-phase handshake, with xfer_op and the
  // data held while xfer_req is high. A transfer is dropped when either side
  // is reset, and the core then waits for the request to fall before it
  // starts another.
  assign engine_free = (xfer_state == XFER_IDLE) && !ack_seen && !core_held && !config_write;
  assign start_config = engine_free && copy_pending;
  assign start_confirm = engine_free && !copy_pending && confirm_due;
  assign start_port = engine_free && !copy_pending && !confirm_due && (port_state == PORT_CORE) && !port_started;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      xfer_state <= XFER_IDLE;
      xfer_req <= 1'b0;
      xfer_done <= 1'b0;
      xfer_ok <= 1'b0;
    end else begin
      xfer_done <= 1'b0;
      case (xfer_state)
        XFER_IDLE: begin
          if (start_config) begin
            xfer_op <= OP_CONFIG;
            xfer_req <= 1'b1;
            xfer_state <= XFER_REQ;
          end else if (start_confirm) begin
            xfer_op <= OP_CONFIRM;
            xfer_req <= 1'b1;
            xfer_state <= XFER_REQ;
          end else if (start_port) begin
            xfer_op <= port_op;
            xfer_req <= 1'b1;
            xfer_state <= XFER_REQ;
          end
        end
        XFER_REQ: begin
          if (ack_seen) begin
            xfer_req <= 1'b0;
            xfer_done <= 1'b1;
            xfer_ok <= 1'b1;
            xfer_state <= XFER_DROP;
          end else if (core_held) begin
            xfer_req <= 1'b0;
            xfer_done <= 1'b1;
            xfer_ok <= 1'b0;
            xfer_state <= XFER_DROP;
          end
        end
        default: begin
          if (!ack_seen) begin
            xfer_state <= XFER_IDLE;
          end
        end
      endcase
    end
    if (data_reset) begin
      xfer_op <= OP_CONFIG;
    end
  end

  // core_result holds while core_ack is high, so it is taken with ack_seen.
  always_ff @(posedge reg_clk) begin
    if ((xfer_state == XFER_REQ) && ack_seen) begin
      xfer_result <= core_result;
    end
  end

  // STATUS CONFIRMATION
  // The host has the core's sticky bits at the first edge that finds reg_ack
  // high with them. The flag outlives a register reset, or bits already taken
  // would be reported again, and a confirmation repeated after such a reset
  // clears nothing new, because no STATUS read reaches the core while the flag
  // is set.
  always_ff @(posedge reg_clk) begin
    if (core_held) begin
      confirm_due <= 1'b0;
    end else if (reg_ack && port_sticky) begin
      confirm_due <= 1'b1;
    end else if ((xfer_state == XFER_REQ) && ack_seen && (xfer_op == OP_CONFIRM)) begin
      confirm_due <= 1'b0;
    end
  end

  // A core in reset gets a full copy once it leaves, as does a new
  // register domain after its own reset.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      copy_pending <= 1'b1;
    end else begin
      copy_pending <= core_held || config_write || (copy_pending && !start_config);
    end
  end

  // PORT ACCESSES
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      port_ack <= 1'b0;
      port_rdata <= '0;
      port_sticky <= 1'b0;
      port_started <= 1'b0;
      profile_lost <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          port_started <= 1'b0;
          if (access) begin
            if (reg_write && config_target) begin
              if (config_write && core_held) begin
                port_state <= PORT_ACK;
                port_ack <= 1'b1;
              end else if (config_write) begin
                port_state <= PORT_COPY;
              end
            end else if (reg_write && (reg_addr == ADDR_PROF_HI)) begin
              if (xfer_state == XFER_IDLE) begin
                prof_hi <= reg_wdata;
                if (core_held) begin
                  profile_lost <= 1'b1;
                  prof_addr <= prof_addr + 8'd1;
                  port_state <= PORT_ACK;
                  port_ack <= 1'b1;
                end else begin
                  port_state <= PORT_CORE;
                end
              end
            end else if (!reg_write && (reg_addr == ADDR_STATUS || reg_addr == ADDR_FRAMES)) begin
              if (core_held) begin
                port_rdata <= (reg_addr == ADDR_STATUS) ? 32'h0000_0100 : 32'd0;
                port_state <= PORT_ACK;
                port_ack <= 1'b1;
              end else begin
                port_state <= PORT_CORE;
              end
            end else begin
              if (reg_write && (reg_addr == ADDR_PROF_ADDR)) begin
                prof_addr <= reg_wdata[7:0];
              end
              if (reg_write && (reg_addr == ADDR_PROF_LO)) begin
                prof_lo <= reg_wdata;
              end
              port_rdata <= reg_write ? 32'd0 : local_rdata;
              port_state <= PORT_ACK;
              port_ack <= 1'b1;
            end
          end
        end
        // A host drops reg_req before the acknowledge only to reset the port,
        // and the reset reaches the port up to two edges later. The access
        // then ends without an acknowledge, so reg_ack never rises without a
        // request and a STATUS value is never shown to a host that left.
        PORT_COPY: begin
          if (core_held || (xfer_done && (xfer_op == OP_CONFIG))) begin
            port_state <= reg_req ? PORT_ACK : PORT_IDLE;
            port_ack <= reg_req;
          end
        end
        PORT_CORE: begin
          if (start_port) begin
            port_started <= 1'b1;
          end
          if (xfer_done && port_started && !reg_req) begin
            port_state <= PORT_IDLE;
          end else if (xfer_done && port_started) begin
            if (xfer_op == OP_PROFILE) begin
              prof_addr <= prof_addr + 8'd1;
              if (!xfer_ok) begin
                profile_lost <= 1'b1;
              end
            end else if (xfer_op == OP_STATUS) begin
              if (xfer_ok) begin
                port_rdata <= {22'd0, profile_lost, 5'd0, xfer_result[3:0]};
                port_sticky <= 1'b1;
                profile_lost <= 1'b0;
              end else begin
                port_rdata <= 32'h0000_0100;
              end
            end else begin
              port_rdata <= xfer_ok ? {16'd0, xfer_result} : 32'd0;
            end
            port_state <= PORT_ACK;
            port_ack <= 1'b1;
          end
        end
        default: begin
          port_sticky <= 1'b0;
          if (!reg_req) begin
            port_ack <= 1'b0;
            port_rdata <= '0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
    if (data_reset) begin
      prof_addr <= '0;
      prof_lo <= '0;
      prof_hi <= '0;
    end
  end

  assign reg_ack = port_ack && !reg_reset;
  assign reg_rdata = reg_ack ? port_rdata : 32'd0;

  // CORE SIDE HANDSHAKE
  // A configuration copy waits one cycle with cfg_enable low before it loads.
  // The page loader copies the settings a cycle after it takes a map_last
  // beat, so a beat taken under the old enable must still find the old
  // settings.
  assign core_ready = req_seen && core_armed && !core_busy && !core_reset && !register_held;
  assign config_waiting = core_ready && (xfer_op == OP_CONFIG);
  assign core_start = core_ready && (config_hold || (xfer_op != OP_CONFIG));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_armed <= 1'b0;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      prof_wr_req <= 1'b0;
      config_hold <= 1'b0;
    end else begin
      if (core_start || register_held) begin
        core_armed <= 1'b0;
      end else if (!req_seen) begin
        core_armed <= 1'b1;
      end

      config_hold <= config_waiting && !config_hold;

      // A profile write that outlived its request is finished without an
      // acknowledge, because the request now up may be a new one.
      if (!req_seen) begin
        core_ack <= 1'b0;
      end else if (core_start && (xfer_op != OP_PROFILE)) begin
        core_ack <= 1'b1;
      end else if (core_busy && prof_wr_done) begin
        core_ack <= !core_armed;
      end

      if (core_start && (xfer_op == OP_PROFILE)) begin
        core_busy <= 1'b1;
        prof_wr_req <= 1'b1;
      end else if (prof_wr_done) begin
        core_busy <= 1'b0;
        prof_wr_req <= 1'b0;
      end
    end
  end

  // CORE CONFIGURATION
  assign config_load = core_start && (xfer_op == OP_CONFIG);
  assign profile_load = core_start && (xfer_op == OP_PROFILE);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
      enable_copy <= 1'b0;
      cfg_enable <= 1'b0;
    end else if (config_load) begin
      cfg_valid <= 1'b1;
      enable_copy <= ctrl_enable;
      cfg_enable <= ctrl_enable;
    end else begin
      cfg_enable <= enable_copy && !config_waiting;
    end
  end

  logic config_clk;

  cwr_icg u_gate_config (
    .clk(core_clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_k <= ctrl_k;
    cfg_cwsize <= cwsize;
    cfg_pilots <= pilots;
  end

  logic profile_clk;

  cwr_icg u_gate_profile (
    .clk(core_clk),
    .enable(profile_load),
    .test_enable(scan_en),
    .gated_clk(profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    prof_wr_addr <= prof_addr;
    prof_wr_data <= {prof_hi, prof_lo};
  end

  // STATUS AND FRAME COUNT
  // Events of the cycle that takes a STATUS snapshot stay sticky for the
  // next read, so none is lost or reported twice. The bits that a snapshot
  // returns are kept and returned again by every later snapshot until the
  // register domain confirms that the host took them, because a register
  // reset can drop the value on its way to the port.
  assign events = {ev_no_first, ev_frame_dropped, ev_map_framing, ev_eq_framing};
  assign status_load = core_start && (xfer_op == OP_STATUS);
  assign confirm_load = core_start && (xfer_op == OP_CONFIRM);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sticky <= '0;
      returned <= '0;
    end else if (status_load) begin
      sticky <= events;
      returned <= returned | sticky;
    end else begin
      sticky <= sticky | events;
      if (confirm_load) begin
        returned <= '0;
      end
    end
  end

  // The count's gate opens for the core reset as well as for a frame, or the
  // clear would never reach it and a FRAMES read after a reset would be stale.
  logic frames_clk;

  assign frames_load = core_reset || ev_frame_done;

  cwr_icg u_gate_frames (
    .clk(core_clk),
    .enable(frames_load),
    .test_enable(scan_en),
    .gated_clk(frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (core_reset) begin
      frames <= '0;
    end else begin
      frames <= frames + 16'd1;
    end
  end

  logic result_clk;

  assign result_load = core_start && ((xfer_op == OP_STATUS) || (xfer_op == OP_FRAMES));

  cwr_icg u_gate_result (
    .clk(core_clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (xfer_op == OP_STATUS) begin
      core_result <= {12'd0, returned | sticky};
    end else begin
      core_result <= frames;
    end
  end

endmodule
