// Read crossbar from the store bank registers to the drain lanes.
module cwr_read_xbar
  import cwr_pkg::*;
(
  input  logic core_clk,

  input  logic [2*SYMBOL_SLOTS-1:0][127:0] bank_q,

  input  logic [LANES-1:0] sel_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] sel_slot,
  input  logic [LANES-1:0][2:0] sel_cell,

  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][CELL_BITS-1:0] lane_cell
);

  // SLOT SELECT
  // These registers sit in the channel beside each slot's banks. A lane that
  // does not address the slot loads zero, so the merge is a plain OR.
  logic slot_valid [SYMBOL_SLOTS][LANES];
  logic [CELL_BITS-1:0] slot_cell [SYMBOL_SLOTS][LANES];

  for (genvar s = 0; s < SYMBOL_SLOTS; s++) begin : g_slot
    logic [7:0][CELL_BITS-1:0] cells;

    assign cells = {bank_q[2*s+1], bank_q[2*s]};

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic hit;

      assign hit = sel_valid[l] && (sel_slot[l] == SLOT_BITS'(s));

      always_ff @(posedge core_clk) begin
        slot_valid[s][l] <= hit;
        slot_cell[s][l] <= hit ? cells[sel_cell[l]] : '0;
      end
    end
  end

  // LANE MERGE
  for (genvar l = 0; l < LANES; l++) begin : g_merge
    logic valid_any;
    logic [CELL_BITS-1:0] cell_any;

    always_comb begin
      valid_any = 1'b0;
      cell_any = '0;
      for (int s = 0; s < SYMBOL_SLOTS; s++) begin
        valid_any = valid_any | slot_valid[s][l];
        cell_any = cell_any | slot_cell[s][l];
      end
    end

    always_ff @(posedge core_clk) begin
      lane_valid[l] <= valid_any;
      lane_cell[l] <= cell_any;
    end
  end

endmodule
