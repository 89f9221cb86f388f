// Frame store, one slot per symbol, each slot two banks of four cells.
module cwr_frame_store
  import cwr_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_en,

  // Write port, from the ingest west-edge register
  input  logic st_wr_en,
  input  logic [SLOT_BITS-1:0] st_wr_slot,
  input  logic [7:0] st_wr_block,
  input  logic [255:0] st_wr_data,

  // Read port, from the drain
  input  logic rd_en,
  input  logic [SYMBOL_SLOTS-1:0] rd_slots,
  input  logic [7:0] rd_block,

  output logic [2*SYMBOL_SLOTS-1:0][127:0] bank_q
);

  // SLOTS
  logic [SYMBOL_SLOTS-1:0] slot_read;       // read data of the slot valid this cycle

  for (genvar s = 0; s < SYMBOL_SLOTS; s++) begin : g_slot
    logic write_hit;
    logic read_hit;
    logic enable;
    logic [7:0] address;
    logic [127:0] read_data0;
    logic [127:0] read_data1;

    assign write_hit = st_wr_en && (st_wr_slot == SLOT_BITS'(s));
    assign read_hit = rd_en && rd_slots[s];
    assign enable = write_hit || read_hit;
    assign address = write_hit ? st_wr_block : rd_block;

    cwr_sram_store u_bank0 (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write_hit),
      .address    (address),
      .write_data (st_wr_data[127:0]),
      .read_data  (read_data0)
    );

    cwr_sram_store u_bank1 (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write_hit),
      .address    (address),
      .write_data (st_wr_data[255:128]),
      .read_data  (read_data1)
    );

    // BANK OUTPUT REGISTERS
    always_ff @(posedge core_clk) begin
      slot_read[s] <= read_hit;
    end

    logic bank_q_clk;
    logic [127:0] low_word;
    logic [127:0] high_word;

    cwr_icg u_gate_bank_q (
      .clk(core_clk),
      .enable(slot_read[s]),
      .test_enable(scan_en),
      .gated_clk(bank_q_clk)
    );

    always_ff @(posedge bank_q_clk) begin
      low_word <= read_data0;
      high_word <= read_data1;
    end

    assign bank_q[2*s] = low_word;
    assign bank_q[2*s+1] = high_word;

    // The slot ring keeps the drained frame's slots away from ingest, so a
    // write meets a read of the same slot only through a ring fault.
    always_ff @(posedge core_clk) begin
      if (!core_reset) begin
        assert (!(write_hit && read_hit));
      end
    end
  end

endmodule
