// Node buffers and the box-test feed. Response beats are captured straight
// into the back entries in arrival order, and the oldest node moves to the
// front buffer as soon as that is free, taking its second beat from the port
// if it arrives in that cycle. The front buffer shifts its children down one
// per test, so that every box test input comes from a fixed flip-flop, and a
// node ends with its last valid child.
module node_buffer
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    nrsp_valid,
  input  logic                    nrsp_beat,
  input  logic [2:0]              nrsp_slot,
  input  logic [1:0]              nrsp_epoch,
  input  logic [215:0]            nrsp_data,
  output logic                    nrsp_credit,

  input  logic [RAY_SLOTS-1:0]    active,
  input  logic [1:0]              epoch [RAY_SLOTS],
  input  logic [RAY_SLOTS-1:0]    node_in_progress,
  input  logic [RAY_SLOTS-1:0]    restart_mode,
  input  logic                    leaf_space,

  output logic                    box_valid,
  output logic [BOX_TAG_BITS-1:0] box_tag,
  output logic [95:0]             node_origin,
  output logic [23:0]             node_exponent,
  output logic                    child_valid,
  output logic [47:0]             child_planes,

  output logic [2:0]              box_slot,
  output logic                    reserve_take,
  output logic                    reserve_late,

  output logic                    node_start,
  output logic [2:0]              node_start_slot,
  output logic [23:0]             node_child_base,
  output logic [31:0]             node_tri_base
);

  localparam logic [1:0] BACK_EMPTY = 2'd0;
  localparam logic [1:0] BACK_HALF = 2'd1;
  localparam logic [1:0] BACK_FULL = 2'd2;

  localparam int BACK_ENTRIES = NODE_BUFFERS - 1;
  localparam int POINTER_BITS = (BACK_ENTRIES > 1) ? $clog2(BACK_ENTRIES) : 1;
  localparam int OWED_BITS = $clog2(NODE_BUFFERS + 1);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (int'(pointer) == BACK_ENTRIES - 1) return '0;
    return pointer + 1'b1;
  endfunction

  // child metadata: valid, leaf, triangle count minus one
  function automatic logic [19:0] pack_metadata(input logic [31:0] bytes);
    for (int k = 0; k < 4; k++) begin
      pack_metadata[5*k +: 5] = {bytes[8*k+7], bytes[8*k+6], bytes[8*k +: 3]};
    end
  endfunction

  // Back entries take the beats of arriving nodes in turn, and the oldest
  // one moves to the front.
  logic [1:0]   entry_state [BACK_ENTRIES];
  logic [2:0]   entry_slot [BACK_ENTRIES];
  logic [1:0]   entry_epoch [BACK_ENTRIES];
  logic [95:0]  entry_origin [BACK_ENTRIES];
  logic [23:0]  entry_exponent [BACK_ENTRIES];
  logic [23:0]  entry_child_base [BACK_ENTRIES];
  logic [31:0]  entry_tri_base [BACK_ENTRIES];
  logic [19:0]  entry_metadata [BACK_ENTRIES];
  logic [191:0] entry_planes [BACK_ENTRIES];

  logic [POINTER_BITS-1:0] fill;
  logic [POINTER_BITS-1:0] oldest;
  logic                    first_beat;
  logic                    second_beat;

  assign first_beat = nrsp_valid && !nrsp_beat;
  assign second_beat = nrsp_valid && nrsp_beat;

  for (genvar e = 0; e < BACK_ENTRIES; e++) begin : g_back
    logic first_clk;
    logic second_clk;

    rtu_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_beat && fill == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    rtu_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_beat && fill == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    logic [2:0]   slot_q;
    logic [1:0]   epoch_q;
    logic [95:0]  origin_q;
    logic [23:0]  exponent_q;
    logic [23:0]  child_base_q;
    logic [31:0]  tri_base_q;
    logic [19:0]  metadata_q;
    logic [191:0] planes_q;

    always_ff @(posedge first_clk) begin
      slot_q <= nrsp_slot;
      epoch_q <= nrsp_epoch;
      origin_q <= nrsp_data[95:0];
      exponent_q <= nrsp_data[119:96];
      child_base_q <= nrsp_data[151:128];
      tri_base_q <= nrsp_data[183:152];
      metadata_q <= pack_metadata(nrsp_data[215:184]);
    end

    always_ff @(posedge second_clk) begin
      planes_q <= nrsp_data[191:0];
    end

    assign entry_slot[e] = slot_q;
    assign entry_epoch[e] = epoch_q;
    assign entry_origin[e] = origin_q;
    assign entry_exponent[e] = exponent_q;
    assign entry_child_base[e] = child_base_q;
    assign entry_tri_base[e] = tri_base_q;
    assign entry_metadata[e] = metadata_q;
    assign entry_planes[e] = planes_q;
  end

  // A back entry dies in the first cycle in which its slot is not live at
  // its epoch, so that a node of a killed slot queued behind another cannot
  // pass for the node of the slot's next ray at the same epoch.
  logic [BACK_ENTRIES-1:0] entry_dead;

  always_ff @(posedge clk) begin
    for (int e = 0; e < BACK_ENTRIES; e++) begin
      if (rst || (first_beat && fill == POINTER_BITS'(e))) begin
        entry_dead[e] <= 1'b0;
      end else if (!active[slot_index(entry_slot[e])] || epoch[slot_index(entry_slot[e])] != entry_epoch[e]) begin
        entry_dead[e] <= 1'b1;
      end
    end
  end

  // oldest entry
  logic [1:0]   back_state;
  logic [2:0]   back_slot;
  logic [1:0]   back_epoch;
  logic [95:0]  back_origin;
  logic [23:0]  back_exponent;
  logic [23:0]  back_child_base;
  logic [31:0]  back_tri_base;
  logic [19:0]  back_metadata;
  logic [191:0] back_planes;

  assign back_state = entry_state[oldest];
  assign back_slot = entry_slot[oldest];
  assign back_epoch = entry_epoch[oldest];
  assign back_origin = entry_origin[oldest];
  assign back_exponent = entry_exponent[oldest];
  assign back_child_base = entry_child_base[oldest];
  assign back_tri_base = entry_tri_base[oldest];
  assign back_metadata = entry_metadata[oldest];
  assign back_planes = entry_planes[oldest];

  // front buffer, whose input muxes are steered by registered state only
  logic         front_valid;
  logic [2:0]   front_slot;
  logic [1:0]   front_epoch;
  logic [95:0]  front_origin;
  logic [23:0]  front_exponent;
  logic [23:0]  front_child_base;
  logic [31:0]  front_tri_base;
  logic [19:0]  front_metadata;
  logic [191:0] front_planes;
  logic [1:0]   front_child;
  logic         present;
  logic         present_reserve;

  // node movement
  logic front_active;
  logic front_end;
  logic front_leaves;
  logic front_free;
  logic back_fresh;
  logic back_drop;
  logic move;
  logic direct_ready;
  logic move_direct;
  logic advance;

  assign front_active = front_valid && active[slot_index(front_slot)] && epoch[slot_index(front_slot)] == front_epoch;
  assign front_end = !(front_metadata[9] || front_metadata[14] || front_metadata[19]);
  assign front_leaves = front_valid && (!front_active || (present && front_end));
  assign front_free = !front_valid || front_leaves;
  assign advance = present && !front_end && front_active;

  // The second beat of a node only enables a move that registered state has
  // already allowed, to keep the port within a few gates of a flip-flop.
  assign back_fresh = !entry_dead[oldest] && active[slot_index(back_slot)] && epoch[slot_index(back_slot)] == back_epoch;
  assign back_drop = back_state == BACK_FULL && !back_fresh;
  assign move = front_free && back_state == BACK_FULL && back_fresh;
  assign direct_ready = front_free && back_state == BACK_HALF && back_fresh;
  assign move_direct = direct_ready && second_beat;

  // A beat 0 can land on the oldest entry in the cycle that it moves out,
  // and then wins, while the front takes the old contents.
  always_ff @(posedge clk) begin
    for (int e = 0; e < BACK_ENTRIES; e++) begin
      if (rst) begin
        entry_state[e] <= BACK_EMPTY;
      end else if (first_beat && fill == POINTER_BITS'(e)) begin
        entry_state[e] <= BACK_HALF;
      end else if (second_beat && fill == POINTER_BITS'(e)) begin
        entry_state[e] <= move_direct ? BACK_EMPTY : BACK_FULL;
      end else if ((move || back_drop) && oldest == POINTER_BITS'(e)) begin
        entry_state[e] <= BACK_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      oldest <= '0;
    end else begin
      if (second_beat) fill <= next_pointer(fill);
      if (move || move_direct || back_drop) oldest <= next_pointer(oldest);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
    end else begin
      front_valid <= move || move_direct || (front_valid && !front_leaves);
    end
  end

  logic front_node_clk;
  logic front_child_clk;

  rtu_clock_gate u_front_node_gate (
    .clk         (clk),
    .enable      (move || move_direct),
    .test_enable (scan_en),
    .gated_clk   (front_node_clk)
  );

  rtu_clock_gate u_front_child_gate (
    .clk         (clk),
    .enable      (move || move_direct || advance),
    .test_enable (scan_en),
    .gated_clk   (front_child_clk)
  );

  always_ff @(posedge front_node_clk) begin
    front_slot <= back_slot;
    front_epoch <= back_epoch;
    front_origin <= back_origin;
    front_exponent <= back_exponent;
    front_child_base <= back_child_base;
    front_tri_base <= back_tri_base;
  end

  always_ff @(posedge front_child_clk) begin
    if (front_free) begin
      front_metadata <= back_metadata;
      front_planes <= (back_state == BACK_HALF) ? nrsp_data[191:0] : back_planes;
      front_child <= 2'd0;
    end else begin
      front_metadata <= {5'b0, front_metadata[19:5]};
      front_planes <= {48'b0, front_planes[191:48]};
      front_child <= front_child + 2'd1;
    end
  end

  // next child to test, from the front node or from a node that moves in
  logic [1:0] stay_child;
  logic [1:0] stay_metadata;
  logic       stay_end;
  logic       stay_exists;
  logic       stay_blocked;
  logic       stay_reserve;
  logic       stay_present;
  logic       back_reserve;
  logic       back_present;
  logic       back_end;
  logic       present_next;

  always_comb begin
    if (advance) begin
      stay_child = front_child + 2'd1;
      stay_metadata = front_metadata[9:8];
      stay_end = !(front_metadata[14] || front_metadata[19]);
    end else begin
      stay_child = front_child;
      stay_metadata = front_metadata[4:3];
      stay_end = front_end;
    end
  end

  // A node waits for the last result of its slot's previous node, and a leaf
  // child for a free entry in the leaf queue.
  assign stay_exists = front_valid && !front_leaves;
  assign stay_blocked = stay_child == 2'd0 && node_in_progress[slot_index(front_slot)];
  assign stay_reserve = stay_metadata[1] && stay_metadata[0] && !restart_mode[slot_index(front_slot)];
  assign stay_present = stay_exists && !stay_blocked && (!stay_reserve || leaf_space);

  assign back_reserve = back_metadata[4] && back_metadata[3] && !restart_mode[slot_index(back_slot)];
  assign back_present = !node_in_progress[slot_index(back_slot)] && (!back_reserve || leaf_space);
  assign back_end = !(back_metadata[9] || back_metadata[14] || back_metadata[19]);

  // a move implies a free front, so the two terms never meet
  assign present_next = stay_present || ((move || move_direct) && back_present);

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= 1'b0;
    end else begin
      present <= present_next;
    end
  end

  always_ff @(posedge clk) begin
    present_reserve <= front_free ? back_reserve : stay_reserve;
  end

  // The register file is read every cycle for the front node, or else the
  // back node, so that the port inputs stay off its address path.
  assign box_slot = (front_valid && !front_leaves) ? front_slot : back_slot;
  assign reserve_take = (stay_present && stay_reserve) || (move && back_present && back_reserve);
  assign reserve_late = move_direct && back_present && back_reserve;

  // box test inputs
  assign box_valid = present;
  assign box_tag = {front_slot, front_epoch, front_child, front_end, front_metadata[3], present_reserve, front_metadata[2:0]};
  assign node_origin = front_origin;
  assign node_exponent = front_exponent;
  assign child_valid = front_metadata[4];
  assign child_planes = front_planes[47:0];

  assign node_start = present && front_child == 2'd0 && front_active;
  assign node_start_slot = front_slot;
  assign node_child_base = front_child_base;
  assign node_tri_base = front_tri_base;

  // Buffer credits. A node's credit is pulsed in the cycle in which its last
  // child enters the box test, a cycle before its buffer is free, because
  // that entry is certain from the cycle before and a beat sent on the credit
  // cannot land before the oldest back entry has moved out. A node that moves
  // in with its second beat is credited a cycle later, to keep the response
  // port off the count, and a node that is dropped, or that loses its slot
  // before its last child, is credited as it leaves.
  logic                 stay_credit;
  logic                 back_credit;
  logic                 direct_credit;
  logic                 lost_credit;
  logic [OWED_BITS:0]   credits_total;
  logic [OWED_BITS-1:0] credits_owed;

  assign stay_credit = stay_present && stay_end;
  assign back_credit = move && back_present && back_end;
  assign lost_credit = front_valid && !front_active && !(present && front_end);
  assign credits_total = (OWED_BITS+1)'(credits_owed) + (OWED_BITS+1)'(stay_credit) + (OWED_BITS+1)'(back_credit) + (OWED_BITS+1)'(direct_credit) + (OWED_BITS+1)'(lost_credit) + (OWED_BITS+1)'(back_drop);

  // at most one credit leaves per cycle, and the rest are owed
  always_ff @(posedge clk) begin
    if (rst) begin
      direct_credit <= 1'b0;
      credits_owed <= '0;
      nrsp_credit <= 1'b0;
    end else begin
      direct_credit <= move_direct && back_present && back_end;
      credits_owed <= OWED_BITS'(credits_total - (OWED_BITS+1)'(credits_total != '0));
      nrsp_credit <= credits_total != '0;
    end
  end

endmodule
