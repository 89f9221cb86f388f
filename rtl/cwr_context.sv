// Plan pass: bit count of every minislot and the codeword context of its grant.
module cwr_context
  import cwr_pkg::*;
(
  input  logic      core_clk,
  input  logic      core_reset,
  input  logic      scan_en,

  input  logic      ms_valid,
  output logic      ms_ready,
  input  minislot_t ms,
  input  logic [1:0] page_accepted,
  input  logic [2*SLOT_BITS-1:0] page_base_slots,
  input  logic      early_flush,
  input  logic      early_page,
  output logic      early_hold,

  output logic      pq_valid,
  input  logic      pq_pop,
  output plan_t     pq_head,

  output logic      ev_no_first
);

  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic frame_end;
    logic page;
    logic early;
    logic [3:0] frame;
    logic [3:0] k;
    logic [SLOT_BITS-1:0] base_slot;
    logic [7:0] block;
    logic [5:0] grant;
    logic [3:0] profile;
    logic first;
    logic last;
    logic [3:0] code;
    logic [1:0] size_code;
  } header_t;

  function automatic logic [3:0] count_ones(logic [7:0] value);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, value[i]};
    end
    return total;
  endfunction

  logic accept;
  logic drop;
  logic push;
  logic pop;
  logic [3:0] used;          // queue entries plus minislots in flight
  logic [3:0] used_next;
  logic hold;                // early record at the context read
  logic kill_in;
  logic kill_count;
  logic kill_sum;
  logic kill_bits;
  logic [2:0] killed;

  // CREDITS
  // Every accepted minislot holds a queue entry until it is dropped or popped,
  // so the stages behind the input never stall.
  assign pop = pq_pop && pq_valid;
  assign ms_ready = (used < 4'(QUEUE_DEPTH)) && !hold;
  assign accept = ms_valid && ms_ready;

  always_comb begin
    used_next = used;
    if (accept) begin
      used_next = used_next + 4'd1;
    end
    if (drop) begin
      used_next = used_next - 4'd1;
    end
    if (pop) begin
      used_next = used_next - 4'd1;
    end
    used_next = used_next - {1'b0, killed};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  // INPUT STAGE
  logic in_valid;
  minislot_t in_ms;
  logic [7:0] data_mask [8];
  logic [31:0] in_counts;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else if (hold) begin
      in_valid <= in_valid && !kill_in;
    end else begin
      in_valid <= accept;
    end
  end

  logic in_ms_clk;

  cwr_icg u_gate_in_ms (
    .clk(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(in_ms_clk)
  );

  always_ff @(posedge in_ms_clk) begin
    in_ms <= ms;
  end

  // Data cells per symbol
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      data_mask[k] = ~(in_ms.exclude | in_ms.pilot_mask[8*k +: 8]);
      in_counts[4*k +: 4] = (4'(k) < in_ms.k) ? count_ones(data_mask[k]) : 4'd0;
    end
  end

  // COUNT STAGE
  logic count_valid;
  header_t count_header;
  logic [31:0] count_counts;
  logic [6:0] count_cells;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_valid <= 1'b0;
    end else if (hold) begin
      count_valid <= count_valid && !kill_count;
    end else begin
      count_valid <= in_valid && !kill_in;
    end
  end

  logic count_clk;

  cwr_icg u_gate_count (
    .clk(core_clk),
    .enable(in_valid && !hold),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_header.frame_end <= in_ms.frame_end;
    count_header.page <= in_ms.page;
    count_header.early <= in_ms.early;
    count_header.frame <= in_ms.frame;
    count_header.k <= in_ms.k;
    count_header.base_slot <= in_ms.base_slot;
    count_header.block <= in_ms.block;
    count_header.grant <= in_ms.grant;
    count_header.profile <= in_ms.profile;
    count_header.first <= in_ms.first;
    count_header.last <= in_ms.last;
    count_header.code <= in_ms.code;
    count_header.size_code <= in_ms.size_code;
    count_counts <= in_counts;
  end

  always_comb begin
    count_cells = '0;
    for (int k = 0; k < 8; k++) begin
      count_cells = count_cells + {3'd0, count_counts[4*k +: 4]};
    end
  end

  // SUM STAGE
  logic sum_valid;
  header_t sum_header;
  logic [31:0] sum_counts;
  logic [6:0] sum_cells;
  logic sum_usable;
  logic sum_keep;
  logic [9:0] sum_bits;
  logic [13:0] sum_size;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else if (hold) begin
      sum_valid <= sum_valid && !kill_sum;
    end else begin
      sum_valid <= count_valid && !kill_count;
    end
  end

  logic sum_clk;

  cwr_icg u_gate_sum (
    .clk(core_clk),
    .enable(count_valid && !hold),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_header <= count_header;
    sum_counts <= count_counts;
    sum_cells <= count_cells;
  end

  // Codes 0 and 13 to 15 mark the minislot unused
  assign sum_usable = (sum_header.code != 4'd0) && (sum_header.code <= 4'd12);
  assign sum_keep = sum_header.frame_end || (sum_usable && (sum_cells != 7'd0));
  assign drop = sum_valid && !sum_keep && !hold && !kill_sum;
  assign sum_bits = 10'(sum_cells * sum_header.code);

  always_comb begin
    case (sum_header.size_code)
      2'd0: sum_size = SIZE_LONG;
      2'd1: sum_size = SIZE_MEDIUM;
      default: sum_size = SIZE_SHORT;
    endcase
  end

  // BITS STAGE
  // The context read is issued here, two cycles ahead of the loop, so that
  // the register file output can be registered before the bypass select.
  logic bits_valid;
  logic bits_busy;           // a minislot that updates its context
  header_t bits_header;
  logic [31:0] bits_counts;
  logic [6:0] bits_cells;
  logic [9:0] bits_bits;
  logic [13:0] bits_size;
  logic [13:0] bits_size_less_bits;
  logic [13:0] bits_fresh_offset;
  logic [63:0] context_word;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bits_valid <= 1'b0;
      bits_busy <= 1'b0;
    end else if (hold) begin
      bits_valid <= bits_valid && !kill_bits;
      bits_busy <= bits_busy && !kill_bits;
    end else begin
      bits_valid <= sum_valid && sum_keep && !kill_sum;
      bits_busy <= sum_valid && sum_keep && !kill_sum && !sum_header.frame_end;
    end
  end

  logic bits_clk;

  cwr_icg u_gate_bits (
    .clk(core_clk),
    .enable(sum_valid && !hold),
    .test_enable(scan_en),
    .gated_clk(bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    bits_header <= sum_header;
    bits_counts <= sum_counts;
    bits_cells <= sum_cells;
    bits_bits <= sum_bits;
    bits_size <= sum_size;
  end

  // EARLY RECORDS
  // Records of a page that ingest has not accepted wait here, ahead of the
  // context read, and a flush drops them from every stage that holds one.
  assign hold = bits_valid && bits_header.early && !page_accepted[bits_header.page];
  assign early_hold = hold;
  assign kill_in = early_flush && in_valid && in_ms.early && (in_ms.page == early_page);
  assign kill_count = early_flush && count_valid && count_header.early && (count_header.page == early_page);
  assign kill_sum = early_flush && sum_valid && sum_header.early && (sum_header.page == early_page);
  assign kill_bits = early_flush && bits_valid && bits_header.early && (bits_header.page == early_page);
  assign killed = 3'(kill_in) + 3'(kill_count) + 3'(kill_sum) + 3'(kill_bits);

  // Both loop constants, a stage ahead of the loop
  assign bits_size_less_bits = bits_size - {4'd0, bits_bits};
  assign bits_fresh_offset = bits_size + {4'hf, ~bits_bits};

  // PREPARE STAGE
  logic prep_valid;
  logic prep_busy;
  header_t prep_header;
  logic [31:0] prep_counts;
  logic [6:0] prep_cells;
  logic [9:0] prep_bits;
  logic [13:0] prep_size_less_bits;
  logic [13:0] prep_fresh_offset;
  logic [13:0] prep_base_offset;
  logic prep_follows;
  logic prep_open;
  logic prep_restart;
  logic [63:0] open_flags;   // one per grant, cleared by core_reset

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      prep_valid <= 1'b0;
      prep_busy <= 1'b0;
    end else begin
      prep_valid <= bits_valid && !hold && !kill_bits;
      prep_busy <= bits_busy && !hold && !kill_bits;
    end
  end

  // An early record takes its base slot here, once its page is accepted
  always_ff @(posedge core_clk) begin
    prep_header <= bits_header;
    if (bits_header.early) begin
      prep_header.base_slot <= page_base_slots[SLOT_BITS*bits_header.page +: SLOT_BITS];
    end
    prep_counts <= bits_counts;
    prep_cells <= bits_cells;
    prep_bits <= bits_bits;
    prep_size_less_bits <= bits_size_less_bits;
    prep_fresh_offset <= bits_fresh_offset;
  end

  // LOOP STAGE declarations, used by the bypass below
  logic loop_valid;
  logic loop_busy;
  header_t loop_header;
  logic [31:0] loop_counts;
  logic [6:0] loop_cells;
  logic [9:0] loop_bits;
  logic [13:0] loop_size_less_bits;
  logic [13:0] loop_fresh_offset;
  logic [13:0] loop_base_offset;
  logic loop_follows;        // previous loop minislot had the same grant
  logic loop_restart;
  logic [13:0] loop_start_offset;
  logic [14:0] loop_difference;
  logic loop_borrow;
  logic [13:0] loop_wrapped;
  logic [13:0] loop_next_offset;

  // OUT STAGE declarations
  logic out_valid;
  logic out_busy;
  header_t out_header;
  logic [31:0] out_counts;
  logic [6:0] out_cells;
  logic [13:0] out_offset;
  logic [13:0] out_start_offset;
  logic out_cw_end;
  logic out_restart;

  // OLD STAGE
  logic old_busy;
  logic [5:0] old_grant;
  logic [13:0] old_offset;

  // Bypass of the two writes that the register file read missed
  always_comb begin
    if (out_busy && (out_header.grant == prep_header.grant)) begin
      prep_base_offset = out_offset;
    end else if (old_busy && (old_grant == prep_header.grant)) begin
      prep_base_offset = old_offset;
    end else begin
      prep_base_offset = context_word[13:0];
    end
  end

  // Open flag, with the minislot now in the loop ahead of the flags
  assign prep_follows = loop_busy && (loop_header.grant == prep_header.grant);
  assign prep_open = prep_follows ? !loop_header.last : open_flags[prep_header.grant];
  assign prep_restart = prep_header.first || !prep_open;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ev_no_first <= 1'b0;
    end else begin
      ev_no_first <= prep_busy && !prep_header.first && !prep_open;
    end
  end

  // LOOP STAGE
  // The context keeps the offset of the open codeword's last bit from the
  // next minislot's first bit (bits owed minus one). The borrow of that
  // offset minus the minislot's bits is then the codeword end flag.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      loop_valid <= 1'b0;
      loop_busy <= 1'b0;
    end else begin
      loop_valid <= prep_valid;
      loop_busy <= prep_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    loop_header <= prep_header;
    loop_counts <= prep_counts;
    loop_cells <= prep_cells;
    loop_bits <= prep_bits;
    loop_size_less_bits <= prep_size_less_bits;
    loop_fresh_offset <= prep_fresh_offset;
    loop_base_offset <= prep_base_offset;
    loop_follows <= prep_follows;
    loop_restart <= prep_restart;
  end

  assign loop_start_offset = loop_follows ? out_offset : loop_base_offset;
  assign loop_difference = {1'b0, loop_start_offset} - {5'd0, loop_bits};
  assign loop_borrow = loop_difference[14];
  assign loop_wrapped = loop_start_offset + loop_size_less_bits;

  always_comb begin
    if (loop_restart) begin
      loop_next_offset = loop_fresh_offset;
    end else if (loop_borrow) begin
      loop_next_offset = loop_wrapped;
    end else begin
      loop_next_offset = loop_difference[13:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      open_flags <= '0;
    end else if (loop_busy) begin
      open_flags[loop_header.grant] <= !loop_header.last;
    end
  end

  // OUT STAGE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_busy <= 1'b0;
    end else begin
      out_valid <= loop_valid;
      out_busy <= loop_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    out_header <= loop_header;
    out_counts <= loop_counts;
    out_cells <= loop_cells;
    out_offset <= loop_next_offset;
    out_start_offset <= loop_start_offset;
    out_cw_end <= loop_borrow && !loop_restart;
    out_restart <= loop_restart;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      old_busy <= 1'b0;
    end else begin
      old_busy <= out_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    old_grant <= out_header.grant;
    old_offset <= out_offset;
  end

  // CONTEXT REGISTER FILE
  cwr_regfile u_contexts (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_enable  (out_busy),
    .write_address (out_header.grant),
    .write_data    ({50'd0, out_offset}),
    .read_clk      (core_clk),
    .read_enable   (bits_busy && !hold),
    .read_address  (bits_header.grant),
    .read_data     (context_word)
  );

  // PLAN ENTRY
  plan_t out_entry;

  always_comb begin
    out_entry.frame_end = out_header.frame_end;
    out_entry.frame = out_header.frame;
    out_entry.k = out_header.k;
    out_entry.base_slot = out_header.base_slot;
    out_entry.block = out_header.block;
    out_entry.grant = out_header.grant;
    out_entry.profile = out_header.profile;
    out_entry.bpc = out_header.code;
    out_entry.cells = out_cells;
    out_entry.counts = out_counts;
    out_entry.first = out_restart;
    out_entry.last = out_header.last;
    out_entry.cw_end = out_cw_end;
    out_entry.end_bits = out_cw_end ? (out_start_offset[9:0] + 10'd1) : 10'd0;
    out_entry.owed = out_offset + 14'd1;
    out_entry.size_code = out_header.size_code;
  end

  assign push = out_valid;

  // PLAN QUEUE
  plan_t queue [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;
    plan_t entry;

    cwr_icg u_gate_queue (
      .clk(core_clk),
      .enable(push && (write_pointer == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= out_entry;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  assign pq_valid = (queue_count != 4'd0);
  assign pq_head = queue[read_pointer];

endmodule
