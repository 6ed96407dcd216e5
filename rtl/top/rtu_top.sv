module rtu_top 
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [65:0]  scan_in,
  output logic [65:0]  scan_out,

  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [319:0] ray_in_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [15:0]  res_data,

  output logic         nc0_req_valid,
  input  logic         nc0_req_ready,
  output logic [31:0]  nc0_req_addr,
  input  logic         nc0_rsp_valid,
  output logic         nc0_rsp_ready,
  input  logic [255:0] nc0_rsp_data,

  output logic         nc1_req_valid,
  input  logic         nc1_req_ready,
  output logic [31:0]  nc1_req_addr,
  input  logic         nc1_rsp_valid,
  output logic         nc1_rsp_ready,
  input  logic [255:0] nc1_rsp_data,

  output logic         nc2_req_valid,
  input  logic         nc2_req_ready,
  output logic [31:0]  nc2_req_addr,
  input  logic         nc2_rsp_valid,
  output logic         nc2_rsp_ready,
  input  logic [255:0] nc2_rsp_data,

  output logic         nc3_req_valid,
  input  logic         nc3_req_ready,
  output logic [31:0]  nc3_req_addr,
  input  logic         nc3_rsp_valid,
  output logic         nc3_rsp_ready,
  input  logic [255:0] nc3_rsp_data,

  output logic         tri0_cand_valid,
  input  logic         tri0_cand_ready,
  output logic [47:0]  tri0_cand_data,
  input  logic         tri0_hit_valid,
  output logic         tri0_hit_ready,
  input  logic [8:0]   tri0_hit_data,

  output logic         tri1_cand_valid,
  input  logic         tri1_cand_ready,
  output logic [47:0]  tri1_cand_data,
  input  logic         tri1_hit_valid,
  output logic         tri1_hit_ready,
  input  logic [8:0]   tri1_hit_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp
);

  // ---------------------------------------------------------------------
  // resets

  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_n_fabric;
  logic fabric_rst_n_core;

  rtu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_rst_n)
  );

  rtu_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .reset_n_pin (hresetn),
    .test_mode   (test_mode),
    .reset_n     (fabric_rst_n)
  );

  rtu_reset_sync u_core_reset_fabric_sync (
    .clk         (hclk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_rst_n_fabric)
  );

  rtu_reset_sync u_fabric_reset_core_sync (
    .clk         (clk),
    .reset_n_pin (hresetn),
    .test_mode   (test_mode),
    .reset_n     (fabric_rst_n_core)
  );

  // The core reset leaves its synchronizer in the west column and travels
  // east along the spine through one register for each group, which resets
  // that group's tiles and spine registers, and one more for the east
  // column's node arbiters. The west column's own logic is released in the
  // same cycle as the east column, so that no port takes a transfer while
  // any logic behind it is still in reset. The spine copies are fed from a
  // point four cycles down the release delay, which stretches a one-cycle
  // reset enough to reach the east column before group 0 is released.
  localparam int SPINE_RESET_STAGES = GROUPS + 1;
  localparam int RESET_STRETCH = SPINE_RESET_STAGES - 1;
  localparam int RELEASE_STAGES = RESET_STRETCH + 1 + SPINE_RESET_STAGES;

  logic [RELEASE_STAGES-1:0] reset_release;
  logic [GROUPS-1:0]         group_reset_n;
  logic                      east_reset_n;
  logic                      west_reset_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) reset_release <= '0;
    else reset_release <= {reset_release[RELEASE_STAGES-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    group_reset_n[0] <= reset_release[RESET_STRETCH];
    for (int g = 1; g < GROUPS; g++) group_reset_n[g] <= group_reset_n[g - 1];
    east_reset_n <= group_reset_n[GROUPS-1];
  end

  // The node-cache ports' reset sits in the east column. It falls one cycle
  // after the synchronized core reset and rises with east_reset_n, so that
  // a short core reset clears the ports before the node cache leaves it.
  // The release delay's stretch point holds it low until the group resets
  // have reached the east column.
  logic port_reset_n;

  always_ff @(posedge clk) begin
    port_reset_n <= core_rst_n && reset_release[RESET_STRETCH] && group_reset_n[GROUPS-1];
  end

  assign west_reset_n = core_rst_n && reset_release[RELEASE_STAGES-1];

  // ---------------------------------------------------------------------
  // AHB-Lite registers and the CTRL crossing

  logic [1:0] fabric_ctrl;
  logic       fabric_ctrl_written;
  logic       status_sync_busy;
  logic       status_idle;
  logic [1:0] core_ctrl;
  logic       core_idle;

  rtu_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .fabric_rst_n      (fabric_rst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
    .status_core_reset (!core_rst_n_fabric),
    .status_sync_busy  (status_sync_busy),
    .status_idle       (status_idle),
    .ctrl              (fabric_ctrl),
    .ctrl_written      (fabric_ctrl_written)
  );

  rtu_ctrl_crossing u_ctrl_crossing (
    .hclk              (hclk),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst_n_fabric (core_rst_n_fabric),
    .ctrl              (fabric_ctrl),
    .ctrl_written      (fabric_ctrl_written),
    .status_sync_busy  (status_sync_busy),
    .status_idle       (status_idle),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n_core (fabric_rst_n_core),
    .core_idle         (core_idle),
    .core_ctrl         (core_ctrl)
  );

  // bus signals without a function in this slave
  logic unused_ahb;
  assign unused_ahb = ^{hburst, hprot, scan_in[65:64]};

  // ---------------------------------------------------------------------
  // tile signals

  logic [TILES-1:0]                    tile_nrsp_valid;
  logic [TILES-1:0]                    tile_nrsp_credit;
  logic [TILES-1:0]                    tile_nreq_valid;
  logic [TILES-1:0][SLOT_BITS-1:0]     tile_nreq_slot;
  logic [TILES-1:0][EPOCH_BITS-1:0]    tile_nreq_epoch;
  logic [TILES-1:0][25:0]              tile_nreq_addr;
  logic [TILES-1:0]                    tile_nreq_credit;
  logic [TILES-1:0]                    tile_cand_valid;
  logic [TILES-1:0][SLOT_BITS-1:0]     tile_cand_slot;
  logic [TILES-1:0][EPOCH_BITS-1:0]    tile_cand_epoch;
  logic [TILES-1:0][47:0]              tile_cand_data;
  logic [TILES-1:0]                    tile_cand_credit;
  logic [TILES-1:0][TRI_PORTS-1:0]     tile_tret_valid;
  logic [GROUPS-1:0][TRI_PORTS-1:0][SLOT_BITS-1:0]  tret_slot;
  logic [GROUPS-1:0][TRI_PORTS-1:0][EPOCH_BITS-1:0] tret_epoch;
  logic [TILES-1:0]                    tile_xreq_valid;
  logic [TILES-1:0]                    tile_msg_valid;
  logic [TILES-1:0][1:0]               tile_msg_kind;
  logic [TILES-1:0][SLOT_BITS-1:0]     tile_msg_slot;
  logic [TILES-1:0][EPOCH_BITS-1:0]    tile_msg_epoch;
  logic [TILES-1:0][159:0]             tile_msg_data;
  logic [TILES-1:0]                    tile_msg_credit;
  logic [TILES-1:0]                    tile_inst_valid;
  logic [GROUPS-1:0]                   group_inst_beat;
  logic [GROUPS-1:0][SLOT_BITS-1:0]    group_inst_slot;
  logic [GROUPS-1:0][EPOCH_BITS-1:0]   group_inst_epoch;
  logic [GROUPS-1:0][159:0]            group_inst_data;
  logic [GROUPS-1:0]                   group_kill_valid;
  logic [GROUPS-1:0][7:0]              group_kill_ray_id;
  logic [TOTAL_SLOTS-1:0]              view_live;
  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] view_epoch;
  logic [TOTAL_SLOTS-1:0]              view_killed;
  logic [TOTAL_SLOTS-1:0]              arbiter_live;
  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] arbiter_epoch;
  logic [TOTAL_SLOTS-1:0]              arbiter_killed;

  // ---------------------------------------------------------------------
  // dispatch, kill stage and donation

  logic [TOTAL_SLOTS-1:0]                 slot_live;
  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] slot_epoch;
  logic [TOTAL_SLOTS-1:0]                 killed_slots;
  logic                                   hit_valid;
  logic [7:0]                             hit_ray_id;
  logic                                   stage_hit_valid;
  logic [7:0]                             stage_hit_ray_id;
  logic                                   inst_valid;
  logic                                   inst_beat;
  logic [TILES-1:0]                       inst_tiles;
  logic [SLOT_BITS-1:0]                   inst_slot;
  logic [EPOCH_BITS-1:0]                  inst_epoch;
  logic [159:0]                           inst_data;
  logic                                   kill_valid;
  logic [7:0]                             kill_ray_id;
  logic                                   complete_valid;
  logic [TABLE_BITS-1:0]                  complete_index;
  logic                                   result_push;
  logic [7:0]                             result_ray_id;
  logic                                   result_occluded;
  logic                                   result_pop;

  rtu_ray_control u_ray_control (
    .clk              (clk),
    .rst_n            (west_reset_n),
    .group_rst_n      (group_reset_n),
    .scan_en          (scan_en),
    .core_ctrl        (core_ctrl),
    .ray_in_valid     (ray_in_valid),
    .ray_in_ready     (ray_in_ready),
    .ray_in_data      (ray_in_data),
    .hit_valid        (hit_valid),
    .hit_ray_id       (hit_ray_id),
    .stage_hit_valid  (stage_hit_valid),
    .stage_hit_ray_id (stage_hit_ray_id),
    .msg_valid        (tile_msg_valid),
    .msg_kind         (tile_msg_kind),
    .msg_slot         (tile_msg_slot),
    .msg_epoch        (tile_msg_epoch),
    .msg_data         (tile_msg_data),
    .msg_credit       (tile_msg_credit),
    .xreq_valid       (tile_xreq_valid),
    .slot_live        (slot_live),
    .slot_epoch       (slot_epoch),
    .killed_slots     (killed_slots),
    .view_live        (view_live),
    .view_epoch       (view_epoch),
    .view_killed      (view_killed),
    .inst_valid       (inst_valid),
    .inst_beat        (inst_beat),
    .inst_tiles       (inst_tiles),
    .inst_slot        (inst_slot),
    .inst_epoch       (inst_epoch),
    .inst_data        (inst_data),
    .kill_valid       (kill_valid),
    .kill_ray_id      (kill_ray_id),
    .complete_valid   (complete_valid),
    .complete_index   (complete_index),
    .result_push      (result_push),
    .result_ray_id    (result_ray_id),
    .result_occluded  (result_occluded),
    .result_pop       (result_pop),
    .core_idle        (core_idle)
  );

  rtu_result_queue u_result_queue (
    .clk           (clk),
    .rst_n         (west_reset_n),
    .scan_en       (scan_en),
    .push          (result_push),
    .push_ray_id   (result_ray_id),
    .push_occluded (result_occluded),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pop           (result_pop)
  );

  rtu_spine_pipe u_spine_pipe (
    .clk               (clk),
    .rst_n             (west_reset_n),
    .group_rst_n       (group_reset_n),
    .scan_en           (scan_en),
    .inst_valid        (inst_valid),
    .inst_beat         (inst_beat),
    .inst_tiles        (inst_tiles),
    .inst_slot         (inst_slot),
    .inst_epoch        (inst_epoch),
    .inst_data         (inst_data),
    .kill_valid        (kill_valid),
    .kill_ray_id       (kill_ray_id),
    .slot_live         (slot_live),
    .slot_epoch        (slot_epoch),
    .killed_slots      (killed_slots),
    .tile_inst_valid   (tile_inst_valid),
    .group_inst_beat   (group_inst_beat),
    .group_inst_slot   (group_inst_slot),
    .group_inst_epoch  (group_inst_epoch),
    .group_inst_data   (group_inst_data),
    .group_kill_valid  (group_kill_valid),
    .group_kill_ray_id (group_kill_ray_id),
    .view_live         (view_live),
    .view_epoch        (view_epoch),
    .view_killed       (view_killed),
    .arbiter_live      (arbiter_live),
    .arbiter_epoch     (arbiter_epoch),
    .arbiter_killed    (arbiter_killed)
  );

  // ---------------------------------------------------------------------
  // triangle ports

  rtu_tri_arbiter u_tri_arbiter (
    .clk              (clk),
    .rst_n            (west_reset_n),
    .group_rst_n      (group_reset_n),
    .scan_en          (scan_en),
    .cand_valid       (tile_cand_valid),
    .cand_slot        (tile_cand_slot),
    .cand_epoch       (tile_cand_epoch),
    .cand_data        (tile_cand_data),
    .cand_credit      (tile_cand_credit),
    .slot_live        (slot_live),
    .slot_epoch       (slot_epoch),
    .killed_slots     (killed_slots),
    .kill_valid       (kill_valid),
    .kill_ray_id      (kill_ray_id),
    .complete_valid   (complete_valid),
    .complete_index   (complete_index),
    .view_live        (view_live),
    .view_epoch       (view_epoch),
    .view_killed      (view_killed),
    .port_cand_valid  ({tri1_cand_valid, tri0_cand_valid}),
    .port_cand_ready  ({tri1_cand_ready, tri0_cand_ready}),
    .port_cand_data   ({tri1_cand_data, tri0_cand_data}),
    .port_hit_valid   ({tri1_hit_valid, tri0_hit_valid}),
    .port_hit_ready   ({tri1_hit_ready, tri0_hit_ready}),
    .port_hit_data    ({tri1_hit_data, tri0_hit_data}),
    .tret_valid       (tile_tret_valid),
    .tret_slot        (tret_slot),
    .tret_epoch       (tret_epoch),
    .stage_hit_valid  (stage_hit_valid),
    .stage_hit_ray_id (stage_hit_ray_id),
    .hit_valid        (hit_valid),
    .hit_ray_id       (hit_ray_id)
  );

  // ---------------------------------------------------------------------
  // node-cache ports, group g serves tiles 2g, 2g+1, 2g+8 and 2g+9

  logic [GROUPS-1:0]                  group_nrsp_beat;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   group_nrsp_slot;
  logic [GROUPS-1:0][EPOCH_BITS-1:0]  group_nrsp_epoch;
  logic [GROUPS-1:0][255:0]           group_nrsp_data;

  rtu_node_arbiter #(
    .REQUEST_STAGES (1)
  ) u_node_arbiter_0 (
    .clk          (clk),
    .rst_n        (east_reset_n),
    .spine_rst_n  (group_reset_n[0]),
    .port_rst_n   (port_reset_n),
    .scan_en      (scan_en),
    .nreq_valid   ({tile_nreq_valid[9], tile_nreq_valid[8], tile_nreq_valid[1], tile_nreq_valid[0]}),
    .nreq_slot    ({tile_nreq_slot[9], tile_nreq_slot[8], tile_nreq_slot[1], tile_nreq_slot[0]}),
    .nreq_epoch   ({tile_nreq_epoch[9], tile_nreq_epoch[8], tile_nreq_epoch[1], tile_nreq_epoch[0]}),
    .nreq_addr    ({tile_nreq_addr[9], tile_nreq_addr[8], tile_nreq_addr[1], tile_nreq_addr[0]}),
    .nreq_credit  ({tile_nreq_credit[9], tile_nreq_credit[8], tile_nreq_credit[1], tile_nreq_credit[0]}),
    .slot_live    ({arbiter_live[9*RAY_SLOTS +: RAY_SLOTS], arbiter_live[8*RAY_SLOTS +: RAY_SLOTS], arbiter_live[1*RAY_SLOTS +: RAY_SLOTS], arbiter_live[0*RAY_SLOTS +: RAY_SLOTS]}),
    .slot_epoch   ({arbiter_epoch[9*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[8*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[1*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[0*RAY_SLOTS +: RAY_SLOTS]}),
    .killed_slots ({arbiter_killed[9*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[8*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[1*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[0*RAY_SLOTS +: RAY_SLOTS]}),
    .req_valid    (nc0_req_valid),
    .req_ready    (nc0_req_ready),
    .req_addr     (nc0_req_addr),
    .rsp_valid    (nc0_rsp_valid),
    .rsp_ready    (nc0_rsp_ready),
    .rsp_data     (nc0_rsp_data),
    .nrsp_valid   ({tile_nrsp_valid[9], tile_nrsp_valid[8], tile_nrsp_valid[1], tile_nrsp_valid[0]}),
    .nrsp_beat    (group_nrsp_beat[0]),
    .nrsp_slot    (group_nrsp_slot[0]),
    .nrsp_epoch   (group_nrsp_epoch[0]),
    .nrsp_data    (group_nrsp_data[0]),
    .nrsp_credit  ({tile_nrsp_credit[9], tile_nrsp_credit[8], tile_nrsp_credit[1], tile_nrsp_credit[0]})
  );

  rtu_node_arbiter #(
    .REQUEST_STAGES (1)
  ) u_node_arbiter_1 (
    .clk          (clk),
    .rst_n        (east_reset_n),
    .spine_rst_n  (group_reset_n[1]),
    .port_rst_n   (port_reset_n),
    .scan_en      (scan_en),
    .nreq_valid   ({tile_nreq_valid[11], tile_nreq_valid[10], tile_nreq_valid[3], tile_nreq_valid[2]}),
    .nreq_slot    ({tile_nreq_slot[11], tile_nreq_slot[10], tile_nreq_slot[3], tile_nreq_slot[2]}),
    .nreq_epoch   ({tile_nreq_epoch[11], tile_nreq_epoch[10], tile_nreq_epoch[3], tile_nreq_epoch[2]}),
    .nreq_addr    ({tile_nreq_addr[11], tile_nreq_addr[10], tile_nreq_addr[3], tile_nreq_addr[2]}),
    .nreq_credit  ({tile_nreq_credit[11], tile_nreq_credit[10], tile_nreq_credit[3], tile_nreq_credit[2]}),
    .slot_live    ({arbiter_live[11*RAY_SLOTS +: RAY_SLOTS], arbiter_live[10*RAY_SLOTS +: RAY_SLOTS], arbiter_live[3*RAY_SLOTS +: RAY_SLOTS], arbiter_live[2*RAY_SLOTS +: RAY_SLOTS]}),
    .slot_epoch   ({arbiter_epoch[11*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[10*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[3*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[2*RAY_SLOTS +: RAY_SLOTS]}),
    .killed_slots ({arbiter_killed[11*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[10*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[3*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[2*RAY_SLOTS +: RAY_SLOTS]}),
    .req_valid    (nc1_req_valid),
    .req_ready    (nc1_req_ready),
    .req_addr     (nc1_req_addr),
    .rsp_valid    (nc1_rsp_valid),
    .rsp_ready    (nc1_rsp_ready),
    .rsp_data     (nc1_rsp_data),
    .nrsp_valid   ({tile_nrsp_valid[11], tile_nrsp_valid[10], tile_nrsp_valid[3], tile_nrsp_valid[2]}),
    .nrsp_beat    (group_nrsp_beat[1]),
    .nrsp_slot    (group_nrsp_slot[1]),
    .nrsp_epoch   (group_nrsp_epoch[1]),
    .nrsp_data    (group_nrsp_data[1]),
    .nrsp_credit  ({tile_nrsp_credit[11], tile_nrsp_credit[10], tile_nrsp_credit[3], tile_nrsp_credit[2]})
  );

  rtu_node_arbiter #(
    .REQUEST_STAGES (1)
  ) u_node_arbiter_2 (
    .clk          (clk),
    .rst_n        (east_reset_n),
    .spine_rst_n  (group_reset_n[2]),
    .port_rst_n   (port_reset_n),
    .scan_en      (scan_en),
    .nreq_valid   ({tile_nreq_valid[13], tile_nreq_valid[12], tile_nreq_valid[5], tile_nreq_valid[4]}),
    .nreq_slot    ({tile_nreq_slot[13], tile_nreq_slot[12], tile_nreq_slot[5], tile_nreq_slot[4]}),
    .nreq_epoch   ({tile_nreq_epoch[13], tile_nreq_epoch[12], tile_nreq_epoch[5], tile_nreq_epoch[4]}),
    .nreq_addr    ({tile_nreq_addr[13], tile_nreq_addr[12], tile_nreq_addr[5], tile_nreq_addr[4]}),
    .nreq_credit  ({tile_nreq_credit[13], tile_nreq_credit[12], tile_nreq_credit[5], tile_nreq_credit[4]}),
    .slot_live    ({arbiter_live[13*RAY_SLOTS +: RAY_SLOTS], arbiter_live[12*RAY_SLOTS +: RAY_SLOTS], arbiter_live[5*RAY_SLOTS +: RAY_SLOTS], arbiter_live[4*RAY_SLOTS +: RAY_SLOTS]}),
    .slot_epoch   ({arbiter_epoch[13*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[12*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[5*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[4*RAY_SLOTS +: RAY_SLOTS]}),
    .killed_slots ({arbiter_killed[13*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[12*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[5*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[4*RAY_SLOTS +: RAY_SLOTS]}),
    .req_valid    (nc2_req_valid),
    .req_ready    (nc2_req_ready),
    .req_addr     (nc2_req_addr),
    .rsp_valid    (nc2_rsp_valid),
    .rsp_ready    (nc2_rsp_ready),
    .rsp_data     (nc2_rsp_data),
    .nrsp_valid   ({tile_nrsp_valid[13], tile_nrsp_valid[12], tile_nrsp_valid[5], tile_nrsp_valid[4]}),
    .nrsp_beat    (group_nrsp_beat[2]),
    .nrsp_slot    (group_nrsp_slot[2]),
    .nrsp_epoch   (group_nrsp_epoch[2]),
    .nrsp_data    (group_nrsp_data[2]),
    .nrsp_credit  ({tile_nrsp_credit[13], tile_nrsp_credit[12], tile_nrsp_credit[5], tile_nrsp_credit[4]})
  );

  rtu_node_arbiter #(
    .REQUEST_STAGES (1)
  ) u_node_arbiter_3 (
    .clk          (clk),
    .rst_n        (east_reset_n),
    .spine_rst_n  (group_reset_n[3]),
    .port_rst_n   (port_reset_n),
    .scan_en      (scan_en),
    .nreq_valid   ({tile_nreq_valid[15], tile_nreq_valid[14], tile_nreq_valid[7], tile_nreq_valid[6]}),
    .nreq_slot    ({tile_nreq_slot[15], tile_nreq_slot[14], tile_nreq_slot[7], tile_nreq_slot[6]}),
    .nreq_epoch   ({tile_nreq_epoch[15], tile_nreq_epoch[14], tile_nreq_epoch[7], tile_nreq_epoch[6]}),
    .nreq_addr    ({tile_nreq_addr[15], tile_nreq_addr[14], tile_nreq_addr[7], tile_nreq_addr[6]}),
    .nreq_credit  ({tile_nreq_credit[15], tile_nreq_credit[14], tile_nreq_credit[7], tile_nreq_credit[6]}),
    .slot_live    ({arbiter_live[15*RAY_SLOTS +: RAY_SLOTS], arbiter_live[14*RAY_SLOTS +: RAY_SLOTS], arbiter_live[7*RAY_SLOTS +: RAY_SLOTS], arbiter_live[6*RAY_SLOTS +: RAY_SLOTS]}),
    .slot_epoch   ({arbiter_epoch[15*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[14*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[7*RAY_SLOTS +: RAY_SLOTS], arbiter_epoch[6*RAY_SLOTS +: RAY_SLOTS]}),
    .killed_slots ({arbiter_killed[15*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[14*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[7*RAY_SLOTS +: RAY_SLOTS], arbiter_killed[6*RAY_SLOTS +: RAY_SLOTS]}),
    .req_valid    (nc3_req_valid),
    .req_ready    (nc3_req_ready),
    .req_addr     (nc3_req_addr),
    .rsp_valid    (nc3_rsp_valid),
    .rsp_ready    (nc3_rsp_ready),
    .rsp_data     (nc3_rsp_data),
    .nrsp_valid   ({tile_nrsp_valid[15], tile_nrsp_valid[14], tile_nrsp_valid[7], tile_nrsp_valid[6]}),
    .nrsp_beat    (group_nrsp_beat[3]),
    .nrsp_slot    (group_nrsp_slot[3]),
    .nrsp_epoch   (group_nrsp_epoch[3]),
    .nrsp_data    (group_nrsp_data[3]),
    .nrsp_credit  ({tile_nrsp_credit[15], tile_nrsp_credit[14], tile_nrsp_credit[7], tile_nrsp_credit[6]})
  );

  // ---------------------------------------------------------------------
  // tiles

  assign scan_out[65:64] = 2'b00;

  // Each tile chain ends in a register next to its scan_out pin.
  logic [63:0] tile_scan_out;

  rtu_scan_end #(
    .CHAINS (64)
  ) u_scan_end (
    .clk       (clk),
    .chain_in  (tile_scan_out),
    .chain_out (scan_out[63:0])
  );

  rtu_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (group_reset_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (tile_scan_out[3:0]),
    .inst_valid  (tile_inst_valid[0]),
    .inst_beat   (group_inst_beat[0]),
    .inst_slot   (group_inst_slot[0]),
    .inst_epoch  (group_inst_epoch[0]),
    .inst_data   (group_inst_data[0]),
    .kill_valid  (group_kill_valid[0]),
    .kill_ray_id (group_kill_ray_id[0]),
    .nrsp_valid  (tile_nrsp_valid[0]),
    .nrsp_beat   (group_nrsp_beat[0]),
    .nrsp_slot   (group_nrsp_slot[0]),
    .nrsp_epoch  (group_nrsp_epoch[0]),
    .nrsp_data   (group_nrsp_data[0]),
    .nrsp_credit (tile_nrsp_credit[0]),
    .nreq_valid  (tile_nreq_valid[0]),
    .nreq_slot   (tile_nreq_slot[0]),
    .nreq_epoch  (tile_nreq_epoch[0]),
    .nreq_addr   (tile_nreq_addr[0]),
    .nreq_credit (tile_nreq_credit[0]),
    .cand_valid  (tile_cand_valid[0]),
    .cand_slot   (tile_cand_slot[0]),
    .cand_epoch  (tile_cand_epoch[0]),
    .cand_data   (tile_cand_data[0]),
    .cand_credit (tile_cand_credit[0]),
    .tret_valid  (tile_tret_valid[0]),
    .tret_slot   (tret_slot[0]),
    .tret_epoch  (tret_epoch[0]),
    .xreq_valid  (tile_xreq_valid[0]),
    .msg_valid   (tile_msg_valid[0]),
    .msg_kind    (tile_msg_kind[0]),
    .msg_slot    (tile_msg_slot[0]),
    .msg_epoch   (tile_msg_epoch[0]),
    .msg_data    (tile_msg_data[0]),
    .msg_credit  (tile_msg_credit[0])
  );

  rtu_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (group_reset_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (tile_scan_out[7:4]),
    .inst_valid  (tile_inst_valid[1]),
    .inst_beat   (group_inst_beat[0]),
    .inst_slot   (group_inst_slot[0]),
    .inst_epoch  (group_inst_epoch[0]),
    .inst_data   (group_inst_data[0]),
    .kill_valid  (group_kill_valid[0]),
    .kill_ray_id (group_kill_ray_id[0]),
    .nrsp_valid  (tile_nrsp_valid[1]),
    .nrsp_beat   (group_nrsp_beat[0]),
    .nrsp_slot   (group_nrsp_slot[0]),
    .nrsp_epoch  (group_nrsp_epoch[0]),
    .nrsp_data   (group_nrsp_data[0]),
    .nrsp_credit (tile_nrsp_credit[1]),
    .nreq_valid  (tile_nreq_valid[1]),
    .nreq_slot   (tile_nreq_slot[1]),
    .nreq_epoch  (tile_nreq_epoch[1]),
    .nreq_addr   (tile_nreq_addr[1]),
    .nreq_credit (tile_nreq_credit[1]),
    .cand_valid  (tile_cand_valid[1]),
    .cand_slot   (tile_cand_slot[1]),
    .cand_epoch  (tile_cand_epoch[1]),
    .cand_data   (tile_cand_data[1]),
    .cand_credit (tile_cand_credit[1]),
    .tret_valid  (tile_tret_valid[1]),
    .tret_slot   (tret_slot[0]),
    .tret_epoch  (tret_epoch[0]),
    .xreq_valid  (tile_xreq_valid[1]),
    .msg_valid   (tile_msg_valid[1]),
    .msg_kind    (tile_msg_kind[1]),
    .msg_slot    (tile_msg_slot[1]),
    .msg_epoch   (tile_msg_epoch[1]),
    .msg_data    (tile_msg_data[1]),
    .msg_credit  (tile_msg_credit[1])
  );

  rtu_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (group_reset_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (tile_scan_out[11:8]),
    .inst_valid  (tile_inst_valid[2]),
    .inst_beat   (group_inst_beat[1]),
    .inst_slot   (group_inst_slot[1]),
    .inst_epoch  (group_inst_epoch[1]),
    .inst_data   (group_inst_data[1]),
    .kill_valid  (group_kill_valid[1]),
    .kill_ray_id (group_kill_ray_id[1]),
    .nrsp_valid  (tile_nrsp_valid[2]),
    .nrsp_beat   (group_nrsp_beat[1]),
    .nrsp_slot   (group_nrsp_slot[1]),
    .nrsp_epoch  (group_nrsp_epoch[1]),
    .nrsp_data   (group_nrsp_data[1]),
    .nrsp_credit (tile_nrsp_credit[2]),
    .nreq_valid  (tile_nreq_valid[2]),
    .nreq_slot   (tile_nreq_slot[2]),
    .nreq_epoch  (tile_nreq_epoch[2]),
    .nreq_addr   (tile_nreq_addr[2]),
    .nreq_credit (tile_nreq_credit[2]),
    .cand_valid  (tile_cand_valid[2]),
    .cand_slot   (tile_cand_slot[2]),
    .cand_epoch  (tile_cand_epoch[2]),
    .cand_data   (tile_cand_data[2]),
    .cand_credit (tile_cand_credit[2]),
    .tret_valid  (tile_tret_valid[2]),
    .tret_slot   (tret_slot[1]),
    .tret_epoch  (tret_epoch[1]),
    .xreq_valid  (tile_xreq_valid[2]),
    .msg_valid   (tile_msg_valid[2]),
    .msg_kind    (tile_msg_kind[2]),
    .msg_slot    (tile_msg_slot[2]),
    .msg_epoch   (tile_msg_epoch[2]),
    .msg_data    (tile_msg_data[2]),
    .msg_credit  (tile_msg_credit[2])
  );

  rtu_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (group_reset_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (tile_scan_out[15:12]),
    .inst_valid  (tile_inst_valid[3]),
    .inst_beat   (group_inst_beat[1]),
    .inst_slot   (group_inst_slot[1]),
    .inst_epoch  (group_inst_epoch[1]),
    .inst_data   (group_inst_data[1]),
    .kill_valid  (group_kill_valid[1]),
    .kill_ray_id (group_kill_ray_id[1]),
    .nrsp_valid  (tile_nrsp_valid[3]),
    .nrsp_beat   (group_nrsp_beat[1]),
    .nrsp_slot   (group_nrsp_slot[1]),
    .nrsp_epoch  (group_nrsp_epoch[1]),
    .nrsp_data   (group_nrsp_data[1]),
    .nrsp_credit (tile_nrsp_credit[3]),
    .nreq_valid  (tile_nreq_valid[3]),
    .nreq_slot   (tile_nreq_slot[3]),
    .nreq_epoch  (tile_nreq_epoch[3]),
    .nreq_addr   (tile_nreq_addr[3]),
    .nreq_credit (tile_nreq_credit[3]),
    .cand_valid  (tile_cand_valid[3]),
    .cand_slot   (tile_cand_slot[3]),
    .cand_epoch  (tile_cand_epoch[3]),
    .cand_data   (tile_cand_data[3]),
    .cand_credit (tile_cand_credit[3]),
    .tret_valid  (tile_tret_valid[3]),
    .tret_slot   (tret_slot[1]),
    .tret_epoch  (tret_epoch[1]),
    .xreq_valid  (tile_xreq_valid[3]),
    .msg_valid   (tile_msg_valid[3]),
    .msg_kind    (tile_msg_kind[3]),
    .msg_slot    (tile_msg_slot[3]),
    .msg_epoch   (tile_msg_epoch[3]),
    .msg_data    (tile_msg_data[3]),
    .msg_credit  (tile_msg_credit[3])
  );

  rtu_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (group_reset_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (tile_scan_out[19:16]),
    .inst_valid  (tile_inst_valid[4]),
    .inst_beat   (group_inst_beat[2]),
    .inst_slot   (group_inst_slot[2]),
    .inst_epoch  (group_inst_epoch[2]),
    .inst_data   (group_inst_data[2]),
    .kill_valid  (group_kill_valid[2]),
    .kill_ray_id (group_kill_ray_id[2]),
    .nrsp_valid  (tile_nrsp_valid[4]),
    .nrsp_beat   (group_nrsp_beat[2]),
    .nrsp_slot   (group_nrsp_slot[2]),
    .nrsp_epoch  (group_nrsp_epoch[2]),
    .nrsp_data   (group_nrsp_data[2]),
    .nrsp_credit (tile_nrsp_credit[4]),
    .nreq_valid  (tile_nreq_valid[4]),
    .nreq_slot   (tile_nreq_slot[4]),
    .nreq_epoch  (tile_nreq_epoch[4]),
    .nreq_addr   (tile_nreq_addr[4]),
    .nreq_credit (tile_nreq_credit[4]),
    .cand_valid  (tile_cand_valid[4]),
    .cand_slot   (tile_cand_slot[4]),
    .cand_epoch  (tile_cand_epoch[4]),
    .cand_data   (tile_cand_data[4]),
    .cand_credit (tile_cand_credit[4]),
    .tret_valid  (tile_tret_valid[4]),
    .tret_slot   (tret_slot[2]),
    .tret_epoch  (tret_epoch[2]),
    .xreq_valid  (tile_xreq_valid[4]),
    .msg_valid   (tile_msg_valid[4]),
    .msg_kind    (tile_msg_kind[4]),
    .msg_slot    (tile_msg_slot[4]),
    .msg_epoch   (tile_msg_epoch[4]),
    .msg_data    (tile_msg_data[4]),
    .msg_credit  (tile_msg_credit[4])
  );

  rtu_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (group_reset_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (tile_scan_out[23:20]),
    .inst_valid  (tile_inst_valid[5]),
    .inst_beat   (group_inst_beat[2]),
    .inst_slot   (group_inst_slot[2]),
    .inst_epoch  (group_inst_epoch[2]),
    .inst_data   (group_inst_data[2]),
    .kill_valid  (group_kill_valid[2]),
    .kill_ray_id (group_kill_ray_id[2]),
    .nrsp_valid  (tile_nrsp_valid[5]),
    .nrsp_beat   (group_nrsp_beat[2]),
    .nrsp_slot   (group_nrsp_slot[2]),
    .nrsp_epoch  (group_nrsp_epoch[2]),
    .nrsp_data   (group_nrsp_data[2]),
    .nrsp_credit (tile_nrsp_credit[5]),
    .nreq_valid  (tile_nreq_valid[5]),
    .nreq_slot   (tile_nreq_slot[5]),
    .nreq_epoch  (tile_nreq_epoch[5]),
    .nreq_addr   (tile_nreq_addr[5]),
    .nreq_credit (tile_nreq_credit[5]),
    .cand_valid  (tile_cand_valid[5]),
    .cand_slot   (tile_cand_slot[5]),
    .cand_epoch  (tile_cand_epoch[5]),
    .cand_data   (tile_cand_data[5]),
    .cand_credit (tile_cand_credit[5]),
    .tret_valid  (tile_tret_valid[5]),
    .tret_slot   (tret_slot[2]),
    .tret_epoch  (tret_epoch[2]),
    .xreq_valid  (tile_xreq_valid[5]),
    .msg_valid   (tile_msg_valid[5]),
    .msg_kind    (tile_msg_kind[5]),
    .msg_slot    (tile_msg_slot[5]),
    .msg_epoch   (tile_msg_epoch[5]),
    .msg_data    (tile_msg_data[5]),
    .msg_credit  (tile_msg_credit[5])
  );

  rtu_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (group_reset_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (tile_scan_out[27:24]),
    .inst_valid  (tile_inst_valid[6]),
    .inst_beat   (group_inst_beat[3]),
    .inst_slot   (group_inst_slot[3]),
    .inst_epoch  (group_inst_epoch[3]),
    .inst_data   (group_inst_data[3]),
    .kill_valid  (group_kill_valid[3]),
    .kill_ray_id (group_kill_ray_id[3]),
    .nrsp_valid  (tile_nrsp_valid[6]),
    .nrsp_beat   (group_nrsp_beat[3]),
    .nrsp_slot   (group_nrsp_slot[3]),
    .nrsp_epoch  (group_nrsp_epoch[3]),
    .nrsp_data   (group_nrsp_data[3]),
    .nrsp_credit (tile_nrsp_credit[6]),
    .nreq_valid  (tile_nreq_valid[6]),
    .nreq_slot   (tile_nreq_slot[6]),
    .nreq_epoch  (tile_nreq_epoch[6]),
    .nreq_addr   (tile_nreq_addr[6]),
    .nreq_credit (tile_nreq_credit[6]),
    .cand_valid  (tile_cand_valid[6]),
    .cand_slot   (tile_cand_slot[6]),
    .cand_epoch  (tile_cand_epoch[6]),
    .cand_data   (tile_cand_data[6]),
    .cand_credit (tile_cand_credit[6]),
    .tret_valid  (tile_tret_valid[6]),
    .tret_slot   (tret_slot[3]),
    .tret_epoch  (tret_epoch[3]),
    .xreq_valid  (tile_xreq_valid[6]),
    .msg_valid   (tile_msg_valid[6]),
    .msg_kind    (tile_msg_kind[6]),
    .msg_slot    (tile_msg_slot[6]),
    .msg_epoch   (tile_msg_epoch[6]),
    .msg_data    (tile_msg_data[6]),
    .msg_credit  (tile_msg_credit[6])
  );

  rtu_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (group_reset_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (tile_scan_out[31:28]),
    .inst_valid  (tile_inst_valid[7]),
    .inst_beat   (group_inst_beat[3]),
    .inst_slot   (group_inst_slot[3]),
    .inst_epoch  (group_inst_epoch[3]),
    .inst_data   (group_inst_data[3]),
    .kill_valid  (group_kill_valid[3]),
    .kill_ray_id (group_kill_ray_id[3]),
    .nrsp_valid  (tile_nrsp_valid[7]),
    .nrsp_beat   (group_nrsp_beat[3]),
    .nrsp_slot   (group_nrsp_slot[3]),
    .nrsp_epoch  (group_nrsp_epoch[3]),
    .nrsp_data   (group_nrsp_data[3]),
    .nrsp_credit (tile_nrsp_credit[7]),
    .nreq_valid  (tile_nreq_valid[7]),
    .nreq_slot   (tile_nreq_slot[7]),
    .nreq_epoch  (tile_nreq_epoch[7]),
    .nreq_addr   (tile_nreq_addr[7]),
    .nreq_credit (tile_nreq_credit[7]),
    .cand_valid  (tile_cand_valid[7]),
    .cand_slot   (tile_cand_slot[7]),
    .cand_epoch  (tile_cand_epoch[7]),
    .cand_data   (tile_cand_data[7]),
    .cand_credit (tile_cand_credit[7]),
    .tret_valid  (tile_tret_valid[7]),
    .tret_slot   (tret_slot[3]),
    .tret_epoch  (tret_epoch[3]),
    .xreq_valid  (tile_xreq_valid[7]),
    .msg_valid   (tile_msg_valid[7]),
    .msg_kind    (tile_msg_kind[7]),
    .msg_slot    (tile_msg_slot[7]),
    .msg_epoch   (tile_msg_epoch[7]),
    .msg_data    (tile_msg_data[7]),
    .msg_credit  (tile_msg_credit[7])
  );

  rtu_tile u_tile_8 (
    .clk         (clk),
    .rst_n       (group_reset_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[35:32]),
    .scan_out    (tile_scan_out[35:32]),
    .inst_valid  (tile_inst_valid[8]),
    .inst_beat   (group_inst_beat[0]),
    .inst_slot   (group_inst_slot[0]),
    .inst_epoch  (group_inst_epoch[0]),
    .inst_data   (group_inst_data[0]),
    .kill_valid  (group_kill_valid[0]),
    .kill_ray_id (group_kill_ray_id[0]),
    .nrsp_valid  (tile_nrsp_valid[8]),
    .nrsp_beat   (group_nrsp_beat[0]),
    .nrsp_slot   (group_nrsp_slot[0]),
    .nrsp_epoch  (group_nrsp_epoch[0]),
    .nrsp_data   (group_nrsp_data[0]),
    .nrsp_credit (tile_nrsp_credit[8]),
    .nreq_valid  (tile_nreq_valid[8]),
    .nreq_slot   (tile_nreq_slot[8]),
    .nreq_epoch  (tile_nreq_epoch[8]),
    .nreq_addr   (tile_nreq_addr[8]),
    .nreq_credit (tile_nreq_credit[8]),
    .cand_valid  (tile_cand_valid[8]),
    .cand_slot   (tile_cand_slot[8]),
    .cand_epoch  (tile_cand_epoch[8]),
    .cand_data   (tile_cand_data[8]),
    .cand_credit (tile_cand_credit[8]),
    .tret_valid  (tile_tret_valid[8]),
    .tret_slot   (tret_slot[0]),
    .tret_epoch  (tret_epoch[0]),
    .xreq_valid  (tile_xreq_valid[8]),
    .msg_valid   (tile_msg_valid[8]),
    .msg_kind    (tile_msg_kind[8]),
    .msg_slot    (tile_msg_slot[8]),
    .msg_epoch   (tile_msg_epoch[8]),
    .msg_data    (tile_msg_data[8]),
    .msg_credit  (tile_msg_credit[8])
  );

  rtu_tile u_tile_9 (
    .clk         (clk),
    .rst_n       (group_reset_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[39:36]),
    .scan_out    (tile_scan_out[39:36]),
    .inst_valid  (tile_inst_valid[9]),
    .inst_beat   (group_inst_beat[0]),
    .inst_slot   (group_inst_slot[0]),
    .inst_epoch  (group_inst_epoch[0]),
    .inst_data   (group_inst_data[0]),
    .kill_valid  (group_kill_valid[0]),
    .kill_ray_id (group_kill_ray_id[0]),
    .nrsp_valid  (tile_nrsp_valid[9]),
    .nrsp_beat   (group_nrsp_beat[0]),
    .nrsp_slot   (group_nrsp_slot[0]),
    .nrsp_epoch  (group_nrsp_epoch[0]),
    .nrsp_data   (group_nrsp_data[0]),
    .nrsp_credit (tile_nrsp_credit[9]),
    .nreq_valid  (tile_nreq_valid[9]),
    .nreq_slot   (tile_nreq_slot[9]),
    .nreq_epoch  (tile_nreq_epoch[9]),
    .nreq_addr   (tile_nreq_addr[9]),
    .nreq_credit (tile_nreq_credit[9]),
    .cand_valid  (tile_cand_valid[9]),
    .cand_slot   (tile_cand_slot[9]),
    .cand_epoch  (tile_cand_epoch[9]),
    .cand_data   (tile_cand_data[9]),
    .cand_credit (tile_cand_credit[9]),
    .tret_valid  (tile_tret_valid[9]),
    .tret_slot   (tret_slot[0]),
    .tret_epoch  (tret_epoch[0]),
    .xreq_valid  (tile_xreq_valid[9]),
    .msg_valid   (tile_msg_valid[9]),
    .msg_kind    (tile_msg_kind[9]),
    .msg_slot    (tile_msg_slot[9]),
    .msg_epoch   (tile_msg_epoch[9]),
    .msg_data    (tile_msg_data[9]),
    .msg_credit  (tile_msg_credit[9])
  );

  rtu_tile u_tile_10 (
    .clk         (clk),
    .rst_n       (group_reset_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[43:40]),
    .scan_out    (tile_scan_out[43:40]),
    .inst_valid  (tile_inst_valid[10]),
    .inst_beat   (group_inst_beat[1]),
    .inst_slot   (group_inst_slot[1]),
    .inst_epoch  (group_inst_epoch[1]),
    .inst_data   (group_inst_data[1]),
    .kill_valid  (group_kill_valid[1]),
    .kill_ray_id (group_kill_ray_id[1]),
    .nrsp_valid  (tile_nrsp_valid[10]),
    .nrsp_beat   (group_nrsp_beat[1]),
    .nrsp_slot   (group_nrsp_slot[1]),
    .nrsp_epoch  (group_nrsp_epoch[1]),
    .nrsp_data   (group_nrsp_data[1]),
    .nrsp_credit (tile_nrsp_credit[10]),
    .nreq_valid  (tile_nreq_valid[10]),
    .nreq_slot   (tile_nreq_slot[10]),
    .nreq_epoch  (tile_nreq_epoch[10]),
    .nreq_addr   (tile_nreq_addr[10]),
    .nreq_credit (tile_nreq_credit[10]),
    .cand_valid  (tile_cand_valid[10]),
    .cand_slot   (tile_cand_slot[10]),
    .cand_epoch  (tile_cand_epoch[10]),
    .cand_data   (tile_cand_data[10]),
    .cand_credit (tile_cand_credit[10]),
    .tret_valid  (tile_tret_valid[10]),
    .tret_slot   (tret_slot[1]),
    .tret_epoch  (tret_epoch[1]),
    .xreq_valid  (tile_xreq_valid[10]),
    .msg_valid   (tile_msg_valid[10]),
    .msg_kind    (tile_msg_kind[10]),
    .msg_slot    (tile_msg_slot[10]),
    .msg_epoch   (tile_msg_epoch[10]),
    .msg_data    (tile_msg_data[10]),
    .msg_credit  (tile_msg_credit[10])
  );

  rtu_tile u_tile_11 (
    .clk         (clk),
    .rst_n       (group_reset_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[47:44]),
    .scan_out    (tile_scan_out[47:44]),
    .inst_valid  (tile_inst_valid[11]),
    .inst_beat   (group_inst_beat[1]),
    .inst_slot   (group_inst_slot[1]),
    .inst_epoch  (group_inst_epoch[1]),
    .inst_data   (group_inst_data[1]),
    .kill_valid  (group_kill_valid[1]),
    .kill_ray_id (group_kill_ray_id[1]),
    .nrsp_valid  (tile_nrsp_valid[11]),
    .nrsp_beat   (group_nrsp_beat[1]),
    .nrsp_slot   (group_nrsp_slot[1]),
    .nrsp_epoch  (group_nrsp_epoch[1]),
    .nrsp_data   (group_nrsp_data[1]),
    .nrsp_credit (tile_nrsp_credit[11]),
    .nreq_valid  (tile_nreq_valid[11]),
    .nreq_slot   (tile_nreq_slot[11]),
    .nreq_epoch  (tile_nreq_epoch[11]),
    .nreq_addr   (tile_nreq_addr[11]),
    .nreq_credit (tile_nreq_credit[11]),
    .cand_valid  (tile_cand_valid[11]),
    .cand_slot   (tile_cand_slot[11]),
    .cand_epoch  (tile_cand_epoch[11]),
    .cand_data   (tile_cand_data[11]),
    .cand_credit (tile_cand_credit[11]),
    .tret_valid  (tile_tret_valid[11]),
    .tret_slot   (tret_slot[1]),
    .tret_epoch  (tret_epoch[1]),
    .xreq_valid  (tile_xreq_valid[11]),
    .msg_valid   (tile_msg_valid[11]),
    .msg_kind    (tile_msg_kind[11]),
    .msg_slot    (tile_msg_slot[11]),
    .msg_epoch   (tile_msg_epoch[11]),
    .msg_data    (tile_msg_data[11]),
    .msg_credit  (tile_msg_credit[11])
  );

  rtu_tile u_tile_12 (
    .clk         (clk),
    .rst_n       (group_reset_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[51:48]),
    .scan_out    (tile_scan_out[51:48]),
    .inst_valid  (tile_inst_valid[12]),
    .inst_beat   (group_inst_beat[2]),
    .inst_slot   (group_inst_slot[2]),
    .inst_epoch  (group_inst_epoch[2]),
    .inst_data   (group_inst_data[2]),
    .kill_valid  (group_kill_valid[2]),
    .kill_ray_id (group_kill_ray_id[2]),
    .nrsp_valid  (tile_nrsp_valid[12]),
    .nrsp_beat   (group_nrsp_beat[2]),
    .nrsp_slot   (group_nrsp_slot[2]),
    .nrsp_epoch  (group_nrsp_epoch[2]),
    .nrsp_data   (group_nrsp_data[2]),
    .nrsp_credit (tile_nrsp_credit[12]),
    .nreq_valid  (tile_nreq_valid[12]),
    .nreq_slot   (tile_nreq_slot[12]),
    .nreq_epoch  (tile_nreq_epoch[12]),
    .nreq_addr   (tile_nreq_addr[12]),
    .nreq_credit (tile_nreq_credit[12]),
    .cand_valid  (tile_cand_valid[12]),
    .cand_slot   (tile_cand_slot[12]),
    .cand_epoch  (tile_cand_epoch[12]),
    .cand_data   (tile_cand_data[12]),
    .cand_credit (tile_cand_credit[12]),
    .tret_valid  (tile_tret_valid[12]),
    .tret_slot   (tret_slot[2]),
    .tret_epoch  (tret_epoch[2]),
    .xreq_valid  (tile_xreq_valid[12]),
    .msg_valid   (tile_msg_valid[12]),
    .msg_kind    (tile_msg_kind[12]),
    .msg_slot    (tile_msg_slot[12]),
    .msg_epoch   (tile_msg_epoch[12]),
    .msg_data    (tile_msg_data[12]),
    .msg_credit  (tile_msg_credit[12])
  );

  rtu_tile u_tile_13 (
    .clk         (clk),
    .rst_n       (group_reset_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[55:52]),
    .scan_out    (tile_scan_out[55:52]),
    .inst_valid  (tile_inst_valid[13]),
    .inst_beat   (group_inst_beat[2]),
    .inst_slot   (group_inst_slot[2]),
    .inst_epoch  (group_inst_epoch[2]),
    .inst_data   (group_inst_data[2]),
    .kill_valid  (group_kill_valid[2]),
    .kill_ray_id (group_kill_ray_id[2]),
    .nrsp_valid  (tile_nrsp_valid[13]),
    .nrsp_beat   (group_nrsp_beat[2]),
    .nrsp_slot   (group_nrsp_slot[2]),
    .nrsp_epoch  (group_nrsp_epoch[2]),
    .nrsp_data   (group_nrsp_data[2]),
    .nrsp_credit (tile_nrsp_credit[13]),
    .nreq_valid  (tile_nreq_valid[13]),
    .nreq_slot   (tile_nreq_slot[13]),
    .nreq_epoch  (tile_nreq_epoch[13]),
    .nreq_addr   (tile_nreq_addr[13]),
    .nreq_credit (tile_nreq_credit[13]),
    .cand_valid  (tile_cand_valid[13]),
    .cand_slot   (tile_cand_slot[13]),
    .cand_epoch  (tile_cand_epoch[13]),
    .cand_data   (tile_cand_data[13]),
    .cand_credit (tile_cand_credit[13]),
    .tret_valid  (tile_tret_valid[13]),
    .tret_slot   (tret_slot[2]),
    .tret_epoch  (tret_epoch[2]),
    .xreq_valid  (tile_xreq_valid[13]),
    .msg_valid   (tile_msg_valid[13]),
    .msg_kind    (tile_msg_kind[13]),
    .msg_slot    (tile_msg_slot[13]),
    .msg_epoch   (tile_msg_epoch[13]),
    .msg_data    (tile_msg_data[13]),
    .msg_credit  (tile_msg_credit[13])
  );

  rtu_tile u_tile_14 (
    .clk         (clk),
    .rst_n       (group_reset_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[59:56]),
    .scan_out    (tile_scan_out[59:56]),
    .inst_valid  (tile_inst_valid[14]),
    .inst_beat   (group_inst_beat[3]),
    .inst_slot   (group_inst_slot[3]),
    .inst_epoch  (group_inst_epoch[3]),
    .inst_data   (group_inst_data[3]),
    .kill_valid  (group_kill_valid[3]),
    .kill_ray_id (group_kill_ray_id[3]),
    .nrsp_valid  (tile_nrsp_valid[14]),
    .nrsp_beat   (group_nrsp_beat[3]),
    .nrsp_slot   (group_nrsp_slot[3]),
    .nrsp_epoch  (group_nrsp_epoch[3]),
    .nrsp_data   (group_nrsp_data[3]),
    .nrsp_credit (tile_nrsp_credit[14]),
    .nreq_valid  (tile_nreq_valid[14]),
    .nreq_slot   (tile_nreq_slot[14]),
    .nreq_epoch  (tile_nreq_epoch[14]),
    .nreq_addr   (tile_nreq_addr[14]),
    .nreq_credit (tile_nreq_credit[14]),
    .cand_valid  (tile_cand_valid[14]),
    .cand_slot   (tile_cand_slot[14]),
    .cand_epoch  (tile_cand_epoch[14]),
    .cand_data   (tile_cand_data[14]),
    .cand_credit (tile_cand_credit[14]),
    .tret_valid  (tile_tret_valid[14]),
    .tret_slot   (tret_slot[3]),
    .tret_epoch  (tret_epoch[3]),
    .xreq_valid  (tile_xreq_valid[14]),
    .msg_valid   (tile_msg_valid[14]),
    .msg_kind    (tile_msg_kind[14]),
    .msg_slot    (tile_msg_slot[14]),
    .msg_epoch   (tile_msg_epoch[14]),
    .msg_data    (tile_msg_data[14]),
    .msg_credit  (tile_msg_credit[14])
  );

  rtu_tile u_tile_15 (
    .clk         (clk),
    .rst_n       (group_reset_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[63:60]),
    .scan_out    (tile_scan_out[63:60]),
    .inst_valid  (tile_inst_valid[15]),
    .inst_beat   (group_inst_beat[3]),
    .inst_slot   (group_inst_slot[3]),
    .inst_epoch  (group_inst_epoch[3]),
    .inst_data   (group_inst_data[3]),
    .kill_valid  (group_kill_valid[3]),
    .kill_ray_id (group_kill_ray_id[3]),
    .nrsp_valid  (tile_nrsp_valid[15]),
    .nrsp_beat   (group_nrsp_beat[3]),
    .nrsp_slot   (group_nrsp_slot[3]),
    .nrsp_epoch  (group_nrsp_epoch[3]),
    .nrsp_data   (group_nrsp_data[3]),
    .nrsp_credit (tile_nrsp_credit[15]),
    .nreq_valid  (tile_nreq_valid[15]),
    .nreq_slot   (tile_nreq_slot[15]),
    .nreq_epoch  (tile_nreq_epoch[15]),
    .nreq_addr   (tile_nreq_addr[15]),
    .nreq_credit (tile_nreq_credit[15]),
    .cand_valid  (tile_cand_valid[15]),
    .cand_slot   (tile_cand_slot[15]),
    .cand_epoch  (tile_cand_epoch[15]),
    .cand_data   (tile_cand_data[15]),
    .cand_credit (tile_cand_credit[15]),
    .tret_valid  (tile_tret_valid[15]),
    .tret_slot   (tret_slot[3]),
    .tret_epoch  (tret_epoch[3]),
    .xreq_valid  (tile_xreq_valid[15]),
    .msg_valid   (tile_msg_valid[15]),
    .msg_kind    (tile_msg_kind[15]),
    .msg_slot    (tile_msg_slot[15]),
    .msg_epoch   (tile_msg_epoch[15]),
    .msg_data    (tile_msg_data[15]),
    .msg_credit  (tile_msg_credit[15])
  );

endmodule
