// Shared sizes and records of the reassembler.
package cwr_pkg;

  // SIZES
  localparam int SYMBOL_SLOTS = 9;
  localparam int SLOT_BITS = 4;
  localparam int K_MIN = 6;
  localparam int K_MAX = (SYMBOL_SLOTS >= 9) ? 8 : SYMBOL_SLOTS - 1;
  localparam int BLOCKS_MAX = 238;
  localparam int CELL_BITS = 32;
  localparam int LANES = 4;

  // CODEWORD SIZES
  localparam logic [13:0] SIZE_LONG = 14'd16200;
  localparam logic [13:0] SIZE_MEDIUM = 14'd5940;
  localparam logic [13:0] SIZE_SHORT = 14'd1120;

  // Frame settings, copied into a page when its load completes
  typedef struct packed {
    logic [3:0] frame;          // frame number from the page header
    logic [7:0] blocks;         // blocks per symbol
    logic [3:0] k;              // symbols per frame
    logic [31:0] cwsize;        // two bits per profile
    logic [255:0] pilots;       // four patterns of eight bytes
  } page_settings_t;

  // One block of the map, handed from grant lookup to the plan pass
  typedef struct packed {
    logic frame_end;            // marker after the frame's last block, other fields unused
    logic page;
    logic early;                // streamed before ingest accepted the page
    logic [3:0] frame;
    logic [3:0] k;
    logic [SLOT_BITS-1:0] base_slot;  // slot of the frame's first symbol, unset while early
    logic [7:0] block;
    logic [5:0] grant;
    logic [3:0] profile;
    logic [7:0] exclude;
    logic [63:0] pilot_mask;    // byte k: pilot cells of symbol k, pattern already selected
    logic first;
    logic last;
    logic [3:0] code;           // bits per cell code from the profile table
    logic [1:0] size_code;      // codeword size code of the profile
  } minislot_t;

  // Plan queue entry, from the plan pass to the drain
  typedef struct packed {
    logic frame_end;            // marker: the frame's slots are released after it
    logic [3:0] frame;
    logic [3:0] k;
    logic [SLOT_BITS-1:0] base_slot;
    logic [7:0] block;
    logic [5:0] grant;
    logic [3:0] profile;
    logic [3:0] bpc;
    logic [6:0] cells;
    logic [31:0] counts;        // nibble k: data cells of symbol k, 0 to 8
    logic first;
    logic last;
    logic cw_end;
    logic [9:0] end_bits;
    logic [13:0] owed;
    logic [1:0] size_code;
  } plan_t;

  // Descriptor beat on dec_data
  function automatic logic [127:0] descriptor(plan_t entry);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = entry.block;
    beat[13:8] = entry.grant;
    beat[17:14] = entry.profile;
    beat[21:18] = entry.bpc;
    beat[28:22] = entry.cells;
    beat[29] = entry.first;
    beat[30] = entry.last;
    beat[31] = entry.cw_end;
    beat[41:32] = entry.end_bits;
    beat[55:42] = entry.owed;
    beat[57:56] = entry.size_code;
    beat[61:58] = entry.frame;
    beat[65:62] = entry.k;
    return beat;
  endfunction

endpackage
