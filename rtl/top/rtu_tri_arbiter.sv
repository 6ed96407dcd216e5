// Triangle arbitration and hit checking
//
// Candidates wait in two-entry queues per tile, checked against the slot
// table on arrival. Each row of tiles picks one candidate a cycle round
// robin into a small staging buffer, and the two rows' staged candidates
// then go to whichever triangle ports are open, so every tile can use both
// ports.
// Every port grant reserves an entry in that port's return FIFO. A hit
// result pops its entry in the check stage, a miss goes back to its tile,
// and an opaque hit goes on to the kill stage through a small queue, one
// per cycle and tri0 first.
module rtu_tri_arbiter
  import rtu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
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

  output logic [TRI_PORTS-1:0]                  port_cand_valid,
  input  logic [TRI_PORTS-1:0]                  port_cand_ready,
  output logic [TRI_PORTS-1:0][47:0]            port_cand_data,
  input  logic [TRI_PORTS-1:0]                  port_hit_valid,
  output logic [TRI_PORTS-1:0]                  port_hit_ready,
  input  logic [TRI_PORTS-1:0][8:0]             port_hit_data,

  output logic [TILES-1:0][TRI_PORTS-1:0]       tret_valid,
  output logic [TRI_PORTS-1:0][SLOT_BITS-1:0]   tret_slot,
  output logic [TRI_PORTS-1:0][EPOCH_BITS-1:0]  tret_epoch,

  input  logic                                  stage_hit_valid,
  input  logic [7:0]                            stage_hit_ray_id,
  output logic                                  hit_valid,
  output logic [7:0]                            hit_ray_id
);

  localparam int TILE_BITS = 4;
  localparam int ROWS = 2;
  localparam int ROW_TILES = TILES / ROWS;
  localparam int ROW_BITS = $clog2(ROW_TILES);
  localparam int FIFO_BITS = $clog2(TRI_RETURN_ENTRIES);
  localparam int KILL_BITS = $clog2(KILL_QUEUE_ENTRIES);
  localparam int KILL_SLOTS = 2 * KILL_QUEUE_ENTRIES;
  localparam int KILL_INDEX_BITS = $clog2(KILL_SLOTS);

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
  // candidate queues

  wire  [TILES-1:0]                  head_valid;
  wire  [TILES-1:0]                  head_discard;
  wire  [TILES-1:0]                  head_killed;
  wire  [TILES-1:0][SLOT_BITS-1:0]   head_slot;
  wire  [TILES-1:0][EPOCH_BITS-1:0]  head_epoch;
  wire  [TILES-1:0][47:0]            head_data;
  logic [TILES-1:0]                  head_eligible;
  logic [TILES-1:0]                  queue_pop;

  // Each queue is two entries with read and write pointers, so a pop only
  // moves the read pointer and the row pick stays off the data enables.
  // Queued candidates of killed slots are cancelled in place. A tile sends
  // only against a credit, so a write never meets a full queue.
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [1:0]                 count;
    logic                       read_index;
    logic                       write_index;
    logic                       arrival_cancelled;
    logic [1:0]                 cancelled;
    logic [1:0][SLOT_BITS-1:0]  entry_slot;
    logic [1:0][EPOCH_BITS-1:0] entry_epoch;
    logic [1:0][47:0]           entry_data;

    assign arrival_cancelled = !slot_current(slot_live, slot_epoch, t, cand_slot[t], cand_epoch[t]);

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                  write;
      logic                  entry_clk;
      logic [SLOT_BITS-1:0]  slot_q;
      logic [EPOCH_BITS-1:0] epoch_q;
      logic [47:0]           data_q;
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
        data_q <= cand_data[t];
      end

      always_ff @(posedge clk) begin
        if (write) cancelled_q <= arrival_cancelled;
        else if (slot_killed(killed_slots, t, slot_q)) cancelled_q <= 1'b1;
      end

      assign entry_slot[e] = slot_q;
      assign entry_epoch[e] = epoch_q;
      assign entry_data[e] = data_q;
      assign cancelled[e] = cancelled_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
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
    // A kill in this cycle does not stop a row pick. The staged copy is
    // marked cancelled instead.
    assign head_discard[t] = count != 2'd0 && cancelled[read_index];
    assign head_killed[t] = slot_killed(killed_slots, t, entry_slot[read_index]);
    assign head_slot[t] = entry_slot[read_index];
    assign head_epoch[t] = entry_epoch[read_index];
    assign head_data[t] = entry_data[read_index];
  end

  assign head_eligible = head_valid & ~head_discard;

  // ---------------------------------------------------------------------
  // row picks into the staging buffers

  wire  [TRI_PORTS-1:0][FIFO_BITS:0]    fifo_count;
  logic [ROWS-1:0][ROW_BITS-1:0]        row_pointer;
  wire  [ROWS-1:0]                      row_found;
  wire  [ROWS-1:0][ROW_BITS-1:0]        row_pick;
  wire  [ROWS-1:0][ROW_TILES-1:0]       row_first;
  wire  [ROWS-1:0]                      row_load;
  logic [ROWS-1:0]                      row_granted;
  wire  [ROWS-1:0]                      staged_ready;
  wire  [ROWS-1:0]                      staged_killed;
  wire  [ROWS-1:0][TILE_BITS-1:0]       staged_tile;
  wire  [ROWS-1:0][SLOT_BITS-1:0]       staged_slot;
  wire  [ROWS-1:0][EPOCH_BITS-1:0]      staged_epoch;
  wire  [ROWS-1:0][47:0]                staged_data;

  // Each row has a two-entry buffer with its own read and write pointers.
  // The row picks whenever the buffer is not full, so the tile queues never
  // wait on the port handshake, which arrives late in the cycle.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [TILE_BITS-1:0]  pick_tile;
    logic [1:0]            count;
    logic                  read_index;
    logic                  write_index;
    logic                  occupied;
    logic                  head_cancelled;
    logic                  leave;
    logic [1:0]            cancelled;
    logic [1:0][TILE_BITS-1:0]  entry_tile;
    logic [1:0][SLOT_BITS-1:0]  entry_slot;
    logic [1:0][EPOCH_BITS-1:0] entry_epoch;
    logic [1:0][47:0]           entry_data;
    logic [ROW_TILES-1:0]  request;
    logic [ROW_TILES-1:0]  upper;
    logic [ROW_TILES-1:0]  candidates;
    logic [ROW_TILES-1:0]  below;
    logic [ROW_TILES-1:0]  first;
    logic [ROW_BITS-1:0]   pick;
    logic [SLOT_BITS-1:0]  pick_slot;
    logic [EPOCH_BITS-1:0] pick_epoch;
    logic [47:0]           pick_data;
    logic                  pick_killed;

    // Round robin as in rtu_round_robin, kept one-hot here so that the
    // picked head is selected by an AND-OR mux without a decode.
    assign request = head_eligible[r * ROW_TILES +: ROW_TILES];
    assign upper = request & ({ROW_TILES{1'b1}} << row_pointer[r]);
    assign candidates = |upper ? upper : request;

    always_comb begin
      below = candidates << 1;
      for (int level = 0; level < ROW_BITS; level++) below = below | (below << (1 << level));
    end

    assign first = candidates & ~below;
    assign row_found[r] = |request;
    assign row_first[r] = first;
    assign row_pick[r] = pick;

    always_comb begin
      pick = '0;
      pick_slot = '0;
      pick_epoch = '0;
      pick_data = '0;
      pick_killed = 1'b0;
      for (int k = 0; k < ROW_TILES; k++) begin
        pick = pick | (first[k] ? ROW_BITS'(k) : '0);
        pick_slot = pick_slot | (first[k] ? head_slot[r * ROW_TILES + k] : '0);
        pick_epoch = pick_epoch | (first[k] ? head_epoch[r * ROW_TILES + k] : '0);
        pick_data = pick_data | (first[k] ? head_data[r * ROW_TILES + k] : '0);
        pick_killed = pick_killed | (first[k] && head_killed[r * ROW_TILES + k]);
      end
    end

    assign pick_tile = TILE_BITS'(r * ROW_TILES) + TILE_BITS'(pick);
    assign row_load[r] = row_found[r] && count != 2'd2;

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic write;
      logic entry_clk;
      logic [TILE_BITS-1:0]  tile_q;
      logic [SLOT_BITS-1:0]  slot_q;
      logic [EPOCH_BITS-1:0] epoch_q;
      logic [47:0]           data_q;
      logic                  cancelled_q;

      assign write = row_load[r] && write_index == 1'(e);

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tile_q <= pick_tile;
        slot_q <= pick_slot;
        epoch_q <= pick_epoch;
        data_q <= pick_data;
      end

      // a kill in the pick cycle is caught from the queue head
      always_ff @(posedge clk) begin
        if (write) cancelled_q <= pick_killed;
        else if (slot_killed(killed_slots, int'(tile_q), slot_q)) cancelled_q <= 1'b1;
      end

      assign entry_tile[e] = tile_q;
      assign entry_slot[e] = slot_q;
      assign entry_epoch[e] = epoch_q;
      assign entry_data[e] = data_q;
      assign cancelled[e] = cancelled_q;
    end

    assign occupied = count != 2'd0;
    assign head_cancelled = cancelled[read_index];

    // A cancelled head is dropped at once. A kill in this cycle does not
    // stop a port grant, and the FIFO entry of such a grant is pushed
    // already cancelled.
    assign staged_ready[r] = occupied && !head_cancelled;
    assign leave = (occupied && head_cancelled) || row_granted[r];
    assign staged_tile[r] = entry_tile[read_index];
    assign staged_slot[r] = entry_slot[read_index];
    assign staged_epoch[r] = entry_epoch[read_index];
    assign staged_data[r] = entry_data[read_index];
    assign staged_killed[r] = slot_killed(killed_slots, int'(staged_tile[r]), staged_slot[r]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        read_index <= 1'b0;
        write_index <= 1'b0;
      end else begin
        count <= count + 2'(row_load[r]) - 2'(leave);
        if (leave) read_index <= !read_index;
        if (row_load[r]) write_index <= !write_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pointer <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_load[r]) row_pointer[r] <= row_pick[r] + 1'b1;
      end
    end
  end

  always_comb begin
    queue_pop = head_discard;
    for (int t = 0; t < TILES; t++) begin
      if (row_load[t / ROW_TILES] && row_first[t / ROW_TILES][t % ROW_TILES]) queue_pop[t] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // staged candidates onto the ports

  logic [TRI_PORTS-1:0]                 port_open;
  logic [TRI_PORTS-1:0]                 grant;
  logic [TRI_PORTS-1:0]                 grant_row;
  logic [TRI_PORTS-1:0][TILE_BITS-1:0]  grant_tile;
  logic                                 both_ready;
  logic                                 row_turn;

  // With two rows ready, tri0 takes row_turn and tri1 the other row, and
  // the turn passes whenever only one of them goes, so a stalled port
  // cannot starve either row. A single row takes tri0 if it is open and
  // tri1 otherwise. The row for each port comes from registers only, so
  // the port handshake just enables the grants.
  always_comb begin
    for (int j = 0; j < TRI_PORTS; j++) begin
      port_open[j] = (!port_cand_valid[j] || port_cand_ready[j]) && fifo_count[j] < (FIFO_BITS + 1)'(TRI_RETURN_ENTRIES);
    end
  end

  assign both_ready = staged_ready[0] && staged_ready[1];

  always_comb begin
    if (both_ready) begin
      grant_row[0] = row_turn;
      grant_row[1] = !row_turn;
    end else begin
      grant_row[0] = staged_ready[1];
      grant_row[1] = staged_ready[1];
    end
  end

  always_comb begin
    grant[0] = (staged_ready[0] || staged_ready[1]) && port_open[0];
    grant[1] = (both_ready || (staged_ready[0] || staged_ready[1]) && !port_open[0]) && port_open[1];
    row_granted = '0;
    for (int j = 0; j < TRI_PORTS; j++) begin
      if (grant[j]) row_granted[grant_row[j]] = 1'b1;
    end
  end

  always_comb begin
    for (int j = 0; j < TRI_PORTS; j++) begin
      grant_tile[j] = staged_tile[grant_row[j]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_credit <= '0;
      row_turn <= 1'b0;
      port_cand_valid <= '0;
    end else begin
      cand_credit <= queue_pop;
      if (both_ready && grant[0] != grant[1]) row_turn <= !row_turn;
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
    logic [47:0]                                   request_data;
    logic                                          request_killed;
    logic [47:0]                                   data_q;
    wire  [TRI_RETURN_ENTRIES-1:0][7:0]            entry_ray_id;
    wire  [TRI_RETURN_ENTRIES-1:0][TILE_BITS-1:0]  entry_tile;
    wire  [TRI_RETURN_ENTRIES-1:0][SLOT_BITS-1:0]  entry_slot;
    wire  [TRI_RETURN_ENTRIES-1:0][EPOCH_BITS-1:0] entry_epoch;
    wire  [TRI_RETURN_ENTRIES-1:0]                 entry_cancelled;
    logic [FIFO_BITS-1:0]                          head;
    logic [FIFO_BITS-1:0]                          tail;
    logic [FIFO_BITS:0]                            count;
    logic                                          pop;
    logic [FIFO_BITS-1:0]                          read_index;
    logic                                          late_kill_valid;
    logic [7:0]                                    late_kill_ray_id;
    logic [7:0]                                    head_ray_id;
    logic [TILE_BITS-1:0]                          head_tile;
    logic [SLOT_BITS-1:0]                          head_slot_q;
    logic [EPOCH_BITS-1:0]                         head_epoch_q;
    logic                                          head_cancelled;
    logic                                          live;
    logic [8:0]                                    hit_q;
    logic [8:0]                                    check_q;

    assign request_slot = staged_slot[grant_row[j]];
    assign request_epoch = staged_epoch[grant_row[j]];
    assign request_data = staged_data[grant_row[j]];
    assign request_killed = staged_killed[grant_row[j]];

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

    assign port_cand_data[j] = data_q;

    // The entry is reserved at the grant and written one cycle later from
    // the port register, which keeps the grant off the FIFO's fan-out. A
    // hit result cannot return for it before then.
    always_ff @(posedge clk) begin
      if (!rst_n) push_q <= 1'b0;
      else push_q <= grant[j];
    end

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
        ray_id_q <= data_q[47:40];
        tile_q <= push_tile;
        slot_q <= push_slot;
        epoch_q <= push_epoch;
      end

      always_ff @(posedge clk) begin
        if (push) cancelled_q <= push_killed || (kill_valid && data_q[47:40] == kill_ray_id);
        else if (kill_valid && ray_id_q == kill_ray_id) cancelled_q <= 1'b1;
      end

      assign entry_ray_id[e] = ray_id_q;
      assign entry_tile[e] = tile_q;
      assign entry_slot[e] = slot_q;
      assign entry_epoch[e] = epoch_q;
      assign entry_cancelled[e] = cancelled_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        if (grant[j]) tail <= tail + 1'b1;
        if (pop) head <= head + 1'b1;
        count <= count + (FIFO_BITS + 1)'(grant[j]) - (FIFO_BITS + 1)'(pop);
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
    assign read_index = head + 1'b1;

    always_ff @(posedge clk) begin
      head_ray_id <= pop ? entry_ray_id[read_index] : entry_ray_id[head];
      head_tile <= pop ? entry_tile[read_index] : entry_tile[head];
      head_slot_q <= pop ? entry_slot[read_index] : entry_slot[head];
      head_epoch_q <= pop ? entry_epoch[read_index] : entry_epoch[head];
      head_cancelled <= pop ? entry_cancelled[read_index] : entry_cancelled[head];
      late_kill_valid <= kill_valid;
      late_kill_ray_id <= kill_ray_id;
    end

    // a hit of the ray that the kill stage holds in this cycle is stale
    assign pop = check_valid[j] && count != '0;
    assign live = pop
                  && !head_cancelled
                  && !(kill_valid && head_ray_id == kill_ray_id)
                  && !(late_kill_valid && head_ray_id == late_kill_ray_id)
                  && slot_current(slot_live, slot_epoch, int'(head_tile), head_slot_q, head_epoch_q)
                  && !(stage_hit_valid && stage_hit_ray_id == check_q[8:1]);

    assign check_data[j] = check_q;
    assign check_miss[j] = live && !check_q[0];
    assign check_opaque[j] = live && check_q[0];
    assign check_tile[j] = head_tile;
    assign check_slot[j] = head_slot_q;
    assign check_epoch[j] = head_epoch_q;
  end

  // misses back to the tiles
  logic [TILES-1:0][TRI_PORTS-1:0] tret_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tret_next[t] = {check_miss[1] && check_tile[1] == TILE_BITS'(t), check_miss[0] && check_tile[0] == TILE_BITS'(t)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) tret_valid <= '0;
    else tret_valid <= tret_next;
  end

  always_ff @(posedge clk) begin
    if (check_valid[0]) begin
      tret_slot[0] <= check_slot[0];
      tret_epoch[0] <= check_epoch[0];
    end
    if (check_valid[1]) begin
      tret_slot[1] <= check_slot[1];
      tret_epoch[1] <= check_epoch[1];
    end
  end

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
