// Minislot-to-codeword reassembler of one upstream OFDMA channel.
module cwr
  import cwr_pkg::*;
(
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         dec_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         clk_sel,
  input  logic         clk_rst_n,
  input  logic         core_rst_n,
  input  logic         dec_rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         eq_valid,
  output logic         eq_ready,
  input  logic [255:0] eq_data,
  input  logic         eq_sos,
  input  logic         eq_eos,
  input  logic         eq_sof,
  input  logic [3:0]   eq_frame,

  input  logic         map_valid,
  output logic         map_ready,
  input  logic [63:0]  map_data,
  input  logic         map_first,
  input  logic         map_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic         dec_restart,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // Clocks and resets
  logic core_clk;
  logic dec_clock;
  logic reg_clock;
  logic core_reset;
  logic dec_reset;
  logic reg_reset;

  // Configuration and status
  logic         cfg_valid;
  logic         cfg_enable;
  logic [3:0]   cfg_k;
  logic [31:0]  cfg_cwsize;
  logic [255:0] cfg_pilots;
  logic         prof_wr_req;
  logic [7:0]   prof_wr_addr;
  logic [63:0]  prof_wr_data;
  logic         prof_wr_done;
  logic         ev_eq_framing;
  logic         ev_map_framing;
  logic         ev_frame_dropped;
  logic         ev_no_first;
  logic         ev_frame_done;

  // Pages and map entries
  logic                 head_valid;
  page_settings_t       head_settings;
  logic                 head_accept;
  logic [SLOT_BITS-1:0] accept_base_slot;
  logic                 head_discard;
  logic                 frame_in_done;
  logic [1:0]           page_accepted;
  logic [2*SLOT_BITS-1:0] page_base_slots;
  logic                 early_flush;
  logic                 early_page;
  logic                 early_hold;
  logic                 ent_req;
  logic [7:0]           ent_block;
  logic                 ent_gnt;
  logic                 ent_valid;
  logic [31:0]          ent_data;
  logic                 ms_valid;
  logic                 ms_ready;
  minislot_t            ms;

  // Plan queue
  logic  pq_valid;
  logic  pq_pop;
  plan_t pq_head;

  // Frame store
  logic                            slots_release;
  logic [3:0]                      release_count;
  logic                            st_wr_en;
  logic [SLOT_BITS-1:0]            st_wr_slot;
  logic [7:0]                      st_wr_block;
  logic [255:0]                    st_wr_data;
  logic                            frame_written;
  logic                            rd_en;
  logic [SYMBOL_SLOTS-1:0]         rd_slots;
  logic [7:0]                      rd_block;
  logic [2*SYMBOL_SLOTS-1:0][127:0] bank_q;

  // Crossbar
  logic [LANES-1:0]                sel_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] sel_slot;
  logic [LANES-1:0][2:0]           sel_cell;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][CELL_BITS-1:0] lane_cell;

  // Output FIFO
  logic         fifo_wr_en;
  logic [127:0] fifo_wr_data;
  logic         fifo_wr_desc;
  logic [6:0]   fifo_free;

  // Chains are stitched after placement, so the scan outputs are tied here.
  assign scan_out = '0;

  // CLOCKS
  cwr_clock_mux u_clock_mux (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .clk_sel(clk_sel),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .core_clk(core_clk)
  );

  cwr_test_clock_mux u_dec_clock_mux (
    .clk(dec_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(dec_clock)
  );

  cwr_test_clock_mux u_reg_clock_mux (
    .clk(reg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(reg_clock)
  );

  // RESETS
  cwr_reset_sync #(.POWER_ON(1'b1)) u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .power_on_n(clk_rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  cwr_reset_sync u_dec_reset (
    .clk(dec_clock),
    .rst_n(dec_rst_n),
    .power_on_n(1'b1),
    .test_mode(test_mode),
    .reset(dec_reset)
  );

  cwr_reset_sync u_reg_reset (
    .clk(reg_clock),
    .rst_n(reg_rst_n),
    .power_on_n(1'b1),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  // REGISTERS
  cwr_regs u_regs (
    .reg_clk(reg_clock),
    .reg_rst_n(reg_rst_n),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_k(cfg_k),
    .cfg_cwsize(cfg_cwsize),
    .cfg_pilots(cfg_pilots),
    .prof_wr_req(prof_wr_req),
    .prof_wr_addr(prof_wr_addr),
    .prof_wr_data(prof_wr_data),
    .prof_wr_done(prof_wr_done),
    .ev_eq_framing(ev_eq_framing),
    .ev_map_framing(ev_map_framing),
    .ev_frame_dropped(ev_frame_dropped),
    .ev_no_first(ev_no_first),
    .ev_frame_done(ev_frame_done)
  );

  // FRONT
  cwr_grant_lookup u_lookup (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_first(map_first),
    .map_last(map_last),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_k(cfg_k),
    .cfg_cwsize(cfg_cwsize),
    .cfg_pilots(cfg_pilots),
    .prof_wr_req(prof_wr_req),
    .prof_wr_addr(prof_wr_addr),
    .prof_wr_data(prof_wr_data),
    .prof_wr_done(prof_wr_done),
    .head_valid(head_valid),
    .head_settings(head_settings),
    .head_accept(head_accept),
    .accept_base_slot(accept_base_slot),
    .head_discard(head_discard),
    .frame_in_done(frame_in_done),
    .ent_req(ent_req),
    .ent_block(ent_block),
    .ent_gnt(ent_gnt),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .ms_valid(ms_valid),
    .ms_ready(ms_ready),
    .ms(ms),
    .page_accepted(page_accepted),
    .page_base_slots(page_base_slots),
    .early_flush(early_flush),
    .early_page(early_page),
    .early_hold(early_hold),
    .ev_map_framing(ev_map_framing)
  );

  cwr_ingest u_ingest (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_sos(eq_sos),
    .eq_eos(eq_eos),
    .eq_sof(eq_sof),
    .eq_frame(eq_frame),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .head_valid(head_valid),
    .head_settings(head_settings),
    .head_accept(head_accept),
    .accept_base_slot(accept_base_slot),
    .head_discard(head_discard),
    .frame_in_done(frame_in_done),
    .ent_req(ent_req),
    .ent_block(ent_block),
    .ent_gnt(ent_gnt),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .slots_release(slots_release),
    .release_count(release_count),
    .st_wr_en(st_wr_en),
    .st_wr_slot(st_wr_slot),
    .st_wr_block(st_wr_block),
    .st_wr_data(st_wr_data),
    .frame_written(frame_written),
    .ev_eq_framing(ev_eq_framing),
    .ev_frame_dropped(ev_frame_dropped)
  );

  cwr_context u_context (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .ms_valid(ms_valid),
    .ms_ready(ms_ready),
    .ms(ms),
    .page_accepted(page_accepted),
    .page_base_slots(page_base_slots),
    .early_flush(early_flush),
    .early_page(early_page),
    .early_hold(early_hold),
    .pq_valid(pq_valid),
    .pq_pop(pq_pop),
    .pq_head(pq_head),
    .ev_no_first(ev_no_first)
  );

  // BACK
  cwr_frame_store u_store (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .st_wr_en(st_wr_en),
    .st_wr_slot(st_wr_slot),
    .st_wr_block(st_wr_block),
    .st_wr_data(st_wr_data),
    .rd_en(rd_en),
    .rd_slots(rd_slots),
    .rd_block(rd_block),
    .bank_q(bank_q)
  );

  cwr_read_xbar u_xbar (
    .core_clk(core_clk),
    .bank_q(bank_q),
    .sel_valid(sel_valid),
    .sel_slot(sel_slot),
    .sel_cell(sel_cell),
    .lane_valid(lane_valid),
    .lane_cell(lane_cell)
  );

  cwr_drain u_drain (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .pq_valid(pq_valid),
    .pq_pop(pq_pop),
    .pq_head(pq_head),
    .frame_written(frame_written),
    .slots_release(slots_release),
    .release_count(release_count),
    .rd_en(rd_en),
    .rd_slots(rd_slots),
    .rd_block(rd_block),
    .sel_valid(sel_valid),
    .sel_slot(sel_slot),
    .sel_cell(sel_cell),
    .lane_valid(lane_valid),
    .lane_cell(lane_cell),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_desc(fifo_wr_desc),
    .fifo_free(fifo_free),
    .ev_frame_done(ev_frame_done)
  );

  // DECODER PORT
  cwr_out_fifo u_fifo (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_desc(fifo_wr_desc),
    .free(fifo_free),
    .dec_clk(dec_clock),
    .dec_reset(dec_reset),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_restart(dec_restart)
  );

endmodule
