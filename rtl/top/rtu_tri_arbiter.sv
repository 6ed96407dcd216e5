// Triangle arbitration and hit checking
//
// Candidates wait in two-entry queues beside their tiles. Each group of four
// tiles picks one candidate a cycle into a group register in the spine, and
// the candidate travels to the west column through pipeline registers into
// a queue per group, where it is checked against the slot table again. The
// west column gives the heads of the first two ready groups, in round-robin
// order, to the open triangle ports, and every port grant reserves an entry
// in that port's return FIFO. A hit result pops its entry in the check
// stage, a miss goes back to its tile through the spine pipeline, and an
// opaque hit goes on to the kill stage through a small queue, one per cycle
// and tri0 first.
module rtu_tri_arbiter
  import rtu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [GROUPS-1:0]                     group_rst_n,
  input  logic                                  scan_en,

  input  logic [TILES-1:0]                      cand_valid,
  input  logic [TILES-1:0][SLOT_BITS-1:0]       cand_slot,
  input  logic [TILES-1:0][EPOCH_BITS-1:0]      cand_epoch,
  input  logic [TILES-1:0][47:0]                cand_data,
  output logic [TILES-1:0]                      cand_credit,

  input  logic [TOTAL_SLOTS-1:0]                slot_live,
  input  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] slot_epoch,
  input  logic [TOTAL_SLOTS-1:0]                killed_slots,
  input  logic                                  kill_valid,
  input  logic [7:0]                            kill_ray_id,
  input  logic                                  complete_valid,
  input  logic [TABLE_BITS-1:0]                 complete_index,
  input  logic [TOTAL_SLOTS-1:0]                view_live,
  input  logic [TOTAL_SLOTS-1:0][EPOCH_BITS-1:0] view_epoch,
  input  logic [TOTAL_SLOTS-1:0]                view_killed,

  output logic [TRI_PORTS-1:0]                  port_cand_valid,
  input  logic [TRI_PORTS-1:0]                  port_cand_ready,
  output logic [TRI_PORTS-1:0][47:0]            port_cand_data,
  input  logic [TRI_PORTS-1:0]                  port_hit_valid,
  output logic [TRI_PORTS-1:0]                  port_hit_ready,
  input  logic [TRI_PORTS-1:0][8:0]             port_hit_data,

  output logic [TILES-1:0][TRI_PORTS-1:0]       tret_valid,
  output logic [GROUPS-1:0][TRI_PORTS-1:0][SLOT_BITS-1:0]  tret_slot,
  output logic [GROUPS-1:0][TRI_PORTS-1:0][EPOCH_BITS-1:0] tret_epoch,

  input  logic                                  stage_hit_valid,
  input  logic [7:0]                            stage_hit_ray_id,
  output logic                                  hit_valid,
  output logic [7:0]                            hit_ray_id
);

  localparam int TILE_BITS = 4;
  localparam int MEMBERS = TILES_PER_GROUP;
  localparam int MEMBER_BITS = $clog2(MEMBERS);
  localparam int CAND_BITS = 45;
  localparam int GROUP_INDEX_BITS = $clog2(TRI_GROUP_ENTRIES);
  localparam int GROUP_CREDIT_BITS = $clog2(TRI_GROUP_ENTRIES + 1);
  localparam int FIFO_BITS = $clog2(TRI_RETURN_ENTRIES);
  localparam int KILL_BITS = $clog2(KILL_QUEUE_ENTRIES);
  localparam int KILL_SLOTS = 2 * KILL_QUEUE_ENTRIES;
  localparam int KILL_INDEX_BITS = $clog2(KILL_SLOTS);

  function automatic int group_tile(input int group, input int member);
    group_tile = 2 * group + (member % 2) + 8 * (member / 2);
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

  // ---------------------------------------------------------------------
  // tile queues

  wire  [TILES-1:0]                  head_valid;
  wire  [TILES-1:0]                  head_discard;
  wire  [TILES-1:0][SLOT_BITS-1:0]   head_slot;
  wire  [TILES-1:0][EPOCH_BITS-1:0]  head_epoch;
  wire  [TILES-1:0][CAND_BITS-1:0]   head_data;
  logic [TILES-1:0]                  head_eligible;
  logic [TILES-1:0]                  queue_pop;

  // Each queue is two entries with read and write pointers, so a pop only
  // moves the read pointer and the group pick stays off the data enables.
  // The queues check against the late view of the slot table.
  // A tile sends only against a credit, so a write never meets a full queue.
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [1:0]                 count;
    logic                       read_index;
    logic                       write_index;
    logic                       arrival_cancelled;
    logic [1:0]                 cancelled;
    logic [1:0][SLOT_BITS-1:0]  entry_slot;
    logic [1:0][EPOCH_BITS-1:0] entry_epoch;
    logic [1:0][CAND_BITS-1:0]  entry_data;

    assign arrival_cancelled = !slot_current(view_live, view_epoch, t, cand_slot[t], cand_epoch[t]);

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                  write;
      logic                  entry_clk;
      logic [SLOT_BITS-1:0]  slot_q;
      logic [EPOCH_BITS-1:0] epoch_q;
      logic [CAND_BITS-1:0]  data_q;
      logic                  cancelled_q;

      assign write = cand_valid[t] && write_index == 1'(e);

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_q <= cand_slot[t];
        epoch_q <= cand_epoch[t];
        data_q <= cand_data[t][47:48-CAND_BITS];
      end

      always_ff @(posedge clk) begin
        if (write) cancelled_q <= arrival_cancelled;
        else if (slot_killed(view_killed, t, slot_q)) cancelled_q <= 1'b1;
      end

      assign entry_slot[e] = slot_q;
      assign entry_epoch[e] = epoch_q;
      assign entry_data[e] = data_q;
      assign cancelled[e] = cancelled_q;
    end

    always_ff @(posedge clk) begin
      if (!group_rst_n[(t % 8) / 2]) begin
        count <= '0;
        read_index <= 1'b0;
        write_index <= 1'b0;
      end else begin
        count <= count + 2'(cand_valid[t]) - 2'(queue_pop[t]);
        if (queue_pop[t]) read_index <= !read_index;
        if (cand_valid[t]) write_index <= !write_index;
      end
    end

    assign head_valid[t] = count != 2'd0;
    assign head_discard[t] = count != 2'd0 && cancelled[read_index];
    assign head_slot[t] = entry_slot[read_index];
    assign head_epoch[t] = entry_epoch[read_index];
    assign head_data[t] = entry_data[read_index];
  end

  assign head_eligible = head_valid & ~head_discard;

  // ---------------------------------------------------------------------
  // group picks and the spine pipeline to the west column

  logic [GROUPS-1:0]                                    group_load;
  logic [GROUPS-1:0][MEMBERS-1:0]                       group_first;
  logic [GROUPS-1:0]                                    credit_return;
  logic [SPINE_STAGES-1:0][GROUPS-1:0]                  flight_valid;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][TILE_BITS-1:0]   flight_tile;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][SLOT_BITS-1:0]   flight_slot;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][EPOCH_BITS-1:0]  flight_epoch;
  logic [SPINE_STAGES-1:0][GROUPS-1:0][CAND_BITS-1:0]   flight_data;
  logic [GROUPS-1:0]                                    arrival_valid;
  logic [GROUPS-1:0][TILE_BITS-1:0]                     arrival_tile;
  logic [GROUPS-1:0][SLOT_BITS-1:0]                     arrival_slot;
  logic [GROUPS-1:0][EPOCH_BITS-1:0]                    arrival_epoch;
  logic [GROUPS-1:0][CAND_BITS-1:0]                     arrival_data;
  logic [GROUPS-1:0]                                    credit_west;
  logic [SPINE_STAGES-1:1][GROUPS-1:0]                  credit_flight;

  // Each group picks one head a cycle, round robin, into its group
  // register, but only against a credit for its queue in the west column.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [MEMBER_BITS-1:0]      pointer;
    logic [GROUP_CREDIT_BITS-1:0] credits;
    logic [MEMBERS-1:0]          request;
    logic [MEMBERS-1:0]          upper;
    logic [MEMBERS-1:0]          candidates;
    logic [MEMBERS-1:0]          below;
    logic [MEMBERS-1:0]          first;
    logic [MEMBER_BITS-1:0]      pick;
    logic [TILE_BITS-1:0]        pick_tile;
    logic [SLOT_BITS-1:0]        pick_slot;
    logic [EPOCH_BITS-1:0]       pick_epoch;
    logic [CAND_BITS-1:0]        pick_data;
    logic                        credit_in;

    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      assign request[m] = head_eligible[group_tile(g, m)];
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
      pick_slot = '0;
      pick_epoch = '0;
      pick_data = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        pick = pick | (first[m] ? MEMBER_BITS'(m) : '0);
        pick_tile = pick_tile | (first[m] ? TILE_BITS'(group_tile(g, m)) : '0);
        pick_slot = pick_slot | (first[m] ? head_slot[group_tile(g, m)] : '0);
        pick_epoch = pick_epoch | (first[m] ? head_epoch[group_tile(g, m)] : '0);
        pick_data = pick_data | (first[m] ? head_data[group_tile(g, m)] : '0);
      end
    end

    assign credit_in = credit_flight[SPINE_STAGES-1][g];
    assign group_load[g] = |request && credits != '0;

    always_ff @(posedge clk) begin
      if (!group_rst_n[g]) begin
        pointer <= '0;
        credits <= GROUP_CREDIT_BITS'(TRI_GROUP_ENTRIES);
        flight_valid[0][g] <= 1'b0;
      end else begin
        if (group_load[g]) pointer <= pick + 1'b1;
        credits <= credits - GROUP_CREDIT_BITS'(group_load[g]) + GROUP_CREDIT_BITS'(credit_in);
        flight_valid[0][g] <= group_load[g];
      end
    end

    always_ff @(posedge clk) begin
      if (group_load[g]) begin
        flight_tile[0][g] <= pick_tile;
        flight_slot[0][g] <= pick_slot;
        flight_epoch[0][g] <= pick_epoch;
        flight_data[0][g] <= pick_data;
      end
    end
  end

  always_comb begin
    queue_pop = head_discard;
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (group_load[g] && group_first[g][m]) queue_pop[group_tile(g, m)] = 1'b1;
      end
    end
  end

  // Only wire lies between these stages, so a candidate in flight is never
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

  // The group register holds its last candidate, so these stages settle
  // without an enable.
  always_ff @(posedge clk) begin
    for (int k = 1; k < SPINE_STAGES; k++) begin
      flight_tile[k] <= flight_tile[k - 1];
      flight_slot[k] <= flight_slot[k - 1];
      flight_epoch[k] <= flight_epoch[k - 1];
      flight_data[k] <= flight_data[k - 1];
    end
    arrival_tile <= flight_tile[SPINE_STAGES-1];
    arrival_slot <= flight_slot[SPINE_STAGES-1];
    arrival_epoch <= flight_epoch[SPINE_STAGES-1];
    arrival_data <= flight_data[SPINE_STAGES-1];
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!group_rst_n[(t % 8) / 2]) cand_credit[t] <= 1'b0;
      else cand_credit[t] <= queue_pop[t];
    end
  end

  // ---------------------------------------------------------------------
  // group queues in the west column

  wire  [TRI_PORTS-1:0][FIFO_BITS:0]     fifo_count;
  wire  [GROUPS-1:0]                     staged_ready;
  wire  [GROUPS-1:0][TILE_BITS-1:0]      staged_tile;
  wire  [GROUPS-1:0][SLOT_BITS-1:0]      staged_slot;
  wire  [GROUPS-1:0][EPOCH_BITS-1:0]     staged_epoch;
  wire  [GROUPS-1:0][CAND_BITS-1:0]      staged_data;
  wire  [GROUPS-1:0]                     staged_killed;
  logic [GROUPS-1:0]                     group_granted;

  // Arrivals are checked against the slot table and queued entries are
  // cancelled by slot. A cancelled head is dropped at once and returns its
  // credit like a granted one.
  for (genvar g = 0; g < GROUPS; g++) begin : g_west
    logic [TRI_GROUP_ENTRIES-1:0]                    read_select;
    logic [GROUP_INDEX_BITS-1:0]                     write_index;
    logic [GROUP_INDEX_BITS:0]                       count;
    logic [GROUP_INDEX_BITS:0]                       count_after_arrival;
    logic [GROUP_INDEX_BITS:0]                       count_after_leave;
    logic                                            occupied;
    logic                                            head_cancelled;
    logic [TILE_BITS-1:0]                            front_tile;
    logic [SLOT_BITS-1:0]                            front_slot;
    logic [EPOCH_BITS-1:0]                           front_epoch;
    logic [CAND_BITS-1:0]                            front_data;
    logic                                            leave;
    logic                                            arrive;
    logic                                            arrival_cancelled;
    logic [TRI_GROUP_ENTRIES-1:0]                    cancelled;
    logic [TRI_GROUP_ENTRIES-1:0][TILE_BITS-1:0]     entry_tile;
    logic [TRI_GROUP_ENTRIES-1:0][SLOT_BITS-1:0]     entry_slot;
    logic [TRI_GROUP_ENTRIES-1:0][EPOCH_BITS-1:0]    entry_epoch;
    logic [TRI_GROUP_ENTRIES-1:0][CAND_BITS-1:0]     entry_data;

    assign arrive = arrival_valid[g];
    assign arrival_cancelled = !slot_current(slot_live, slot_epoch, int'(arrival_tile[g]), arrival_slot[g], arrival_epoch[g]);

    for (genvar e = 0; e < TRI_GROUP_ENTRIES; e++) begin : g_entry
      logic                  write;
      logic                  entry_clk;
      logic [TILE_BITS-1:0]  tile_q;
      logic [SLOT_BITS-1:0]  slot_q;
      logic [EPOCH_BITS-1:0] epoch_q;
      logic [CAND_BITS-1:0]  data_q;
      logic                  cancelled_q;

      assign write = arrive && write_index == GROUP_INDEX_BITS'(e);

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tile_q <= arrival_tile[g];
        slot_q <= arrival_slot[g];
        epoch_q <= arrival_epoch[g];
        data_q <= arrival_data[g];
      end

      always_ff @(posedge clk) begin
        if (write) cancelled_q <= arrival_cancelled;
        else if (slot_killed(killed_slots, int'(tile_q), slot_q)) cancelled_q <= 1'b1;
      end

      assign entry_tile[e] = tile_q;
      assign entry_slot[e] = slot_q;
      assign entry_epoch[e] = epoch_q;
      assign entry_data[e] = data_q;
      assign cancelled[e] = cancelled_q;
    end

    // both outcomes from registers, so the late grant only selects
    assign count_after_arrival = count + (GROUP_INDEX_BITS + 1)'(arrive);
    assign count_after_leave = count_after_arrival - 1'b1;

    assign occupied = count != '0;
    // The read pointer is one-hot, so the head is an AND-OR of the entries
    // and each pointer bit drives one entry only.
    always_comb begin
      head_cancelled = 1'b0;
      front_tile = '0;
      front_slot = '0;
      front_epoch = '0;
      front_data = '0;
      for (int e = 0; e < TRI_GROUP_ENTRIES; e++) begin
        head_cancelled = head_cancelled | (read_select[e] && cancelled[e]);
        front_tile = front_tile | (read_select[e] ? entry_tile[e] : '0);
        front_slot = front_slot | (read_select[e] ? entry_slot[e] : '0);
        front_epoch = front_epoch | (read_select[e] ? entry_epoch[e] : '0);
        front_data = front_data | (read_select[e] ? entry_data[e] : '0);
      end
    end


    // A kill in this cycle does not stop a port grant. The return FIFO
    // entry of such a grant is pushed already cancelled.
    assign staged_ready[g] = occupied && !head_cancelled;
    assign leave = (occupied && head_cancelled) || group_granted[g];
    assign credit_return[g] = leave;
    assign staged_tile[g] = front_tile;
    assign staged_slot[g] = front_slot;
    assign staged_epoch[g] = front_epoch;
    assign staged_data[g] = front_data;
    assign staged_killed[g] = slot_killed(killed_slots, int'(staged_tile[g]), staged_slot[g]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        read_select <= TRI_GROUP_ENTRIES'(1);
        write_index <= '0;
      end else begin
        count <= leave ? count_after_leave : count_after_arrival;
        if (leave) read_select <= {read_select[TRI_GROUP_ENTRIES-2:0], read_select[TRI_GROUP_ENTRIES-1]};
        if (arrive) write_index <= write_index + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // group queues onto the ports

  logic [TRI_PORTS-1:0]                 port_open;
  logic [TRI_PORTS-1:0]                 grant;
  logic [TRI_PORTS-1:0][1:0]            grant_group;
  logic [TRI_PORTS-1:0][TILE_BITS-1:0]  grant_tile;
  logic [1:0]                           group_pointer;
  logic [1:0]                           first_group;
  logic [1:0]                           second_group;
  logic                                 first_found;
  logic                                 second_found;
  logic [GROUPS-1:0]                    first_select;
  logic [GROUPS-1:0]                    second_select;

  // The first and second ready groups from the round-robin pointer come
  // from registers only. The port handshake, which arrives late in the
  // cycle, then just chooses which port takes the first one.
  always_comb begin
    for (int j = 0; j < TRI_PORTS; j++) begin
      port_open[j] = (!port_cand_valid[j] || port_cand_ready[j]) && fifo_count[j] < (FIFO_BITS + 1)'(TRI_RETURN_ENTRIES);
    end
  end

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_group = '0;
    second_group = '0;
    for (int k = 0; k < GROUPS; k++) begin
      if (staged_ready[2'(group_pointer + 2'(k))]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_group = 2'(group_pointer + 2'(k));
        end else if (!second_found) begin
          second_found = 1'b1;
          second_group = 2'(group_pointer + 2'(k));
        end
      end
    end
  end

  always_comb begin
    grant[0] = first_found && port_open[0];
    grant[1] = (port_open[0] ? second_found : first_found) && port_open[1];
    grant_group[0] = first_group;
    grant_group[1] = port_open[0] ? second_group : first_group;
  end

  // The groups that leave are decoded from registers first, so the port
  // handshake only passes an AND-OR on its way to the queue counts.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first_select[g] = first_found && first_group == 2'(g);
      second_select[g] = second_found && second_group == 2'(g);
      group_granted[g] = (port_open[0] && first_select[g])
                         || (port_open[1] && (port_open[0] ? second_select[g] : first_select[g]));
    end
  end

  always_comb begin
    for (int j = 0; j < TRI_PORTS; j++) begin
      grant_tile[j] = staged_tile[grant_group[j]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pointer <= '0;
      port_cand_valid <= '0;
    end else begin
      if (grant[0] && grant[1]) group_pointer <= second_group + 1'b1;
      else if (grant[0] || grant[1]) group_pointer <= first_group + 1'b1;
      for (int j = 0; j < TRI_PORTS; j++) begin
        if (grant[j]) begin
          port_cand_valid[j] <= 1'b1;
        end else if (port_cand_ready[j]) begin
          port_cand_valid[j] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // port registers, return FIFOs and hit checks

  logic [TRI_PORTS-1:0]                 hit_port_valid;
  logic [TRI_PORTS-1:0]                 check_valid;
  wire  [TRI_PORTS-1:0][8:0]            check_data;
  wire  [TRI_PORTS-1:0]                 check_miss;
  wire  [TRI_PORTS-1:0]                 check_opaque;
  wire  [TRI_PORTS-1:0][TILE_BITS-1:0]  check_tile;
  wire  [TRI_PORTS-1:0][SLOT_BITS-1:0]  check_slot;
  wire  [TRI_PORTS-1:0][EPOCH_BITS-1:0] check_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_port_valid <= '0;
      check_valid <= '0;
    end else begin
      hit_port_valid <= port_hit_valid & port_hit_ready;
      check_valid <= hit_port_valid;
    end
  end

  for (genvar j = 0; j < TRI_PORTS; j++) begin : g_port
    logic                                          port_clk;
    logic                                          push_q;
    logic [FIFO_BITS-1:0]                          push_index;
    logic [TILE_BITS-1:0]                          push_tile;
    logic [SLOT_BITS-1:0]                          push_slot;
    logic [EPOCH_BITS-1:0]                         push_epoch;
    logic                                          push_killed;
    logic [SLOT_BITS-1:0]                          request_slot;
    logic [EPOCH_BITS-1:0]                         request_epoch;
    logic [CAND_BITS-1:0]                          request_data;
    logic                                          request_killed;
    logic [CAND_BITS-1:0]                          data_q;
    wire  [TRI_RETURN_ENTRIES-1:0][7:0]            entry_ray_id;
    wire  [TRI_RETURN_ENTRIES-1:0][TILE_BITS-1:0]  entry_tile;
    wire  [TRI_RETURN_ENTRIES-1:0][SLOT_BITS-1:0]  entry_slot;
    wire  [TRI_RETURN_ENTRIES-1:0][EPOCH_BITS-1:0] entry_epoch;
    wire  [TRI_RETURN_ENTRIES-1:0]                 entry_cancelled;
    logic [TRI_RETURN_ENTRIES-1:0]                 head_select;
    wire  [TRI_RETURN_ENTRIES-1:0]                 after_select;
    logic [FIFO_BITS-1:0]                          tail;
    logic [FIFO_BITS:0]                            count;
    logic                                          pop;
    logic [7:0]                                    at_head_ray_id;
    logic [TILE_BITS-1:0]                          at_head_tile;
    logic [SLOT_BITS-1:0]                          at_head_slot;
    logic [EPOCH_BITS-1:0]                         at_head_epoch;
    logic                                          at_head_cancelled;
    logic [7:0]                                    after_head_ray_id;
    logic [TILE_BITS-1:0]                          after_head_tile;
    logic [SLOT_BITS-1:0]                          after_head_slot;
    logic [EPOCH_BITS-1:0]                         after_head_epoch;
    logic                                          after_head_cancelled;
    logic                                          late_kill_valid;
    logic [7:0]                                    late_kill_ray_id;
    logic [7:0]                                    head_ray_id;
    logic [TILE_BITS-1:0]                          head_tile;
    logic [SLOT_BITS-1:0]                          head_slot_q;
    logic [EPOCH_BITS-1:0]                         head_epoch_q;
    logic                                          head_cancelled;
    logic                                          late_complete_valid;
    logic [TABLE_BITS-1:0]                         late_complete_index;
    logic                                          live;
    logic [8:0]                                    hit_q;
    logic [8:0]                                    check_q;

    assign request_slot = staged_slot[grant_group[j]];
    assign request_epoch = staged_epoch[grant_group[j]];
    assign request_data = staged_data[grant_group[j]];
    assign request_killed = staged_killed[grant_group[j]];

    // held unchanged until accepted
    rtu_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (grant[j]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      data_q <= request_data;
      push_index <= tail;
      push_tile <= grant_tile[j];
      push_slot <= request_slot;
      push_epoch <= request_epoch;
      push_killed <= request_killed;
    end

    // triangle addresses are 8-byte aligned
    assign port_cand_data[j] = {data_q, 3'b000};

    // The entry is reserved at the grant and written one cycle later from
    // the port register, which keeps the grant off the FIFO's fan-out. A
    // hit result cannot return for it before then.
    always_ff @(posedge clk) begin
      if (!rst_n) push_q <= 1'b0;
      else push_q <= grant[j];
    end

    // An entry is checked against the slot table when it is written, and is
    // cancelled in place when its ray is killed or its slot completes, so
    // the check stage reads only the entry. A slot that leaves the table
    // cannot hold the same epoch again while the entry waits.
    logic push_stale;

    assign push_stale = !slot_current(slot_live, slot_epoch, int'(push_tile), push_slot, push_epoch);

    // entries of a killed ray are cancelled in place
    for (genvar e = 0; e < TRI_RETURN_ENTRIES; e++) begin : g_entry
      logic                  push;
      logic                  entry_clk;
      logic [7:0]            ray_id_q;
      logic [TILE_BITS-1:0]  tile_q;
      logic [SLOT_BITS-1:0]  slot_q;
      logic [EPOCH_BITS-1:0] epoch_q;
      logic                  cancelled_q;

      assign push = push_q && push_index == FIFO_BITS'(e);

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        ray_id_q <= data_q[CAND_BITS-1 -: 8];
        tile_q <= push_tile;
        slot_q <= push_slot;
        epoch_q <= push_epoch;
      end

      always_ff @(posedge clk) begin
        if (push) cancelled_q <= push_killed || push_stale || (kill_valid && data_q[CAND_BITS-1 -: 8] == kill_ray_id);
        else if (kill_valid && ray_id_q == kill_ray_id) cancelled_q <= 1'b1;
        else if (complete_valid && complete_index == TABLE_BITS'(int'(tile_q) * RAY_SLOTS + int'(slot_q))) cancelled_q <= 1'b1;
      end

      assign entry_ray_id[e] = ray_id_q;
      assign entry_tile[e] = tile_q;
      assign entry_slot[e] = slot_q;
      assign entry_epoch[e] = epoch_q;
      assign entry_cancelled[e] = cancelled_q;
    end

    // one-hot head, so that the two reads below are AND-OR trees
    assign after_select = {head_select[TRI_RETURN_ENTRIES-2:0], head_select[TRI_RETURN_ENTRIES-1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_select <= TRI_RETURN_ENTRIES'(1);
        tail <= '0;
        count <= '0;
      end else begin
        if (grant[j]) tail <= tail + 1'b1;
        if (pop) head_select <= after_select;
        count <= count + (FIFO_BITS + 1)'(grant[j]) - (FIFO_BITS + 1)'(pop);
      end
    end

    always_comb begin
      at_head_ray_id = '0;
      at_head_tile = '0;
      at_head_slot = '0;
      at_head_epoch = '0;
      at_head_cancelled = 1'b0;
      after_head_ray_id = '0;
      after_head_tile = '0;
      after_head_slot = '0;
      after_head_epoch = '0;
      after_head_cancelled = 1'b0;
      for (int e = 0; e < TRI_RETURN_ENTRIES; e++) begin
        at_head_ray_id = at_head_ray_id | (head_select[e] ? entry_ray_id[e] : '0);
        at_head_tile = at_head_tile | (head_select[e] ? entry_tile[e] : '0);
        at_head_slot = at_head_slot | (head_select[e] ? entry_slot[e] : '0);
        at_head_epoch = at_head_epoch | (head_select[e] ? entry_epoch[e] : '0);
        at_head_cancelled = at_head_cancelled | (head_select[e] && entry_cancelled[e]);
        after_head_ray_id = after_head_ray_id | (after_select[e] ? entry_ray_id[e] : '0);
        after_head_tile = after_head_tile | (after_select[e] ? entry_tile[e] : '0);
        after_head_slot = after_head_slot | (after_select[e] ? entry_slot[e] : '0);
        after_head_epoch = after_head_epoch | (after_select[e] ? entry_epoch[e] : '0);
        after_head_cancelled = after_head_cancelled | (after_select[e] && entry_cancelled[e]);
      end
    end

    assign fifo_count[j] = count;

    // port register, then the check stage
    always_ff @(posedge clk) begin
      if (port_hit_valid[j] && port_hit_ready[j]) hit_q <= port_hit_data[j];
      check_q <= hit_q;
    end

    // The entry for the hit in the port register is read one cycle ahead:
    // the head, or the one behind it when the check stage pops in this
    // cycle. A kill in that cycle is checked one cycle later.
    always_ff @(posedge clk) begin
      head_ray_id <= pop ? after_head_ray_id : at_head_ray_id;
      head_tile <= pop ? after_head_tile : at_head_tile;
      head_slot_q <= pop ? after_head_slot : at_head_slot;
      head_epoch_q <= pop ? after_head_epoch : at_head_epoch;
      head_cancelled <= pop ? after_head_cancelled : at_head_cancelled;
      late_kill_valid <= kill_valid;
      late_kill_ray_id <= kill_ray_id;
      late_complete_valid <= complete_valid;
      late_complete_index <= complete_index;
    end

    // A hit of the ray that the kill stage holds in this cycle is stale. The
    // kills and completions of this cycle and the one before reach the
    // entry's own flag too late for the read ahead, so they are compared
    // here.
    assign pop = check_valid[j] && count != '0;
    assign live = pop
                  && !head_cancelled
                  && !(kill_valid && head_ray_id == kill_ray_id)
                  && !(late_kill_valid && head_ray_id == late_kill_ray_id)
                  && !(complete_valid && complete_index == TABLE_BITS'(int'(head_tile) * RAY_SLOTS + int'(head_slot_q)))
                  && !(late_complete_valid && late_complete_index == TABLE_BITS'(int'(head_tile) * RAY_SLOTS + int'(head_slot_q)))
                  && !(stage_hit_valid && stage_hit_ray_id == check_q[8:1]);

    assign check_data[j] = check_q;
    assign check_miss[j] = live && !check_q[0];
    assign check_opaque[j] = live && check_q[0];
    assign check_tile[j] = head_tile;
    assign check_slot[j] = head_slot_q;
    assign check_epoch[j] = head_epoch_q;
  end

  // misses back to the tiles, through the spine pipeline
  logic [TILES-1:0][TRI_PORTS-1:0]                                tret_next;
  logic [TILES-1:0][TRI_PORTS-1:0]                                tret_west;
  logic [SPINE_STAGES:1][TILES-1:0][TRI_PORTS-1:0]                tret_flight;
  // one copy a group, kept apart in synthesis
  (* keep *) logic [SPINE_STAGES:0][GROUPS-1:0][TRI_PORTS-1:0][SLOT_BITS-1:0]  tret_flight_slot;
  (* keep *) logic [SPINE_STAGES:0][GROUPS-1:0][TRI_PORTS-1:0][EPOCH_BITS-1:0] tret_flight_epoch;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tret_next[t] = {check_miss[1] && check_tile[1] == TILE_BITS'(t), check_miss[0] && check_tile[0] == TILE_BITS'(t)};
    end
  end

  // The first stage sits by the check stage in the west column, the later
  // ones take the reset of their tile's group.
  always_ff @(posedge clk) begin
    if (!rst_n) tret_west <= '0;
    else tret_west <= tret_next;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!group_rst_n[(t % 8) / 2]) begin
        for (int k = 1; k <= SPINE_STAGES; k++) tret_flight[k][t] <= '0;
      end else begin
        tret_flight[1][t] <= tret_west[t];
        for (int k = 2; k <= SPINE_STAGES; k++) tret_flight[k][t] <= tret_flight[k - 1][t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TRI_PORTS; j++) begin
      if (check_valid[j]) begin
        for (int g = 0; g < GROUPS; g++) begin
          tret_flight_slot[0][g][j] <= check_slot[j];
          tret_flight_epoch[0][g][j] <= check_epoch[j];
        end
      end
    end
    for (int k = 1; k <= SPINE_STAGES; k++) begin
      tret_flight_slot[k] <= tret_flight_slot[k - 1];
      tret_flight_epoch[k] <= tret_flight_epoch[k - 1];
    end
  end

  assign tret_valid = tret_flight[SPINE_STAGES];
  assign tret_slot = tret_flight_slot[SPINE_STAGES];
  assign tret_epoch = tret_flight_epoch[SPINE_STAGES];

  // ---------------------------------------------------------------------
  // kill queue

  logic [KILL_SLOTS-1:0][7:0]          kill_queue;
  logic [KILL_INDEX_BITS-1:0]          kill_head;
  logic [KILL_INDEX_BITS-1:0]          kill_tail;
  logic [KILL_BITS:0]                  kill_count;
  logic [KILL_BITS:0]                  kill_count_next;
  logic [1:0]                          kill_pushes;
  logic [7:0]                          push_first;
  logic [7:0]                          kill_queue_head;
  logic [KILL_BITS+1:0]                held_hits;
  logic [1:0]                          hits_accepted;
  logic                                hit_ready_next;

  assign kill_pushes = 2'(check_opaque[0]) + 2'(check_opaque[1]);
  assign push_first = check_opaque[0] ? check_data[0][8:1] : check_data[1][8:1];

  assign kill_queue_head = kill_queue[kill_head];

  // the stage takes a hit every cycle, so the queue drains one per cycle
  assign hit_valid = kill_count != '0 || kill_pushes != 2'd0;
  assign hit_ray_id = kill_count != '0 ? kill_queue_head : push_first;
  assign kill_count_next = kill_count + (KILL_BITS + 1)'(kill_pushes) - (KILL_BITS + 1)'(hit_valid);

  // The two entries behind the tail are written every cycle and only
  // counted when pushed. Storage is twice the queue limit, so they never
  // hold a queued hit.
  always_ff @(posedge clk) begin
    for (int e = 0; e < KILL_SLOTS; e++) begin
      if (kill_tail == KILL_INDEX_BITS'(e)) kill_queue[e] <= push_first;
      if (kill_tail + 1'b1 == KILL_INDEX_BITS'(e)) kill_queue[e] <= check_data[1][8:1];
    end
  end

  // Hit ports are held off while the queue could not take every hit that
  // may still arrive: the queue, two in the check stage, the port
  // registers, the hits accepted now and one more on each port. The sum
  // is taken from registers, so the port inputs only select the limit.
  assign held_hits = (KILL_BITS + 2)'(kill_count) + (KILL_BITS + 2)'(hit_port_valid[0]) + (KILL_BITS + 2)'(hit_port_valid[1]) + (KILL_BITS + 2)'(2 * TRI_PORTS);
  assign hits_accepted = 2'(port_hit_valid[0] && port_hit_ready[0]) + 2'(port_hit_valid[1] && port_hit_ready[1]);

  always_comb begin
    case (hits_accepted)
      2'd0:    hit_ready_next = int'(held_hits) <= KILL_QUEUE_ENTRIES;
      2'd1:    hit_ready_next = int'(held_hits) <= KILL_QUEUE_ENTRIES - 1;
      default: hit_ready_next = int'(held_hits) <= KILL_QUEUE_ENTRIES - 2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_head <= '0;
      kill_tail <= '0;
      kill_count <= '0;
      port_hit_ready <= '0;
    end else begin
      kill_tail <= kill_tail + KILL_INDEX_BITS'(kill_pushes);
      if (hit_valid) kill_head <= kill_head + 1'b1;
      kill_count <= kill_count_next;
      port_hit_ready <= {TRI_PORTS{hit_ready_next}};
    end
  end

endmodule
