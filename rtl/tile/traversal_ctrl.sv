// Traversal control of every slot. Box-test results arrive in child order,
// so the first internal hit child is requested at once, later ones go onto
// the short stack and hit leaves go to the leaf queue. A node with no child
// taken pops the stack one cycle after its last result, or restarts from the
// restart root after an overflow, or finishes the slot's traversal.
module traversal_ctrl
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [RAY_SLOTS-1:0]        active,
  input  logic [RAY_SLOTS-1:0]        kill_hit,
  input  logic [RAY_SLOTS-1:0]        start,
  input  logic [1:0]                  epoch [RAY_SLOTS],

  input  logic                        install_first,
  input  logic [2:0]                  install_slot,
  input  logic [25:0]                 install_root,

  input  logic                        node_start,
  input  logic [2:0]                  node_start_slot,
  input  logic [23:0]                 node_child_base,
  input  logic [31:0]                 node_tri_base,
  input  logic [1:0]                  trail_child,
  input  logic [2:0]                  trail_read_slot,
  output logic [3:0]                  trail_read_depth,

  input  logic                        result_valid,
  input  logic [BOX_TAG_BITS-1:0]     result_tag,
  input  logic                        result_hit,

  output logic                        leaf_push,
  output logic [2:0]                  leaf_slot,
  output logic [1:0]                  leaf_epoch,
  output logic [31:0]                 leaf_tri_base,
  output logic [1:0]                  leaf_child,
  output logic [2:0]                  leaf_last,
  output logic                        reserve_return,

  output logic                        trail_write,
  output logic [2:0]                  trail_write_slot,
  output logic [3:0]                  trail_write_depth,
  output logic [1:0]                  trail_write_child,

  input  logic                        nreq_credit,
  output logic                        nreq_valid,
  output logic [2:0]                  nreq_slot,
  output logic [1:0]                  nreq_epoch,
  output logic [25:0]                 nreq_addr,

  input  logic [RAY_SLOTS-1:0]        release_slot,
  input  logic [RAY_SLOTS-1:0]        remove_oldest,
  output logic [3:0]                  stack_count [RAY_SLOTS],
  output logic [STACK_ENTRY_BITS-1:0] oldest_entry [RAY_SLOTS],
  output logic [RAY_SLOTS-1:0]        restart_flag,

  output logic [RAY_SLOTS-1:0]        node_in_progress,
  output logic [RAY_SLOTS-1:0]        restart_mode,
  output logic [RAY_SLOTS-1:0]        done
);

  // box-test tag
  logic [2:0] result_slot;
  logic [1:0] result_epoch;
  logic [1:0] result_child;
  logic       result_leaf;
  logic       result_reserve;
  logic       result_node_end;
  logic [2:0] result_last;

  assign {result_slot, result_epoch, result_child, result_node_end, result_leaf, result_reserve, result_last} = result_tag;

  // node record, written when the node's first child enters the box test
  logic [23:0] record_child_base [RAY_SLOTS];
  logic [31:0] record_tri_base [RAY_SLOTS];
  logic [3:0]  record_depth [RAY_SLOTS];
  logic        record_restart [RAY_SLOTS];
  logic        record_final [RAY_SLOTS];
  logic [1:0]  record_trail [RAY_SLOTS];

  // slot state
  logic [RAY_SLOTS-1:0] request_pending;
  logic [25:0]          request_addr [RAY_SLOTS];
  logic [3:0]           depth [RAY_SLOTS];
  logic [25:0]          restart_root [RAY_SLOTS];
  logic [3:0]           trail_depth [RAY_SLOTS];
  logic [RAY_SLOTS-1:0] pop_pending;
  logic [RAY_SLOTS-1:0] descended;
  logic [1:0]           pushes [RAY_SLOTS];

  logic [RAY_SLOTS-1:0] new_request;
  logic [25:0]          new_addr [RAY_SLOTS];
  logic [3:0]           new_depth [RAY_SLOTS];
  logic [RAY_SLOTS-1:0] child_taken;
  logic [RAY_SLOTS-1:0] early_request;
  logic [25:0]          early_addr [RAY_SLOTS];
  logic [3:0]           early_depth [RAY_SLOTS];
  logic [RAY_SLOTS-1:0] grant;
  logic [RAY_SLOTS-1:0] clear;

  // request register
  logic                       send_allowed;
  logic                       late_request;
  logic                       late_grant;
  logic [25:0]                late_addr;
  logic [3:0]                 late_depth;
  logic [RAY_SLOTS-1:0]       want;
  logic [SLOT_INDEX_BITS-1:0] next_first;
  logic [SLOT_INDEX_BITS-1:0] chosen;
  logic                       chosen_valid;
  logic                       early_grant;
  logic [25:0]                chosen_addr;
  logic [3:0]                 chosen_depth;
  logic [3:0]                 nreq_depth;

  assign clear = kill_hit | start;

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_slot
    logic                        mine;
    logic                        inner_hit;
    logic                        take;
    logic                        push;
    logic                        last;
    logic                        pop;
    logic                        restart;
    logic                        finish;
    logic                        overflow;
    logic                        record_clk;
    logic [STACK_ENTRY_BITS-1:0] top_entry;
    logic                        stack_empty;

    // result of this slot's node
    assign mine = result_valid && result_slot == 3'(s) && active[s] && epoch[s] == result_epoch;
    assign inner_hit = result_hit && !result_leaf;
    assign last = result_node_end;

    always_comb begin
      if (record_restart[s]) begin
        take = mine && result_child == record_trail[s] && !record_final[s];
        push = mine && inner_hit && result_child > record_trail[s];
      end else begin
        take = mine && inner_hit && !descended[s];
        push = mine && inner_hit && descended[s];
      end
    end

    // one cycle after the node's last result
    assign pop = pop_pending[s] && active[s] && !stack_empty;
    assign restart = pop_pending[s] && active[s] && stack_empty && restart_flag[s] && record_depth[s] != 4'd0;
    assign finish = pop_pending[s] && active[s] && !pop && !restart;

    short_stack u_stack (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .clear         (clear[s]),
      .insert        (push),
      .insert_below  (pushes[s]),
      .insert_entry  ({record_child_base[s], result_child, record_depth[s] + 4'd1}),
      .pop           (pop),
      .remove_oldest (remove_oldest[s]),
      .count         (stack_count[s]),
      .empty         (stack_empty),
      .top_entry     (top_entry),
      .oldest_entry  (oldest_entry[s]),
      .overflow      (overflow)
    );

    // next node of this slot
    assign new_request[s] = take || pop || restart;
    assign child_taken[s] = take;

    // requests that depend on registers only
    assign early_request[s] = request_pending[s] || pop || restart;

    always_comb begin
      if (request_pending[s]) begin
        early_addr[s] = request_addr[s];
        early_depth[s] = depth[s];
      end else if (pop) begin
        early_addr[s] = top_entry[29:4];
        early_depth[s] = top_entry[3:0];
      end else begin
        early_addr[s] = restart_root[s];
        early_depth[s] = 4'd0;
      end
    end

    // an install or a restart fetches the restart root
    always_comb begin
      if (take) begin
        new_addr[s] = {record_child_base[s], result_child};
        new_depth[s] = record_depth[s] + 4'd1;
      end else if (pop) begin
        new_addr[s] = top_entry[29:4];
        new_depth[s] = top_entry[3:0];
      end else begin
        new_addr[s] = restart_root[s];
        new_depth[s] = 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        request_pending[s] <= 1'b0;
      end else if (start[s]) begin
        request_pending[s] <= 1'b1;
      end else if (kill_hit[s] || grant[s] || (child_taken[s] && late_grant)) begin
        request_pending[s] <= 1'b0;
      end else if (new_request[s]) begin
        request_pending[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (start[s] || new_request[s]) begin
        request_addr[s] <= new_addr[s];
        depth[s] <= new_depth[s];
      end
    end

    // node state
    always_ff @(posedge clk) begin
      if (rst || clear[s]) begin
        pop_pending[s] <= 1'b0;
        descended[s] <= 1'b0;
        pushes[s] <= '0;
        node_in_progress[s] <= 1'b0;
      end else begin
        pop_pending[s] <= mine && last && !descended[s] && !take;
        if (mine && last) begin
          descended[s] <= 1'b0;
          pushes[s] <= '0;
          node_in_progress[s] <= 1'b0;
        end else begin
          if (take) descended[s] <= 1'b1;
          if (push) pushes[s] <= pushes[s] + 2'd1;
          if (node_start && node_start_slot == 3'(s)) node_in_progress[s] <= 1'b1;
        end
      end
    end

    // overflow and restart
    always_ff @(posedge clk) begin
      if (rst || clear[s]) begin
        restart_flag[s] <= 1'b0;
        restart_mode[s] <= 1'b0;
      end else begin
        if (overflow) begin
          restart_flag[s] <= 1'b1;
        end else if (restart) begin
          restart_flag[s] <= 1'b0;
        end
        if (restart) begin
          restart_mode[s] <= 1'b1;
        end else if (mine && last && record_restart[s] && record_final[s]) begin
          restart_mode[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (restart) trail_depth[s] <= record_depth[s];
    end

    always_ff @(posedge clk) begin
      if (rst || clear[s] || release_slot[s]) begin
        done[s] <= 1'b0;
      end else if (finish) begin
        done[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (install_first && install_slot == 3'(s)) restart_root[s] <= install_root;
    end

    rtu_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (node_start && node_start_slot == 3'(s)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [23:0] child_base_q;
    logic [31:0] tri_base_q;
    logic [3:0]  depth_q;
    logic        restart_q;
    logic        final_q;
    logic [1:0]  trail_q;

    always_ff @(posedge record_clk) begin
      child_base_q <= node_child_base;
      tri_base_q <= node_tri_base;
      depth_q <= depth[s];
      restart_q <= restart_mode[s];
      final_q <= restart_mode[s] && depth[s] + 4'd1 == trail_depth[s];
      trail_q <= trail_child;
    end

    assign record_child_base[s] = child_base_q;
    assign record_tri_base[s] = tri_base_q;
    assign record_depth[s] = depth_q;
    assign record_restart[s] = restart_q;
    assign record_final[s] = final_q;
    assign record_trail[s] = trail_q;
  end

  assign trail_read_depth = depth[slot_index(trail_read_slot)];

  // leaf queue push
  assign leaf_push = result_valid && result_hit && result_leaf && result_reserve && active[slot_index(result_slot)] && epoch[slot_index(result_slot)] == result_epoch;
  assign leaf_slot = result_slot;
  assign leaf_epoch = result_epoch;
  assign leaf_tri_base = record_tri_base[slot_index(result_slot)];
  assign leaf_child = result_child;
  assign leaf_last = result_last;
  assign reserve_return = result_valid && result_reserve;

  // Request register. A child taken from a box-test result goes first, to
  // keep the late result off the round-robin choice among the other requests.

  tile_credit u_credit (
    .clk               (clk),
    .rst               (rst),
    .send              (nreq_valid),
    .credit            (nreq_credit),
    .send_next_allowed (send_allowed)
  );

  assign late_request = child_taken != '0;
  assign late_grant = late_request && send_allowed;
  assign late_addr = {record_child_base[slot_index(result_slot)], result_child};
  assign late_depth = record_depth[slot_index(result_slot)] + 4'd1;

  assign want = active & early_request;

  always_comb begin
    int index;
    chosen = '0;
    chosen_valid = 1'b0;
    for (int i = RAY_SLOTS - 1; i >= 0; i--) begin
      index = int'(next_first) + i;
      if (index >= RAY_SLOTS) index = index - RAY_SLOTS;
      if (want[index]) begin
        chosen = SLOT_INDEX_BITS'(index);
        chosen_valid = 1'b1;
      end
    end
  end

  assign early_grant = chosen_valid && send_allowed && !late_request;

  always_comb begin
    grant = '0;
    grant[chosen] = early_grant;
  end

  assign chosen_addr = early_addr[chosen];
  assign chosen_depth = early_depth[chosen];

  always_ff @(posedge clk) begin
    if (rst) begin
      nreq_valid <= 1'b0;
      next_first <= '0;
    end else begin
      nreq_valid <= late_grant || early_grant;
      if (early_grant) next_first <= (int'(chosen) == RAY_SLOTS - 1) ? '0 : chosen + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (late_grant) begin
      nreq_slot <= result_slot;
      nreq_epoch <= result_epoch;
      nreq_addr <= late_addr;
      nreq_depth <= late_depth;
    end else if (early_grant) begin
      nreq_slot <= 3'(chosen);
      nreq_epoch <= epoch[chosen];
      nreq_addr <= chosen_addr;
      nreq_depth <= chosen_depth;
    end
  end

  // The trail records the child index of every node on the way down. It is
  // written from the request register, well before the node comes back.
  assign trail_write = nreq_valid && nreq_depth != 4'd0;
  assign trail_write_slot = nreq_slot;
  assign trail_write_depth = nreq_depth - 4'd1;
  assign trail_write_child = nreq_addr[1:0];

endmodule
