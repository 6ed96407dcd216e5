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
  localparam int NODE_BUFFERS = 2;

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

endpackage
