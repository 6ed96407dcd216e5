// Traversal tile: ray slots with their register file, short stacks and
// control, three node buffers feeding one shared box test, and the leaf queue
// that sends triangle candidates. Every output comes from a flip-flop and
// every input goes into one, because the spine wires are long.
module rtu_tile 
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         inst_valid,
  input  logic         inst_beat,
  input  logic [2:0]   inst_slot,
  input  logic [1:0]   inst_epoch,
  input  logic [159:0] inst_data,

  input  logic         kill_valid,
  input  logic [7:0]   kill_ray_id,

  input  logic         nrsp_valid,
  input  logic         nrsp_beat,
  input  logic [2:0]   nrsp_slot,
  input  logic [1:0]   nrsp_epoch,
  input  logic [255:0] nrsp_data,
  output logic         nrsp_credit,

  output logic         nreq_valid,
  output logic [2:0]   nreq_slot,
  output logic [1:0]   nreq_epoch,
  output logic [25:0]  nreq_addr,
  input  logic         nreq_credit,

  output logic         cand_valid,
  output logic [2:0]   cand_slot,
  output logic [1:0]   cand_epoch,
  output logic [47:0]  cand_data,
  input  logic         cand_credit,

  input  logic [1:0]   tret_valid,
  input  logic [5:0]   tret_slot,
  input  logic [3:0]   tret_epoch,

  input  logic         xreq_valid,
  output logic         msg_valid,
  output logic [1:0]   msg_kind,
  output logic [2:0]   msg_slot,
  output logic [1:0]   msg_epoch,
  output logic [159:0] msg_data,
  input  logic         msg_credit
);

  logic rst_n_local;
  logic rst;

  // local copy of the synchronous reset
  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  assign rst = !rst_n_local;

  // scan is stitched after synthesis, and the node's reserved bits are ignored
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, test_mode, nrsp_data[255:216]};
  assign scan_out = '0;

  // input registers
  logic         install_valid;
  logic         install_beat;
  logic [2:0]   install_slot;
  logic [1:0]   install_epoch;
  logic [159:0] install_data;
  logic         install_clk;
  logic         kill_seen;
  logic [7:0]   kill_id;
  logic         nreq_credit_seen;
  logic         cand_credit_seen;
  logic         msg_credit_seen;
  logic         xreq_seen;
  logic [1:0]   tret_seen;
  logic [5:0]   tret_seen_slot;
  logic [3:0]   tret_seen_epoch;

  // Valid inputs are cleared by the reset pin rather than the local copy, so
  // that a transfer in the first cycle after reset is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
      kill_seen <= 1'b0;
      nreq_credit_seen <= 1'b0;
      cand_credit_seen <= 1'b0;
      msg_credit_seen <= 1'b0;
      xreq_seen <= 1'b0;
      tret_seen <= '0;
    end else begin
      install_valid <= inst_valid;
      kill_seen <= kill_valid;
      nreq_credit_seen <= nreq_credit;
      cand_credit_seen <= cand_credit;
      msg_credit_seen <= msg_credit;
      xreq_seen <= xreq_valid;
      tret_seen <= tret_valid;
    end
  end

  always_ff @(posedge clk) begin
    install_beat <= inst_beat;
    install_slot <= inst_slot;
    install_epoch <= inst_epoch;
    kill_id <= kill_ray_id;
    tret_seen_slot <= tret_slot;
    tret_seen_epoch <= tret_epoch;
  end

  // The kill is compared with the slots' ray IDs on its way in, to keep the
  // compare off the many paths that a kill gates in the next cycle. A slot
  // that is live then had the same ray ID in this cycle.
  logic [RAY_SLOTS-1:0] kill_match;
  logic [7:0]           slot_ray_id [RAY_SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (!rst_n) begin
        kill_match[s] <= 1'b0;
      end else begin
        kill_match[s] <= kill_valid && kill_ray_id == slot_ray_id[s];
      end
    end
  end

  rtu_clock_gate u_install_gate (
    .clk         (clk),
    .enable      (inst_valid),
    .test_enable (scan_en),
    .gated_clk   (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_data <= inst_data;
  end

  // slot ownership
  logic [RAY_SLOTS-1:0] active;
  logic [RAY_SLOTS-1:0] kill_hit;
  logic [RAY_SLOTS-1:0] start;
  logic [1:0]           epoch [RAY_SLOTS];
  logic [RAY_SLOTS-1:0] release_slot;

  kill_reclaim u_kill_reclaim (
    .clk            (clk),
    .rst            (rst),
    .install_valid  (install_valid),
    .install_beat   (install_beat),
    .install_slot   (install_slot),
    .install_epoch  (install_epoch),
    .install_ray_id (install_data[103:96]),
    .kill_valid     (kill_seen),
    .kill_ray_id    (kill_id),
    .kill_match     (kill_match),
    .release_slot   (release_slot),
    .active         (active),
    .kill_hit       (kill_hit),
    .start          (start),
    .epoch          (epoch)
  );

  // register file
  logic         trail_write;
  logic [2:0]   trail_write_slot;
  logic [3:0]   trail_write_depth;
  logic [1:0]   trail_write_child;
  logic [2:0]   box_slot;
  logic [255:0] ray_geometry;
  logic [3:0]   trail_read_depth;
  logic [1:0]   trail_child;
  logic         ray_id_read;
  logic [2:0]   ray_id_slot;
  logic [7:0]   cand_ray_id;
  logic         export_load;
  logic         export_clear;
  logic [2:0]   export_slot;
  logic         export_beat;
  logic [25:0]  export_pointer;

  ray_regfile u_regfile (
    .clk               (clk),
    .scan_en           (scan_en),
    .install_valid     (install_valid),
    .install_beat      (install_beat),
    .install_slot      (install_slot),
    .install_data      (install_data),
    .trail_write       (trail_write),
    .trail_write_slot  (trail_write_slot),
    .trail_write_depth (trail_write_depth),
    .trail_write_child (trail_write_child),
    .box_slot          (box_slot),
    .box_geometry      (ray_geometry),
    .trail_read_slot   (box_slot),
    .trail_read_depth  (trail_read_depth),
    .trail_child       (trail_child),
    .ray_id_read       (ray_id_read),
    .ray_id_slot       (ray_id_slot),
    .ray_id            (cand_ray_id),
    .export_load       (export_load),
    .export_clear      (export_clear),
    .export_slot       (export_slot),
    .export_beat       (export_beat),
    .export_pointer    (export_pointer),
    .export_data       (msg_data),
    .slot_ray_id       (slot_ray_id)
  );

  // node buffers and box test
  logic [RAY_SLOTS-1:0]    node_in_progress;
  logic [RAY_SLOTS-1:0]    restart_mode;
  logic                    leaf_space;
  logic                    box_valid;
  logic [BOX_TAG_BITS-1:0] box_tag;
  logic [95:0]             node_origin;
  logic [23:0]             node_exponent;
  logic                    child_valid;
  logic [47:0]             child_planes;
  logic                    reserve_take;
  logic                    reserve_late;
  logic                    node_start;
  logic [2:0]              node_start_slot;
  logic [23:0]             node_child_base;
  logic [31:0]             node_tri_base;
  logic                    result_valid;
  logic [BOX_TAG_BITS-1:0] result_tag;
  logic                    result_hit;

  node_buffer u_node_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .nrsp_valid       (nrsp_valid),
    .nrsp_beat        (nrsp_beat),
    .nrsp_slot        (nrsp_slot),
    .nrsp_epoch       (nrsp_epoch),
    .nrsp_data        (nrsp_data[215:0]),
    .nrsp_credit      (nrsp_credit),
    .active           (active),
    .epoch            (epoch),
    .node_in_progress (node_in_progress),
    .restart_mode     (restart_mode),
    .leaf_space       (leaf_space),
    .box_valid        (box_valid),
    .box_tag          (box_tag),
    .node_origin      (node_origin),
    .node_exponent    (node_exponent),
    .child_valid      (child_valid),
    .child_planes     (child_planes),
    .box_slot         (box_slot),
    .reserve_take     (reserve_take),
    .reserve_late     (reserve_late),
    .node_start       (node_start),
    .node_start_slot  (node_start_slot),
    .node_child_base  (node_child_base),
    .node_tri_base    (node_tri_base)
  );

  box_test #(
    .TAG_WIDTH (BOX_TAG_BITS)
  ) u_box_test (
    .clk           (clk),
    .rst_n         (rst_n_local),
    .in_valid      (box_valid),
    .in_tag        (box_tag),
    .node_origin   (node_origin),
    .node_exponent (node_exponent),
    .child_valid   (child_valid),
    .child_planes  (child_planes),
    .ray_geometry  (ray_geometry),
    .out_valid     (result_valid),
    .out_tag       (result_tag),
    .out_hit       (result_hit)
  );

  // traversal
  logic                        leaf_push;
  logic [2:0]                  leaf_slot;
  logic [1:0]                  leaf_epoch;
  logic [31:0]                 leaf_tri_base;
  logic [1:0]                  leaf_child;
  logic [2:0]                  leaf_last;
  logic                        reserve_return;
  logic [RAY_SLOTS-1:0]        remove_oldest;
  logic [3:0]                  stack_count [RAY_SLOTS];
  logic [STACK_ENTRY_BITS-1:0] oldest_entry [RAY_SLOTS];
  logic [RAY_SLOTS-1:0]        restart_flag;
  logic [RAY_SLOTS-1:0]        done;

  traversal_ctrl u_traversal (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .active            (active),
    .kill_hit          (kill_hit),
    .start             (start),
    .epoch             (epoch),
    .install_first     (install_valid && !install_beat),
    .install_slot      (install_slot),
    .install_root      (install_data[135:110]),
    .node_start        (node_start),
    .node_start_slot   (node_start_slot),
    .node_child_base   (node_child_base),
    .node_tri_base     (node_tri_base),
    .trail_child       (trail_child),
    .trail_read_slot   (box_slot),
    .trail_read_depth  (trail_read_depth),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_hit        (result_hit),
    .leaf_push         (leaf_push),
    .leaf_slot         (leaf_slot),
    .leaf_epoch        (leaf_epoch),
    .leaf_tri_base     (leaf_tri_base),
    .leaf_child        (leaf_child),
    .leaf_last         (leaf_last),
    .reserve_return    (reserve_return),
    .trail_write       (trail_write),
    .trail_write_slot  (trail_write_slot),
    .trail_write_depth (trail_write_depth),
    .trail_write_child (trail_write_child),
    .nreq_credit       (nreq_credit_seen),
    .nreq_valid        (nreq_valid),
    .nreq_slot         (nreq_slot),
    .nreq_epoch        (nreq_epoch),
    .nreq_addr         (nreq_addr),
    .release_slot      (release_slot),
    .remove_oldest     (remove_oldest),
    .stack_count       (stack_count),
    .oldest_entry      (oldest_entry),
    .restart_flag      (restart_flag),
    .node_in_progress  (node_in_progress),
    .restart_mode      (restart_mode),
    .done              (done)
  );

  // triangle candidates
  logic [RAY_SLOTS-1:0] quiet;
  logic [39:0]          cand_address;

  leaf_expander u_leaf_expander (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .active         (active),
    .epoch          (epoch),
    .clear          (kill_hit | start),
    .reserve_take   (reserve_take),
    .reserve_late   (reserve_late),
    .reserve_return (reserve_return),
    .leaf_space     (leaf_space),
    .push           (leaf_push),
    .push_slot      (leaf_slot),
    .push_epoch     (leaf_epoch),
    .push_tri_base  (leaf_tri_base),
    .push_child     (leaf_child),
    .push_last      (leaf_last),
    .cand_credit    (cand_credit_seen),
    .cand_valid     (cand_valid),
    .cand_slot      (cand_slot),
    .cand_epoch     (cand_epoch),
    .cand_address   (cand_address),
    .ray_id_read    (ray_id_read),
    .ray_id_slot    (ray_id_slot),
    .tret_valid     (tret_seen),
    .tret_slot      (tret_seen_slot),
    .tret_epoch     (tret_seen_epoch),
    .quiet          (quiet)
  );

  assign cand_data = {cand_ray_id, cand_address};

  // completions and exports
  work_export u_work_export (
    .clk            (clk),
    .rst            (rst),
    .active         (active),
    .epoch          (epoch),
    .done           (done),
    .quiet          (quiet),
    .stack_count    (stack_count),
    .restart_flag   (restart_flag),
    .oldest_entry   (oldest_entry),
    .xreq_valid     (xreq_seen),
    .msg_credit     (msg_credit_seen),
    .msg_valid      (msg_valid),
    .msg_kind       (msg_kind),
    .msg_slot       (msg_slot),
    .msg_epoch      (msg_epoch),
    .export_load    (export_load),
    .export_clear   (export_clear),
    .export_slot    (export_slot),
    .export_beat    (export_beat),
    .export_pointer (export_pointer),
    .release_slot   (release_slot),
    .remove_oldest  (remove_oldest)
  );

endmodule
