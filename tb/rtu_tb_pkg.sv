// Scene tables, run settings and ray bookkeeping of the bench models
package rtu_tb_pkg;

  localparam int MAX_NODE_WORDS = 1 << 16;
  localparam int MAX_RAYS = 4096;
  localparam int MAX_SENDS = 8192;
  localparam int ERROR_LIMIT = 20;

  // scene
  logic [31:0] meta [8];
  logic [255:0] nodes [MAX_NODE_WORDS];
  logic [319:0] rays [MAX_RAYS];
  logic [167:0] hits [MAX_RAYS];
  logic [31:0] expected [MAX_RAYS];
  logic [32:0] opaque_block [MAX_RAYS] = '{default: '0};
  logic [319:0] listed [MAX_RAYS];
  bit listed_rays [MAX_RAYS] = '{default: 0};
  int node_words = 0;
  int ray_count = 0;
  logic [31:0] node_base;

  // run settings
  int cache_latency = 12;
  int cache_miss_percent = 0;
  int cache_miss_latency = 120;
  int cache_req_stall_percent = 0;
  bit cache_req_block [4] = '{default: 0};
  logic [31:0] cache_rsp_hold_address [4] = '{default: '0};
  int cache_rsp_gap_percent = 0;
  // one node answered with a latency of its own, zero address for none
  logic [31:0] cache_timed_address = '0;
  int cache_timed_latency = 0;
  int tri_latency_min = 2;
  int tri_latency_max = 2;
  int tri_cand_stall_percent = 0;
  int tri_hit_gap_percent = 0;
  bit tri_pair_hits = 0;
  int tri_pair_wait = 64;
  int tri_hit_batch = 0;
  int tri_hit_batch_wait = 0;
  bit tri_cand_alternate = 0;
  bit tri_hit_hold = 0;
  bit tri0_cand_block = 0;
  bit tri1_cand_block = 0;
  int res_stall_percent = 0;
  int ray_gap_percent = 0;
  bit exact_candidates = 0;

  // core clock count, advanced by the bench top after every rising edge
  longint cycle = 0;

  // ray IDs and sends
  bit id_busy [256] = '{default: 0};
  bit id_used [256] = '{default: 0};
  int id_send [256] = '{default: 0};
  int send_ray [MAX_SENDS] = '{default: 0};
  longint send_cycle [MAX_SENDS] = '{default: 0};
  int cand_count [MAX_SENDS] = '{default: 0};
  int cand_open [MAX_SENDS] = '{default: 0};
  logic [7:0] cand_listed [MAX_SENDS] = '{default: '0};
  bit opaque_seen [MAX_SENDS] = '{default: 0};
  longint first_hit_cycle [MAX_SENDS] = '{default: 0};
  int first_hit_port [MAX_SENDS] = '{default: 0};
  bit result_seen [MAX_SENDS] = '{default: 0};
  bit result_occluded [MAX_SENDS] = '{default: 0};
  longint result_cycle [MAX_SENDS] = '{default: 0};
  int sends = 0;

  // counts
  int errors = 0;
  longint node_responses [4] = '{default: 0};
  int cache_outstanding [4] = '{default: 0};
  longint rsp_stall_cycles [4] = '{default: 0};
  // cycle in which each node's second beat was last taken at its port
  longint node_taken_cycle [logic [31:0]];
  int pairs_same_cycle = 0;
  int pairs_adjacent = 0;
  int pairs_same_leaf = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int outstanding_total();
    return cache_outstanding[0] + cache_outstanding[1] + cache_outstanding[2] + cache_outstanding[3];
  endfunction

  function automatic bit node_in_region(logic [31:0] address);
    return address >= node_base && address - node_base <= 32 * (node_words - 2) && address[5:0] == 0;
  endfunction

  function automatic logic [255:0] node_beat(logic [31:0] address, bit beat);
    if (!node_in_region(address))
      return '0;
    return nodes[(address - node_base) / 32 + int'(beat)];
  endfunction

  // A ray's opaque block makes every triangle of one triangle base opaque for it.
  function automatic bit triangle_opaque(int ray, logic [39:0] triangle);
    if (opaque_block[ray][32] && triangle[39:8] == opaque_block[ray][31:0])
      return 1;
    for (int s = 0; s < 4; s++) begin
      logic [41:0] entry = hits[ray][42 * s +: 42];
      if (entry[41] && entry[39:0] == triangle)
        return 1;
    end
    return 0;
  endfunction

  // Slot of a triangle in the ray's candidate list, or -1. Listed addresses are never zero.
  function automatic int listed_slot(int ray, logic [39:0] triangle);
    for (int s = 0; s < 8; s++)
      if (listed[ray][40 * s +: 40] == triangle && triangle != 0)
        return s;
    return -1;
  endfunction

  // Triangles of every leaf below a root, whatever the box tests, walked once for each root. Keys are
  // {root, triangle address}. Writing a node forgets every walk.
  bit tree_triangle [logic [71:0]];
  bit tree_walked [logic [31:0]];

  function automatic void forget_trees();
    tree_triangle.delete();
    tree_walked.delete();
  endfunction

  function automatic void walk_tree(logic [31:0] root);
    logic [31:0] pending [$];
    bit seen [logic [31:0]];
    pending.push_back(root);
    while (pending.size() > 0) begin
      logic [31:0] address = pending.pop_back();
      logic [255:0] beat;
      if (seen.exists(address) || !node_in_region(address))
        continue;
      seen[address] = 1;
      beat = node_beat(address, 0);
      for (int k = 0; k < 4; k++) begin
        logic [7:0] child = beat[184 + 8 * k +: 8];
        if (!child[7])
          continue;
        if (child[6]) begin
          for (int i = 0; i <= int'(child[2:0]); i++)
            tree_triangle[{root, beat[183:152], 2'(k), 3'(i), 3'b000}] = 1;
        end
        else begin
          pending.push_back({beat[151:128], 2'(k), 6'b0});
        end
      end
    end
    tree_walked[root] = 1;
  endfunction

  function automatic bit triangle_in_tree(int ray, logic [39:0] triangle);
    logic [31:0] root = rays[ray][295:264];
    if (!tree_walked.exists(root))
      walk_tree(root);
    return tree_triangle.exists({root, triangle});
  endfunction

  function automatic logic [7:0] listed_mask(int ray);
    logic [7:0] mask = '0;
    for (int s = 0; s < 8; s++)
      mask[s] = listed[ray][40 * s +: 40] != 0;
    return mask;
  endfunction

  function automatic int hit_slots(int ray);
    int count = 0;
    for (int s = 0; s < 4; s++)
      count += int'(hits[ray][42 * s + 41]);
    return count;
  endfunction

  function automatic bit expected_occluded(int ray);
    return expected[ray][0];
  endfunction

  function automatic int expected_visits(int ray);
    return int'(expected[ray][31:16]);
  endfunction

  function automatic int expected_candidates(int ray);
    return int'(expected[ray][15:8]);
  endfunction

endpackage
