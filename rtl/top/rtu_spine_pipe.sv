// Spine registers for the install bus, kill messages and the slot table view
module rtu_spine_pipe
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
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
  output logic [GROUPS-1:0]                  group_inst_beat,
  output logic [GROUPS-1:0][SLOT_BITS-1:0]   group_inst_slot,
  output logic [GROUPS-1:0][EPOCH_BITS-1:0]  group_inst_epoch,
  output logic [GROUPS-1:0][159:0]           group_inst_data,
  output logic [GROUPS-1:0]                  group_kill_valid,
  output logic [GROUPS-1:0][7:0]             group_kill_ray_id,
  output logic [TOTAL_SLOTS-1:0]  view_live,
  output logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] view_epoch,
  output logic [TOTAL_SLOTS-1:0]  view_killed,
  output logic [TOTAL_SLOTS-1:0]  arbiter_live,
  output logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] arbiter_epoch,
  output logic [TOTAL_SLOTS-1:0]  arbiter_killed
);

  // Installs and kills take two registers to the tiles: one in the west
  // column, then a copy for each group in the cell strip beside its four
  // tiles, so no register drives the bus across the die. Both keep the same
  // delay, so their order is kept. The tile select comes decoded.
  logic [TILES-1:0]       west_inst_valid;
  logic                   west_inst_beat;
  logic [SLOT_BITS-1:0]   west_inst_slot;
  logic [EPOCH_BITS-1:0]  west_inst_epoch;
  logic [159:0]           west_inst_data;
  logic                   west_kill_valid;
  logic [7:0]             west_kill_ray_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_inst_valid <= '0;
      west_kill_valid <= 1'b0;
    end else begin
      west_inst_valid <= inst_tiles;
      west_kill_valid <= kill_valid;
    end
  end

  logic west_clk;

  rtu_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (inst_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_inst_beat <= inst_beat;
    west_inst_slot <= inst_slot;
    west_inst_epoch <= inst_epoch;
    west_inst_data <= inst_data;
  end

  always_ff @(posedge clk) begin
    if (kill_valid) west_kill_ray_id <= kill_ray_id;
  end

  // The group copies hold equal data, and are kept apart in synthesis.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                   group_select;
    logic                   group_clk;
    (* keep *) logic                   inst_beat_copy;
    (* keep *) logic [SLOT_BITS-1:0]   inst_slot_copy;
    (* keep *) logic [EPOCH_BITS-1:0]  inst_epoch_copy;
    (* keep *) logic [159:0]           inst_data_copy;
    (* keep *) logic                   kill_valid_copy;
    (* keep *) logic [7:0]             kill_ray_id_copy;

    // member m of group g is tile 2g + (m mod 2) + 8 (m div 2)
    assign group_select = west_inst_valid[2 * g] || west_inst_valid[2 * g + 1] || west_inst_valid[2 * g + 8] || west_inst_valid[2 * g + 9];

    rtu_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_select),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      inst_beat_copy <= west_inst_beat;
      inst_slot_copy <= west_inst_slot;
      inst_epoch_copy <= west_inst_epoch;
      inst_data_copy <= west_inst_data;
    end

    always_ff @(posedge clk) begin
      if (!group_rst_n[g]) kill_valid_copy <= 1'b0;
      else kill_valid_copy <= west_kill_valid;
      if (west_kill_valid) kill_ray_id_copy <= west_kill_ray_id;
    end

    assign group_inst_beat[g] = inst_beat_copy;
    assign group_inst_slot[g] = inst_slot_copy;
    assign group_inst_epoch[g] = inst_epoch_copy;
    assign group_inst_data[g] = inst_data_copy;
    assign group_kill_valid[g] = kill_valid_copy;
    assign group_kill_ray_id[g] = kill_ray_id_copy;
  end

  // The tile queues in the spine and the node arbiters sit up to a die
  // width from the slot table, so they check arrivals and kills against
  // this copy, SPINE_STAGES cycles late. Whatever passes the late copy is
  // caught where it is checked against the table itself, or dropped by its
  // tile on the epoch.
  //
  // The first view stage sits by the slot table and takes the west
  // column's reset. The later ones sit with their tiles, as does each tile's
  // install valid, and take the reset of the tile's group.
  // The first stage's registers and the later ones have names of their
  // own, so that the flow can tell the column's copy from the tiles' stages.
  logic [TOTAL_SLOTS-1:0]                 west_live;
  logic [TOTAL_SLOTS-1:0]                 west_killed;
  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] west_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_live <= '0;
      west_killed <= '0;
    end else begin
      west_live <= slot_live;
      west_killed <= killed_slots;
    end
  end

  always_ff @(posedge clk) begin
    west_epoch <= slot_epoch;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int GROUP = (t % 8) / 2;

    logic inst_valid_q;

    always_ff @(posedge clk) begin
      if (!group_rst_n[GROUP]) inst_valid_q <= 1'b0;
      else inst_valid_q <= west_inst_valid[t];
    end

    assign tile_inst_valid[t] = inst_valid_q;

    // Two copies of the later stages: one for the tile's queues beside it,
    // and one for its node arbiter, which the flow fixes in the east column.
    // A single copy was pulled between the two, and the queue's check
    // behind it missed by 162 ps (run 46).
    for (genvar c = 0; c < 2; c++) begin : g_copy
      (* keep *) logic [SPINE_STAGES-1:1][RAY_SLOTS-1:0]                 live_q;
      (* keep *) logic [SPINE_STAGES-1:1][RAY_SLOTS-1:0]                 killed_q;
      (* keep *) logic [SPINE_STAGES-1:1][RAY_SLOTS-1:0][EPOCH_BITS-1:0] epoch_q;

      always_ff @(posedge clk) begin
        if (!group_rst_n[GROUP]) begin
          live_q <= '0;
          killed_q <= '0;
        end else begin
          live_q[1] <= west_live[t * RAY_SLOTS +: RAY_SLOTS];
          killed_q[1] <= west_killed[t * RAY_SLOTS +: RAY_SLOTS];
          for (int k = 2; k < SPINE_STAGES; k++) begin
            live_q[k] <= live_q[k - 1];
            killed_q[k] <= killed_q[k - 1];
          end
        end
      end

      always_ff @(posedge clk) begin
        epoch_q[1] <= west_epoch[t * RAY_SLOTS +: RAY_SLOTS];
        for (int k = 2; k < SPINE_STAGES; k++) epoch_q[k] <= epoch_q[k - 1];
      end
    end

    assign view_live[t * RAY_SLOTS +: RAY_SLOTS] = g_copy[0].live_q[SPINE_STAGES-1];
    assign view_killed[t * RAY_SLOTS +: RAY_SLOTS] = g_copy[0].killed_q[SPINE_STAGES-1];
    assign view_epoch[t * RAY_SLOTS +: RAY_SLOTS] = g_copy[0].epoch_q[SPINE_STAGES-1];
    assign arbiter_live[t * RAY_SLOTS +: RAY_SLOTS] = g_copy[1].live_q[SPINE_STAGES-1];
    assign arbiter_killed[t * RAY_SLOTS +: RAY_SLOTS] = g_copy[1].killed_q[SPINE_STAGES-1];
    assign arbiter_epoch[t * RAY_SLOTS +: RAY_SLOTS] = g_copy[1].epoch_q[SPINE_STAGES-1];
  end

endmodule
