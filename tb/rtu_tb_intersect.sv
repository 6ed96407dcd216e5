// Intersection partition model for both triangle ports
module rtu_tb_intersect
  import rtu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tri0_cand_valid,
  output logic        tri0_cand_ready,
  input  logic [47:0] tri0_cand_data,
  output logic        tri0_hit_valid,
  input  logic        tri0_hit_ready,
  output logic [8:0]  tri0_hit_data,

  input  logic        tri1_cand_valid,
  output logic        tri1_cand_ready,
  input  logic [47:0] tri1_cand_data,
  output logic        tri1_hit_valid,
  input  logic        tri1_hit_ready,
  output logic [8:0]  tri1_hit_data
);

  typedef struct {
    int send;
    logic [7:0] id;
    logic [39:0] triangle;
    bit opaque;
    longint due;
  } candidate_t;

  bit trace = $test$plusargs("trace_triangles");

  candidate_t pending [2][$];
  bit offered [2];
  bit releasing [2];
  int offer_send [2];
  longint last_opaque_cycle [2];
  int last_opaque_send [2];
  logic [39:0] first_opaque [int];

  logic        cand_valid [2];
  logic        cand_ready [2];
  logic [47:0] cand_data [2];
  logic        hit_valid [2];
  logic        hit_ready [2];
  logic [8:0]  hit_data [2];

  assign cand_valid[0] = tri0_cand_valid;
  assign cand_valid[1] = tri1_cand_valid;
  assign cand_data[0] = tri0_cand_data;
  assign cand_data[1] = tri1_cand_data;
  assign hit_ready[0] = tri0_hit_ready;
  assign hit_ready[1] = tri1_hit_ready;
  assign tri0_cand_ready = cand_ready[0];
  assign tri1_cand_ready = cand_ready[1];
  assign tri0_hit_valid = hit_valid[0];
  assign tri1_hit_valid = hit_valid[1];
  assign tri0_hit_data = hit_data[0];
  assign tri1_hit_data = hit_data[1];

  function automatic bit head_due(int j);
    return pending[j].size() > 0 && pending[j][0].due <= cycle + 1;
  endfunction

  // candidate offer and acceptance
  task automatic take_candidate(int j);
    logic [7:0] id = cand_data[j][47:40];
    logic [39:0] triangle = cand_data[j][39:0];

    if (!cand_valid[j]) begin
      offered[j] = 0;
      return;
    end

    // A candidate belongs to the ray that held its ID when the offer began.
    if (!offered[j]) begin
      offered[j] = 1;
      offer_send[j] = -1;
      if (!id_used[id]) begin
        fail($sformatf("tri%0d_cand_data %012x names ray ID %0d, which was never sent", j, cand_data[j], id));
      end
      else begin
        int send = id_send[id];
        offer_send[j] = send;
        if (result_seen[send] && !result_occluded[send])
          fail($sformatf("tri%0d candidate %012x offered after ray ID %0d completed", j, cand_data[j], id));
        else if (result_seen[send] && cycle > result_cycle[send] + 2)
          fail($sformatf("tri%0d candidate %012x offered %0d cycles after the occluded result of ray ID %0d (ray %0d, first opaque hit taken in cycle %0d, result in cycle %0d)",
                         j, cand_data[j], cycle - result_cycle[send], id, send_ray[send], first_hit_cycle[send], result_cycle[send]));
      end
      if (offer_send[j] >= 0 && expected_candidates(send_ray[offer_send[j]]) == 0)
        fail($sformatf("tri%0d candidate %012x offered for ray ID %0d (ray %0d), whose traversal has no candidate",
                       j, cand_data[j], id, send_ray[offer_send[j]]));
      // A candidate carries its own ray's ID, so its triangle lies in a leaf of that ray's tree.
      if (offer_send[j] >= 0 && !triangle_in_tree(send_ray[offer_send[j]], triangle))
        fail($sformatf("tri%0d candidate %012x offered for ray ID %0d (ray %0d, root %08x), whose tree has no such triangle",
                       j, cand_data[j], id, send_ray[offer_send[j]], rays[send_ray[offer_send[j]]][295:264]));
      if (triangle[2:0] != 0)
        fail($sformatf("tri%0d candidate %012x has an unaligned triangle address", j, cand_data[j]));
    end

    if (cand_ready[j]) begin
      offered[j] = 0;
      if (offer_send[j] >= 0) begin
        candidate_t candidate;
        int latency = $urandom_range(tri_latency_max, tri_latency_min);
        int send = offer_send[j];
        candidate.send = send;
        candidate.id = id;
        candidate.triangle = triangle;
        candidate.opaque = triangle_opaque(send_ray[send], triangle);
        candidate.due = cycle + latency;
        if (pending[j].size() > 0 && pending[j][$].due > candidate.due)
          candidate.due = pending[j][$].due;
        pending[j].push_back(candidate);
        if (trace)
          $display("tri%0d cycle %0d: candidate %012x of send %0d, opaque %0d, due %0d", j, cycle, cand_data[j], send, candidate.opaque, candidate.due);
        cand_count[send]++;
        cand_open[send]++;
        if (listed_rays[send_ray[send]]) begin
          int slot = listed_slot(send_ray[send], triangle);
          if (slot < 0)
            fail($sformatf("tri%0d candidate %012x of ray %0d is not among the reference traversal's", j, cand_data[j], send_ray[send]));
          else if (cand_listed[send][slot])
            fail($sformatf("tri%0d candidate %012x of ray %0d taken twice", j, cand_data[j], send_ray[send]));
          else
            cand_listed[send][slot] = 1;
        end
      end
    end
  endtask

  // hit result taken by the unit
  task automatic hit_taken(int j);
    candidate_t candidate = pending[j].pop_front();
    int send = candidate.send;
    if (trace)
      $display("tri%0d cycle %0d: hit %0d of send %0d taken", j, cycle, candidate.opaque, send);

    cand_open[send]--;
    if (!candidate.opaque)
      return;

    if (!result_seen[send]) begin
      opaque_seen[send] = 1;
      if (first_hit_cycle[send] < 0) begin
        first_hit_cycle[send] = cycle;
        first_hit_port[send] = j;
      end
    end

    if (last_opaque_cycle[j] == cycle - 1 && last_opaque_send[j] == send)
      pairs_adjacent++;
    last_opaque_cycle[j] = cycle;
    last_opaque_send[j] = send;

    if (first_opaque.exists(send)) begin
      if (first_opaque[send] != candidate.triangle && first_opaque[send][39:6] == candidate.triangle[39:6])
        pairs_same_leaf++;
    end
    else begin
      first_opaque[send] = candidate.triangle;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        pending[j].delete();
        offered[j] = 0;
        releasing[j] = 0;
        last_opaque_cycle[j] = -10;
        last_opaque_send[j] = -1;
        cand_ready[j] <= 0;
        hit_valid[j] <= 0;
        hit_data[j] <= '0;
      end
    end
    else begin
      bit both_opaque_taken;
      bit present [2];

      // hit results taken
      both_opaque_taken = hit_valid[0] && hit_ready[0] && hit_valid[1] && hit_ready[1]
                          && pending[0][0].opaque && pending[1][0].opaque
                          && pending[0][0].send == pending[1][0].send;
      if (both_opaque_taken)
        pairs_same_cycle++;
      for (int j = 0; j < 2; j++)
        if (hit_valid[j] && hit_ready[j])
          hit_taken(j);

      // candidates
      for (int j = 0; j < 2; j++)
        take_candidate(j);

      // next hit results, held once offered
      for (int j = 0; j < 2; j++)
        present[j] = head_due(j) && $urandom_range(99) >= tri_hit_gap_percent;
      if (tri_pair_hits) begin
        for (int j = 0; j < 2; j++) begin
          int other;
          bit partner;
          other = 1 - j;
          if (!head_due(j) || !pending[j][0].opaque || result_seen[pending[j][0].send])
            continue;
          partner = head_due(other) && pending[other][0].opaque && pending[j][0].send == pending[other][0].send;
          if (partner) begin
            present[j] = 1;
            present[other] = 1;
          end
          else if (cycle + 1 < pending[j][0].due + tri_pair_wait) begin
            present[j] = 0;
          end
        end
      end

      // Batched hits are held until enough are due, then go back to back, so that the kill stage meets bursts.
      if (tri_hit_batch > 0) begin
        for (int j = 0; j < 2; j++) begin
          int due_count;
          due_count = 0;
          foreach (pending[j][i])
            if (pending[j][i].due <= cycle + 1)
              due_count++;
          if (due_count == 0)
            releasing[j] = 0;
          else if (due_count >= tri_hit_batch || cycle + 1 >= pending[j][0].due + tri_hit_batch_wait)
            releasing[j] = 1;
          if (!releasing[j])
            present[j] = 0;
        end
      end

      // held hits are released together by the bench
      if (tri_hit_hold)
        for (int j = 0; j < 2; j++)
          present[j] = 0;

      for (int j = 0; j < 2; j++) begin
        if (!(hit_valid[j] && !hit_ready[j])) begin
          hit_valid[j] <= present[j];
          hit_data[j] <= present[j] ? {pending[j][0].id, pending[j][0].opaque} : 9'd0;
        end
      end

      // Taking candidates on the two ports in turn spreads one ray's candidates over both.
      cand_ready[0] <= !tri0_cand_block && $urandom_range(99) >= tri_cand_stall_percent && !(tri_cand_alternate && cycle[0]);
      cand_ready[1] <= !tri1_cand_block && $urandom_range(99) >= tri_cand_stall_percent && !(tri_cand_alternate && !cycle[0]);
    end
  end

endmodule
