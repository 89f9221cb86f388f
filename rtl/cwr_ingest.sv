// Equalizer port: frame counting, page matching, data cell compaction and store writes.
module cwr_ingest
  import cwr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 eq_valid,
  output logic                 eq_ready,
  input  logic [255:0]         eq_data,
  input  logic                 eq_sos,
  input  logic                 eq_eos,
  input  logic                 eq_sof,
  input  logic [3:0]           eq_frame,

  input  logic                 cfg_valid,
  input  logic                 cfg_enable,

  input  logic                 head_valid,
  input  page_settings_t       head_settings,
  output logic                 head_accept,
  output logic [SLOT_BITS-1:0] accept_base_slot,
  output logic                 head_discard,
  output logic                 frame_in_done,

  output logic                 ent_req,
  output logic [7:0]           ent_block,
  input  logic                 ent_gnt,
  input  logic                 ent_valid,
  input  logic [31:0]          ent_data,

  input  logic                 slots_release,
  input  logic [3:0]           release_count,

  output logic                 st_wr_en,
  output logic [SLOT_BITS-1:0] st_wr_slot,
  output logic [7:0]           st_wr_block,
  output logic [255:0]         st_wr_data,
  output logic                 frame_written,

  output logic                 ev_eq_framing,
  output logic                 ev_frame_dropped
);

  localparam int ENTRY_DEPTH = 4;

  // STATE
  logic ready;                  // eq_ready before the reset and enable gating
  logic frame_open;
  logic [7:0] frame_blocks;
  logic [3:0] frame_k;
  logic [7:0] frame_block;      // position of the next beat
  logic [3:0] frame_symbol;
  logic held;                   // a frame's first beat waits in the input register
  logic discard_wait;
  logic stray_run;
  logic [SLOT_BITS-1:0] slot_next;
  logic [SLOT_BITS-1:0] slot_current;
  logic [3:0] slot_free;

  // Input register
  logic [255:0] beat_data;
  logic beat_sos;
  logic beat_eos;
  logic beat_sof;
  logic [3:0] beat_frame;

  // Prefetch
  logic prefetch_active;
  logic prefetch_done;
  logic [7:0] prefetch_block;
  logic [3:0] prefetch_symbol;
  logic [7:0] prefetch_blocks;
  logic [3:0] prefetch_k;
  logic [255:0] prefetch_pilots;
  logic keep_first;
  logic [2:0] keep_first_symbol;
  logic keep_second;
  logic [2:0] keep_second_symbol;
  logic [7:0] entry_mask [ENTRY_DEPTH];
  logic [1:0] entry_write_pointer;
  logic [1:0] entry_read_pointer;
  logic [2:0] entry_count;

  // Compaction stage
  logic go;
  logic go_last;
  logic [SLOT_BITS-1:0] go_slot;
  logic [7:0] go_block;
  logic [7:0] go_mask;
  logic go_expect_sos;
  logic go_expect_eos;
  logic go_expect_sof;

  // BEAT DECISION
  logic take;
  logic open_take;
  logic sof_take;
  logic stray_take;
  logic fast_accept;
  logic [3:0] held_distance;
  logic resolve;
  logic held_accept;
  logic held_discard;
  logic held_drop;
  logic begin_accept;
  logic begin_beat;
  logic held_next;

  assign eq_ready = ready && !core_reset && cfg_valid && cfg_enable;
  assign take = eq_valid && eq_ready;
  assign open_take = take && frame_open;
  assign sof_take = take && !frame_open && eq_sof;
  assign stray_take = take && !frame_open && !eq_sof;

  // A matching frame start goes straight through when its slot and first
  // entry are ready. Every other frame start is held and resolved from the
  // input register, with eq_ready low meanwhile.
  logic start_ready;

  assign start_ready = head_valid && !discard_wait && (slot_free != 4'd0) && (entry_count != 3'd0);
  assign fast_accept = sof_take && start_ready && (eq_frame == head_settings.frame);

  // Frame number distance: 1 to 7 means the page is older, 8 to 15 the frame
  assign held_distance = beat_frame - head_settings.frame;
  assign resolve = held && head_valid && !discard_wait;
  assign held_accept = resolve && (held_distance == 4'd0) && (slot_free != 4'd0) && (entry_count != 3'd0);
  assign held_discard = resolve && (held_distance != 4'd0) && !held_distance[3];
  assign held_drop = resolve && held_distance[3];

  assign begin_accept = fast_accept || held_accept;
  assign begin_beat = open_take || begin_accept;
  assign held_next = (held && !begin_accept && !held_drop) || (sof_take && !fast_accept);

  // BEAT POSITION
  // Everything below is worked out from flops for both cases, a frame's
  // first beat and a beat of the open frame, and picked by the handshake
  // late in the cycle. The equalizer inputs arrive at 40% of the period.
  // A frame has at least six beats, so its first beat never closes it.
  logic open_last_block;
  logic open_last_beat;
  logic open_symbol_start;
  logic new_last_block;
  logic allocate;
  logic store_last;

  assign open_last_block = (frame_block == frame_blocks - 8'd1);
  assign open_last_beat = open_last_block && (frame_symbol == frame_k - 4'd1);
  assign open_symbol_start = (frame_block == 8'd0);
  assign new_last_block = (head_settings.blocks == 8'd1);
  assign allocate = begin_accept || (open_take && open_symbol_start);
  assign store_last = open_take && open_last_beat;

  // FRAME STATE
  logic frame_open_next;
  logic [7:0] frame_block_next;
  logic [3:0] frame_symbol_next;

  always_comb begin
    frame_open_next = frame_open;
    frame_symbol_next = frame_symbol;
    if (begin_accept) begin
      frame_open_next = 1'b1;
      frame_symbol_next = new_last_block ? 4'd1 : 4'd0;
    end else if (open_take) begin
      frame_open_next = !open_last_beat;
      frame_symbol_next = open_last_block ? frame_symbol + 4'd1 : frame_symbol;
    end
  end

  // The block position loads only under its gate, so it has no hold term
  always_comb begin
    if (begin_accept) begin
      frame_block_next = new_last_block ? 8'd0 : 8'd1;
    end else begin
      frame_block_next = open_last_block ? 8'd0 : frame_block + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_open <= 1'b0;
      held <= 1'b0;
      discard_wait <= 1'b0;
      stray_run <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      held <= held_next;
      discard_wait <= held_discard;

      // A dropped frame's beats are treated as a stray run to keep them
      // from setting eq_framing before the next eq_sof.
      if (stray_take || held_drop) begin
        stray_run <= 1'b1;
      end else if (sof_take) begin
        stray_run <= 1'b0;
      end
    end
  end

  logic frame_position_clk;
  logic frame_size_clk;
  logic beat_clk;

  cwr_icg u_gate_frame_position (
    .clk(core_clk),
    .enable(begin_accept || open_take),
    .test_enable(scan_en),
    .gated_clk(frame_position_clk)
  );

  always_ff @(posedge frame_position_clk) begin
    frame_block <= frame_block_next;
  end

  always_ff @(posedge core_clk) begin
    frame_symbol <= frame_symbol_next;
  end

  cwr_icg u_gate_frame_size (
    .clk(core_clk),
    .enable(begin_accept),
    .test_enable(scan_en),
    .gated_clk(frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    frame_blocks <= head_settings.blocks;
    frame_k <= head_settings.k;
  end

  // INPUT REGISTER
  cwr_icg u_gate_beat (
    .clk(core_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= eq_data;
    beat_sos <= eq_sos;
    beat_eos <= eq_eos;
    beat_sof <= eq_sof;
    beat_frame <= eq_frame;
  end

  // SLOT RING
  logic [3:0] slot_free_next;

  always_comb begin
    slot_free_next = slot_free;
    if (allocate) begin
      slot_free_next = slot_free_next - 4'd1;
    end
    if (slots_release) begin
      slot_free_next = slot_free_next + release_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_next <= '0;
      slot_free <= 4'(SYMBOL_SLOTS);
    end else begin
      slot_free <= slot_free_next;
      if (allocate) begin
        slot_next <= (slot_next == SLOT_BITS'(SYMBOL_SLOTS - 1)) ? '0 : slot_next + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      slot_current <= slot_next;
    end
  end

  // ENTRY PREFETCH
  // Entries are read in beat order, one per block and symbol. Before a frame
  // opens the head page is read, which is also the page of a matching frame.
  logic prefetch_start;
  logic prefetch_last_block;
  logic flush;
  logic arrive;
  logic [1:0] pattern;
  logic [7:0] pilot_byte;
  logic [7:0] arrive_mask;
  logic [2:0] entry_count_next;

  assign flush = held_discard;
  assign prefetch_start = !prefetch_active && head_valid && !discard_wait && !frame_in_done
                          && !frame_open;
  assign ent_req = prefetch_active && !prefetch_done
                   && ((entry_count + 3'(keep_first) + 3'(keep_second)) < 3'(ENTRY_DEPTH));
  assign ent_block = prefetch_block;
  assign prefetch_last_block = (prefetch_block == prefetch_blocks - 8'd1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      prefetch_active <= 1'b0;
    end else if (flush || store_last) begin
      prefetch_active <= 1'b0;
    end else if (prefetch_start) begin
      prefetch_active <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (prefetch_start) begin
      prefetch_done <= 1'b0;
      prefetch_symbol <= '0;
    end else if (ent_gnt && prefetch_last_block) begin
      prefetch_symbol <= prefetch_symbol + 4'd1;
      prefetch_done <= (prefetch_symbol == prefetch_k - 4'd1);
    end
  end

  logic prefetch_block_clk;
  logic prefetch_settings_clk;

  cwr_icg u_gate_prefetch_block (
    .clk(core_clk),
    .enable(prefetch_start || ent_gnt),
    .test_enable(scan_en),
    .gated_clk(prefetch_block_clk)
  );

  always_ff @(posedge prefetch_block_clk) begin
    if (prefetch_start) begin
      prefetch_block <= '0;
    end else begin
      prefetch_block <= prefetch_last_block ? 8'd0 : prefetch_block + 8'd1;
    end
  end

  cwr_icg u_gate_prefetch_settings (
    .clk(core_clk),
    .enable(prefetch_start),
    .test_enable(scan_en),
    .gated_clk(prefetch_settings_clk)
  );

  always_ff @(posedge prefetch_settings_clk) begin
    prefetch_blocks <= head_settings.blocks;
    prefetch_k <= head_settings.k;
    prefetch_pilots <= head_settings.pilots;
  end

  // Reads in flight when the head page is discarded return stale words
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      keep_first <= 1'b0;
      keep_second <= 1'b0;
    end else begin
      keep_first <= ent_gnt && !flush;
      keep_second <= keep_first && !flush;
    end
  end

  always_ff @(posedge core_clk) begin
    keep_first_symbol <= prefetch_symbol[2:0];
    keep_second_symbol <= keep_first_symbol;
  end

  // Data cells of the block in the entry's symbol
  assign arrive = ent_valid && keep_second && !flush;
  assign pattern = ent_data[11:10];
  assign pilot_byte = prefetch_pilots[64*pattern + 8*keep_second_symbol +: 8];
  assign arrive_mask = ~(ent_data[19:12] | pilot_byte);

  // One gate per entry, opened by the write that addresses it
  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [7:0] mask;

    cwr_icg u_gate_entry_mask (
      .clk(core_clk),
      .enable(arrive && (entry_write_pointer == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask <= arrive_mask;
    end

    assign entry_mask[i] = mask;
  end

  always_comb begin
    entry_count_next = entry_count;
    if (arrive) begin
      entry_count_next = entry_count_next + 3'd1;
    end
    if (begin_beat) begin
      entry_count_next = entry_count_next - 3'd1;
    end
    if (flush) begin
      entry_count_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      entry_write_pointer <= '0;
      entry_read_pointer <= '0;
      entry_count <= '0;
    end else begin
      entry_count <= entry_count_next;
      if (arrive) begin
        entry_write_pointer <= entry_write_pointer + 2'd1;
      end
      if (begin_beat) begin
        entry_read_pointer <= entry_read_pointer + 2'd1;
      end
    end
  end

  // READY
  // eq_ready comes from a flop. It looks one beat ahead: the next beat must
  // find its entry and, at a symbol start, a free slot. Each case is worked
  // out from flops and the handshake picks one.
  logic [2:0] entries_after;
  logic [3:0] free_after;
  logic ready_idle;
  logic ready_open;
  logic ready_accept;
  logic ready_next;

  assign entries_after = entry_count + 3'(arrive);
  assign free_after = slots_release ? slot_free + release_count : slot_free;
  assign ready_idle = !frame_open
                      || ((entries_after != 3'd0) && ((frame_block != 8'd0) || (free_after != 4'd0)));
  assign ready_open = open_last_beat
                      || ((entries_after > 3'd1)
                          && (!open_last_block || (free_after > (open_symbol_start ? 4'd1 : 4'd0))));
  assign ready_accept = (entries_after > 3'd1) && (!new_last_block || (free_after > 4'd1));

  always_comb begin
    if (held_next) begin
      ready_next = 1'b0;
    end else if (begin_accept) begin
      ready_next = ready_accept;
    end else if (held_drop) begin
      ready_next = 1'b1;
    end else if (open_take) begin
      ready_next = ready_open;
    end else begin
      ready_next = ready_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // COMPACTION STAGE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      go <= 1'b0;
      go_last <= 1'b0;
    end else begin
      go <= begin_beat;
      go_last <= store_last;
    end
  end

  always_ff @(posedge core_clk) begin
    go_slot <= allocate ? slot_next : slot_current;
    go_block <= begin_accept ? 8'd0 : frame_block;
    go_mask <= entry_mask[entry_read_pointer];
    go_expect_sos <= begin_accept || (frame_block == 8'd0);
    go_expect_eos <= begin_accept ? new_last_block : open_last_block;
    go_expect_sof <= begin_accept;
  end

  logic [2:0] position [8];
  logic [255:0] compacted;

  always_comb begin
    position[0] = '0;
    for (int i = 1; i < 8; i++) begin
      position[i] = position[i-1] + {2'd0, go_mask[i-1]};
    end
  end

  always_comb begin
    compacted = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = j; i < 8; i++) begin
        if (go_mask[i] && (position[i] == 3'(j))) begin
          compacted[32*j +: 32] = compacted[32*j +: 32] | beat_data[32*i +: 32];
        end
      end
    end
  end

  // WEST-EDGE WRITE REGISTER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      st_wr_en <= 1'b0;
      frame_written <= 1'b0;
    end else begin
      st_wr_en <= go;
      frame_written <= go && go_last;
    end
  end

  always_ff @(posedge core_clk) begin
    st_wr_slot <= go_slot;
    st_wr_block <= go_block;
    st_wr_data <= compacted;
  end

  // PAGE HANDSHAKE AND EVENTS
  logic sideband_error;

  assign sideband_error = go
                          && ((beat_sos != go_expect_sos) || (beat_eos != go_expect_eos) || (beat_sof != go_expect_sof));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_accept <= 1'b0;
      head_discard <= 1'b0;
      frame_in_done <= 1'b0;
      ev_eq_framing <= 1'b0;
      ev_frame_dropped <= 1'b0;
    end else begin
      head_accept <= begin_accept;
      head_discard <= held_discard;
      frame_in_done <= store_last;
      ev_eq_framing <= sideband_error || (stray_take && !stray_run);
      ev_frame_dropped <= held_discard || held_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    accept_base_slot <= slot_next;
  end

endmodule
