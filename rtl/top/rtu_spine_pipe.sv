// Spine registers for the install bus, kill messages and the slot table view
module rtu_spine_pipe
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic [GROUPS-1:0]      group_rst_n,
  input  logic                   scan_en,

  input  logic                   inst_valid,
  input  logic                   inst_beat,
  input  logic [TILES-1:0]       inst_tiles,
  input  logic [SLOT_BITS-1:0]   inst_slot,
  input  logic [EPOCH_BITS-1:0]  inst_epoch,
  input  logic [159:0]           inst_data,
  input  logic                   kill_valid,
  input  logic [7:0]             kill_ray_id,
  input  logic [TOTAL_SLOTS-1:0]  slot_live,
  input  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] slot_epoch,
  input  logic [TOTAL_SLOTS-1:0]  killed_slots,

  output logic [TILES-1:0]       tile_inst_valid,
  output logic                   tile_inst_beat,
  output logic [SLOT_BITS-1:0]   tile_inst_slot,
  output logic [EPOCH_BITS-1:0]  tile_inst_epoch,
  output logic [159:0]           tile_inst_data,
  output logic [GROUPS-1:0]      tile_kill_valid,
  output logic [7:0]             tile_kill_ray_id,
  output logic [TOTAL_SLOTS-1:0]  view_live,
  output logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] view_epoch,
  output logic [TOTAL_SLOTS-1:0]  view_killed
);

  // Installs and kills keep the same delay, so their order is kept. The
  // tile select comes decoded, so this stage is only wire. Each valid
  // register sits with its tiles and takes their group's reset.
  for (genvar g = 0; g < GROUPS; g++) begin : g_kill
    logic kill_valid_q;

    always_ff @(posedge clk) begin
      if (!group_rst_n[g]) kill_valid_q <= 1'b0;
      else kill_valid_q <= kill_valid;
    end

    assign tile_kill_valid[g] = kill_valid_q;
  end

  logic data_clk;

  rtu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (inst_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tile_inst_beat <= inst_beat;
    tile_inst_slot <= inst_slot;
    tile_inst_epoch <= inst_epoch;
    tile_inst_data <= inst_data;
  end

  always_ff @(posedge clk) begin
    if (kill_valid) tile_kill_ray_id <= kill_ray_id;
  end

  // The tile queues in the spine and the node arbiters sit up to a die
  // width from the slot table, so they check arrivals and kills against
  // this copy, SPINE_STAGES cycles late. Whatever passes the late copy is
  // caught where it is checked against the table itself, or dropped by its
  // tile on the epoch.
  logic [SPINE_STAGES-1:0][TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] view_epoch_q;

  // install valid and the view of each tile's slots, reset by the tile's group
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int GROUP = (t % 8) / 2;

    logic                                   inst_valid_q;
    logic [SPINE_STAGES-1:0][RAY_SLOTS-1:0] live_q;
    logic [SPINE_STAGES-1:0][RAY_SLOTS-1:0] killed_q;

    always_ff @(posedge clk) begin
      if (!group_rst_n[GROUP]) begin
        inst_valid_q <= 1'b0;
        live_q <= '0;
        killed_q <= '0;
      end else begin
        inst_valid_q <= inst_tiles[t];
        live_q[0] <= slot_live[t * RAY_SLOTS +: RAY_SLOTS];
        killed_q[0] <= killed_slots[t * RAY_SLOTS +: RAY_SLOTS];
        for (int k = 1; k < SPINE_STAGES; k++) begin
          live_q[k] <= live_q[k - 1];
          killed_q[k] <= killed_q[k - 1];
        end
      end
    end

    assign tile_inst_valid[t] = inst_valid_q;
    assign view_live[t * RAY_SLOTS +: RAY_SLOTS] = live_q[SPINE_STAGES-1];
    assign view_killed[t * RAY_SLOTS +: RAY_SLOTS] = killed_q[SPINE_STAGES-1];
  end

  always_ff @(posedge clk) begin
    view_epoch_q[0] <= slot_epoch;
    for (int k = 1; k < SPINE_STAGES; k++) view_epoch_q[k] <= view_epoch_q[k - 1];
  end

  assign view_epoch = view_epoch_q[SPINE_STAGES-1];

endmodule
