// Map pages, their frame settings, and the block reads for ingest and the plan pass.
module cwr_grant_lookup
  import cwr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 map_valid,
  output logic                 map_ready,
  input  logic [63:0]          map_data,
  input  logic                 map_first,
  input  logic                 map_last,

  input  logic                 cfg_valid,
  input  logic                 cfg_enable,
  input  logic [3:0]           cfg_k,
  input  logic [31:0]          cfg_cwsize,
  input  logic [255:0]         cfg_pilots,

  input  logic                 prof_wr_req,
  input  logic [7:0]           prof_wr_addr,
  input  logic [63:0]          prof_wr_data,
  output logic                 prof_wr_done,

  output logic                 head_valid,
  output page_settings_t       head_settings,
  input  logic                 head_accept,
  input  logic [SLOT_BITS-1:0] accept_base_slot,
  input  logic                 head_discard,
  input  logic                 frame_in_done,

  input  logic                 ent_req,
  input  logic [7:0]           ent_block,
  output logic                 ent_gnt,
  output logic                 ent_valid,
  output logic [31:0]          ent_data,

  output logic                 ms_valid,
  input  logic                 ms_ready,
  output minislot_t            ms,
  output logic [1:0]           page_accepted,
  output logic [2*SLOT_BITS-1:0] page_base_slots,
  output logic                 early_flush,
  output logic                 early_page,
  input  logic                 early_hold,

  output logic                 ev_map_framing
);

  localparam int STREAM_DEPTH = 4;

  typedef enum logic [1:0] {
    PAGE_FREE,
    PAGE_LOADING,
    PAGE_READY,
    PAGE_ACTIVE
  } page_state_t;

  typedef struct packed {
    logic frame_end;
    logic page;
    logic [7:0] block;
    logic [5:0] grant;
    logic [3:0] profile;
    logic [7:0] exclude;
    logic [1:0] pilots;
    logic first;
    logic last;
    logic [3:0] code;
  } stream_entry_t;

  page_state_t page_state [2];
  logic [1:0] page_in_done;     // ingest took the frame's last beat
  logic [1:0] page_streamed;    // frame_end record taken by the plan pass
  logic [SLOT_BITS-1:0] page_base_slot [2];
  page_settings_t page_settings [2];
  logic ready_newer;            // page whose load completed last

  // PAGE SELECTION
  logic [1:0] page_free;
  logic [1:0] page_ready;
  logic [1:0] page_ingest;
  logic head_page;
  logic ingest_valid;
  logic ingest_page;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      page_free[p] = (page_state[p] == PAGE_FREE);
      page_ready[p] = (page_state[p] == PAGE_READY);
      page_ingest[p] = (page_state[p] == PAGE_ACTIVE) && !page_in_done[p];
    end
  end

  assign head_valid = |page_ready;
  assign head_page = (&page_ready) ? !ready_newer : page_ready[1];
  assign head_settings = page_settings[head_page];
  assign ingest_valid = |page_ingest;
  assign ingest_page = page_ingest[1];

  // MAP INPUT REGISTER
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_first;
  logic beat_last;
  logic map_take;
  logic load_open;

  // Every beat is given two cycles, since an entry beat writes two words into
  // a single-port page, so map_ready falls for one cycle after each beat.
  assign map_ready = !core_reset && cfg_valid && cfg_enable && !beat_valid && (load_open || (|page_free));
  assign map_take = map_valid && map_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= map_take;
    end
  end

  logic beat_clk;

  cwr_icg u_gate_beat (
    .clk(core_clk),
    .enable(map_take),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= map_data;
    beat_first <= map_first;
    beat_last <= map_last;
  end

  // PAGE LOADER
  logic load_page;
  logic [3:0] load_frame;
  logic [7:0] load_blocks;
  logic [6:0] load_beat;
  logic stray_run;
  logic high_pending;
  logic [7:0] high_address;
  logic complete_pending;
  logic header_beat;
  logic entry_beat;
  logic stray_beat;
  logic header_good;
  logic [6:0] last_beat_index;
  logic new_page;
  logic complete_now;
  logic loader_write;
  logic [7:0] loader_address;
  logic [31:0] loader_data;
  logic framing_event;

  assign header_beat = beat_valid && beat_first;
  assign entry_beat = beat_valid && !beat_first && load_open;
  assign stray_beat = beat_valid && !beat_first && !load_open;
  assign header_good = (beat_data[7:0] != 8'd0) && (beat_data[7:0] <= 8'(BLOCKS_MAX));
  assign last_beat_index = 7'((load_blocks + 8'd1) >> 1) - 7'd1;

  // A header inside an open page restarts that page
  assign new_page = load_open ? load_page : !page_free[0];
  assign complete_now = (header_beat && header_good && beat_last) || (entry_beat && beat_last);

  always_comb begin
    framing_event = 1'b0;
    if (header_beat && (load_open || !header_good || beat_last)) begin
      framing_event = 1'b1;
    end
    if (entry_beat && beat_last && (load_beat != last_beat_index)) begin
      framing_event = 1'b1;
    end
    if (stray_beat && !stray_run) begin
      framing_event = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      load_open <= 1'b0;
      stray_run <= 1'b0;
      high_pending <= 1'b0;
      complete_pending <= 1'b0;
      ev_map_framing <= 1'b0;
    end else begin
      ev_map_framing <= framing_event;
      high_pending <= entry_beat;
      complete_pending <= entry_beat && beat_last;
      if (header_beat) begin
        load_open <= header_good && !beat_last;
        stray_run <= 1'b0;
      end else if (entry_beat && beat_last) begin
        load_open <= 1'b0;
      end
      if (stray_beat) begin
        stray_run <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_beat) begin
      load_beat <= '0;
    end else if (entry_beat) begin
      load_beat <= load_beat + 7'd1;
    end
  end

  logic load_header_clk;
  logic high_address_clk;

  cwr_icg u_gate_load_header (
    .clk(core_clk),
    .enable(header_beat),
    .test_enable(scan_en),
    .gated_clk(load_header_clk)
  );

  always_ff @(posedge load_header_clk) begin
    load_page <= new_page;
    load_frame <= beat_data[11:8];
    load_blocks <= beat_data[7:0];
  end

  cwr_icg u_gate_high_address (
    .clk(core_clk),
    .enable(entry_beat),
    .test_enable(scan_en),
    .gated_clk(high_address_clk)
  );

  always_ff @(posedge high_address_clk) begin
    high_address <= {load_beat, 1'b1};
  end

  // Entry beats write two words, the upper one a cycle later
  assign loader_write = entry_beat || high_pending;
  assign loader_address = high_pending ? high_address : {load_beat, 1'b0};
  assign loader_data = high_pending ? beat_data[63:32] : beat_data[31:0];

  // Settings copy when the page completes, one gate per page
  for (genvar p = 0; p < 2; p++) begin : g_page_settings
    logic settings_clk;
    page_settings_t settings;

    cwr_icg u_gate_page_settings (
      .clk(core_clk),
      .enable(complete_now && (new_page == 1'(p))),
      .test_enable(scan_en),
      .gated_clk(settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      settings.frame <= header_beat ? beat_data[11:8] : load_frame;
      settings.blocks <= header_beat ? beat_data[7:0] : load_blocks;
      settings.k <= cfg_k;
      settings.cwsize <= cfg_cwsize;
      settings.pilots <= cfg_pilots;
    end

    assign page_settings[p] = settings;
  end

  // STREAM CONTROL
  logic stream_busy;
  logic stream_page;
  logic [7:0] stream_block;
  logic stream_end_issued;
  logic stream_read_done;       // the last block's profile word has been read
  logic issue_last;
  logic [1:0] stream_candidate;
  logic stream_start;
  logic stream_start_page;
  logic [2:0] stream_in_flight;
  logic [2:0] fifo_count;
  logic stream_room;
  logic issue_read;
  logic issue_end;
  logic end_taken;
  logic ms_take;
  logic prof_armed;
  logic prof_write;
  stream_entry_t fifo_head;

  // EARLY STREAM
  // The head page streams before ingest accepts it, and the plan pass holds
  // its records ahead of the context read until the page is accepted. A
  // discard flushes them. A profile write waits until the stream has read its
  // last profile word, so that the records keep the table as it was and the
  // frame needs no second stream. Only a page that the hold stops before that
  // read is flushed for a write, and it streams again after the write.
  logic prof_pending;
  logic early_started;
  logic reads_pending;
  logic early_stuck;
  logic [1:0] active_candidate;
  logic [1:0] early_candidate;

  assign prof_pending = prof_wr_req && prof_armed;
  assign early_started = head_valid && ((stream_busy && (stream_page == head_page)) || page_streamed[head_page]);
  assign reads_pending = stream_busy && !stream_read_done;
  assign early_flush = early_started && (head_discard || (prof_pending && early_stuck && !head_accept));
  assign early_page = head_page;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      page_accepted[p] = (page_state[p] == PAGE_ACTIVE);
      active_candidate[p] = page_accepted[p] && !page_streamed[p];
      early_candidate[p] = page_ready[p] && (head_page == 1'(p)) && !page_streamed[p] && !prof_pending && !head_discard;
    end
    stream_candidate = active_candidate | early_candidate;
  end

  assign page_base_slots = {page_base_slot[1], page_base_slot[0]};

  // The stream is always busy on the older of two accepted pages when the
  // newer one is accepted, so at most one page is waiting here.
  assign stream_start = !stream_busy && (|stream_candidate) && !early_flush;
  assign stream_start_page = (|active_candidate) ? active_candidate[1] : early_candidate[1];
  assign stream_room = ({1'b0, fifo_count} + {1'b0, stream_in_flight}) < 4'(STREAM_DEPTH);
  assign issue_read = stream_busy && !stream_end_issued && stream_room && (stream_block != page_settings[stream_page].blocks);
  assign issue_end = stream_busy && !stream_end_issued && stream_room && (stream_block == page_settings[stream_page].blocks);
  assign issue_last = issue_read && (stream_block == page_settings[stream_page].blocks - 8'd1);
  assign ms_take = ms_valid && ms_ready;
  assign end_taken = ms_take && fifo_head.frame_end;

  // A profile write goes in only while no stream has profile reads left, so
  // that no frame is planned with a mix of old and new words.
  assign prof_write = prof_pending && !reads_pending && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stream_busy <= 1'b0;
      stream_end_issued <= 1'b0;
      prof_armed <= 1'b1;
      prof_wr_done <= 1'b0;
    end else begin
      if (stream_start) begin
        stream_busy <= 1'b1;
        stream_end_issued <= 1'b0;
      end else if (end_taken || early_flush) begin
        stream_busy <= 1'b0;
      end
      if (issue_end) begin
        stream_end_issued <= 1'b1;
      end
      prof_wr_done <= prof_write;
      if (prof_write) begin
        prof_armed <= 1'b0;
      end else if (!prof_wr_req) begin
        prof_armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stream_start) begin
      stream_page <= stream_start_page;
    end
  end

  logic stream_block_clk;

  cwr_icg u_gate_stream_block (
    .clk(core_clk),
    .enable(stream_start || issue_read),
    .test_enable(scan_en),
    .gated_clk(stream_block_clk)
  );

  always_ff @(posedge stream_block_clk) begin
    if (stream_start) begin
      stream_block <= '0;
    end else begin
      stream_block <= stream_block + 8'd1;
    end
  end

  // ENTRY READS FOR INGEST
  // Ingest reads the page of its open frame, or the head page ahead of the
  // next frame. The plan stream wins when both want the same page.
  logic ent_page;
  logic ent_target;
  logic ent_read_valid;
  logic ent_read_page;

  assign ent_page = ingest_valid ? ingest_page : head_page;
  assign ent_target = ingest_valid || head_valid;
  assign ent_gnt = ent_req && ent_target && !(issue_read && (stream_page == ent_page));

  // PAGE MEMORIES
  logic [1:0] page_enable;
  logic [1:0] page_write;
  logic [7:0] page_address [2];
  logic [31:0] page_read_data [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      page_write[p] = loader_write && (load_page == 1'(p));
      page_enable[p] = page_write[p] || (issue_read && (stream_page == 1'(p))) || (ent_gnt && (ent_page == 1'(p)));
      if (page_write[p]) begin
        page_address[p] = loader_address;
      end else if (issue_read && (stream_page == 1'(p))) begin
        page_address[p] = stream_block;
      end else begin
        page_address[p] = ent_block;
      end
    end
  end

  cwr_sram_map u_page0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (page_enable[0]),
    .write      (page_write[0]),
    .address    (page_address[0]),
    .write_data (loader_data),
    .read_data  (page_read_data[0])
  );

  cwr_sram_map u_page1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (page_enable[1]),
    .write      (page_write[1]),
    .address    (page_address[1]),
    .write_data (loader_data),
    .read_data  (page_read_data[1])
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ent_read_valid <= 1'b0;
      ent_valid <= 1'b0;
    end else begin
      ent_read_valid <= ent_gnt;
      ent_valid <= ent_read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ent_read_page <= ent_page;
    ent_data <= page_read_data[ent_read_page];
  end

  // STREAM PIPELINE
  // Page read, entry register, profile read, profile register, nibble select.
  logic read_valid;
  logic read_end;
  logic read_last;
  logic read_page;
  logic [7:0] read_block;
  logic entry_valid;
  logic entry_end;
  logic entry_last;
  logic entry_page;
  logic [7:0] entry_block;
  logic [21:0] entry_word;
  logic lookup_valid;
  logic lookup_end;
  logic lookup_page;
  logic [7:0] lookup_block;
  logic [21:0] lookup_word;
  logic code_valid;
  logic code_end;
  logic code_page;
  logic [7:0] code_block;
  logic [21:0] code_word;
  logic [63:0] code_profile_word;
  logic [63:0] profile_read_data;
  logic profile_enable;
  logic [7:0] profile_address;
  stream_entry_t fifo_entry;

  always_ff @(posedge core_clk) begin
    if (core_reset || early_flush) begin
      read_valid <= 1'b0;
      entry_valid <= 1'b0;
      lookup_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      read_valid <= issue_read || issue_end;
      entry_valid <= read_valid;
      lookup_valid <= entry_valid;
      code_valid <= lookup_valid;
    end
  end

  assign stream_in_flight = 3'(read_valid) + 3'(entry_valid) + 3'(lookup_valid) + 3'(code_valid);

  // Held early records fill the plan pass and the minislot FIFO
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stream_read_done <= 1'b0;
      early_stuck <= 1'b0;
    end else begin
      if (stream_start || early_flush) begin
        stream_read_done <= 1'b0;
      end else if (entry_valid && entry_last) begin
        stream_read_done <= 1'b1;
      end
      early_stuck <= early_hold && (fifo_count == 3'(STREAM_DEPTH)) && reads_pending && !early_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    read_end <= issue_end;
    read_last <= issue_last;
    read_page <= stream_page;
    read_block <= stream_block;
    entry_end <= read_end;
    entry_last <= read_last;
    entry_page <= read_page;
    entry_block <= read_block;
    entry_word <= page_read_data[read_page][21:0];
    lookup_end <= entry_end;
    lookup_page <= entry_page;
    lookup_block <= entry_block;
    lookup_word <= entry_word;
    code_end <= lookup_end;
    code_page <= lookup_page;
    code_block <= lookup_block;
    code_word <= lookup_word;
    code_profile_word <= profile_read_data;
  end

  // Profile table, written only between two pages' streams
  assign profile_enable = prof_write || (entry_valid && !entry_end);
  assign profile_address = prof_write ? prof_wr_addr : {entry_word[9:6], entry_block[7:4]};

  cwr_sram_profile u_profile (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (profile_enable),
    .write      (prof_write),
    .address    (profile_address),
    .write_data (prof_wr_data),
    .read_data  (profile_read_data)
  );

  always_comb begin
    fifo_entry.frame_end = code_end;
    fifo_entry.page = code_page;
    fifo_entry.block = code_block;
    fifo_entry.grant = code_word[5:0];
    fifo_entry.profile = code_word[9:6];
    fifo_entry.pilots = code_word[11:10];
    fifo_entry.exclude = code_word[19:12];
    fifo_entry.first = code_word[20];
    fifo_entry.last = code_word[21];
    fifo_entry.code = code_profile_word[4*code_block[3:0] +: 4];
  end

  // MINISLOT FIFO
  stream_entry_t fifo [STREAM_DEPTH];
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  page_settings_t fifo_settings;

  for (genvar i = 0; i < STREAM_DEPTH; i++) begin : g_fifo
    logic entry_clk;
    stream_entry_t entry;

    cwr_icg u_gate_fifo (
      .clk(core_clk),
      .enable(code_valid && (fifo_write_pointer == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fifo_entry;
    end

    assign fifo[i] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || early_flush) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (code_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (ms_take) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      if (code_valid && !ms_take) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (ms_take && !code_valid) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  assign fifo_head = fifo[fifo_read_pointer];
  assign fifo_settings = page_settings[fifo_head.page];
  assign ms_valid = (fifo_count != 3'd0) && !early_flush;

  always_comb begin
    ms.frame_end = fifo_head.frame_end;
    ms.page = fifo_head.page;
    ms.early = !page_accepted[fifo_head.page];
    ms.frame = fifo_settings.frame;
    ms.k = fifo_settings.k;
    ms.base_slot = page_base_slot[fifo_head.page];
    ms.block = fifo_head.block;
    ms.grant = fifo_head.grant;
    ms.profile = fifo_head.profile;
    ms.exclude = fifo_head.exclude;
    ms.pilot_mask = fifo_settings.pilots[64*fifo_head.pilots +: 64];
    ms.first = fifo_head.first;
    ms.last = fifo_head.last;
    ms.code = fifo_head.code;
    ms.size_code = fifo_settings.cwsize[2*fifo_head.profile +: 2];
  end

  // PAGE STATE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int p = 0; p < 2; p++) begin
        page_state[p] <= PAGE_FREE;
        page_in_done[p] <= 1'b0;
        page_streamed[p] <= 1'b0;
      end
      ready_newer <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic in_done;
        logic streamed;
        in_done = page_in_done[p] || (frame_in_done && ingest_valid && (ingest_page == 1'(p)));
        streamed = page_streamed[p] || (end_taken && (fifo_head.page == 1'(p)));
        page_in_done[p] <= in_done;
        page_streamed[p] <= streamed;
        if (early_flush && (head_page == 1'(p))) begin
          page_streamed[p] <= 1'b0;
        end
        case (page_state[p])
          PAGE_FREE: begin
            page_in_done[p] <= 1'b0;
            page_streamed[p] <= 1'b0;
            if (header_beat && header_good && (new_page == 1'(p))) begin
              page_state[p] <= beat_last ? PAGE_READY : PAGE_LOADING;
            end
          end
          PAGE_LOADING: begin
            if (header_beat && (new_page == 1'(p))) begin
              if (!header_good) begin
                page_state[p] <= PAGE_FREE;
              end else if (beat_last) begin
                page_state[p] <= PAGE_READY;
              end
            end else if (complete_pending && (load_page == 1'(p))) begin
              page_state[p] <= PAGE_READY;
            end
          end
          PAGE_READY: begin
            if (head_page == 1'(p)) begin
              if (head_discard) begin
                page_state[p] <= PAGE_FREE;
              end else if (head_accept) begin
                page_state[p] <= PAGE_ACTIVE;
                page_in_done[p] <= 1'b0;
              end
            end
          end
          default: begin
            if (in_done && streamed) begin
              page_state[p] <= PAGE_FREE;
            end
          end
        endcase
      end
      if ((header_beat && header_good && beat_last) || complete_pending) begin
        ready_newer <= header_beat ? new_page : load_page;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_accept && head_valid) begin
      page_base_slot[head_page] <= accept_base_slot;
    end
  end

endmodule
