// Dispatch, slot table, kill stage and donation
//
// The slot table holds the state, ray ID and epoch of every ray slot. Rays
// from ray_in are installed over the install bus into the group with the
// most free slots. The kill stage takes one event per cycle (an opaque hit
// first, else a tile message) and does the termination-mask test-and-set,
// the slot frees, the result push and the kill message in one cycle. The
// donation unit reserves a free slot, asks one tile at a time for an export
// and installs the exported subtree ahead of new rays.
module rtu_ray_control
  import rtu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [GROUPS-1:0]                   group_rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          core_ctrl,

  input  logic                                ray_in_valid,
  output logic                                ray_in_ready,
  input  logic [RAY_BITS-1:0]                 ray_in_data,

  input  logic                                hit_valid,
  input  logic [7:0]                          hit_ray_id,
  output logic                                stage_hit_valid,
  output logic [7:0]                          stage_hit_ray_id,

  input  logic [TILES-1:0]                    msg_valid,
  input  logic [TILES-1:0][1:0]               msg_kind,
  input  logic [TILES-1:0][SLOT_BITS-1:0]     msg_slot,
  input  logic [TILES-1:0][EPOCH_BITS-1:0]    msg_epoch,
  input  logic [TILES-1:0][159:0]             msg_data,
  output logic [TILES-1:0]                    msg_credit,
  output logic [TILES-1:0]                    xreq_valid,

  output logic [TOTAL_SLOTS-1:0]              slot_live,
  output logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] slot_epoch,
  output logic [TOTAL_SLOTS-1:0]              killed_slots,
  input  logic [TOTAL_SLOTS-1:0]              view_live,
  input  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] view_epoch,
  input  logic [TOTAL_SLOTS-1:0]              view_killed,

  output logic                                inst_valid,
  output logic                                inst_beat,
  output logic [TILES-1:0]                    inst_tiles,
  output logic [SLOT_BITS-1:0]                inst_slot,
  output logic [EPOCH_BITS-1:0]               inst_epoch,
  output logic [159:0]                        inst_data,
  output logic                                kill_valid,
  output logic [7:0]                          kill_ray_id,
  output logic                                complete_valid,
  output logic [TABLE_BITS-1:0]               complete_index,

  output logic                                result_push,
  output logic [7:0]                          result_ray_id,
  output logic                                result_occluded,
  input  logic                                result_pop,
  output logic                                core_idle
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_RESERVED,
    SLOT_LIVE
  } slot_state_t;

  typedef enum logic [2:0] {
    EVENT_HIT,
    EVENT_COMPLETE,
    EVENT_EXPORT_0,
    EVENT_EXPORT_1,
    EVENT_DECLINE
  } event_t;

  typedef enum logic [2:0] {
    DONATE_IDLE,
    DONATE_REQUESTED,
    DONATE_BEAT_0,
    DONATE_STALE,
    DONATE_INSTALL
  } donate_t;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_RAY_BEAT_1,
    BUS_EXPORT_BEAT_1
  } bus_t;

  localparam int TILE_BITS = 4;
  localparam int MEMBERS = TILES_PER_GROUP;
  localparam int MEMBER_BITS = $clog2(MEMBERS);
  localparam int MESSAGE_INDEX_BITS = $clog2(MESSAGE_GROUP_ENTRIES);
  localparam int GROUP_CREDIT_BITS = $clog2(MESSAGE_GROUP_ENTRIES + 1);
  localparam int COUNT_BITS = $clog2(GROUP_SLOTS + 1);
  localparam int RESERVE_BITS = $clog2(RESULT_ENTRIES + 1);

  function automatic logic [TABLE_BITS-1:0] table_index(input logic [TILE_BITS-1:0] tile, input logic [SLOT_BITS-1:0] slot);
    table_index = TABLE_BITS'(tile * RAY_SLOTS + slot);
  endfunction

  function automatic logic slot_killed(input logic [TOTAL_SLOTS-1:0] killed, input int tile, input logic [SLOT_BITS-1:0] slot);
    slot_killed = int'(slot) < RAY_SLOTS && killed[tile * RAY_SLOTS + int'(slot)];
  endfunction

  function automatic logic slot_current(input logic [TOTAL_SLOTS-1:0] live, input logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] epoch, input int tile, input logic [SLOT_BITS-1:0] slot, input logic [EPOCH_BITS-1:0] slot_epoch_in);
    slot_current = 1'b0;
    if (int'(slot) < RAY_SLOTS) begin
      slot_current = live[tile * RAY_SLOTS + int'(slot)] && epoch[tile * RAY_SLOTS + int'(slot)] == slot_epoch_in;
    end
  endfunction

  function automatic int group_tile(input int group, input int member);
    group_tile = 2 * group + (member % 2) + 8 * (member / 2);
  endfunction

  slot_state_t [TOTAL_SLOTS-1:0]               table_state;
  wire  [TOTAL_SLOTS-1:0][7:0]                 table_ray_id;
  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0]      table_epoch;
  logic [255:0]                                terminated;

  logic [TOTAL_SLOTS-1:0]                      slot_free;
  logic [TOTAL_SLOTS-1:0]                      slot_match;

  // slot table view
  always_comb begin
    for (int i = 0; i < TOTAL_SLOTS; i++) begin
      slot_free[i] = table_state[i] == SLOT_FREE;
      slot_live[i] = table_state[i] == SLOT_LIVE;
      slot_epoch[i] = table_epoch[i];
    end
  end

  // ---------------------------------------------------------------------
  // dispatch choice

  logic [GROUPS-1:0][COUNT_BITS-1:0]  group_free_count;
  logic [GROUPS-1:0][COUNT_BITS-1:0]  group_free_count_q;
  logic [1:0]                         group_choice;
  logic [1:0]                         best_group;
  logic [TABLE_BITS-1:0]              best_index;
  logic                               best_found;
  logic                               choice_valid;
  logic [TABLE_BITS-1:0]              choice_index;
  logic [TILES-1:0]                   choice_tiles;
  logic                               take_ray;
  logic                               take_donation;
  logic                               take_now;

  logic [TILES-1:0][COUNT_BITS-1:0]  tile_free_count;

  // per tile, then a tree of two adds per group
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_free_count[t] = '0;
      for (int s = 0; s < RAY_SLOTS; s++) begin
        tile_free_count[t] = tile_free_count[t] + COUNT_BITS'(slot_free[t * RAY_SLOTS + s]);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_free_count[g] = (tile_free_count[group_tile(g, 0)] + tile_free_count[group_tile(g, 1)]) + (tile_free_count[group_tile(g, 2)] + tile_free_count[group_tile(g, 3)]);
    end
  end

  // The group is chosen from counts two cycles old, which only affects
  // the balance. The slot itself is taken from the current free set.
  always_ff @(posedge clk) begin
    group_free_count_q <= group_free_count;
    best_group <= group_choice;
  end

  // most free slots, lowest group on a tie
  always_comb begin
    group_choice = 2'd0;
    for (int g = 1; g < GROUPS; g++) begin
      if (group_free_count_q[g] > group_free_count_q[group_choice]) group_choice = 2'(g);
    end
  end

  localparam int GROUP_BITS = $clog2(GROUP_SLOTS);

  wire  [GROUPS-1:0][GROUP_SLOTS-1:0]  group_free;
  logic [GROUP_BITS-1:0]               best_offset;
  logic [TILE_BITS-1:0]                best_tile;

  // free slots of each group in order of tile, then slot
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_free
    for (genvar m = 0; m < TILES_PER_GROUP; m++) begin : g_member
      assign group_free[g][m * RAY_SLOTS +: RAY_SLOTS] = slot_free[group_tile(g, m) * RAY_SLOTS +: RAY_SLOTS];
    end
  end

  rtu_round_robin #(
    .WIDTH (GROUP_SLOTS)
  ) u_best_pick (
    .request (group_free[best_group]),
    .pointer ('0),
    .found   (best_found),
    .pick    (best_offset)
  );

  // member m of group g is tile 2g + (m mod 2) + 8 (m div 2)
  assign best_tile = TILE_BITS'(2 * best_group) + TILE_BITS'((int'(best_offset) / RAY_SLOTS) % 2) + TILE_BITS'(8 * ((int'(best_offset) / RAY_SLOTS) / 2));
  assign best_index = table_index(best_tile, SLOT_BITS'(int'(best_offset) % RAY_SLOTS));

  assign take_now = take_ray || take_donation;

  // A choice is never used in the cycle after a take, because it was made
  // from the table before the taken slot left the free set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_index <= '0;
      choice_tiles <= '0;
    end else begin
      choice_valid <= best_found && !take_now;
      choice_index <= best_index;
      choice_tiles <= TILES'(1) << TILE_BITS'(best_index / TABLE_BITS'(RAY_SLOTS));
    end
  end

  // ---------------------------------------------------------------------
  // ray input and result reservations

  logic                     ray_valid;
  logic [RAY_BITS-1:0]      ray_data;
  logic                     ray_waiting;
  logic                     ray_accept;
  logic                     ray_valid_next;
  logic [RESERVE_BITS-1:0]  reserved_results;
  logic [RESERVE_BITS-1:0]  reserved_results_next;
  logic [TOTAL_SLOTS-1:0]   free_after_take;
  bus_t                     bus_state;

  assign ray_accept = ray_in_valid && ray_in_ready;

  // ray_in_valid comes late from the port, so every register that an
  // accepted ray changes is worked out for both outcomes, and the accept only
  // selects. An accepted ray sets ray_valid, which holds ray_in_ready low.
  // A pop comes late from the result port too, so it frees its reservation
  // a cycle later, from a register.
  logic                     result_pop_q;
  logic                     ray_in_ready_idle;
  logic                     core_idle_accept;
  logic                     core_idle_idle;
  logic [RESERVE_BITS-1:0]  reserved_results_accept;
  logic [RESERVE_BITS-1:0]  reserved_results_idle;

  always_comb begin
    ray_valid_next = ray_valid;
    if (bus_state == BUS_RAY_BEAT_1) ray_valid_next = 1'b0;
    if (ray_accept) ray_valid_next = 1'b1;
  end

  assign reserved_results_accept = result_pop_q ? reserved_results : reserved_results + 1'b1;
  assign reserved_results_idle = result_pop_q ? reserved_results - 1'b1 : reserved_results;
  assign reserved_results_next = ray_accept ? reserved_results_accept : reserved_results_idle;
  assign core_idle_accept = result_pop_q && reserved_results == '0;
  assign core_idle_idle = reserved_results_idle == '0;

  logic                     export_busy_next;

  assign ray_in_ready_idle = core_ctrl[0] && !(ray_valid && bus_state != BUS_RAY_BEAT_1) && !export_busy_next && (|free_after_take) && reserved_results_idle < RESERVE_BITS'(RESULT_ENTRIES);

  always_comb begin
    free_after_take = slot_free;
    for (int i = 0; i < TOTAL_SLOTS; i++) begin
      if (take_now && choice_index == TABLE_BITS'(i)) free_after_take[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_valid <= 1'b0;
      ray_in_ready <= 1'b0;
      ray_waiting <= 1'b0;
      reserved_results <= '0;
      result_pop_q <= 1'b0;
      core_idle <= 1'b1;
    end else begin
      result_pop_q <= result_pop;
      ray_valid <= ray_valid_next;
      ray_waiting <= ray_in_valid;
      reserved_results <= reserved_results_next;
      ray_in_ready <= !ray_accept && ray_in_ready_idle;
      core_idle <= ray_accept ? core_idle_accept : core_idle_idle;
    end
  end

  logic ray_clk;

  rtu_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (ray_accept),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_data <= ray_in_data;
  end

  // ---------------------------------------------------------------------
  // tile message queues in the spine

  wire  [TILES-1:0]                            tile_ready;
  wire  [TILES-1:0][1:0]                       tile_kind;
  wire  [TILES-1:0][SLOT_BITS-1:0]             tile_slot;
  wire  [TILES-1:0][EPOCH_BITS-1:0]            tile_epoch;
  wire  [TILES-1:0]                            tile_cancelled;
  logic [TILES-1:0]                            tile_pop;

  // Two entries per tile beside the tile, checked against the spine's late
  // view of the slot table. Messages of a tile stay in order all the way to
  // the kill stage, so a completion never overtakes an export.
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [1:0]            count;
    logic [1:0]            remaining;
    logic [1:0]            kind_0;
    logic [1:0]            kind_1;
    logic [SLOT_BITS-1:0]  slot_0;
    logic [SLOT_BITS-1:0]  slot_1;
    logic [EPOCH_BITS-1:0] epoch_0;
    logic [EPOCH_BITS-1:0] epoch_1;
    logic                  cancelled_0;
    logic                  cancelled_1;
    logic                  arrival_cancelled;

    assign remaining = count - 2'(tile_pop[t]);
    assign arrival_cancelled = !slot_current(view_live, view_epoch, t, msg_slot[t], msg_epoch[t]);

    always_ff @(posedge clk) begin
      if (!group_rst_n[(t % 8) / 2]) count <= '0;
      else count <= remaining + 2'(msg_valid[t]);
    end

    always_ff @(posedge clk) begin
      if (msg_valid[t] && remaining == 2'd0) begin
        kind_0 <= msg_kind[t];
        slot_0 <= msg_slot[t];
        epoch_0 <= msg_epoch[t];
      end else if (tile_pop[t]) begin
        kind_0 <= kind_1;
        slot_0 <= slot_1;
        epoch_0 <= epoch_1;
      end
      if (msg_valid[t] && remaining == 2'd1) begin
        kind_1 <= msg_kind[t];
        slot_1 <= msg_slot[t];
        epoch_1 <= msg_epoch[t];
      end
    end

    // A message whose slot is no longer current on arrival is cancelled at
    // once. Otherwise a completion sent just after a kill could wait out
    // four reinstalls of its slot and match the wrapped epoch. Declines
    // carry no slot, so the stage ignores their flag.
    always_ff @(posedge clk) begin
      if (msg_valid[t] && remaining == 2'd0) cancelled_0 <= arrival_cancelled;
      else if (tile_pop[t]) cancelled_0 <= cancelled_1 || slot_killed(view_killed, t, slot_1);
      else if (slot_killed(view_killed, t, slot_0)) cancelled_0 <= 1'b1;
      if (msg_valid[t] && remaining == 2'd1) cancelled_1 <= arrival_cancelled;
      else if (slot_killed(view_killed, t, slot_1)) cancelled_1 <= 1'b1;
    end

    assign tile_ready[t] = count != 2'd0;
    assign tile_kind[t] = kind_0;
    assign tile_slot[t] = slot_0;
    assign tile_epoch[t] = epoch_0;
    assign tile_cancelled[t] = cancelled_0 || slot_killed(view_killed, t, slot_0);
  end

  // ---------------------------------------------------------------------
  // group picks and the spine pipeline to the west column

  logic [GROUPS-1:0]                                  group_load;
  logic [GROUPS-1:0][MEMBERS-1:0]                     group_first;
  logic [GROUPS-1:0]                                  credit_return;
  logic [SPINE_STAGES-1:0][GROUPS-1:0]                  flight_valid;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][TILE_BITS-1:0]   flight_tile;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][1:0]             flight_kind;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][SLOT_BITS-1:0]   flight_slot;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][EPOCH_BITS-1:0]  flight_epoch;
  logic [SPINE_STAGES-1:0][GROUPS-1:0]                  flight_cancelled;
  logic [GROUPS-1:0]                                    arrival_valid;
  logic [GROUPS-1:0][TILE_BITS-1:0]                     arrival_tile;
  logic [GROUPS-1:0][1:0]                               arrival_kind;
  logic [GROUPS-1:0][SLOT_BITS-1:0]                     arrival_slot;
  logic [GROUPS-1:0][EPOCH_BITS-1:0]                    arrival_epoch;
  logic [GROUPS-1:0]                                    arrival_cancelled_q;
  logic [GROUPS-1:0]                                    credit_west;
  logic [SPINE_STAGES-1:1][GROUPS-1:0]                  credit_flight;

  // Each group moves one message a cycle, round robin, into its group
  // register, against a credit for its queue in the west column.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [MEMBER_BITS-1:0]        pointer;
    logic [GROUP_CREDIT_BITS-1:0]  credits;
    logic [MEMBERS-1:0]            request;
    logic [MEMBERS-1:0]            upper;
    logic [MEMBERS-1:0]            candidates;
    logic [MEMBERS-1:0]            below;
    logic [MEMBERS-1:0]            first;
    logic [MEMBER_BITS-1:0]        pick;
    logic [TILE_BITS-1:0]          pick_tile;
    logic [1:0]                    pick_kind;
    logic [SLOT_BITS-1:0]          pick_slot;
    logic [EPOCH_BITS-1:0]         pick_epoch;
    logic                          pick_cancelled;

    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      assign request[m] = tile_ready[group_tile(g, m)];
    end

    assign upper = request & ({MEMBERS{1'b1}} << pointer);
    assign candidates = |upper ? upper : request;

    always_comb begin
      below = candidates << 1;
      for (int level = 0; level < MEMBER_BITS; level++) below = below | (below << (1 << level));
    end

    assign first = candidates & ~below;
    assign group_first[g] = first;

    always_comb begin
      pick = '0;
      pick_tile = '0;
      pick_kind = '0;
      pick_slot = '0;
      pick_epoch = '0;
      pick_cancelled = 1'b0;
      for (int m = 0; m < MEMBERS; m++) begin
        pick = pick | (first[m] ? MEMBER_BITS'(m) : '0);
        pick_tile = pick_tile | (first[m] ? TILE_BITS'(group_tile(g, m)) : '0);
        pick_kind = pick_kind | (first[m] ? tile_kind[group_tile(g, m)] : '0);
        pick_slot = pick_slot | (first[m] ? tile_slot[group_tile(g, m)] : '0);
        pick_epoch = pick_epoch | (first[m] ? tile_epoch[group_tile(g, m)] : '0);
        pick_cancelled = pick_cancelled | (first[m] && tile_cancelled[group_tile(g, m)]);
      end
    end

    assign group_load[g] = |request && credits != '0;

    always_ff @(posedge clk) begin
      if (!group_rst_n[g]) begin
        pointer <= '0;
        credits <= GROUP_CREDIT_BITS'(MESSAGE_GROUP_ENTRIES);
        flight_valid[0][g] <= 1'b0;
      end else begin
        if (group_load[g]) pointer <= pick + 1'b1;
        credits <= credits - GROUP_CREDIT_BITS'(group_load[g]) + GROUP_CREDIT_BITS'(credit_flight[SPINE_STAGES-1][g]);
        flight_valid[0][g] <= group_load[g];
      end
    end

    always_ff @(posedge clk) begin
      if (group_load[g]) begin
        flight_tile[0][g] <= pick_tile;
        flight_kind[0][g] <= pick_kind;
        flight_slot[0][g] <= pick_slot;
        flight_epoch[0][g] <= pick_epoch;
        flight_cancelled[0][g] <= pick_cancelled;
      end
    end
  end

  always_comb begin
    tile_pop = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (group_load[g] && group_first[g][m]) tile_pop[group_tile(g, m)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!group_rst_n[(t % 8) / 2]) msg_credit[t] <= 1'b0;
      else msg_credit[t] <= tile_pop[t];
    end
  end

  // Only wire lies between these stages, so a message in flight is never
  // stalled and its slot is checked again when it reaches the west column.
  // The arrival register and the first credit register sit in the west
  // column and take its reset. The stages between take their group's reset,
  // which flushes what is in flight while the group is held.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!group_rst_n[g]) begin
        for (int k = 1; k < SPINE_STAGES; k++) flight_valid[k][g] <= 1'b0;
        for (int k = 1; k < SPINE_STAGES; k++) credit_flight[k][g] <= 1'b0;
      end else begin
        for (int k = 1; k < SPINE_STAGES; k++) flight_valid[k][g] <= flight_valid[k - 1][g];
        credit_flight[1][g] <= credit_west[g];
        for (int k = 2; k < SPINE_STAGES; k++) credit_flight[k][g] <= credit_flight[k - 1][g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      credit_west <= '0;
    end else begin
      arrival_valid <= flight_valid[SPINE_STAGES-1];
      credit_west <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < SPINE_STAGES; k++) begin
      flight_tile[k] <= flight_tile[k - 1];
      flight_kind[k] <= flight_kind[k - 1];
      flight_slot[k] <= flight_slot[k - 1];
      flight_epoch[k] <= flight_epoch[k - 1];
      flight_cancelled[k] <= flight_cancelled[k - 1];
    end
    arrival_tile <= flight_tile[SPINE_STAGES-1];
    arrival_kind <= flight_kind[SPINE_STAGES-1];
    arrival_slot <= flight_slot[SPINE_STAGES-1];
    arrival_epoch <= flight_epoch[SPINE_STAGES-1];
    arrival_cancelled_q <= flight_cancelled[SPINE_STAGES-1];
  end

  // ---------------------------------------------------------------------
  // group message queues in the west column

  wire  [GROUPS-1:0][1:0]                      head_kind;
  wire  [GROUPS-1:0][TILE_BITS-1:0]            head_tile;
  wire  [GROUPS-1:0][SLOT_BITS-1:0]            head_slot;
  wire  [GROUPS-1:0][EPOCH_BITS-1:0]           head_epoch;
  wire  [GROUPS-1:0][7:0]                      head_ray_id;
  wire  [GROUPS-1:0]                           head_cancelled;
  wire  [GROUPS-1:0]                           queue_ready;
  logic [GROUPS-1:0]                           queue_pop;
  logic [1:0]                                  message_pointer;
  logic                                        pick_found;
  logic [1:0]                                  pick_group;
  logic                                        message_found;
  logic [1:0]                                  message_group;

  // Arrivals are checked against the slot table and queued messages are
  // cancelled by slot. Cancelled messages still go through the held
  // register, which returns their credit.
  for (genvar g = 0; g < GROUPS; g++) begin : g_west
    logic [MESSAGE_GROUP_ENTRIES-1:0]                    read_select;
    logic                                                front_cancelled;
    logic [1:0]                                          front_kind;
    logic [TILE_BITS-1:0]                                front_tile;
    logic [SLOT_BITS-1:0]                                front_slot;
    logic [EPOCH_BITS-1:0]                               front_epoch;
    logic [MESSAGE_INDEX_BITS-1:0]                       write_index;
    logic [MESSAGE_INDEX_BITS:0]                         count;
    logic                                                arrive;
    logic                                                arrival_cancelled;
    logic [MESSAGE_GROUP_ENTRIES-1:0]                    cancelled;
    logic [MESSAGE_GROUP_ENTRIES-1:0][1:0]               entry_kind;
    logic [MESSAGE_GROUP_ENTRIES-1:0][TILE_BITS-1:0]     entry_tile;
    logic [MESSAGE_GROUP_ENTRIES-1:0][SLOT_BITS-1:0]     entry_slot;
    logic [MESSAGE_GROUP_ENTRIES-1:0][EPOCH_BITS-1:0]    entry_epoch;
    logic [MESSAGE_GROUP_ENTRIES-1:0][7:0]               entry_ray_id;
    logic [RAY_SLOTS-1:0][7:0]                           tile_ray_ids;
    logic [SLOT_BITS-1:0]                                late_slot;
    logic [MESSAGE_GROUP_ENTRIES-1:0]                    late_write;
    logic [7:0]                                          late_ray_id;
    logic [7:0]                                          front_ray_id;

    assign arrive = arrival_valid[g];
    assign arrival_cancelled = arrival_cancelled_q[g] || !slot_current(slot_live, slot_epoch, int'(arrival_tile[g]), arrival_slot[g], arrival_epoch[g]);

    // The ray ID of the message's slot is read from the table on arrival,
    // while the slot is known to be live, so the kill stage's path from the
    // queue head does not run through the 64-way read. It cannot change
    // while the slot stays live, and a kill of the slot cancels the message.
    // The read takes two cycles, the tile's four IDs and then the slot's, and
    // lands in the entry a cycle after the entry is written. The kill stage
    // takes the entry no earlier than two cycles after it is written, since
    // the pick is registered.
    always_ff @(posedge clk) begin
      tile_ray_ids <= table_ray_id[table_index(arrival_tile[g], '0) +: RAY_SLOTS];
      late_slot <= arrival_slot[g];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) late_write <= '0;
      else late_write <= arrive ? MESSAGE_GROUP_ENTRIES'(1) << write_index : '0;
    end

    assign late_ray_id = tile_ray_ids[late_slot];

    for (genvar e = 0; e < MESSAGE_GROUP_ENTRIES; e++) begin : g_entry
      logic                  write;
      logic [7:0]            ray_id_q;
      logic [1:0]            kind_q;
      logic [TILE_BITS-1:0]  tile_q;
      logic [SLOT_BITS-1:0]  slot_q;
      logic [EPOCH_BITS-1:0] epoch_q;
      logic                  cancelled_q;

      assign write = arrive && write_index == MESSAGE_INDEX_BITS'(e);

      always_ff @(posedge clk) begin
        if (write) begin
          kind_q <= arrival_kind[g];
          tile_q <= arrival_tile[g];
          slot_q <= arrival_slot[g];
          epoch_q <= arrival_epoch[g];
        end
      end

      always_ff @(posedge clk) begin
        if (late_write[e]) ray_id_q <= late_ray_id;
      end

      always_ff @(posedge clk) begin
        if (write) cancelled_q <= arrival_cancelled;
        else if (slot_killed(killed_slots, int'(tile_q), slot_q)) cancelled_q <= 1'b1;
      end

      assign entry_kind[e] = kind_q;
      assign entry_tile[e] = tile_q;
      assign entry_slot[e] = slot_q;
      assign entry_epoch[e] = epoch_q;
      assign entry_ray_id[e] = ray_id_q;
      assign cancelled[e] = cancelled_q;
    end

    assign queue_ready[g] = count != '0;
    assign credit_return[g] = queue_pop[g];
    // one-hot read pointer, so the head is an AND-OR of the entries
    always_comb begin
      front_cancelled = 1'b0;
      front_kind = '0;
      front_tile = '0;
      front_slot = '0;
      front_epoch = '0;
      front_ray_id = '0;
      for (int e = 0; e < MESSAGE_GROUP_ENTRIES; e++) begin
        front_cancelled = front_cancelled | (read_select[e] && cancelled[e]);
        front_kind = front_kind | (read_select[e] ? entry_kind[e] : '0);
        front_tile = front_tile | (read_select[e] ? entry_tile[e] : '0);
        front_slot = front_slot | (read_select[e] ? entry_slot[e] : '0);
        front_epoch = front_epoch | (read_select[e] ? entry_epoch[e] : '0);
        front_ray_id = front_ray_id | (read_select[e] ? entry_ray_id[e] : '0);
      end
    end

    assign head_kind[g] = front_kind;
    assign head_tile[g] = front_tile;
    assign head_slot[g] = front_slot;
    assign head_epoch[g] = front_epoch;
    // A kill in the cycle that the message loads is applied in the held
    // register, by the ray ID that the message carries.
    assign head_cancelled[g] = front_cancelled;

    assign head_ray_id[g] = front_ray_id;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        read_select <= MESSAGE_GROUP_ENTRIES'(1);
        write_index <= '0;
      end else begin
        count <= count + (MESSAGE_INDEX_BITS + 1)'(arrive) - (MESSAGE_INDEX_BITS + 1)'(queue_pop[g]);
        if (queue_pop[g]) read_select <= {read_select[MESSAGE_GROUP_ENTRIES-2:0], read_select[MESSAGE_GROUP_ENTRIES-1]};
        if (arrive) write_index <= write_index + 1'b1;
      end
    end
  end

  rtu_round_robin #(
    .WIDTH (GROUPS)
  ) u_message_pick (
    .request (queue_ready),
    .pointer (message_pointer),
    .found   (pick_found),
    .pick    (pick_group)
  );

  // The pick is registered. The held register takes at most one message
  // every other cycle, so the pick is always made after the last pop.
  always_ff @(posedge clk) begin
    if (!rst_n) message_found <= 1'b0;
    else message_found <= pick_found;
    message_group <= pick_group;
  end

  logic message_load;
  logic held_valid;

  // A message waits in the held register until the kill stage has no hit.
  // The register only loads while empty, so the hit does not reach the
  // queues in the same cycle.
  assign message_load = !held_valid && message_found;

  always_comb begin
    queue_pop = '0;
    if (message_load) queue_pop[message_group] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_pointer <= '0;
    end else begin
      if (message_load) message_pointer <= message_group + 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // kill stage

  logic                     stage_valid;
  event_t                   stage_event;
  logic [TILE_BITS-1:0]     stage_tile;
  logic [SLOT_BITS-1:0]     stage_slot;
  logic [EPOCH_BITS-1:0]    stage_epoch;
  logic [7:0]               stage_ray_id;
  logic [TABLE_BITS-1:0]    stage_index;
  logic                     stage_in_range;
  logic                     stage_self_live;
  logic                     stage_current_q;
  logic                     stage_terminated;
  logic                     stage_others_live;
  logic                     do_kill;
  logic                     do_complete;
  logic                     do_last_complete;
  logic                     do_export_live;
  logic                     do_export_stale;
  logic                     do_export_install;
  logic                     do_decline;

  event_t                   message_event;
  logic [TILE_BITS-1:0]     message_tile;
  logic [1:0]               message_kind;
  logic [SLOT_BITS-1:0]     message_slot;
  logic [EPOCH_BITS-1:0]    message_epoch;
  logic [7:0]               message_ray_id;
  logic                     message_cancelled;
  event_t                   held_event;
  logic [TILE_BITS-1:0]     held_tile;
  logic [SLOT_BITS-1:0]     held_slot;
  logic [EPOCH_BITS-1:0]    held_epoch;
  logic [7:0]               held_ray_id;
  logic                     held_cancelled;
  logic                     stage_cancelled;

  assign message_tile = head_tile[message_group];
  assign message_kind = head_kind[message_group];
  assign message_slot = head_slot[message_group];
  assign message_epoch = head_epoch[message_group];
  assign message_ray_id = head_ray_id[message_group];
  assign message_cancelled = head_cancelled[message_group];

  always_comb begin
    case (message_kind)
      MSG_COMPLETE: message_event = EVENT_COMPLETE;
      MSG_EXPORT_0: message_event = EVENT_EXPORT_0;
      MSG_EXPORT_1: message_event = EVENT_EXPORT_1;
      default:      message_event = EVENT_DECLINE;
    endcase
  end

  // The held message is cancelled when the kill stage frees its ray's
  // slots, found by the ray ID that it carries, which is the slot's own
  // while the slot is live. The frees of this cycle and the one before are
  // compared, the second for a message loaded in that cycle.
  logic       freed_valid;
  logic       freed_late_valid;
  logic [7:0] freed_late_ray_id;
  logic       held_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      freed_late_valid <= 1'b0;
    end else begin
      freed_valid <= stage_hit_valid;
      freed_late_valid <= freed_valid;
    end
    freed_late_ray_id <= kill_ray_id;
  end

  assign held_freed = (freed_valid && kill_ray_id == held_ray_id) || (freed_late_valid && freed_late_ray_id == held_ray_id);

  always_ff @(posedge clk) begin
    if (!rst_n) held_valid <= 1'b0;
    else if (message_load) held_valid <= 1'b1;
    else if (!hit_valid) held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (message_load) begin
      held_event <= message_event;
      held_tile <= message_tile;
      held_slot <= message_slot;
      held_epoch <= message_epoch;
      held_ray_id <= message_ray_id;
      held_cancelled <= message_cancelled;
    end else if (held_freed) begin
      held_cancelled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stage_valid <= 1'b0;
    else stage_valid <= hit_valid || held_valid;
  end

  // The held message's slot is read from the table a cycle before the kill
  // stage takes it. The frees at the edge between are a kill of the slot's
  // ray, known by the ray ID that the message carries, and a completion of
  // the same slot. Takes write only free slots.
  always_ff @(posedge clk) begin
    stage_current_q <= slot_current(slot_live, slot_epoch, int'(held_tile), held_slot, held_epoch)
                       && !(stage_hit_valid && stage_hit_ray_id == held_ray_id)
                       && !(do_complete && stage_index == table_index(held_tile, held_slot));
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      stage_event <= EVENT_HIT;
      stage_ray_id <= hit_ray_id;
      stage_tile <= '0;
      stage_slot <= '0;
      stage_epoch <= '0;
      stage_cancelled <= 1'b0;
    end else begin
      stage_event <= held_event;
      stage_ray_id <= held_ray_id;
      stage_tile <= held_tile;
      stage_slot <= held_slot;
      stage_epoch <= held_epoch;
      stage_cancelled <= held_cancelled || held_freed;
    end
  end

  // A separate copy of the hit for the check stage's compare keeps the
  // stage's own ray ID off that path.
  always_ff @(posedge clk) begin
    if (!rst_n) stage_hit_valid <= 1'b0;
    else stage_hit_valid <= hit_valid;
    if (hit_valid) stage_hit_ray_id <= hit_ray_id;
  end

  assign stage_index = table_index(stage_tile, stage_slot);
  assign stage_in_range = int'(stage_slot) < RAY_SLOTS;
  assign stage_self_live = stage_in_range && !stage_cancelled && stage_current_q;
  // A set is written one cycle late and bypassed here.
  logic       set_valid;
  logic [7:0] set_ray_id;

  assign stage_terminated = terminated[stage_ray_id] || (set_valid && set_ray_id == stage_ray_id);

  always_comb begin
    for (int i = 0; i < TOTAL_SLOTS; i++) begin
      slot_match[i] = table_state[i] == SLOT_LIVE && table_ray_id[i] == stage_ray_id;
    end
  end

  assign stage_others_live = |(slot_match & ~(TOTAL_SLOTS'(1) << stage_index));

  donate_t                  donate_state;
  logic [TABLE_BITS-1:0]    donate_index;
  logic [EPOCH_BITS-1:0]    donate_epoch;

  // A ray whose termination bit is set has no live slot, so a hit frees
  // slot_match without waiting for the test. Only the result and the kill
  // message depend on the test-and-set.
  assign do_kill = stage_hit_valid && !stage_terminated;
  assign do_complete = stage_valid && stage_event == EVENT_COMPLETE && stage_self_live;
  assign do_last_complete = do_complete && !stage_others_live;
  assign do_export_live = stage_valid && stage_event == EVENT_EXPORT_0 && donate_state == DONATE_REQUESTED && stage_self_live && !stage_terminated;
  assign do_export_stale = stage_valid && stage_event == EVENT_EXPORT_0 && donate_state == DONATE_REQUESTED && !(stage_self_live && !stage_terminated);
  assign do_export_install = stage_valid && stage_event == EVENT_EXPORT_1 && donate_state == DONATE_BEAT_0;
  assign do_decline = stage_valid && stage_event == EVENT_DECLINE && donate_state == DONATE_REQUESTED;

  assign result_push = do_kill || do_last_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) set_valid <= 1'b0;
    else set_valid <= result_push;
    set_ray_id <= stage_ray_id;
  end
  assign result_ray_id = stage_ray_id;
  assign result_occluded = do_kill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_valid <= 1'b0;
      kill_ray_id <= '0;
      killed_slots <= '0;
    end else begin
      kill_valid <= do_kill;
      kill_ray_id <= stage_ray_id;
      killed_slots <= stage_hit_valid ? slot_match : '0;
    end
  end

  // the slot that a completion freed at the last edge, for the triangle
  // check stage, which reads the table a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) complete_valid <= 1'b0;
    else complete_valid <= do_complete;
    complete_index <= stage_index;
  end

  // ---------------------------------------------------------------------
  // donation

  logic [TILES-1:0]         tile_live;
  logic [TILE_BITS-1:0]     donor_pointer;
  logic                     donor_found;
  logic [TILE_BITS-1:0]     donor_tile;
  logic [159:0]             export_beat_0;
  logic [159:0]             export_beat_1;
  logic                     export_start;
  logic                     export_drop;
  logic                     export_slot_live;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_live[t] = 1'b0;
      for (int s = 0; s < RAY_SLOTS; s++) begin
        if (slot_live[t * RAY_SLOTS + s]) tile_live[t] = 1'b1;
      end
    end
  end

  rtu_round_robin #(
    .WIDTH (TILES)
  ) u_donor_pick (
    .request (tile_live),
    .pointer (donor_pointer),
    .found   (donor_found),
    .pick    (donor_tile)
  );

  assign take_donation = donate_state == DONATE_IDLE && core_ctrl[1] && !ray_waiting && !ray_valid && choice_valid && donor_found;

  logic [EPOCH_BITS-1:0]    donate_slot_epoch;
  logic [EPOCH_BITS-1:0]    choice_epoch;
  logic [EPOCH_BITS-1:0]    ray_epoch;

  assign donate_slot_epoch = table_epoch[donate_index];
  assign choice_epoch = table_epoch[choice_index];
  // The reserved slot is read from the table a cycle ahead, with the kill
  // stage's free and a completion of that cycle applied. It became live at
  // least two cycles before the install state, and takes and exports write
  // only free or reserved slots.
  logic export_slot_live_q;

  always_ff @(posedge clk) begin
    export_slot_live_q <= table_state[donate_index] == SLOT_LIVE
                          && donate_slot_epoch == donate_epoch
                          && !(stage_hit_valid && slot_match[donate_index])
                          && !(do_complete && stage_index == donate_index);
  end

  assign export_slot_live = export_slot_live_q;

  logic [SPINE_STAGES:0][TILES-1:0] export_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      donate_state <= DONATE_IDLE;
      donor_pointer <= '0;
      export_request[0] <= '0;
    end else begin
      export_request[0] <= '0;
      case (donate_state)
        DONATE_IDLE: begin
          if (take_donation) begin
            donate_state <= DONATE_REQUESTED;
            donor_pointer <= donor_tile + 1'b1;
            export_request[0][donor_tile] <= 1'b1;
          end
        end
        DONATE_REQUESTED: begin
          if (do_export_live) donate_state <= DONATE_BEAT_0;
          if (do_export_stale) donate_state <= DONATE_STALE;
          if (do_decline) donate_state <= DONATE_IDLE;
        end
        DONATE_BEAT_0: begin
          if (do_export_install) donate_state <= DONATE_INSTALL;
        end
        DONATE_STALE: begin
          if (stage_valid && stage_event == EVENT_EXPORT_1) donate_state <= DONATE_IDLE;
        end
        default: begin
          if (export_start || export_drop) donate_state <= DONATE_IDLE;
        end
      endcase
    end
  end

  // export requests reach the far tiles through the spine registers
  // The first register is cleared by the west column's reset, which lasts at
  // least ten cycles, so the later ones are flushed to zero before any region
  // leaves reset and need no reset of their own.
  always_ff @(posedge clk) begin
    for (int k = 1; k <= SPINE_STAGES; k++) export_request[k] <= export_request[k - 1];
  end

  assign xreq_valid = export_request[SPINE_STAGES];

  // the install bus takes its tile select decoded
  logic [TILES-1:0] donate_tiles;

  always_ff @(posedge clk) begin
    if (take_donation) begin
      donate_index <= choice_index;
      donate_tiles <= choice_tiles;
    end
  end

  // The reserved slot takes its new epoch when it is reserved, so the
  // export only has to make it live.
  always_ff @(posedge clk) begin
    if (take_donation) donate_epoch <= ray_epoch;
  end

  // Export beats travel west on a chain of spine registers, one per group,
  // each adding the beats of its own four tiles. Tiles drive msg_data to
  // zero except on an export beat, and only the donor exports, so the
  // beats are merged with an OR. A beat always arrives before its message
  // reaches the kill stage, and exactly one export is outstanding, so the
  // beats are kept as they arrive.
  logic [GROUPS-1:0]           chain_beat_0;
  logic [GROUPS-1:0]           chain_beat_1;
  logic [GROUPS-1:0][159:0]    chain_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_chain
    logic         local_beat_0;
    logic         local_beat_1;
    logic [159:0] local_data;
    logic         upstream_beat_0;
    logic         upstream_beat_1;
    logic [159:0] upstream_data;

    always_comb begin
      local_beat_0 = 1'b0;
      local_beat_1 = 1'b0;
      local_data = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        local_beat_0 = local_beat_0 | (msg_valid[group_tile(g, m)] && msg_kind[group_tile(g, m)] == MSG_EXPORT_0);
        local_beat_1 = local_beat_1 | (msg_valid[group_tile(g, m)] && msg_kind[group_tile(g, m)] == MSG_EXPORT_1);
        local_data = local_data | msg_data[group_tile(g, m)];
      end
    end

    if (g == GROUPS - 1) begin : g_end
      assign upstream_beat_0 = 1'b0;
      assign upstream_beat_1 = 1'b0;
      assign upstream_data = '0;
    end else begin : g_link
      assign upstream_beat_0 = chain_beat_0[g + 1];
      assign upstream_beat_1 = chain_beat_1[g + 1];
      assign upstream_data = chain_data[g + 1];
    end

    always_ff @(posedge clk) begin
      if (!group_rst_n[g]) begin
        chain_beat_0[g] <= 1'b0;
        chain_beat_1[g] <= 1'b0;
      end else begin
        chain_beat_0[g] <= local_beat_0 || upstream_beat_0;
        chain_beat_1[g] <= local_beat_1 || upstream_beat_1;
      end
    end

    always_ff @(posedge clk) begin
      chain_data[g] <= local_data | upstream_data;
    end
  end

  logic export_clk_0;
  logic export_clk_1;

  rtu_clock_gate u_export_gate_0 (
    .clk         (clk),
    .enable      (chain_beat_0[0]),
    .test_enable (scan_en),
    .gated_clk   (export_clk_0)
  );

  rtu_clock_gate u_export_gate_1 (
    .clk         (clk),
    .enable      (chain_beat_1[0]),
    .test_enable (scan_en),
    .gated_clk   (export_clk_1)
  );

  always_ff @(posedge export_clk_0) begin
    export_beat_0 <= chain_data[0];
  end

  always_ff @(posedge export_clk_1) begin
    export_beat_1 <= chain_data[0];
  end

  // ---------------------------------------------------------------------
  // install bus

  // An export is not started beside a kill, so a tile never sees beat 0
  // and the kill of its ray in the same cycle.
  assign export_start = bus_state == BUS_IDLE && donate_state == DONATE_INSTALL && !stage_hit_valid && export_slot_live;
  assign export_drop = bus_state == BUS_IDLE && donate_state == DONATE_INSTALL && !export_slot_live;
  assign take_ray = bus_state == BUS_IDLE && donate_state != DONATE_INSTALL && ray_valid && choice_valid;

  logic [TILE_BITS-1:0]  bus_tile;
  logic [SLOT_BITS-1:0]  bus_slot;
  logic [EPOCH_BITS-1:0] bus_epoch;

  assign ray_epoch = choice_epoch + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      inst_valid <= 1'b0;
      inst_tiles <= '0;
      inst_beat <= 1'b0;
    end else begin
      inst_valid <= 1'b0;
      inst_tiles <= '0;
      inst_beat <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (export_start) begin
            bus_state <= BUS_EXPORT_BEAT_1;
            inst_valid <= 1'b1;
            inst_tiles <= donate_tiles;
          end else if (take_ray) begin
            bus_state <= BUS_RAY_BEAT_1;
            inst_valid <= 1'b1;
            inst_tiles <= choice_tiles;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
          inst_valid <= 1'b1;
          inst_tiles <= TILES'(1) << bus_tile;
          inst_beat <= 1'b1;
        end
      endcase
    end
  end

  logic bus_clk;

  rtu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_state != BUS_IDLE || export_start || take_ray),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    case (bus_state)
      BUS_IDLE: begin
        if (export_start) begin
          bus_tile <= TILE_BITS'(donate_index / RAY_SLOTS);
          bus_slot <= SLOT_BITS'(donate_index % RAY_SLOTS);
          bus_epoch <= donate_epoch;
          inst_data <= export_beat_0;
        end else begin
          bus_tile <= TILE_BITS'(choice_index / RAY_SLOTS);
          bus_slot <= SLOT_BITS'(choice_index % RAY_SLOTS);
          bus_epoch <= ray_epoch;
          inst_data <= ray_data[319:160];
        end
      end
      BUS_RAY_BEAT_1: inst_data <= ray_data[159:0];
      default: inst_data <= export_beat_1;
    endcase
  end

  // an export waiting for the install bus or on it keeps ray_in closed
  assign export_busy_next = do_export_install || (donate_state == DONATE_INSTALL && !export_start && !export_drop) || export_start;

  assign inst_slot = bus_slot;
  assign inst_epoch = bus_epoch;

  // ---------------------------------------------------------------------
  // slot table and termination mask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TOTAL_SLOTS; i++) begin
        table_state[i] <= SLOT_FREE;
        table_epoch[i] <= '0;
      end
    end else begin
      for (int i = 0; i < TOTAL_SLOTS; i++) begin
        if (stage_hit_valid && slot_match[i]) table_state[i] <= SLOT_FREE;
        if (do_complete && stage_index == TABLE_BITS'(i)) table_state[i] <= SLOT_FREE;
        if (choice_index == TABLE_BITS'(i)) begin
          if (take_ray) begin
            table_state[i] <= SLOT_LIVE;
            table_epoch[i] <= ray_epoch;
          end
          if (take_donation) begin
            table_state[i] <= SLOT_RESERVED;
            table_epoch[i] <= ray_epoch;
          end
        end
        if (donate_index == TABLE_BITS'(i)) begin
          if (do_export_live) table_state[i] <= SLOT_LIVE;
          if (do_export_stale || do_decline) table_state[i] <= SLOT_FREE;
        end
      end
    end
  end

  // the two writers use the choice and the reservation, never one slot
  for (genvar i = 0; i < TOTAL_SLOTS; i++) begin : g_ray_id
    logic       take;
    logic       entry_clk;
    logic [7:0] ray_id_q;

    assign take = take_ray && choice_index == TABLE_BITS'(i);

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take || (do_export_live && donate_index == TABLE_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ray_id_q <= take ? ray_data[RAY_ID_LSB +: 8] : stage_ray_id;
    end

    assign table_ray_id[i] = ray_id_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terminated <= '0;
    end else begin
      if (take_ray) terminated[ray_data[RAY_ID_LSB +: 8]] <= 1'b0;
      if (set_valid) terminated[set_ray_id] <= 1'b1;
    end
  end

endmodule
