// Leaf expansion: a queue of hit leaves that sends one triangle candidate per
// cycle while it holds a send credit, and the count of each slot's candidates
// still out at the triangle ports. Leaf children take their queue entry when
// they enter the box test, because the box test cannot stall.
module leaf_expander
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [RAY_SLOTS-1:0]   active,
  input  logic [1:0]             epoch [RAY_SLOTS],
  input  logic [RAY_SLOTS-1:0]   clear,

  input  logic                   reserve_take,
  input  logic                   reserve_late,
  input  logic                   reserve_return,
  output logic                   leaf_space,

  input  logic                   push,
  input  logic [2:0]             push_slot,
  input  logic [1:0]             push_epoch,
  input  logic [31:0]            push_tri_base,
  input  logic [1:0]             push_child,
  input  logic [2:0]             push_last,

  input  logic                   cand_credit,
  output logic                   cand_valid,
  output logic [2:0]             cand_slot,
  output logic [1:0]             cand_epoch,
  output logic [39:0]            cand_address,
  output logic                   ray_id_read,
  output logic [2:0]             ray_id_slot,

  input  logic [1:0]             tret_valid,
  input  logic [5:0]             tret_slot,
  input  logic [3:0]             tret_epoch,

  output logic [RAY_SLOTS-1:0]   quiet
);

  localparam int ENTRIES = LEAF_QUEUE_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // queue of {slot, epoch, triangle base, child, last triangle}
  logic [2:0]            entry_slot [ENTRIES];
  logic [1:0]            entry_epoch [ENTRIES];
  logic [31:0]           entry_tri_base [ENTRIES];
  logic [1:0]            entry_child [ENTRIES];
  logic [2:0]            entry_last [ENTRIES];
  logic [ENTRIES-1:0]    entry_valid;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [2:0]            triangle;
  logic [INDEX_BITS:0]   reserved;
  logic [INDEX_BITS:0]   used;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == INDEX_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [2:0]  slot_q;
    logic [1:0]  epoch_q;
    logic [31:0] tri_base_q;
    logic [1:0]  child_q;
    logic [2:0]  last_q;

    always_ff @(posedge entry_clk) begin
      slot_q <= push_slot;
      epoch_q <= push_epoch;
      tri_base_q <= push_tri_base;
      child_q <= push_child;
      last_q <= push_last;
    end

    assign entry_slot[e] = slot_q;
    assign entry_epoch[e] = epoch_q;
    assign entry_tri_base[e] = tri_base_q;
    assign entry_child[e] = child_q;
    assign entry_last[e] = last_q;
  end

  // An entry dies in the first cycle in which its slot is not live at its
  // epoch. A slot can be killed and installed again at the same epoch while
  // the entry waits behind the head, and the entry must not pass for the new
  // ray's work then.
  logic [ENTRIES-1:0] entry_dead;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst || (push && tail == INDEX_BITS'(e))) begin
        entry_dead[e] <= 1'b0;
      end else if (!active[slot_index(entry_slot[e])] || epoch[slot_index(entry_slot[e])] != entry_epoch[e]) begin
        entry_dead[e] <= 1'b1;
      end
    end
  end

  // head entry
  logic       head_valid;
  logic [2:0] head_slot;
  logic       head_fresh;
  logic       head_last;
  logic       slot_room;
  logic       send_allowed;
  logic       send;
  logic       head_done;

  logic [CAND_COUNT_BITS-1:0] outstanding [RAY_SLOTS];

  assign head_valid = entry_valid[head];
  assign head_slot = entry_slot[head];
  assign head_fresh = !entry_dead[head] && active[slot_index(head_slot)] && epoch[slot_index(head_slot)] == entry_epoch[head];
  assign head_last = triangle == entry_last[head];
  assign slot_room = outstanding[slot_index(head_slot)] != '1;
  assign send = head_valid && head_fresh && slot_room && send_allowed;
  assign head_done = head_valid && (!head_fresh || (send && head_last));

  tile_credit u_credit (
    .clk               (clk),
    .rst               (rst),
    .send              (cand_valid),
    .credit            (cand_credit),
    .send_next_allowed (send_allowed)
  );

  // A reservation made by a node that moves in with its second beat depends
  // on the response port, so it is registered on its own first and joins
  // the count a cycle later.
  logic late_reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_reserved <= 1'b0;
    end else begin
      late_reserved <= reserve_late;
    end
  end

  // queue pointers and reservations
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      triangle <= '0;
      reserved <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (push && tail == INDEX_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (head_done && head == INDEX_BITS'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (push) tail <= tail + 1'b1;
      if (head_done) head <= head + 1'b1;
      if (head_done) begin
        triangle <= '0;
      end else if (send) begin
        triangle <= triangle + 3'd1;
      end
      reserved <= reserved + (INDEX_BITS+1)'(reserve_take) + (INDEX_BITS+1)'(late_reserved) - (INDEX_BITS+1)'(reserve_return);
    end
  end

  always_comb begin
    used = reserved + (INDEX_BITS+1)'(late_reserved);
    for (int e = 0; e < ENTRIES; e++) begin
      used = used + (INDEX_BITS+1)'(entry_valid[e]);
    end
  end

  assign leaf_space = used < (INDEX_BITS+1)'(ENTRIES);

  // candidate register, ray ID comes from the register file port
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cand_slot <= head_slot;
      cand_epoch <= entry_epoch[head];
      cand_address <= {entry_tri_base[head], entry_child[head], triangle, 3'b000};
    end
  end

  assign ray_id_read = send;
  assign ray_id_slot = head_slot;

  // candidates out per slot
  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_count
    logic [1:0] returned;
    logic       queued;

    always_comb begin
      returned = '0;
      for (int j = 0; j < 2; j++) begin
        if (tret_valid[j] && active[s] && tret_slot[3*j +: 3] == 3'(s) && tret_epoch[2*j +: 2] == epoch[s]) returned = returned + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear[s]) begin
        outstanding[s] <= '0;
      end else begin
        outstanding[s] <= outstanding[s] + CAND_COUNT_BITS'(send && head_slot == 3'(s)) - CAND_COUNT_BITS'(returned);
      end
    end

    always_comb begin
      queued = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && !entry_dead[e] && entry_slot[e] == 3'(s) && entry_epoch[e] == epoch[s]) queued = 1'b1;
      end
    end

    assign quiet[s] = outstanding[s] == '0 && !queued;
  end

endmodule
