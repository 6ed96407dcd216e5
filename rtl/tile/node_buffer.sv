// Node buffers and the box-test feed. Response beats are captured straight
// into the back buffer, and a node moves to the front buffer as soon as that
// is free, taking its second beat from the port if it arrives in that cycle.
// The front buffer shifts its children down one per test, so that every box
// test input comes from a fixed flip-flop, and a node ends with its last
// valid child.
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

  output logic                    node_start,
  output logic [2:0]              node_start_slot,
  output logic [23:0]             node_child_base,
  output logic [31:0]             node_tri_base
);

  localparam logic [1:0] BACK_EMPTY = 2'd0;
  localparam logic [1:0] BACK_HALF = 2'd1;
  localparam logic [1:0] BACK_FULL = 2'd2;

  // child metadata: valid, leaf, triangle count minus one
  function automatic logic [19:0] pack_metadata(input logic [31:0] bytes);
    for (int k = 0; k < 4; k++) begin
      pack_metadata[5*k +: 5] = {bytes[8*k+7], bytes[8*k+6], bytes[8*k +: 3]};
    end
  endfunction

  // back buffer
  logic [1:0]   back_state;
  logic [2:0]   back_slot;
  logic [1:0]   back_epoch;
  logic [95:0]  back_origin;
  logic [23:0]  back_exponent;
  logic [23:0]  back_child_base;
  logic [31:0]  back_tri_base;
  logic [19:0]  back_metadata;
  logic [191:0] back_planes;
  logic         back_first_clk;
  logic         back_second_clk;
  logic         first_beat;
  logic         second_beat;

  assign first_beat = nrsp_valid && !nrsp_beat;
  assign second_beat = nrsp_valid && nrsp_beat;

  rtu_clock_gate u_back_first_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (scan_en),
    .gated_clk   (back_first_clk)
  );

  rtu_clock_gate u_back_second_gate (
    .clk         (clk),
    .enable      (second_beat),
    .test_enable (scan_en),
    .gated_clk   (back_second_clk)
  );

  always_ff @(posedge back_first_clk) begin
    back_slot <= nrsp_slot;
    back_epoch <= nrsp_epoch;
    back_origin <= nrsp_data[95:0];
    back_exponent <= nrsp_data[119:96];
    back_child_base <= nrsp_data[151:128];
    back_tri_base <= nrsp_data[183:152];
    back_metadata <= pack_metadata(nrsp_data[215:184]);
  end

  always_ff @(posedge back_second_clk) begin
    back_planes <= nrsp_data[191:0];
  end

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
  logic move_direct;
  logic advance;

  assign front_active = front_valid && active[slot_index(front_slot)] && epoch[slot_index(front_slot)] == front_epoch;
  assign front_end = !(front_metadata[9] || front_metadata[14] || front_metadata[19]);
  assign front_leaves = front_valid && (!front_active || (present && front_end));
  assign front_free = !front_valid || front_leaves;
  assign advance = present && !front_end && front_active;

  assign back_fresh = active[slot_index(back_slot)] && epoch[slot_index(back_slot)] == back_epoch;
  assign back_drop = back_state == BACK_FULL && !back_fresh;
  assign move = front_free && back_state == BACK_FULL && back_fresh;
  assign move_direct = front_free && back_state == BACK_HALF && second_beat && back_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_state <= BACK_EMPTY;
    end else if (first_beat) begin
      back_state <= BACK_HALF;
    end else if (second_beat) begin
      back_state <= move_direct ? BACK_EMPTY : BACK_FULL;
    end else if (move || back_drop) begin
      back_state <= BACK_EMPTY;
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

  // next child to test
  logic [2:0] next_slot;
  logic [1:0] next_child;
  logic [1:0] next_metadata;
  logic       next_exists;
  logic       next_blocked;
  logic       next_reserve;
  logic       present_next;

  always_comb begin
    if (move || move_direct) begin
      next_slot = back_slot;
      next_child = 2'd0;
      next_metadata = back_metadata[4:3];
    end else if (advance) begin
      next_slot = front_slot;
      next_child = front_child + 2'd1;
      next_metadata = front_metadata[9:8];
    end else begin
      next_slot = front_slot;
      next_child = front_child;
      next_metadata = front_metadata[4:3];
    end
  end

  // A node waits for the last result of its slot's previous node, and a leaf
  // child for a free entry in the leaf queue.
  assign next_exists = move || move_direct || (front_valid && !front_leaves);
  assign next_blocked = next_child == 2'd0 && node_in_progress[slot_index(next_slot)];
  assign next_reserve = next_metadata[1] && next_metadata[0] && !restart_mode[slot_index(next_slot)];
  assign present_next = next_exists && !next_blocked && (!next_reserve || leaf_space);

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= 1'b0;
    end else begin
      present <= present_next;
    end
  end

  always_ff @(posedge clk) begin
    present_reserve <= next_reserve;
  end

  // The register file is read every cycle for the front node, or else the
  // back node, so that the port inputs stay off its address path.
  assign box_slot = (front_valid && !front_leaves) ? front_slot : back_slot;
  assign reserve_take = present_next && next_reserve;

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

  // buffer credits, at most two freed in one cycle
  logic [1:0] credits_owed;
  logic [1:0] credits_total;

  assign credits_total = credits_owed + 2'(front_leaves) + 2'(back_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= '0;
      nrsp_credit <= 1'b0;
    end else begin
      credits_owed <= credits_total - 2'(credits_total != 2'd0);
      nrsp_credit <= credits_total != 2'd0;
    end
  end

endmodule
