// Each level uses only some of these, so unused ones are not reported.
/* verilator lint_off UNUSEDPARAM */
package rtu_pkg;

  // slots per tile, chosen at the first synthesis (3 to 6)
  localparam int RAY_SLOTS = 4;

  localparam int TILES = 16;
  localparam int GROUPS = 4;
  localparam int TILES_PER_GROUP = 4;
  localparam int SLOT_BITS = 3;
  localparam int EPOCH_BITS = 2;
  localparam int TILE_CHAINS = 4;
  localparam int CREDITS = 2;
  localparam int NODE_BUFFERS = 3;

  // ray fields
  localparam int RAY_BITS = 320;
  localparam int RAY_ID_LSB = 256;
  localparam int RAY_NODE_LSB = 264;
  localparam int RAY_FLAGS_LSB = 296;

  // tile message kinds
  localparam logic [1:0] MSG_COMPLETE = 2'd0;
  localparam logic [1:0] MSG_EXPORT_0 = 2'd1;
  localparam logic [1:0] MSG_EXPORT_1 = 2'd2;
  localparam logic [1:0] MSG_DECLINE = 2'd3;

  // top level
  localparam int TOTAL_SLOTS = TILES * RAY_SLOTS;
  localparam int TABLE_BITS = $clog2(TOTAL_SLOTS);
  localparam int GROUP_SLOTS = TILES_PER_GROUP * RAY_SLOTS;
  localparam int RESULT_ENTRIES = 64;
  localparam int NODE_RETURN_ENTRIES = 2 * TILES_PER_GROUP * RAY_SLOTS;
  localparam int TRI_PORTS = 2;
  localparam int TRI_RETURN_ENTRIES = 2 * TILES;
  localparam int KILL_QUEUE_ENTRIES = 8;

  // tile
  localparam int STACK_ENTRIES = 8;
  localparam int STACK_ENTRY_BITS = 30;
  localparam int LEAF_QUEUE_ENTRIES = 8;
  localparam int CAND_COUNT_BITS = 6;
  localparam int BOX_TAG_BITS = 13;
  localparam int SLOT_INDEX_BITS = $clog2(RAY_SLOTS);

  // slot fields are three bits wide, slot arrays only RAY_SLOTS deep
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SLOT_INDEX_BITS-1:0] slot_index(input logic [2:0] slot);
    return slot[SLOT_INDEX_BITS-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // spine pipelines of the top, one register per half die width
  localparam int SPINE_STAGES = 2;
  localparam int TRI_GROUP_ENTRIES = 4;
  localparam int MESSAGE_GROUP_ENTRIES = 4;

endpackage
/* verilator lint_on UNUSEDPARAM */
