// Drain, sending each planned minislot as a descriptor beat and its cell beats.
module cwr_drain
  import cwr_pkg::*;
#(
  // Cycles after a beat's fifo_wr_en cycle until fifo_free counts it, at most
  parameter int FREE_LAG = 3
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_en,

  // Plan queue
  input  logic pq_valid,
  output logic pq_pop,
  input  plan_t pq_head,

  // Ingest
  input  logic frame_written,
  output logic slots_release,
  output logic [3:0] release_count,

  // Store read
  output logic rd_en,
  output logic [SYMBOL_SLOTS-1:0] rd_slots,
  output logic [7:0] rd_block,

  // Crossbar
  output logic [LANES-1:0] sel_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0] sel_slot,
  output logic [LANES-1:0][2:0] sel_cell,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][CELL_BITS-1:0] lane_cell,

  // Output FIFO
  output logic fifo_wr_en,
  output logic [127:0] fifo_wr_data,
  output logic fifo_wr_desc,
  input  logic [6:0] fifo_free,

  output logic ev_frame_done
);

  localparam int DESCRIPTOR_BITS = 66;
  localparam int STAGES = 4;                       // beat issue to the packer
  localparam int IN_FLIGHT_BITS = $clog2(STAGES + FREE_LAG + 4);

  function automatic logic [2:0] capped_count(logic [3:0] count, logic [2:0] limit);
    return (count > {1'b0, limit}) ? limit : count[2:0];
  endfunction

  function automatic logic [SLOT_BITS-1:0] ring_slot(logic [SLOT_BITS-1:0] base, logic [2:0] symbol);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, base} + (SLOT_BITS+1)'(symbol);
    if (sum >= (SLOT_BITS+1)'(SYMBOL_SLOTS)) begin
      sum = sum - (SLOT_BITS+1)'(SYMBOL_SLOTS);
    end
    return SLOT_BITS'(sum);
  endfunction

  // BUILD STAGE
  // Cells before position j are the sum over symbols of min(n(k), j). The
  // pair sums here and the final sums in the next stage keep each stage to
  // one short adder.
  logic load_next;
  logic load_build;
  logic build_valid;
  plan_t build_entry;
  logic [7:1][3:0][3:0] build_pairs;       // [j][p]: cells of symbols 2p and 2p+1 before position j
  logic [31:0] head_counts;

  assign head_counts = pq_head.counts;
  assign load_build = !build_valid || load_next;
  assign pq_pop = pq_valid && load_build;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      build_valid <= 1'b0;
    end else if (load_build) begin
      build_valid <= pq_valid;
    end
  end

  // The build registers are read only while build_valid is set, so they load
  // only with a popped entry and hold otherwise.
  logic build_clk;

  cwr_icg u_gate_build (
    .clk(core_clk),
    .enable(pq_pop),
    .test_enable(scan_en),
    .gated_clk(build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_entry <= pq_head;
  end

  for (genvar j = 1; j < 8; j++) begin : g_pair_position
    for (genvar p = 0; p < 4; p++) begin : g_pair
      logic [2:0] even;
      logic [2:0] odd;

      assign even = capped_count(head_counts[8*p+3 -: 4], 3'(j));
      assign odd = capped_count(head_counts[8*p+7 -: 4], 3'(j));

      always_ff @(posedge build_clk) begin
        build_pairs[j][p] <= {1'b0, even} + {1'b0, odd};
      end
    end
  end

  // NEXT ENTRY
  logic take;
  logic next_valid;
  plan_t next_entry;
  logic [7:1][5:0] next_start;              // index of the first cell at position j
  logic [3:0] next_last_beat;
  logic [SYMBOL_SLOTS-1:0] next_slots;
  logic [6:0] build_cells;
  logic [5:0] build_cells_less;
  logic [SLOT_BITS-1:0] build_base;
  logic [3:0] build_k;
  logic [SYMBOL_SLOTS-1:0] build_slots;

  assign load_next = !next_valid;
  assign build_cells = build_entry.cells;
  assign build_cells_less = build_cells[5:0] - 6'd1;
  assign build_base = build_entry.base_slot;
  assign build_k = build_entry.k;

  always_comb begin
    build_slots = '0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < build_k) begin
        build_slots[ring_slot(build_base, 3'(k))] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_valid <= 1'b0;
    end else if (next_valid) begin
      next_valid <= !take;
    end else begin
      next_valid <= build_valid;
    end
  end

  logic next_clk;

  cwr_icg u_gate_next (
    .clk(core_clk),
    .enable(load_next && build_valid),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_entry <= build_entry;
    next_last_beat <= build_cells_less[5:2];
    next_slots <= build_slots;
  end

  for (genvar j = 1; j < 8; j++) begin : g_start
    logic [3:0][3:0] pairs;

    assign pairs = build_pairs[j];

    always_ff @(posedge next_clk) begin
      next_start[j] <= 6'(pairs[0] + pairs[1]) + 6'(pairs[2] + pairs[3]);
    end
  end

  // ISSUE
  // A minislot is taken with its descriptor beat, which also starts the store
  // read. The bank registers load at the end of the second cycle after the
  // take, when the minislot before has made its last select, and hold until
  // the next take.
  logic walking;
  logic [3:0] beat;
  logic [3:0] walk_last_beat;
  logic fifo_room;
  logic [2:0] frames_pending;              // written by ingest, frame end not yet taken
  logic frame_ready;
  logic take_descriptor;
  logic take_end;
  logic issue_cells;
  logic issue_beat;

  assign frame_ready = (frames_pending != 3'd0) || frame_written;
  assign take = next_valid && frame_ready && (next_entry.frame_end || (!walking && fifo_room));
  assign take_descriptor = take && !next_entry.frame_end;
  assign take_end = take && next_entry.frame_end;
  assign issue_cells = walking && fifo_room;
  assign issue_beat = take_descriptor || issue_cells;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      walking <= 1'b0;
      beat <= '0;
    end else if (take_descriptor) begin
      walking <= 1'b1;
      beat <= '0;
    end else if (issue_cells) begin
      walking <= (beat != walk_last_beat);
      beat <= beat + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frames_pending <= '0;
    end else begin
      frames_pending <= frames_pending + 3'(frame_written) - 3'(take_end);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rd_en <= 1'b0;
      slots_release <= 1'b0;
      ev_frame_done <= 1'b0;
    end else begin
      rd_en <= take_descriptor;
      slots_release <= take_end;
      ev_frame_done <= take_end;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_slots <= next_slots;
    rd_block <= next_entry.block;
    release_count <= next_entry.k;
  end

  // WALK TABLES
  // These load only at a descriptor take, which never falls in a walk. The
  // lanes read them in a beat's cycle and the next, both before the edge of
  // the following take, so every beat sees its own minislot's tables.
  logic [6:0] walk_cells;
  logic [7:1][5:0] walk_start;
  logic [7:0][7:0] walk_present;
  logic [7:0][7:0][2:0] walk_rank;
  logic [7:0][SLOT_BITS-1:0] walk_slot;
  logic [7:0][7:0] next_present;
  logic [7:0][7:0][2:0] next_rank;
  logic [31:0] next_counts;

  assign next_counts = next_entry.counts;

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [7:0][2:0] row_rank;

    for (genvar k = 0; k < 8; k++) begin : g_symbol
      assign next_present[j][k] = next_counts[4*k+3 -: 4] > 4'(j);
    end

    assign row_rank[0] = '0;
    for (genvar k = 1; k < 8; k++) begin : g_rank
      assign row_rank[k] = row_rank[k-1] + 3'(next_present[j][k-1]);
    end

    assign next_rank[j] = row_rank;
  end

  logic walk_clk;

  cwr_icg u_gate_walk (
    .clk(core_clk),
    .enable(take_descriptor),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_cells <= next_entry.cells;
    walk_last_beat <= next_last_beat;
    walk_start <= next_start;
    walk_present <= next_present;
    walk_rank <= next_rank;
  end

  for (genvar k = 0; k < 8; k++) begin : g_walk_slot
    always_ff @(posedge walk_clk) begin
      walk_slot[k] <= ring_slot(next_entry.base_slot, 3'(k));
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cwr_drain_lane #(
      .LANE (l)
    ) u_lane (
      .core_clk       (core_clk),
      .beat_valid     (issue_cells),
      .beat           (beat),
      .cells          (walk_cells),
      .position_start (walk_start),
      .present        (walk_present),
      .rank           (walk_rank),
      .symbol_slot    (walk_slot),
      .sel_valid      (sel_valid[l]),
      .sel_slot       (sel_slot[l]),
      .sel_cell       (sel_cell[l])
    );
  end

  // DESCRIPTORS
  // Two buffers, because the next take can come two cycles after this one
  // while the packer still needs this descriptor two cycles later. A buffer
  // loads only at the take that selects it.
  logic [1:0][DESCRIPTOR_BITS-1:0] descriptor_buffer;
  logic descriptor_select;
  logic [127:0] next_descriptor;

  assign next_descriptor = descriptor(next_entry);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      descriptor_select <= 1'b0;
    end else if (take_descriptor) begin
      descriptor_select <= !descriptor_select;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_descriptor_buffer
    logic buffer_clk;
    logic [DESCRIPTOR_BITS-1:0] buffer;

    cwr_icg u_gate_descriptor_buffer (
      .clk(core_clk),
      .enable(take_descriptor && (descriptor_select == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer <= next_descriptor[DESCRIPTOR_BITS-1:0];
    end

    assign descriptor_buffer[i] = buffer;
  end

  // BEAT ALIGNMENT
  // Carries each issued beat to the packer in step with its cells.
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_descriptor;
  logic [STAGES:1] stage_buffer;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_beat};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_descriptor <= {stage_descriptor[STAGES-1:1], take_descriptor};
    stage_buffer <= {stage_buffer[STAGES-1:1], descriptor_select};
  end

  // PACKER
  logic [127:0] cell_beat;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cell_beat[32*l +: 32] = lane_cell[l];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fifo_wr_en <= 1'b0;
      fifo_wr_desc <= 1'b0;
    end else begin
      fifo_wr_en <= stage_valid[STAGES];
      fifo_wr_desc <= stage_valid[STAGES] && stage_descriptor[STAGES];
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_descriptor[STAGES]) begin
      fifo_wr_data <= {{(128-DESCRIPTOR_BITS){1'b0}}, descriptor_buffer[stage_buffer[STAGES]]};
    end else begin
      fifo_wr_data <= cell_beat;
    end
  end

  // FIFO CREDIT
  // Beats issued but not yet counted in fifo_free. The room flag is one cycle
  // old, so it asks for two free entries to cover a beat issued meanwhile.
  logic [IN_FLIGHT_BITS-1:0] in_flight;
  logic retire;

  if (FREE_LAG == 1) begin : g_retire_now
    assign retire = fifo_wr_en;
  end else begin : g_retire_later
    logic [FREE_LAG-2:0] written;          // bit d: fifo_wr_en d+1 cycles ago

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        written <= '0;
      end else begin
        written <= (FREE_LAG-1)'({written, fifo_wr_en});
      end
    end

    assign retire = written[FREE_LAG-2];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_flight <= '0;
      fifo_room <= 1'b0;
    end else begin
      in_flight <= in_flight + IN_FLIGHT_BITS'(issue_beat) - IN_FLIGHT_BITS'(retire);
      fifo_room <= {1'b0, fifo_free} >= 8'(in_flight) + 8'd2;
    end
  end

  // CHECKS
  // Lane 0 carries a cell in every cell beat, a short beat is filled from
  // lane 0 up, and no lane carries a cell with a descriptor. This pins the
  // crossbar latency to the beat alignment.
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (lane_valid[0] == (stage_valid[STAGES] && !stage_descriptor[STAGES]));
      for (int l = 1; l < LANES; l++) begin
        assert (!lane_valid[l] || lane_valid[l-1]);
      end
    end
  end

endmodule
