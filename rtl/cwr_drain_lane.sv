// One drain lane, mapping its cell of each beat to a slot and a cell of that slot.
module cwr_drain_lane
  import cwr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic core_clk,

  input  logic beat_valid,
  input  logic [3:0] beat,

  // Tables of the minislot being walked
  input  logic [6:0] cells,
  input  logic [7:1][5:0] position_start,   // index of the first cell at position j
  input  logic [7:0][7:0] present,          // [j][k]: symbol k has a cell at position j
  input  logic [7:0][7:0][2:0] rank,        // [j][k]: present symbols below k at position j
  input  logic [7:0][SLOT_BITS-1:0] symbol_slot,

  output logic sel_valid,
  output logic [SLOT_BITS-1:0] sel_slot,
  output logic [2:0] sel_cell
);

  // POSITION OF THE CELL
  logic [5:0] index;
  logic [8:0] reached;
  logic [7:0] at_position;
  logic [7:1][2:0] start_bits;
  logic [2:0] start_low;
  logic in_range;

  assign index = {beat, 2'(LANE)};
  assign in_range = {1'b0, index} < cells;

  always_comb begin
    reached = '0;
    reached[0] = 1'b1;
    for (int j = 1; j < 8; j++) begin
      reached[j] = index >= position_start[j];
    end
    for (int j = 0; j < 8; j++) begin
      at_position[j] = reached[j] && !reached[j+1];
    end
  end

  for (genvar j = 1; j < 8; j++) begin : g_start
    assign start_bits[j] = position_start[j][2:0];
  end

  always_comb begin
    start_low = '0;
    for (int j = 1; j < 8; j++) begin
      start_low = start_low | (at_position[j] ? start_bits[j] : 3'd0);
    end
  end

  logic issue_valid;
  logic [7:0] issue_position;
  logic [2:0] issue_order;               // order of the cell among those at its position

  always_ff @(posedge core_clk) begin
    issue_valid <= beat_valid && in_range;
    issue_position <= at_position;
    issue_order <= index[2:0] - start_low;
  end

  // SYMBOL OF THE CELL
  logic [7:0] row_present;
  logic [7:0][2:0] row_rank;
  logic [7:0] symbol_hit;
  logic [SLOT_BITS-1:0] slot;
  logic [2:0] position;

  always_comb begin
    row_present = '0;
    row_rank = '0;
    position = '0;
    for (int j = 0; j < 8; j++) begin
      row_present = row_present | (issue_position[j] ? present[j] : 8'd0);
      row_rank = row_rank | (issue_position[j] ? rank[j] : 24'd0);
      position = position | (issue_position[j] ? 3'(j) : 3'd0);
    end
  end

  always_comb begin
    slot = '0;
    for (int k = 0; k < 8; k++) begin
      symbol_hit[k] = row_present[k] && (row_rank[k] == issue_order);
      slot = slot | (symbol_hit[k] ? symbol_slot[k] : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    sel_valid <= issue_valid;
    sel_slot <= slot;
    sel_cell <= position;
  end

endmodule
