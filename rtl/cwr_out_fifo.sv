// Two-clock output FIFO from the drain to the decoder port.
module cwr_out_fifo (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  input  logic         wr_desc,
  output logic [6:0]   free,

  input  logic         dec_clk,
  input  logic         dec_reset,
  input  logic         core_rst_n,
  input  logic         test_mode,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic         dec_restart
);

  typedef enum logic [1:0] {
    READ_RUN,
    READ_STOP,
    READ_CLEARED
  } read_state_t;

  function automatic logic [6:0] to_gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Write side
  logic [6:0] write_bin;
  logic [6:0] write_gray;
  logic [6:0] write_bin_next;
  logic       write_stop;               // crosses to the read side
  logic       write_cleared;
  logic       write_armed;              // read_done seen low since the last flush
  logic       write_skip;               // drop until the next descriptor
  logic       write_cause;
  logic       write_finish;
  logic       write_open;
  logic       write_take;
  logic [6:0] read_gray_seen;
  logic [6:0] read_bin_seen;
  logic       read_need_seen;
  logic       read_done_seen;

  // Read side
  read_state_t read_state;
  logic [6:0]  read_bin;
  logic [6:0]  read_gray;
  logic        read_need;               // crosses to the write side
  logic        read_done;               // crosses to the write side
  logic        read_valid;
  logic        read_restart;
  logic        read_running;
  logic        read_more;
  logic        read_take;
  logic        read_fetch;
  logic        read_clear;
  logic [6:0]  write_gray_seen;
  logic        write_stop_seen;
  logic        core_held;               // core_rst_n seen on dec_clk

  // STORAGE
  cwr_regfile u_low (
    .scan_en(scan_en),
    .write_clk(core_clk),
    .write_enable(write_take),
    .write_address(write_bin[5:0]),
    .write_data(wr_data[63:0]),
    .read_clk(dec_clk),
    .read_enable(read_fetch),
    .read_address(read_bin[5:0]),
    .read_data(dec_data[63:0])
  );

  cwr_regfile u_high (
    .scan_en(scan_en),
    .write_clk(core_clk),
    .write_enable(write_take),
    .write_address(write_bin[5:0]),
    .write_data(wr_data[127:64]),
    .read_clk(dec_clk),
    .read_enable(read_fetch),
    .read_address(read_bin[5:0]),
    .read_data(dec_data[127:64])
  );

  // CROSSINGS TO THE WRITE SIDE
  cwr_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk(core_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  cwr_sync #(.WIDTH(2)) u_read_flag_sync (
    .clk(core_clk),
    .d({read_need, read_done}),
    .q({read_need_seen, read_done_seen})
  );

  // CROSSINGS TO THE READ SIDE
  cwr_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk(dec_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  cwr_sync #(.WIDTH(1)) u_write_flag_sync (
    .clk(dec_clk),
    .d(write_stop),
    .q(write_stop_seen)
  );

  // The read side follows the core reset port as well as write_stop, so it
  // stays stopped at power-up while the core clock is still held off.
  cwr_reset_sync u_core_reset_view (
    .clk(dec_clk),
    .rst_n(core_rst_n),
    .power_on_n(1'b1),
    .test_mode(test_mode),
    .reset(core_held)
  );

  // WRITE SIDE FLUSH
  // A flush is a handshake. write_stop rises, the read side clears its
  // pointer and raises read_done, and only then is the write pointer cleared,
  // so neither pointer jumps while the other side compares against it.
  assign write_cause = core_reset || read_need_seen;
  assign write_finish = write_stop && write_cleared && !write_cause;
  assign write_open = !write_stop && !write_cause;
  assign write_take = wr_en && write_open && (wr_desc || !write_skip);
  assign write_bin_next = write_bin + 7'd1;

  always_ff @(posedge core_clk) begin
    write_armed <= !read_done_seen || (write_armed && !write_finish);
    write_stop <= (write_cause && write_armed) || (write_stop && !write_finish);
    write_cleared <= !core_reset && write_stop && !write_finish && (write_cleared || read_done_seen);
  end

  // WRITE POINTER
  // Its gate opens for the flush clear as well as for a write, or the pointer
  // would keep its old value through a reset.
  logic write_clear;
  logic write_pointer_clk;

  assign write_clear = write_stop && read_done_seen;

  cwr_icg u_gate_write_pointer (
    .clk(core_clk),
    .enable(write_clear || write_take),
    .test_enable(scan_en),
    .gated_clk(write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!write_open) begin
      write_skip <= 1'b1;
    end else if (write_take && wr_desc) begin
      write_skip <= 1'b0;
    end
  end

  // FREE ENTRIES
  // Counted against the synchronized read pointer, which can only lag. While
  // flushing every beat is dropped, so 64 is reported to keep the drain going.
  assign read_bin_seen = from_gray(read_gray_seen);

  always_ff @(posedge core_clk) begin
    if (write_stop || write_cause) begin
      free <= 7'd64;
    end else if (write_take) begin
      free <= 7'd64 - (write_bin_next - read_bin_seen);
    end else begin
      free <= 7'd64 - (write_bin - read_bin_seen);
    end
  end

  // READ SIDE FLUSH
  // A core reset seen at the port returns the read side to READ_STOP from any
  // state, so its pointer is cleared again in every core reset.
  assign read_clear = (read_state == READ_STOP) && write_stop_seen && !core_held && !dec_reset;

  always_ff @(posedge dec_clk) begin
    if (dec_reset || core_held) begin
      read_state <= READ_STOP;
    end else begin
      case (read_state)
        READ_RUN: begin
          if (write_stop_seen) begin
            read_state <= READ_STOP;
          end
        end
        READ_STOP: begin
          if (read_clear) begin
            read_state <= READ_CLEARED;
          end
        end
        READ_CLEARED: begin
          if (!write_stop_seen) begin
            read_state <= READ_RUN;
          end
        end
        default: begin
          read_state <= READ_STOP;
        end
      endcase
    end
  end

  always_ff @(posedge dec_clk) begin
    read_need <= (read_state == READ_STOP);
    read_done <= (read_state == READ_CLEARED);
  end

  // READ POINTER AND SHOW-AHEAD
  // The word on dec_data is read one cycle ahead and held by the register
  // file's output while read_enable is low.
  assign read_running = (read_state == READ_RUN) && !dec_reset && !write_stop_seen && !core_held;
  assign read_more = (read_gray != write_gray_seen);
  assign read_take = dec_valid && dec_ready;
  assign read_fetch = read_running && read_more && (!read_valid || read_take);

  logic read_pointer_clk;

  cwr_icg u_gate_read_pointer (
    .clk(dec_clk),
    .enable(read_clear || read_fetch),
    .test_enable(scan_en),
    .gated_clk(read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin + 7'd1;
      read_gray <= to_gray(read_bin + 7'd1);
    end
  end

  always_ff @(posedge dec_clk) begin
    if (!read_running) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_fetch || (read_valid && !read_take);
    end
  end

  always_ff @(posedge dec_clk) begin
    if (read_state != READ_RUN || dec_reset) begin
      read_restart <= 1'b1;
    end else if (read_take) begin
      read_restart <= 1'b0;
    end
  end

  // DECODER PORT
  assign dec_valid = read_valid && !dec_reset;
  assign dec_restart = dec_valid && read_restart;

endmodule
