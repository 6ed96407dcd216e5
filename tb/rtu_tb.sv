// Self-checking testbench of rtu_top
module rtu_tb;
  import rtu_pkg::*;
  import rtu_tb_pkg::*;

  localparam int SLOTS = TILES * RAY_SLOTS;

  // Bounds in core cycles
  localparam int KILL_RECLAIM_LIMIT = 9;
  localparam int ENABLE_SETTLE = 30;
  localparam int HANG_LIMIT = 4000;
  localparam int LATE_RESULT_CYCLES = 24;

  // AHB-Lite
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  // unit ports
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [65:0]  scan_in = '0;
  logic [65:0]  scan_out;
  logic         ray_in_valid = 0;
  logic         ray_in_ready;
  logic [319:0] ray_in_data = '0;
  logic         res_valid;
  logic         res_ready = 0;
  logic [15:0]  res_data;
  logic         nc_req_valid [4];
  logic         nc_req_ready [4];
  logic [31:0]  nc_req_addr [4];
  logic         nc_rsp_valid [4];
  logic         nc_rsp_ready [4];
  logic [255:0] nc_rsp_data [4];
  logic         tri_cand_valid [2];
  logic         tri_cand_ready [2];
  logic [47:0]  tri_cand_data [2];
  logic         tri_hit_valid [2];
  logic         tri_hit_ready [2];
  logic [8:0]   tri_hit_data [2];
  logic         hsel = 0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = IDLE;
  logic         hwrite = 0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  assign hready = hreadyout;

  rtu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ray_in_valid    (ray_in_valid),
    .ray_in_ready    (ray_in_ready),
    .ray_in_data     (ray_in_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .nc0_req_valid   (nc_req_valid[0]),
    .nc0_req_ready   (nc_req_ready[0]),
    .nc0_req_addr    (nc_req_addr[0]),
    .nc0_rsp_valid   (nc_rsp_valid[0]),
    .nc0_rsp_ready   (nc_rsp_ready[0]),
    .nc0_rsp_data    (nc_rsp_data[0]),
    .nc1_req_valid   (nc_req_valid[1]),
    .nc1_req_ready   (nc_req_ready[1]),
    .nc1_req_addr    (nc_req_addr[1]),
    .nc1_rsp_valid   (nc_rsp_valid[1]),
    .nc1_rsp_ready   (nc_rsp_ready[1]),
    .nc1_rsp_data    (nc_rsp_data[1]),
    .nc2_req_valid   (nc_req_valid[2]),
    .nc2_req_ready   (nc_req_ready[2]),
    .nc2_req_addr    (nc_req_addr[2]),
    .nc2_rsp_valid   (nc_rsp_valid[2]),
    .nc2_rsp_ready   (nc_rsp_ready[2]),
    .nc2_rsp_data    (nc_rsp_data[2]),
    .nc3_req_valid   (nc_req_valid[3]),
    .nc3_req_ready   (nc_req_ready[3]),
    .nc3_req_addr    (nc_req_addr[3]),
    .nc3_rsp_valid   (nc_rsp_valid[3]),
    .nc3_rsp_ready   (nc_rsp_ready[3]),
    .nc3_rsp_data    (nc_rsp_data[3]),
    .tri0_cand_valid (tri_cand_valid[0]),
    .tri0_cand_ready (tri_cand_ready[0]),
    .tri0_cand_data  (tri_cand_data[0]),
    .tri0_hit_valid  (tri_hit_valid[0]),
    .tri0_hit_ready  (tri_hit_ready[0]),
    .tri0_hit_data   (tri_hit_data[0]),
    .tri1_cand_valid (tri_cand_valid[1]),
    .tri1_cand_ready (tri_cand_ready[1]),
    .tri1_cand_data  (tri_cand_data[1]),
    .tri1_hit_valid  (tri_hit_valid[1]),
    .tri1_hit_ready  (tri_hit_ready[1]),
    .tri1_hit_data   (tri_hit_data[1]),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp)
  );

  // node caches and intersection partition
  for (genvar k = 0; k < 4; k++) begin : g_cache
    rtu_tb_node_cache u_cache (
      .clk       (clk),
      .rst_n     (rst_n),
      .port      (k),
      .req_valid (nc_req_valid[k]),
      .req_ready (nc_req_ready[k]),
      .req_addr  (nc_req_addr[k]),
      .rsp_valid (nc_rsp_valid[k]),
      .rsp_ready (nc_rsp_ready[k]),
      .rsp_data  (nc_rsp_data[k])
    );

    rtu_tb_hold_check u_req_hold (
      .clk   (clk),
      .rst_n (rst_n),
      .name  ($sformatf("nc%0d_req", k)),
      .valid (nc_req_valid[k]),
      .ready (nc_req_ready[k]),
      .data  ({288'd0, nc_req_addr[k]})
    );
  end

  rtu_tb_intersect u_intersect (
    .clk             (clk),
    .rst_n           (rst_n),
    .tri0_cand_valid (tri_cand_valid[0]),
    .tri0_cand_ready (tri_cand_ready[0]),
    .tri0_cand_data  (tri_cand_data[0]),
    .tri0_hit_valid  (tri_hit_valid[0]),
    .tri0_hit_ready  (tri_hit_ready[0]),
    .tri0_hit_data   (tri_hit_data[0]),
    .tri1_cand_valid (tri_cand_valid[1]),
    .tri1_cand_ready (tri_cand_ready[1]),
    .tri1_cand_data  (tri_cand_data[1]),
    .tri1_hit_valid  (tri_hit_valid[1]),
    .tri1_hit_ready  (tri_hit_ready[1]),
    .tri1_hit_data   (tri_hit_data[1])
  );

  for (genvar j = 0; j < 2; j++) begin : g_triangle
    rtu_tb_hold_check u_cand_hold (
      .clk   (clk),
      .rst_n (rst_n),
      .name  ($sformatf("tri%0d_cand", j)),
      .valid (tri_cand_valid[j]),
      .ready (tri_cand_ready[j]),
      .data  ({272'd0, tri_cand_data[j]})
    );
  end

  rtu_tb_hold_check u_res_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .name  ("res"),
    .valid (res_valid),
    .ready (res_ready),
    .data  ({304'd0, res_data})
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // The fabric clock starts off the core clock's grid and stays asynchronous to it.
  initial begin
    #0.37;
    forever #1.25 hclk = !hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // scan inputs
  //
  // The functional constraints take the setup check off every scan_in port, since with scan_en low no flop
  // captures one. Each port gets a new random value in every core cycle, on the falling edge, so that a flop
  // that did capture it would corrupt the results checked below. scan_en and test_mode stay low.
  always @(negedge clk)
    scan_in <= {2'($urandom), $urandom, $urandom};

  // ray source

  int send_list [$];
  int next_ray = 0;
  bit source_on = 0;
  int max_in_flight = 256;
  bit reuse_freed = 0;
  int in_flight = 0;
  int accepted = 0;
  int results = 0;
  int last_freed_id = -1;
  int last_taken_id = -1;
  longint last_accept_cycle = 0;
  longint last_result_cycle = 0;

  function automatic int pick_id();
    int free_ids [$];
    if (reuse_freed && last_freed_id >= 0 && !id_busy[last_freed_id])
      return last_freed_id;
    for (int id = 0; id < 256; id++)
      if (!id_busy[id])
        free_ids.push_back(id);
    if (free_ids.size() == 0)
      return -1;
    return free_ids[$urandom_range(free_ids.size() - 1)];
  endfunction

  task automatic ray_taken();
    int id = int'(ray_in_data[263:256]);
    int send = sends;
    if (id_busy[id])
      fail($sformatf("bench sent ray ID %0d twice", id));
    sends++;
    id_busy[id] = 1;
    id_used[id] = 1;
    id_send[id] = send;
    send_ray[send] = send_list[next_ray];
    send_cycle[send] = cycle;
    cand_count[send] = 0;
    cand_open[send] = 0;
    cand_listed[send] = '0;
    opaque_seen[send] = 0;
    first_hit_cycle[send] = -1;
    result_seen[send] = 0;
    next_ray++;
    in_flight++;
    accepted++;
    last_accept_cycle = cycle;
    last_taken_id = id;
    if (next_ray == send_list.size())
      $display("last ray of the run accepted in cycle %0d", cycle);
  endtask

  // The source keeps its offer through a core reset, like a requester outside the unit.
  always @(posedge clk) begin
    if (ray_in_valid && ray_in_ready)
      ray_taken();

    if (!(ray_in_valid && !ray_in_ready)) begin
      int id;
      id = -1;
      if (source_on && next_ray < send_list.size() && in_flight < max_in_flight
          && $urandom_range(99) >= ray_gap_percent)
        id = pick_id();
      if (id >= 0) begin
        logic [319:0] ray;
        ray = rays[send_list[next_ray]];
        ray[263:256] = 8'(id);
        ray_in_valid <= 1;
        ray_in_data <= ray;
      end
      else begin
        ray_in_valid <= 0;
      end
    end
  end

  // result checker

  bit latency_check = 0;
  bit reclaim_check = 0;
  bit reclaim_measure = 1;
  longint last_kill_cycle = -1;
  int last_kill_port = 0;
  int kill_reclaim_max = -1;
  int occluded_results = 0;
  longint longest_latency = 0;
  int kill_reclaim_count = 0;
  int kill_delays [16] = '{default: 0};
  longint res_ready_low_cycle = -1;
  int stream_first_send = MAX_SENDS;
  int stream_kills = 0;
  int stream_reclaim_max = -1;
  int stream_delays [16] = '{default: 0};

  function automatic int latency_bound(int ray);
    return 72 * expected_visits(ray) + 32 * expected_candidates(ray) + 200;
  endfunction

  task automatic check_result();
    int id = int'(res_data[15:8]);
    bit occluded = res_data[0];
    int send;
    int ray;

    if (res_data[7:1] != 0)
      fail($sformatf("res_data %04x has reserved bits set", res_data));
    if (!id_busy[id]) begin
      fail($sformatf("result %04x for ray ID %0d, which is not in flight", res_data, id));
      return;
    end

    send = id_send[id];
    ray = send_ray[send];
    result_seen[send] = 1;
    result_occluded[send] = occluded;
    result_cycle[send] = cycle;

    if (occluded != expected_occluded(ray))
      fail($sformatf("ray %0d (ID %0d): occluded %0d, expected %0d", ray, id, occluded, expected_occluded(ray)));
    if (occluded && !opaque_seen[send])
      fail($sformatf("ray %0d (ID %0d): occluded result without an opaque hit", ray, id));
    if (!occluded && opaque_seen[send])
      fail($sformatf("ray %0d (ID %0d): not-occluded result after an opaque hit", ray, id));
    if (!occluded && cand_open[send] != 0)
      fail($sformatf("ray %0d (ID %0d): result with %0d candidates unanswered", ray, id, cand_open[send]));

    // Without donation the candidates are exactly the reference traversal's.
    if (!occluded && expected_candidates(ray) < 255) begin
      if (exact_candidates && cand_count[send] != expected_candidates(ray))
        fail($sformatf("ray %0d (ID %0d): %0d candidates, reference %0d", ray, id, cand_count[send], expected_candidates(ray)));
      if (cand_count[send] < expected_candidates(ray))
        fail($sformatf("ray %0d (ID %0d): %0d candidates, fewer than the reference %0d", ray, id, cand_count[send], expected_candidates(ray)));
    end

    if (listed_rays[ray] && !occluded && cand_listed[send] != listed_mask(ray))
      fail($sformatf("ray %0d (ID %0d): candidates %08b of the reference list taken, expected %08b",
                     ray, id, cand_listed[send], listed_mask(ray)));

    // Kills are pushed in the order of their hits, tri0 first in one cycle, and results leave in push order.
    if (occluded && first_hit_cycle[send] >= 0) begin
      if (first_hit_cycle[send] < last_kill_cycle
          || (first_hit_cycle[send] == last_kill_cycle && first_hit_port[send] < last_kill_port))
        fail($sformatf("ray %0d (ID %0d): occluded result out of order, its first opaque hit was taken on tri%0d in cycle %0d, after one taken on tri%0d in cycle %0d",
                       ray, id, first_hit_port[send], first_hit_cycle[send], last_kill_port, last_kill_cycle));
      last_kill_cycle = first_hit_cycle[send];
      last_kill_port = first_hit_port[send];
    end

    // measured only where res_ready stays high, so that no result waits in the queue
    if (reclaim_measure && occluded && first_hit_cycle[send] >= 0 && res_stall_percent == 0 && res_ready_low_cycle < first_hit_cycle[send]) begin
      int delay = int'(cycle - first_hit_cycle[send]);
      kill_reclaim_count++;
      kill_delays[delay > 15 ? 15 : delay]++;
      if (delay > kill_reclaim_max)
        kill_reclaim_max = delay;
      if (delay > KILL_RECLAIM_LIMIT)
        fail($sformatf("ray %0d (ID %0d): result %0d cycles after its first opaque hit", ray, id, delay));
      if (send >= stream_first_send) begin
        stream_kills++;
        stream_delays[delay > 15 ? 15 : delay]++;
        if (delay > stream_reclaim_max)
          stream_reclaim_max = delay;
      end
    end

    if (latency_check && cycle - send_cycle[send] > latency_bound(ray))
      fail($sformatf("ray %0d (ID %0d): result %0d cycles after it was accepted, bound %0d",
                     ray, id, cycle - send_cycle[send], latency_bound(ray)));

    if (occluded)
      occluded_results++;
    if (cycle - send_cycle[send] > longest_latency)
      longest_latency = cycle - send_cycle[send];
    id_busy[id] = 0;
    last_freed_id = id;
    in_flight--;
    results++;
    last_result_cycle = cycle;
  endtask

  // Core reset edges, counted from the change of rst_n with edge 1 the first clk edge after it. The ports
  // fall at WEST_LOW_EDGE or NODE_LOW_EDGE and may rise again from CORE_RELEASE_EDGE. The synchronizer may take
  // the change one edge later, which moves both by one, so the in-reset check allows SYNC_SLIP more.
  localparam int WEST_LOW_EDGE = 3;
  localparam int NODE_LOW_EDGE = 4;
  localparam int CORE_RELEASE_EDGE = 13;
  localparam int SYNC_SLIP = 1;

  // Results are taken only once every region has left the core reset, so that a netlist that starts from an
  // arbitrary state is not judged before its reset. The reset check below holds the ports low in between.
  int release_edges = 0;
  wire core_judged = rst_n && release_edges >= CORE_RELEASE_EDGE;

  always @(posedge clk)
    release_edges <= !rst_n ? 0 : release_edges < CORE_RELEASE_EDGE ? release_edges + 1 : release_edges;

  always @(posedge clk) begin
    if (res_valid && res_ready && core_judged)
      check_result();
    if (!res_ready)
      res_ready_low_cycle = cycle;
    res_ready <= $urandom_range(99) >= res_stall_percent;
  end

  // reclaim at the dispatcher: a first opaque hit with a ray waiting frees a slot for it

  longint reclaim_due [$];
  int reclaim_checks = 0;

  always @(posedge clk) begin
    if (reclaim_check && rst_n) begin
      for (int j = 0; j < 2; j++)
        if (tri_hit_valid[j] && tri_hit_ready[j] && tri_hit_data[j][0] && ray_in_valid && !ray_in_ready
            && id_busy[tri_hit_data[j][8:1]] && first_hit_cycle[id_send[tri_hit_data[j][8:1]]] inside {-1, cycle})
          reclaim_due.push_back(cycle + KILL_RECLAIM_LIMIT);
      if (ray_in_valid && ray_in_ready) begin
        reclaim_checks += reclaim_due.size();
        reclaim_due.delete();
      end
      else if (reclaim_due.size() > 0 && reclaim_due[0] <= cycle) begin
        fail($sformatf("no ray accepted within %0d cycles of an opaque hit while a ray waited", KILL_RECLAIM_LIMIT));
        reclaim_due.delete();
      end
    end
    else begin
      reclaim_due.delete();
    end
  end

  // enable and reset checks on the core side

  bit bench_enable = 0;
  longint enable_off_cycle = 0;
  logic rst_n_last = 1;
  longint fall_edges = 0;
  longint rise_edges = 0;

  // A port group is checked from its low edge after rst_n falls until its release edge after rst_n rises. A
  // reset shorter than the low edge leaves the port free until the low edge, and in reset from there.
  function automatic bit port_in_reset(input int low_edge);
    return fall_edges > low_edge + SYNC_SLIP && (!rst_n || rise_edges <= CORE_RELEASE_EDGE);
  endfunction

  always @(posedge clk) begin
    if (!bench_enable && cycle > enable_off_cycle + ENABLE_SETTLE && ray_in_ready)
      fail("ray_in_ready is high while CTRL.ENABLE is 0");

    fall_edges = !rst_n && rst_n_last ? 1 : fall_edges + 1;
    rise_edges = rst_n ? rise_edges + 1 : 0;
    rst_n_last = rst_n;

    if (port_in_reset(WEST_LOW_EDGE)) begin
      if (ray_in_ready || res_valid)
        fail($sformatf("ray_in_ready or res_valid is high in core reset (%s)", reset_edge_text()));
      for (int j = 0; j < 2; j++)
        if (tri_cand_valid[j] || tri_hit_ready[j])
          fail($sformatf("tri%0d_cand_valid or tri%0d_hit_ready is high in core reset (%s)", j, j, reset_edge_text()));
    end
    if (port_in_reset(NODE_LOW_EDGE))
      for (int k = 0; k < 4; k++)
        if (nc_req_valid[k] || nc_rsp_ready[k])
          fail($sformatf("nc%0d_req_valid or nc%0d_rsp_ready is high in core reset (%s)", k, k, reset_edge_text()));
  end

  // The value seen at edge n is the one the port took at edge n-1.
  function automatic string reset_edge_text();
    if (!rst_n)
      return $sformatf("taken at edge %0d after rst_n fell", fall_edges - 1);
    return $sformatf("taken at edge %0d after rst_n rose", rise_edges - 1);
  endfunction

  // node visit window

  longint window_start = -1;
  longint window_end = -1;
  longint window_nodes_start = 0;
  longint window_nodes_end = 0;

  function automatic longint all_node_responses();
    return node_responses[0] + node_responses[1] + node_responses[2] + node_responses[3];
  endfunction

  // The window opens once every slot has been filled and the round trips have settled, and closes with the last ray.
  always @(posedge clk) begin
    if (window_start < 0 && accepted >= SLOTS && send_list.size() > 0) begin
      window_start = cycle + 100;
      window_nodes_start = -1;
    end
    if (window_start >= 0 && cycle == window_start)
      window_nodes_start = all_node_responses();
    if (window_end < 0 && window_start >= 0 && next_ray >= send_list.size() && send_list.size() > 0) begin
      window_end = cycle;
      window_nodes_end = all_node_responses();
    end
  end

  // AHB-Lite manager
  //
  // The manager drives and samples on the falling edge of hclk, where the unit's outputs are settled for the
  // next rising edge. A task called with now = 1 drives at once, for an access in the first cycle after a reset.

  bit ahb_wait_allowed = 0;
  bit trace_ahb = $test$plusargs("trace_ahb");

  task automatic ahb_note_ctrl(input logic [31:0] data);
    if (bench_enable && !data[0])
      enable_off_cycle = cycle;
    bench_enable = data[0];
  endtask

  // Returns in the data phase, at the falling edge after the rising edge that took the address.
  task automatic ahb_address_phase(input bit write, input logic [11:0] address, input logic [2:0] size, input bit now);
    bit taken;
    if (!now)
      @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    do begin
      taken = hreadyout;
      @(posedge hclk);
      @(negedge hclk);
    end while (!taken);
    hsel = 0;
    htrans = IDLE;
  endtask

  // Data phase from a falling edge: aborted is set when a fabric reset cut it short.
  task automatic ahb_data_phase(input string what, input bit write, input logic [31:0] write_data,
                                input bit expect_error, output logic [31:0] read_data, output bit aborted);
    int waits = 0;
    bit error_first = 0;
    aborted = 0;
    read_data = '0;
    if (write)
      hwdata = write_data;
    forever begin
      if (!hresetn) begin
        aborted = 1;
        return;
      end
      if (hreadyout)
        break;
      waits++;
      if (hresp)
        error_first = 1;
      else if (error_first)
        fail($sformatf("%s: hresp fell inside the ERROR response", what));
      if (waits > 8) begin
        fail($sformatf("%s: no response after %0d wait states", what, waits));
        return;
      end
      @(negedge hclk);
    end
    read_data = hrdata;
    if (trace_ahb)
      $display("ahb %s: waits %0d, hresp %0d, hrdata %08x, cycle %0d", what, waits, hresp, hrdata, cycle);

    if (expect_error) begin
      if (!hresp || !error_first)
        fail($sformatf("%s: expected the two-cycle ERROR response, got hresp %0d after %0d wait states", what, hresp, waits));
    end
    else begin
      if (hresp)
        fail($sformatf("%s: unexpected ERROR response", what));
      if (waits > 0 && !ahb_wait_allowed)
        fail($sformatf("%s: %0d wait states", what, waits));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                           input logic [2:0] size = 3'd2, input bit now = 0);
    logic [31:0] unused;
    bit aborted;
    ahb_address_phase(1, address, size, now);
    ahb_data_phase($sformatf("write %03x", address), 1, data, expect_error, unused, aborted);
    if (!aborted && !expect_error && address == CTRL)
      ahb_note_ctrl(data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                          input logic [2:0] size = 3'd2, input bit now = 0);
    bit aborted;
    ahb_address_phase(0, address, size, now);
    ahb_data_phase($sformatf("read %03x", address), 0, '0, expect_error, data, aborted);
    if (!aborted && !expect_error && address == CTRL && data[31:2] != 0)
      fail($sformatf("CTRL read %08x, with reserved bits set", data));
    if (!aborted && !expect_error && address == STATUS && data[31:3] != 0)
      fail($sformatf("STATUS read %08x, with reserved bits set", data));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected_value, input logic [31:0] mask = '1,
                            input bit now = 0);
    logic [31:0] data;
    ahb_read(address, data, 0, 3'd2, now);
    if ((data & mask) != (expected_value & mask))
      fail($sformatf("read %03x returned %08x, expected %08x under mask %08x", address, data, expected_value, mask));
  endtask

  // STATUS lags the core, so a bit is polled for a bounded time.
  task automatic ahb_wait_status(input int bit_index, input bit value, input int limit = 40);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      ahb_read(STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d did not read %0d within %0d reads (last %08x)", bit_index, value, limit, data));
  endtask

  // Fabric-side protocol: an idle data phase is ready and OKAY, and ERROR takes two cycles.
  bit ahb_data_active = 0;
  bit ahb_error_pending = 0;
  int fabric_reset_edges = 0;
  int fabric_reset_low_edges = 0;

  always @(posedge hclk) begin
    fabric_reset_edges = hresetn ? fabric_reset_edges + 1 : 0;

    // In reset the port takes no transfer and shows ready and OKAY, once the reset has passed its synchronizer.
    fabric_reset_low_edges = hresetn ? 0 : fabric_reset_low_edges + 1;
    if (fabric_reset_low_edges > 3 && (!hreadyout || hresp))
      fail($sformatf("hreadyout %0d and hresp %0d during the fabric reset", hreadyout, hresp));

    if (hresetn && fabric_reset_edges > 3) begin
      if (ahb_error_pending && !(hresp && hreadyout))
        fail("ERROR response did not end with hresp and hreadyout high");
      if (!ahb_data_active && (!hreadyout || hresp))
        fail("hreadyout low or hresp high in an idle data phase");
    end
    ahb_error_pending = hresetn && hresp && !hreadyout;
    if (!hresetn)
      ahb_data_active = 0;
    else if (hreadyout)
      ahb_data_active = hsel && htrans[1];
  end

  // scene

  string scene_dir;

  task automatic load_scene(input string scene);
    int file;
    string path;
    scene_dir = {"tests/cases/", scene};
    void'($value$plusargs("scene_dir=%s", scene_dir));
    path = {scene_dir, "/meta.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("scene file %s is missing", path));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < 8; i++)
      meta[i] = '0;
    $readmemh(path, meta);
    node_words = int'(meta[0]);
    ray_count = int'(meta[1]);
    node_base = meta[2];
    if (node_words < 2 || node_words > MAX_NODE_WORDS || ray_count < 1 || ray_count > MAX_RAYS) begin
      fail($sformatf("scene %s has %0d node words and %0d rays, outside the bench's tables", scene_dir, node_words, ray_count));
      finish_run();
    end
    $readmemh({scene_dir, "/nodes.hex"}, nodes, 0, node_words - 1);
    forget_trees();
    $readmemh({scene_dir, "/rays.hex"}, rays, 0, ray_count - 1);
    $readmemh({scene_dir, "/hits.hex"}, hits, 0, ray_count - 1);
    $readmemh({scene_dir, "/expected.hex"}, expected, 0, ray_count - 1);
    for (int i = 0; i < ray_count; i++)
      if (rays[i][319:296] != 0) begin
        fail($sformatf("scene %s ray %0d has flags set", scene_dir, i));
        break;
      end
    $display("scene %s: %0d node words, %0d rays, %0d occluded, %0d.%02d visits a ray", scene_dir, node_words,
             ray_count, meta[4], meta[3] / 16, (meta[3] % 16) * 100 / 16);
  endtask

  // The candidate list of a listed scene names every candidate of each ray.
  task automatic load_listed();
    int file;
    string path = {scene_dir, "/candidates.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("scene file %s is missing", path));
      finish_run();
    end
    $fclose(file);
    $readmemh(path, listed, 0, ray_count - 1);
    for (int i = 0; i < ray_count; i++) begin
      int count = 0;
      for (int s = 0; s < 8; s++)
        count += int'(listed[i][40 * s +: 40] != 0);
      if (count != expected_candidates(i)) begin
        fail($sformatf("scene %s ray %0d lists %0d candidates, expected.hex %0d", scene_dir, i, count, expected_candidates(i)));
        finish_run();
      end
      listed_rays[i] = 1;
    end
  endtask

  // bench-built nodes and rays
  //
  // Every child box of a built node is the cube 0 to 255 (scale 1), and every built ray starts at (1, 1, 1) with
  // reciprocal direction (1, 1, 1), so a valid child is always hit. Built nodes follow the scene's own.

  localparam logic [31:0] FP_ONE = 32'h3f800000;
  localparam logic [31:0] FP_FAR = 32'h447a0000;
  localparam logic [7:0] INNER = 8'h80;
  localparam logic [7:0] NO_CHILD = 8'h00;

  logic [31:0] built_next = '0;
  logic [31:0] built_triangles = 32'h00f00000;

  function automatic logic [7:0] leaf(input int triangles);
    return 8'hc0 | 8'(triangles - 1);
  endfunction

  // four nodes in a row, the children of one node
  function automatic logic [31:0] new_group();
    logic [31:0] group;
    if (built_next == 0)
      built_next = (node_base + 32'(32 * node_words) + 32'hff) & ~32'hff;
    group = built_next;
    built_next += 256;
    if ((group - node_base) / 32 + 8 > MAX_NODE_WORDS)
      fail("bench-built nodes overrun the node table");
    return group;
  endfunction

  function automatic logic [31:0] new_triangles();
    built_triangles += 1;
    return built_triangles;
  endfunction

  function automatic void put_node(input logic [31:0] address, input logic [31:0] child_base,
                                   input logic [31:0] triangle_base, input logic [31:0] children);
    logic [255:0] beat0 = '0;
    logic [255:0] beat1 = '0;
    int word = int'((address - node_base) / 32);
    beat0[119:96] = 24'h7f7f7f;
    beat0[151:120] = child_base;
    beat0[183:152] = triangle_base;
    beat0[215:184] = children;
    for (int k = 0; k < 4; k++)
      beat1[48 * k +: 48] = 48'hffffff_000000;
    nodes[word] = beat0;
    nodes[word + 1] = beat1;
    if (word + 2 > node_words)
      node_words = word + 2;
    forget_trees();
  endfunction

  // A chain descends through child 0 and can carry a one-triangle leaf as child 1 at every level.
  function automatic void put_chain(input logic [31:0] address, input int length, input logic [7:0] last_child,
                                    input logic [7:0] side_child, input logic [31:0] triangle_base);
    for (int level = 0; level < length; level++) begin
      logic [31:0] group = new_group();
      put_node(address, group, triangle_base, {NO_CHILD, NO_CHILD, side_child, level == length - 1 ? last_child : INNER});
      address = group;
    end
  endfunction

  function automatic logic [31:0] new_chain(input int length, input logic [7:0] last_child = NO_CHILD,
                                            input logic [7:0] side_child = NO_CHILD, input logic [31:0] triangle_base = '0);
    logic [31:0] root = new_group();
    put_chain(root, length, last_child, side_child, triangle_base);
    return root;
  endfunction

  // A comb descends through child 0 for `length` levels, and child 1 of every level is a node holding a
  // one-triangle leaf, so the stack takes one entry a level. The last level ends in a one-triangle leaf.
  // The reference traversal visits 2 x length nodes and gives length + 1 candidates.
  function automatic logic [31:0] new_comb(input int length, input logic [31:0] triangle_base);
    logic [31:0] root = new_group();
    logic [31:0] address = root;
    for (int level = 0; level < length; level++) begin
      logic [31:0] group = new_group();
      put_node(address, group, triangle_base, {NO_CHILD, NO_CHILD, INNER, level == length - 1 ? leaf(1) : INNER});
      put_node(group + 64, '0, triangle_base, {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
      address = group;
    end
    return root;
  endfunction

  // A deep restart tree has a spine of ten levels through child 0, and levels 0 to 8 also push child 1, so the
  // ninth push drops the oldest entry. Child 1 of level 1 heads a chain down to depth 14, where inner children 0
  // and 2 lie at depth 15 beside a leaf. The stack then empties at depth 15, and the restart walks trail[0] to
  // trail[14], the last of which must read 2. The reference traversal visits 33 nodes and gives 12 candidates,
  // and the tile traversal of the reference model visits 48 with one restart.
  function automatic logic [31:0] new_deep_restart(input logic [31:0] triangle_base);
    logic [31:0] root = new_group();
    logic [31:0] address = root;
    logic [31:0] chain = '0;
    logic [31:0] group;

    // spine and its side nodes
    for (int level = 0; level < 9; level++) begin
      group = new_group();
      put_node(address, group, triangle_base, {NO_CHILD, NO_CHILD, INNER, INNER});
      if (level == 1)
        chain = group + 64;
      else
        put_node(group + 64, '0, triangle_base, {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
      address = group;
    end
    put_node(address, '0, triangle_base, {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});

    // chain from depth 2 to depth 14
    for (int depth = 2; depth < 14; depth++) begin
      group = new_group();
      put_node(chain, group, triangle_base, {NO_CHILD, NO_CHILD, NO_CHILD, INNER});
      chain = group;
    end
    group = new_group();
    put_node(chain, group, triangle_base, {NO_CHILD, INNER, leaf(1), INNER});
    put_node(group, '0, triangle_base, {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
    put_node(group + 128, '0, triangle_base, {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
    return root;
  endfunction

  function automatic logic [31:0] child_of(input logic [31:0] address, input int child);
    return nodes[(address - node_base) / 32][151:120] + 32'(64 * child);
  endfunction

  // Visits and candidates are the reference traversal's, and opaque_base names the triangles that are opaque for the ray.
  function automatic int add_ray(input logic [31:0] root, input int visits, input int candidates, input bit occluded,
                                 input logic [31:0] opaque_base = '0);
    logic [319:0] ray = '0;
    int index = ray_count;
    if (index >= MAX_RAYS) begin
      fail("bench-built rays overrun the ray table");
      return 0;
    end
    for (int axis = 0; axis < 6; axis++)
      ray[32 * axis +: 32] = FP_ONE;
    ray[255:224] = FP_FAR;
    ray[295:264] = root;
    rays[index] = ray;
    hits[index] = '0;
    expected[index] = {16'(visits), 8'(candidates), 7'd0, occluded};
    opaque_block[index] = {opaque_base != 0, opaque_base};
    ray_count++;
    return index;
  endfunction

  // node fetches seen at the ports, for the cases that need to know which part of a ray ran where
  longint fetch_cycle [logic [31:0]];

  always @(posedge clk)
    for (int k = 0; k < 4; k++)
      if (nc_req_valid[k] && nc_req_ready[k] && !fetch_cycle.exists(nc_req_addr[k]))
        fetch_cycle[nc_req_addr[k]] = cycle;

  // every node fetch of a case that clears them first, with the cycle of each first fetch
  int fetch_count [logic [31:0]];
  longint fetch_first [logic [31:0]];

  always @(posedge clk)
    for (int k = 0; k < 4; k++)
      if (nc_req_valid[k] && nc_req_ready[k]) begin
        if (!fetch_count.exists(nc_req_addr[k])) begin
          fetch_count[nc_req_addr[k]] = 0;
          fetch_first[nc_req_addr[k]] = cycle;
        end
        fetch_count[nc_req_addr[k]]++;
      end

  function automatic void clear_fetches();
    fetch_count.delete();
    fetch_first.delete();
  endfunction

  // first opaque hit of a watched ray ID
  int watch_id = -1;
  longint watch_hit_cycle = -1;

  always @(posedge clk)
    for (int j = 0; j < 2; j++)
      if (watch_id >= 0 && watch_hit_cycle < 0 && tri_hit_valid[j] && tri_hit_ready[j] && tri_hit_data[j][0]
          && int'(tri_hit_data[j][8:1]) == watch_id)
        watch_hit_cycle = cycle;

  // rays 0 to count-1 of the scene, or fewer with +rays=
  task automatic queue_rays(input int count);
    void'($value$plusargs("rays=%d", count));
    if (count > ray_count)
      count = ray_count;
    for (int i = 0; i < count; i++)
      send_list.push_back(i);
  endtask

  // The same rays with the most node visits first, so that a run does not end waiting for one long ray.
  task automatic queue_rays_longest_first(input int count);
    int batch [$];
    void'($value$plusargs("rays=%d", count));
    if (count > ray_count)
      count = ray_count;
    for (int i = 0; i < count; i++)
      batch.push_back(i);
    batch.rsort(ray) with (expected_visits(ray));
    foreach (batch[i])
      send_list.push_back(batch[i]);
  endtask

  // sequences

  task automatic reset_pins();
    rst_n = 0;
    hresetn = 0;
    #20.3;
    hresetn = 1;
    #1.4;
    rst_n = 1;
  endtask

  task automatic check_idle_outputs();
    repeat (6) @(posedge clk);
    if (ray_in_ready || res_valid)
      fail("ray_in_ready or res_valid is high before CTRL.ENABLE is written");
    for (int k = 0; k < 4; k++)
      if (nc_req_valid[k])
        fail($sformatf("nc%0d_req_valid is high with no ray", k));
    for (int j = 0; j < 2; j++)
      if (tri_cand_valid[j])
        fail($sformatf("tri%0d_cand_valid is high with no ray", j));
  endtask

  // model settings from plusargs, over the run's own
  task automatic apply_overrides();
    void'($value$plusargs("cache_latency=%d", cache_latency));
    void'($value$plusargs("cache_miss_percent=%d", cache_miss_percent));
    void'($value$plusargs("cache_miss_latency=%d", cache_miss_latency));
    void'($value$plusargs("tri_latency_min=%d", tri_latency_min));
    void'($value$plusargs("tri_latency_max=%d", tri_latency_max));
  endtask

  task automatic enable_unit(input logic [31:0] value);
    apply_overrides();
    void'($value$plusargs("ctrl=%h", value));
    @(posedge hclk);
    ahb_write(CTRL, value);
    ahb_expect(CTRL, value);
  endtask

  task automatic send_all();
    source_on = 1;
    wait (next_ray >= send_list.size());
  endtask

  task automatic drain();
    while (in_flight > 0) begin
      @(posedge clk);
      if (cycle - last_result_cycle > HANG_LIMIT && cycle - last_accept_cycle > HANG_LIMIT) begin
        fail($sformatf("%0d rays in flight and no result for %0d cycles", in_flight, HANG_LIMIT));
        finish_run();
      end
    end

    // A late second result would show here as a result for a ray not in flight. In an empty unit a message
    // reaches the result port within about 12 cycles, through its tile and west queues and the kill stage.
    repeat (LATE_RESULT_CYCLES) @(posedge clk);
  endtask

  task automatic finish_run();
    if (window_start >= 0 && window_end > window_start && window_nodes_start >= 0) begin
      real visits = real'(window_nodes_end - window_nodes_start) / real'(window_end - window_start);
      $display("window cycles %0d to %0d, %0d node responses", window_start, window_end, window_nodes_end - window_nodes_start);
      if (print_figures) begin
        $display("FIGURE node_visits_per_cycle %.3f", visits);
        for (int k = 0; k < 4; k++)
          $display("nc%0d: %0d nodes, %0d cycles with a beat held by rsp_ready low", k, node_responses[k], rsp_stall_cycles[k]);
      end
    end
    else if (print_figures) begin
      fail("no steady window for node_visits_per_cycle: too few rays for the unit");
    end
    if (print_figures) begin
      if (kill_reclaim_count == 0)
        fail("no opaque hit measured for kill_reclaim_cycles_max");
      else
        $display("FIGURE kill_reclaim_cycles_max %0d", kill_reclaim_max);
      for (int delay = 0; delay < 16; delay++)
        if (kill_delays[delay] > 0)
          $display("%0d opaque hits with their result %0d cycles later", kill_delays[delay], delay);
    end
    $display("rays sent %0d, results %0d, kills measured %0d (max %0d cycles), same-cycle pairs %0d, adjacent pairs %0d, same-leaf pairs %0d",
             accepted, results, kill_reclaim_count, kill_reclaim_max, pairs_same_cycle, pairs_adjacent, pairs_same_leaf);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  bit print_figures = 0;
  string test;
  longint max_cycles = 20000;

  // watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, core clock %.3f ns", test, period_ns);

    reset_pins();
    check_idle_outputs();

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "double_hit": run_double_hit();
      "kill_reinstall": run_kill_reinstall();
      "overflow": run_overflow();
      "donation": run_donation();
      "slow_cache": run_slow_cache();
      "core_reset": run_core_reset();
      "core_reset_short": run_core_reset_short();
      "fabric_reset": run_fabric_reset();
      "registers": run_registers();
      "axis": run_axis();
      "boxes": run_boxes();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

  // Rays in flight at a core reset get no result, and their IDs are free again.
  int lost_rays = 0;

  task automatic drop_rays_in_flight();
    for (int id = 0; id < 256; id++)
      if (id_busy[id]) begin
        id_busy[id] = 0;
        in_flight--;
        lost_rays++;
      end
    last_result_cycle = cycle;
    last_kill_cycle = -1;
  endtask

  longint outstanding_max = 0;

  always @(posedge clk)
    if (outstanding_total() > outstanding_max)
      outstanding_max = outstanding_total();

  // runs

  task automatic run_workload();
    load_scene("workload");
    queue_rays(320);
    print_figures = 1;
    latency_check = 1;
    enable_unit(32'h3);
    source_on = 1;
    wait ((accepted >= SLOTS && in_flight >= SLOTS / 2) || next_ray >= send_list.size());
    if (in_flight >= 8)
      ahb_expect(STATUS, 32'h0, 32'h4);
    send_all();
    drain();
    ahb_wait_status(2, 1);
  endtask

  // A candidate that a tile sends in the cycle of its ray's kill must not outlive the kill. Every slot but one
  // holds a long ray, and the last one takes a ray whose leaves give 32 candidates in a row, all opaque, so that
  // some candidate is on its way to the arbiter when the first hit kills the ray. Both triangle ports then stall
  // for 200 cycles while the freed slot runs four rays with the same ray ID and no candidate, the last one long
  // enough to be live when the ports reopen, with its slot's epoch back at the killed ray's. A candidate that
  // escaped would now be taken, and its opaque hit would kill that ray or count against a ray with no candidate.
  task automatic stale_candidate_case(input int block_delay);
    logic [31:0] root;
    logic [31:0] triangles = new_triangles();
    int long_ray;
    int kill_ray;
    int short_ray;
    int last_ray;
    int killed_id;
    int accepted_at_kill;

    long_ray = add_ray(new_chain(16, leaf(1), NO_CHILD, new_triangles()), 16, 1, 0);
    root = new_group();
    put_node(root, '0, triangles, {leaf(8), leaf(8), leaf(8), leaf(8)});
    kill_ray = add_ray(root, 1, 1, 1, triangles);
    root = new_group();
    put_node(root, '0, '0, '0);
    short_ray = add_ray(root, 1, 0, 0, triangles);
    last_ray = add_ray(new_chain(12), 12, 0, 0, triangles);

    repeat (SLOTS - 1)
      send_list.push_back(long_ray);
    send_list.push_back(kill_ray);
    repeat (3)
      send_list.push_back(short_ray);
    send_list.push_back(last_ray);

    tri_latency_min = 1;
    tri_latency_max = 1;
    max_in_flight = SLOTS;
    reuse_freed = 1;
    watch_id = -1;
    watch_hit_cycle = -1;
    source_on = 1;

    wait (next_ray == send_list.size() - 4);
    watch_id = last_taken_id;
    killed_id = last_taken_id;
    wait (watch_hit_cycle >= 0);
    accepted_at_kill = accepted;
    repeat (block_delay) @(posedge clk);
    tri0_cand_block = 1;
    tri1_cand_block = 1;
    repeat (200) @(posedge clk);
    tri0_cand_block = 0;
    tri1_cand_block = 0;
    $display("stale candidate case, ports stalled %0d cycles after the kill hit: %0d rays accepted while stalled, ID %0d, %0d in flight at reopening",
             block_delay, accepted - accepted_at_kill, killed_id, in_flight);
    if (accepted - accepted_at_kill < 4 || in_flight != SLOTS || id_send[killed_id] != sends - 1)
      fail($sformatf("stale candidate case not reached: %0d rays took the freed slot during the stall, %0d rays in flight at reopening, ray ID %0d last sent as send %0d of %0d",
                     accepted - accepted_at_kill, in_flight, killed_id, id_send[killed_id], sends));
    wait (next_ray >= send_list.size());
    drain();
    watch_id = -1;
  endtask

  task automatic run_backpressure();
    int occluded_before;
    int accepted_before;
    load_scene("small");

    // Donation stays off here, so that no reservation takes the freed slot.
    enable_unit(32'h1);
    for (int delay = 0; delay <= 4; delay += 2)
      stale_candidate_case(delay);

    // random stalls on every port
    max_in_flight = 256;
    accepted_before = accepted;
    cache_req_stall_percent = 30;
    cache_rsp_gap_percent = 30;
    tri_cand_stall_percent = 30;
    tri_hit_gap_percent = 30;
    tri_latency_min = 1;
    tri_latency_max = 6;
    res_stall_percent = 30;
    ray_gap_percent = 20;

    // A freed ray ID goes out again at once, so that a stale candidate meets a new ray of its ID.
    reuse_freed = 1;
    ahb_write(CTRL, 32'h3);
    queue_rays(160);

    // tri0 stalled across kills and short rays
    wait (accepted >= accepted_before + 40);
    occluded_before = occluded_results;
    tri0_cand_block = 1;
    repeat (200) @(posedge clk);
    tri0_cand_block = 0;
    if (occluded_results == occluded_before)
      fail("no ray was killed while tri0_cand_ready was held low");

    send_all();
    drain();
    ahb_wait_status(2, 1);
  endtask

  // Two tiles' candidates meet on both ports only when one ray runs in both rows, which takes a donation. A wide
  // ray goes first into an empty unit, and fillers without candidates take the rest of the upper row, so that the
  // slots reserved for its exports lie in the lower row. Every level of the ray's four chains has an opaque leaf,
  // and its first opaque hit is held until the other port has one too.
  task automatic wide_ray_case(input int rounds);
    int filler = add_ray(new_chain(16), 16, 0, 0);
    int pairs_before = pairs_same_cycle;

    max_in_flight = 256;
    tri_pair_hits = 1;
    tri_pair_wait = 600;
    for (int round = 0; round < rounds; round++) begin
      logic [31:0] root = new_group();
      logic [31:0] group = new_group();
      logic [31:0] triangles = new_triangles();

      put_node(root, group, '0, {INNER, INNER, INNER, INNER});
      put_chain(group, 12, leaf(1), leaf(1), triangles);
      for (int child = 1; child < 4; child++)
        put_chain(group + 32'(64 * child), 6, leaf(1), leaf(1), triangles);

      wait (in_flight == 0);
      send_list.push_back(add_ray(root, 31, 1, 1, triangles));
      repeat (SLOTS / 2 - 1)
        send_list.push_back(filler);
      wait (next_ray >= send_list.size());
    end
    drain();
    tri_pair_wait = 64;
    $display("wide ray case: %0d same-cycle pairs in %0d rounds", pairs_same_cycle - pairs_before, rounds);
    if (pairs_same_cycle == pairs_before)
      fail("wide ray case: no two opaque hits of the ray in the same cycle on both ports");
  endtask

  task automatic run_double_hit();
    int half;
    load_scene("small");
    for (int i = 0; i < ray_count && send_list.size() < 24; i++)
      if (hit_slots(i) >= 2)
        send_list.push_back(i);
    if (send_list.size() < 4) begin
      fail($sformatf("scene %s has %0d rays with two opaque triangles", scene_dir, send_list.size()));
      return;
    end
    half = send_list.size() / 2;

    // Every candidate waits long enough for the leaf's later candidates to be emitted before the kill.
    tri_latency_min = 8;
    tri_latency_max = 8;
    enable_unit(32'h1);

    // one ray at a time on tri0 alone: hits of one leaf in adjacent cycles
    tri1_cand_block = 1;
    max_in_flight = 1;
    source_on = 1;
    wait (next_ray >= half);
    drain();

    // both ports, opaque hits of one ray released together, and donation to spread a ray over tiles
    ahb_write(CTRL, 32'h3);
    tri1_cand_block = 0;
    tri_pair_hits = 1;
    tri_cand_alternate = 1;
    max_in_flight = 4;
    send_all();
    drain();

    wide_ray_case(3);
    hit_stream_case(3);

    if (pairs_adjacent == 0)
      fail("no two opaque hits of one ray in adjacent cycles on one port");
    if (pairs_same_cycle == 0)
      fail("no two opaque hits of one ray in the same cycle on both ports");
    if (pairs_same_leaf == 0)
      fail("no two opaque hits of one ray on triangles of one leaf");
    ahb_wait_status(2, 1);
  endtask

  // opaque hits offered on both triangle ports, and how far they run ahead of the kill stage
  bit stream_watch = 0;
  int stream_both_offered = 0;
  int stream_run = 0;
  int stream_run_longest = 0;
  int stream_both_taken = 0;
  int stream_ahead = 0;
  int stream_ahead_max = 0;

  always @(posedge clk)
    if (stream_watch) begin
      int taken;
      bit both;
      taken = 0;
      for (int j = 0; j < 2; j++)
        taken += int'(tri_hit_valid[j] && tri_hit_ready[j] && tri_hit_data[j][0]);
      both = tri_hit_valid[0] && tri_hit_data[0][0] && tri_hit_valid[1] && tri_hit_data[1][0];
      stream_both_offered += int'(both);
      stream_run = both ? stream_run + 1 : 0;
      if (stream_run > stream_run_longest)
        stream_run_longest = stream_run;
      stream_both_taken += int'(taken == 2);
      stream_ahead = stream_ahead + taken > 0 ? stream_ahead + taken - 1 : 0;
      if (stream_ahead > stream_ahead_max)
        stream_ahead_max = stream_ahead;
    end

  function automatic int candidates_since(input int first_send);
    int count = 0;
    for (int send = first_send; send < sends; send++)
      count += cand_count[send];
    return count;
  endfunction

  // The kill stage takes one hit a cycle, so opaque hits on both triangle ports in every cycle queue up in front
  // of it, and a late hit of the queue must still free its slots within the bound. Each round fills every slot
  // with a ray of one opaque candidate and holds the hits until every slot's candidate is out, then offers them
  // on both ports at once. Half as many rays again wait at the input, so that every kill also has a ray to
  // reinstall, and their hits follow on while the first ones drain.
  task automatic hit_stream_case(input int rounds);
    logic [31:0] root = new_group();
    logic [31:0] triangles = new_triangles();
    int hit_ray;
    int rays = 0;
    int checks_before = reclaim_checks;

    put_node(root, '0, triangles, {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
    hit_ray = add_ray(root, 1, 1, 1, triangles);

    // Donation stays off, so that no reservation keeps a slot from the rays.
    wait (in_flight == 0);
    ahb_write(CTRL, 32'h1);
    ahb_wait_status(1, 0);
    tri_latency_min = 2;
    tri_latency_max = 2;
    tri_pair_hits = 0;
    tri_cand_alternate = 1;
    tri1_cand_block = 0;
    max_in_flight = 256;
    reclaim_check = 1;
    stream_first_send = sends;

    for (int round = 0; round < rounds; round++) begin
      int first_send = sends;
      int waited = 0;

      tri_hit_hold = 1;
      repeat (SLOTS + SLOTS / 2)
        send_list.push_back(hit_ray);
      rays += SLOTS + SLOTS / 2;
      source_on = 1;
      while (candidates_since(first_send) < SLOTS && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (candidates_since(first_send) < SLOTS)
        fail($sformatf("hit stream case: %0d candidates out after %0d cycles, not one for each of the %0d slots",
                       candidates_since(first_send), waited, SLOTS));
      repeat (4) @(posedge clk);
      stream_watch = 1;
      tri_hit_hold = 0;
      wait (next_ray >= send_list.size());
      drain();
      stream_watch = 0;
    end
    reclaim_check = 0;

    $display("hit stream case: %0d rounds, %0d kills measured of %0d rays, opaque hits offered on both ports in %0d cycles, at most %0d in a row",
             rounds, stream_kills, rays, stream_both_offered, stream_run_longest);
    $display("hit stream case: both ports' hits taken in %0d cycles, at most %0d hits taken ahead of one a cycle",
             stream_both_taken, stream_ahead_max);
    $display("hit stream case: %0d reinstalls checked after a kill with a ray waiting", reclaim_checks - checks_before);
    for (int delay = 0; delay < 16; delay++)
      if (stream_delays[delay] > 0)
        $display("hit stream case: %0d opaque hits with their result %0d cycles later", stream_delays[delay], delay);
    $display("FIGURE kill_reclaim_cycles_max_hit_stream %0d", stream_reclaim_max);
    if (stream_kills != rays)
      fail($sformatf("hit stream case: %0d kill and reclaim times measured, expected one for each of %0d rays", stream_kills, rays));
    if (stream_run_longest < SLOTS / 2)
      fail($sformatf("hit stream case not reached: opaque hits on both ports in at most %0d cycles in a row", stream_run_longest));
    if (reclaim_checks == checks_before)
      fail("hit stream case not reached: no opaque hit arrived while a ray waited for a slot");
    if (stream_ahead_max < 3)
      fail($sformatf("hit stream case not reached: hits ran at most %0d ahead of the kill stage", stream_ahead_max));
  endtask

  task automatic run_kill_reinstall();
    load_scene("workload");
    queue_rays_longest_first(180);
    tri_latency_min = 1;
    tri_latency_max = 6;
    reclaim_check = 1;
    latency_check = 1;
    enable_unit(32'h1);
    send_all();
    drain();
    $display("reinstalls checked after a kill with a ray waiting: %0d", reclaim_checks);
    if (reclaim_checks == 0)
      fail("no opaque hit arrived while a ray waited for a slot");
    leaf_flood_case();
    stale_leaf_case();
    stale_node_case();
    ahb_wait_status(2, 1);
  endtask

  // A kill also drops the killed slot's leaves that wait behind another slot's leaf at the head of the tile's
  // leaf queue, and the slot's later rays never see them. Groups 1 to 3 hold parked rays behind their held
  // node-cache ports, so every ray goes to tile 0, into its lowest free slot. Ray A takes slot 0. Its root has an
  // opaque one-triangle leaf, whose hit is held, and an inner child with two leaves of eight triangles. Ray P
  // takes slot 1, and the four leaves of eight triangles of its root reach the leaf queue ahead of A's inner
  // child. Both triangle ports stop taking candidates once A's first candidate is taken, so P's leaves hold the
  // head of the queue with A's two leaves behind them. A's hit is then let go. With the ports still held, slot 0
  // takes three rays whose root has no child, one after the other, and then a chain ray B without leaves, which
  // gets A's epoch back, since the epoch moves on at each install. When the ports reopen, A's leaves must not
  // be sent, least of all under B's ID.
  localparam int STALE_LEAF_WAIT_LIMIT = 1000;

  task automatic stale_leaf_case();
    logic [31:0] empty_root = new_group();
    logic [31:0] a_root = new_group();
    logic [31:0] a_group = new_group();
    logic [31:0] a_opaque = new_triangles();
    logic [31:0] p_root = new_group();
    logic [31:0] b_root = new_chain(8);
    int empty_ray;
    int a_ray;
    int p_ray;
    int b_ray;
    int a_send;
    int p_send;
    int b_send;
    int a_id;
    int p_id;
    int b_id;
    int a_candidates;
    int p_candidates;
    int results_at_kill;
    int results_before;
    longint kill_result_cycle;
    longint start;
    bit reached;

    put_node(empty_root, '0, '0, '0);
    empty_ray = add_ray(empty_root, 1, 0, 0);
    put_node(a_root, a_group, a_opaque, {NO_CHILD, NO_CHILD, INNER, leaf(1)});
    put_node(a_group + 64, '0, new_triangles(), {NO_CHILD, NO_CHILD, leaf(8), leaf(8)});
    a_ray = add_ray(a_root, 2, 17, 1, a_opaque);
    put_node(p_root, '0, new_triangles(), {leaf(8), leaf(8), leaf(8), leaf(8)});
    p_ray = add_ray(p_root, 1, 32, 0);
    b_ray = add_ray(b_root, 8, 0, 0);

    wait (in_flight == 0);
    latency_check = 0;
    max_in_flight = 256;

    // parked rays in every slot, then group 0 emptied through port 0
    cache_req_block = '{default: 1};
    repeat (SLOTS)
      send_list.push_back(empty_ray);
    source_on = 1;
    wait (next_ray >= send_list.size());
    repeat (20) @(posedge clk);
    cache_req_block[0] = 0;
    start = cycle;
    while (in_flight > SLOTS - GROUP_SLOTS && cycle - start < HANG_LIMIT)
      @(posedge clk);
    if (in_flight != SLOTS - GROUP_SLOTS)
      fail($sformatf("stale leaf case: %0d rays in flight with ports 1 to 3 held, expected %0d", in_flight, SLOTS - GROUP_SLOTS));

    // A and P in tile 0, and the ports held once A's first candidate is taken
    tri_hit_hold = 1;
    send_spaced(a_ray, 1);
    a_send = sends - 1;
    a_id = last_taken_id;
    send_spaced(p_ray, 1);
    p_send = sends - 1;
    p_id = last_taken_id;
    start = cycle;
    while (cand_count[a_send] == 0 && cycle - start < STALE_LEAF_WAIT_LIMIT)
      @(posedge clk);
    tri0_cand_block = 1;
    tri1_cand_block = 1;

    // A's inner child tested, then its kill
    start = cycle;
    while (!fetch_count.exists(a_group + 64) && cycle - start < STALE_LEAF_WAIT_LIMIT)
      @(posedge clk);
    repeat (cache_latency + 40) @(posedge clk);
    a_candidates = cand_count[a_send];
    tri_hit_hold = 0;
    start = cycle;
    while (!result_seen[a_send] && cycle - start < STALE_LEAF_WAIT_LIMIT)
      @(posedge clk);
    kill_result_cycle = cycle;
    results_at_kill = results;

    // three empty rays through slot 0, then B
    repeat (3) begin
      results_before = results;
      send_spaced(empty_ray, 1);
      start = cycle;
      while (results == results_before && cycle - start < STALE_LEAF_WAIT_LIMIT)
        @(posedge clk);
    end
    send_spaced(b_ray, 1);
    b_send = sends - 1;
    b_id = last_taken_id;
    start = cycle;
    while (!fetch_count.exists(b_root) && cycle - start < STALE_LEAF_WAIT_LIMIT)
      @(posedge clk);
    repeat (20) @(posedge clk);

    // ports reopened with B live
    p_candidates = cand_count[p_send];
    reached = result_seen[a_send] && result_occluded[a_send] && a_candidates == 1 && cand_count[a_send] == 1
              && p_candidates < 32 && results == results_at_kill + 3 && !result_seen[b_send];
    $display("stale leaf case: ray A (ID %0d) killed with %0d candidate taken, result in cycle %0d; P (ID %0d) %0d of 32 candidates taken; B (ID %0d) in flight %0d at reopening in cycle %0d",
             a_id, a_candidates, kill_result_cycle, p_id, p_candidates, b_id, !result_seen[b_send], cycle);
    tri0_cand_block = 0;
    tri1_cand_block = 0;
    if (!reached)
      fail($sformatf("stale leaf case not reached: A occluded %0d with %0d candidates taken before its kill, P %0d of 32 candidates taken, %0d results after the kill, B in flight %0d",
                     result_occluded[a_send], a_candidates, p_candidates, results - results_at_kill, !result_seen[b_send]));

    for (int k = 1; k < 4; k++)
      cache_req_block[k] = 0;
    drain();
    latency_check = 1;
  endtask

  // A kill also drops the killed slot's node that waits in the back entries of the node buffers behind another
  // slot's node. Such a node can only wait there while the front node is stuck, here on a full leaf queue with
  // both triangle ports held, and then no ray can fetch a root in that tile. The slot's epoch is brought back
  // by donation reservations instead, which move it on although the tile never sees them. The unit is full
  // apart from the killed slot, so that every reservation takes that slot and shows at ray_in_ready.
  //
  // Groups 1 to 3 hold parked rays and tile 0 fills first. Ray A's root has an opaque one-triangle leaf, whose
  // hit is held, and an inner child that the cache answers late. Below that child lies the stale node, a leaf of
  // two triangles. The filler ray's seven leaves of eight triangles and the front ray's root of four such leaves
  // fill the leaf queue once the ports are held after A's candidate, so the front ray's root stays in the front
  // buffer. The queued ray's root waits behind it, and the stale node comes back last. Tiles 1, 8 and 9 take
  // rays whose one candidate waits at the held ports. After A's kill, DONATE is set, every export request is
  // declined, and ray B is offered after the third reservation, so it takes the slot at A's epoch. B's root has
  // no child, and its fetch waits at nc0 for a node buffer of tile 0. When the ports reopen, the stale node
  // must be dropped rather than tested for B.
  localparam int STALE_NODE_WAIT_LIMIT = 1000;
  localparam int STALE_NODE_INNER_LATENCY = 40;
  localparam int STALE_NODE_RESERVATIONS = 3;

  // reservations of the one free slot, seen as falls of ray_in_ready while no ray is offered
  bit reserve_watch = 0;
  int reserve_falls = 0;
  bit ready_before = 0;
  bit offered_before = 0;

  always @(posedge clk) begin
    if (reserve_watch && ready_before && !ray_in_ready && !offered_before)
      reserve_falls++;
    ready_before = ray_in_ready;
    offered_before = ray_in_valid;
  end

  task automatic stale_node_case();
    logic [31:0] parked_root = new_group();
    logic [31:0] a_root = new_group();
    logic [31:0] a_group = new_group();
    logic [31:0] stale_node = new_group();
    logic [31:0] a_opaque = new_triangles();
    logic [31:0] fill_root = new_group();
    logic [31:0] fill_group = new_group();
    logic [31:0] front_root = new_group();
    logic [31:0] queued_root = new_group();
    logic [31:0] held_root = new_group();
    logic [31:0] b_root = new_group();
    logic [31:0] a_inner = a_group + 64;
    logic [31:0] fill_child = fill_group + 192;
    int parked_ray;
    int a_ray;
    int fill_ray;
    int front_ray;
    int queued_ray;
    int held_ray;
    int b_ray;
    int first_send;
    int a_send;
    int b_send;
    int a_id;
    int b_id;
    int candidates_at_kill;
    int results_at_kill;
    int reservations;
    longint kill_result_cycle;
    longint b_accept_cycle;
    longint start;
    bit order_reached;
    bit reached;

    put_node(parked_root, '0, '0, '0);
    parked_ray = add_ray(parked_root, 1, 0, 0);
    put_node(a_root, a_group, a_opaque, {NO_CHILD, NO_CHILD, INNER, leaf(1)});
    put_node(a_inner, stale_node, '0, {NO_CHILD, NO_CHILD, NO_CHILD, INNER});
    put_node(stale_node, '0, new_triangles(), {NO_CHILD, NO_CHILD, NO_CHILD, leaf(2)});
    a_ray = add_ray(a_root, 3, 3, 1, a_opaque);
    put_node(fill_root, fill_group, new_triangles(), {INNER, leaf(8), leaf(8), leaf(8)});
    put_node(fill_child, '0, new_triangles(), {leaf(8), leaf(8), leaf(8), leaf(8)});
    fill_ray = add_ray(fill_root, 2, 56, 0);
    put_node(front_root, '0, new_triangles(), {leaf(8), leaf(8), leaf(8), leaf(8)});
    front_ray = add_ray(front_root, 1, 32, 0);
    put_node(queued_root, '0, new_triangles(), {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
    queued_ray = add_ray(queued_root, 1, 1, 0);
    put_node(held_root, '0, new_triangles(), {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
    held_ray = add_ray(held_root, 1, 1, 0);
    put_node(b_root, '0, '0, '0);
    b_ray = add_ray(b_root, 1, 0, 0);

    wait (in_flight == 0);
    latency_check = 0;

    // parked rays in every slot, then group 0 emptied through port 0
    cache_req_block = '{default: 1};
    repeat (SLOTS)
      send_list.push_back(parked_ray);
    source_on = 1;
    wait (next_ray >= send_list.size());
    repeat (20) @(posedge clk);
    cache_req_block[0] = 0;
    start = cycle;
    while (in_flight > SLOTS - GROUP_SLOTS && cycle - start < HANG_LIMIT)
      @(posedge clk);
    if (in_flight != SLOTS - GROUP_SLOTS)
      fail($sformatf("stale node case: %0d rays in flight with ports 1 to 3 held, expected %0d", in_flight, SLOTS - GROUP_SLOTS));

    // A and the filler, with the ports held once A's candidate is taken
    first_send = sends;
    tri_hit_hold = 1;
    cache_timed_address = a_inner;
    cache_timed_latency = STALE_NODE_INNER_LATENCY;
    send_spaced(a_ray, 1);
    a_send = sends - 1;
    a_id = last_taken_id;
    send_spaced(fill_ray, 1);
    start = cycle;
    while (cand_count[a_send] == 0 && cycle - start < STALE_NODE_WAIT_LIMIT)
      @(posedge clk);
    tri0_cand_block = 1;
    tri1_cand_block = 1;

    // The front and queued rays' roots are fetched behind A's inner child, which is answered late, and so
    // come back ahead of the stale node.
    start = cycle;
    while (!(fetch_count.exists(a_inner) && fetch_count.exists(fill_child)) && cycle - start < STALE_NODE_WAIT_LIMIT)
      @(posedge clk);
    send_spaced(front_ray, 1);
    send_spaced(queued_ray, 1);

    // held rays in tiles 1, 8 and 9
    repeat (GROUP_SLOTS - RAY_SLOTS)
      send_list.push_back(held_ray);
    wait (next_ray >= send_list.size());
    start = cycle;
    while (!(in_flight == SLOTS && cache_outstanding[0] == 0 && node_taken_cycle.exists(stale_node))
           && cycle - start < STALE_NODE_WAIT_LIMIT)
      @(posedge clk);
    cache_timed_address = '0;

    // A's kill, then reservations until B is offered
    tri_hit_hold = 0;
    start = cycle;
    while (!result_seen[a_send] && cycle - start < STALE_NODE_WAIT_LIMIT)
      @(posedge clk);
    kill_result_cycle = cycle;
    results_at_kill = results;
    candidates_at_kill = candidates_since(first_send);

    // DONATE waits until A's result entry is freed, since ray_in_ready stays low until then and would hide the
    // first reservation.
    repeat (8) @(posedge clk);
    reserve_falls = 0;
    reserve_watch = 1;
    ahb_write(CTRL, 32'h3);
    start = cycle;
    while (reserve_falls < STALE_NODE_RESERVATIONS && cycle - start < STALE_NODE_WAIT_LIMIT)
      @(posedge clk);
    send_list.push_back(b_ray);
    wait (next_ray >= send_list.size());
    reserve_watch = 0;
    reservations = reserve_falls;
    b_send = sends - 1;
    b_id = last_taken_id;
    b_accept_cycle = last_accept_cycle;
    set_donate(0);

    // B's root waits at nc0, the only request outstanding there
    start = cycle;
    while (!fetch_count.exists(b_root) && cycle - start < STALE_NODE_WAIT_LIMIT)
      @(posedge clk);
    repeat (20) @(posedge clk);

    // ports reopened with B live
    order_reached = node_taken_cycle.exists(stale_node) && node_taken_cycle.exists(front_root) && node_taken_cycle.exists(queued_root)
                    && node_taken_cycle[stale_node] > node_taken_cycle[front_root] && node_taken_cycle[stale_node] > node_taken_cycle[queued_root];
    reached = result_occluded[a_send] && candidates_at_kill == 1 && candidates_since(first_send) == 1 && order_reached
              && reservations == STALE_NODE_RESERVATIONS && results == results_at_kill && in_flight == SLOTS
              && fetch_count.exists(b_root) && !node_taken_cycle.exists(b_root) && cache_outstanding[0] == 1;
    $display("stale node case: ray A (ID %0d) killed with %0d candidate taken, result in cycle %0d; stale node taken at nc0 in cycle %0d, after the front root (%0d) and the queued root (%0d); %0d reservations before B (ID %0d) was accepted in cycle %0d; at reopening in cycle %0d, %0d request at nc0 and B's root taken %0d",
             a_id, candidates_at_kill, kill_result_cycle, node_taken_cycle.exists(stale_node) ? node_taken_cycle[stale_node] : -1,
             node_taken_cycle.exists(front_root) ? node_taken_cycle[front_root] : -1, node_taken_cycle.exists(queued_root) ? node_taken_cycle[queued_root] : -1,
             reservations, b_id, b_accept_cycle, cycle, cache_outstanding[0], node_taken_cycle.exists(b_root));
    tri0_cand_block = 0;
    tri1_cand_block = 0;
    if (!reached)
      fail($sformatf("stale node case not reached: A occluded %0d, %0d candidates taken before the kill and %0d by reopening, stale node after both roots %0d, %0d reservations, %0d results since the kill, %0d rays in flight, B's root fetched %0d and taken %0d, %0d requests outstanding at nc0",
                     result_occluded[a_send], candidates_at_kill, candidates_since(first_send), order_reached, reservations, results - results_at_kill,
                     in_flight, fetch_count.exists(b_root), node_taken_cycle.exists(b_root), cache_outstanding[0]));

    for (int k = 1; k < 4; k++)
      cache_req_block[k] = 0;
    drain();
    latency_check = 1;
  endtask

  // A kill also clears the slot's count of candidates out and drops its queued leaves. Two bursts fill the unit
  // with flood rays and chain rays in turn. The dispatcher puts rays of both kinds into every tile, so every
  // slot holds a flood ray once, beside chain rays. A flood ray's leaves give 80 candidates, the first of them
  // opaque, and triangle results take 160 cycles, so it reaches its allowance of 63 candidates out with leaves
  // still queued before its kill lands. The chain rays reach their one leaf later. A slot that the kill left
  // live would hold the head of its tile's leaf queue for good, since nothing reinstalls it after the burst,
  // and the chain rays there would never finish.
  task automatic leaf_flood_case();
    logic [31:0] opaque_triangles = new_triangles();
    logic [31:0] triangles = new_triangles();
    logic [31:0] root = new_group();
    logic [31:0] middle = new_group();
    logic [31:0] bottom = new_group();
    int flood_ray;
    int chain_ray;
    int burst_rays [$];
    int latency_min = tri_latency_min;
    int latency_max = tri_latency_max;

    put_node(root, middle, opaque_triangles, {leaf(8), leaf(8), leaf(8), INNER});
    put_node(middle, bottom, triangles, {leaf(8), leaf(8), leaf(8), INNER});
    put_node(bottom, '0, triangles, {leaf(8), leaf(8), leaf(8), leaf(8)});
    flood_ray = add_ray(root, 3, 80, 1, opaque_triangles);
    chain_ray = add_ray(new_chain(12, leaf(1), NO_CHILD, new_triangles()), 12, 1, 0);
    // Results wait behind the flood rays' candidates here, well past the latency bound of a normal load.
    latency_check = 0;
    tri_latency_min = 160;
    tri_latency_max = 160;
    for (int parity = 0; parity < 2; parity++) begin
      burst_rays.delete();
      for (int k = 0; k < SLOTS; k++)
        burst_rays.push_back(k % 2 == parity ? flood_ray : chain_ray);
      burst(burst_rays, -1);
    end
    tri_latency_min = latency_min;
    tri_latency_max = latency_max;
    latency_check = 1;
  endtask

  // Rays that are not occluded fetch every node of the reference traversal, and a restart fetches more.
  task automatic run_overflow();
    longint reference_visits = 0;
    longint fetched;
    load_scene("overflow");
    for (int i = 0; i < ray_count && send_list.size() < 32; i++)
      if (!expected_occluded(i) && expected_visits(i) inside {[16:130]}) begin
        send_list.push_back(i);
        reference_visits += expected_visits(i);
      end
    exact_candidates = 1;
    enable_unit(32'h1);
    send_all();
    drain();
    fetched = all_node_responses();
    $display("nodes fetched %0d, reference traversal %0d", fetched, reference_visits);
    if (fetched < reference_visits)
      fail($sformatf("%0d nodes fetched, fewer than the reference traversal's %0d", fetched, reference_visits));
    if (fetched == reference_visits)
      fail("no node was fetched again, so no stack overflow led to a restart");
    ahb_wait_status(2, 1);
  endtask

  // The latency bound in latency_bound() allows 72 cycles a node visit: 29 for the round trip, 30 behind the
  // other 15 slots of the group at one node per two cycles, and 12 behind the other slots at the box test.
  // Each candidate adds 32 cycles behind 64 slots on two triangle ports, and 200 cycles cover dispatch and result.
  // A donor's completion that waits at the top while the kill stage is busy must not free its slot once the slot
  // has been reinstalled. Each round starts from an empty unit, so the donor takes the dispatcher's first slot. Its
  // root pushes three children, the oldest of which is donated while the input is empty, and that subtree ends in
  // the opaque hit that kills the donor's ray, about when the donor's own part completes. Rays with two opaque
  // triangles keep both triangle ports busy, their hits batched so that the kill stage takes them back to back,
  // and short rays sent one at a time then take the donor's slot again.
  // opaque hits taken at the ports, a bound on how busy the kill stage is kept
  bit hit_count_on = 0;
  int stream_cycles = 0;
  int stream_hits = 0;
  int hit_run = 0;
  int hit_run_longest = 0;

  always @(posedge clk)
    if (hit_count_on) begin
      int taken;
      taken = 0;
      for (int j = 0; j < 2; j++)
        taken += int'(tri_hit_valid[j] && tri_hit_ready[j] && tri_hit_data[j][0]);
      stream_cycles++;
      stream_hits += taken;
      hit_run = taken > 0 ? hit_run + 1 : 0;
      if (hit_run > hit_run_longest)
        hit_run_longest = hit_run;
    end

  task automatic donor_completion_case(input int rounds);
    int donations = 0;
    int hit_ray;
    int short_ray;
    logic [31:0] root;
    logic [31:0] triangles = new_triangles();

    root = new_group();
    put_node(root, '0, triangles, {NO_CHILD, NO_CHILD, NO_CHILD, leaf(2)});
    hit_ray = add_ray(root, 1, 1, 1, triangles);
    root = new_group();
    put_node(root, '0, '0, '0);
    short_ray = add_ray(root, 1, 0, 0);

    reclaim_measure = 0;
    tri_latency_min = 2;
    tri_latency_max = 4;
    tri_hit_batch = 16;
    tri_hit_batch_wait = 48;
    tri_cand_alternate = 1;

    for (int round = 0; round < rounds; round++) begin
      logic [31:0] donor_root = new_group();
      logic [31:0] donor_triangles = new_triangles();
      logic [31:0] group = new_group();
      int donor_ray;

      // children 0 to 3: a chain of six, two empty nodes, and a chain of eight that ends in an opaque leaf
      put_node(donor_root, group, '0, {INNER, INNER, INNER, INNER});
      put_chain(group, 6, NO_CHILD, NO_CHILD, '0);
      put_node(group + 64, '0, '0, '0);
      put_node(group + 128, '0, '0, '0);
      put_chain(group + 192, 8, leaf(1), NO_CHILD, donor_triangles);
      donor_ray = add_ray(donor_root, 17, 1, 1, donor_triangles);

      wait (in_flight == 0);
      max_in_flight = 256;
      send_list.push_back(donor_ray);
      repeat (40)
        send_list.push_back(hit_ray);
      source_on = 1;
      hit_count_on = 1;

      // input empty in short gaps, so that exports are asked for while hits stream in
      while (next_ray < send_list.size()) begin
        repeat (8) @(posedge clk);
        source_on = 0;
        repeat (8) @(posedge clk);
        source_on = 1;
      end
      wait (in_flight <= 1);
      hit_count_on = 0;

      // short rays one at a time, which the dispatcher puts into the donor's slot once the unit is empty
      max_in_flight = 1;
      repeat (6)
        send_list.push_back(short_ray);
      wait (next_ray >= send_list.size());
      wait (in_flight == 0);

      if (fetch_cycle.exists(group + 192) && fetch_cycle.exists(group + 64) && fetch_cycle[group + 192] < fetch_cycle[group + 64])
        donations++;
    end

    $display("donor completion case: %0d rounds, %0d with the donor's last child donated", rounds, donations);
    $display("donor completion case: %0d opaque hits taken in %0d cycles of hit streams, at least one in each of up to %0d cycles in a row",
             stream_hits, stream_cycles, hit_run_longest);
    if (donations == 0)
      fail("donor completion case not reached: no donor's last child was fetched before its second child");

    tri_hit_batch = 0;
    tri_cand_alternate = 0;
    reclaim_measure = 1;
    max_in_flight = 256;
  endtask

  task automatic run_donation();
    int accepted_before;
    load_scene("workload");
    latency_check = 1;
    enable_unit(32'h3);
    donor_completion_case(4);
    drain();
    ahb_wait_status(2, 1);

    accepted_before = accepted;
    tri_latency_min = 2;
    tri_latency_max = 2;
    queue_rays_longest_first(320);
    source_on = 1;

    // input empty for a few cycles at a time, then sustained
    for (int gap = 0; gap < 3; gap++) begin
      wait (accepted >= accepted_before + SLOTS + 40 * gap || next_ray >= send_list.size());
      repeat (100) @(posedge clk);
      source_on = 0;
      repeat (4 + 8 * gap) @(posedge clk);
      source_on = 1;
    end

    send_all();
    drain();
    $display("longest ray latency %0d cycles", longest_latency);
    ahb_wait_status(2, 1);

    export_insert_case();
    stale_export_case();
    recipient_case();

    ahb_write(CTRL, 32'h1);
    repeat (8) @(posedge hclk);
    ahb_wait_status(1, 0);
    round_trip_case();

    // Every export request has been answered, so no slot stays reserved once DONATE is cleared. The comb of
    // 14 levels overflows the stack by five entries and restarts at depth 6, so its restart walks the trail
    // down through depth 5, which the tile traversal of the reference model counts as 34 node visits.
    slot_burst(add_ray(new_comb(14, new_triangles()), 28, 15, 0), SLOTS, 34);
  endtask

  // An export in the cycle in which a node pushes an internal child onto the bottom of its slot's stack must
  // still leave every entry either sent or kept, once. The ray's root has four inner children: child 0 heads a
  // chain of 12 nodes, and children 1 to 3 each hold two one-triangle leaves, opaque only under child 3. The slot
  // descends into child 0 and pushes children 1, 2 and 3 in turn, so its stack holds two entries from the cycle
  // in which child 3 is pushed, and child 3 is the oldest entry from the cycle after. An export sends child 2
  // first only when it falls in that cycle. Each round sends the ray alone into an idle unit with DONATE set,
  // the root answered from the cache's own latency on, one cycle later than in the round before, which moves the
  // pushes against the donation unit's requests, until a round has child 2 fetched before child 3. In every round no node may be fetched
  // twice, and child 3 must be fetched, since its leaves hold the ray's only opaque triangles.
  localparam int EXPORT_INSERT_LATENCY_MAX = 40;

  task automatic export_insert_case();
    logic [31:0] root = new_group();
    logic [31:0] group = new_group();
    logic [31:0] opaque_triangles = new_triangles();
    logic [31:0] child_2 = group + 128;
    logic [31:0] child_3 = group + 192;
    int ray;
    int latency = cache_latency - 1;
    bit reached = 0;

    put_node(root, group, '0, {INNER, INNER, INNER, INNER});
    put_chain(group, 12, NO_CHILD, NO_CHILD, '0);
    put_node(group + 64, '0, new_triangles(), {NO_CHILD, NO_CHILD, leaf(1), leaf(1)});
    put_node(child_2, '0, new_triangles(), {NO_CHILD, NO_CHILD, leaf(1), leaf(1)});
    put_node(child_3, '0, opaque_triangles, {NO_CHILD, NO_CHILD, leaf(1), leaf(1)});
    ray = add_ray(root, 16, 6, 1, opaque_triangles);

    wait (in_flight == 0);
    max_in_flight = 256;
    source_on = 1;
    cache_timed_address = root;
    while (!reached && latency < EXPORT_INSERT_LATENCY_MAX) begin
      latency++;
      cache_timed_latency = latency;
      clear_fetches();
      send_list.push_back(ray);
      wait (next_ray >= send_list.size());
      drain();

      foreach (fetch_count[address])
        if (fetch_count[address] > 1)
          fail($sformatf("export insert case, root latency %0d: node %08x fetched %0d times", latency, address, fetch_count[address]));
      if (!fetch_count.exists(child_3))
        fail($sformatf("export insert case, root latency %0d: child 3 (%08x) never fetched", latency, child_3));
      reached = fetch_count.exists(child_2) && (!fetch_count.exists(child_3) || fetch_first[child_2] < fetch_first[child_3]);
      $display("export insert case, root latency %0d: root fetched in cycle %0d, child 2 in cycle %0d, child 3 in cycle %0d",
               latency, fetch_first.exists(root) ? fetch_first[root] : -1, fetch_first.exists(child_2) ? fetch_first[child_2] : -1,
               fetch_first.exists(child_3) ? fetch_first[child_3] : -1);
    end
    cache_timed_address = '0;
    if (!reached)
      fail($sformatf("export insert case not reached: child 3 fetched before child 2 at every root latency from %0d to %0d",
                     cache_latency, latency));
  endtask

  // An export whose ray is killed after its beat 0 has made the reserved slot live is dropped at the install
  // bus, which it never uses. From two cycles after the kill stage has freed the ray's slots, ray_in_ready may
  // then be low for the one cycle in which the dropped export is found, and no longer. Each round starts from
  // an empty unit with one donor ray, whose root has an opaque leaf as child 0 and three chains, so that it
  // can export as soon as its root has been tested. Its hit is held and let go one cycle later in each round,
  // so that the kill falls on each step of the export from its beat 0 to its install.
  localparam int STALE_EXPORT_FIRST_DELAY = 43;
  localparam int STALE_EXPORT_ROUNDS = 5;
  localparam int READY_AFTER_HIT = 5;
  localparam int READY_WATCH_CYCLES = 30;

  int ready_low_cycles = 0;
  longint ready_watch_from = -1;

  always @(posedge clk)
    if (ready_watch_from >= 0 && cycle >= ready_watch_from && cycle < ready_watch_from + READY_WATCH_CYCLES
        && !ray_in_ready)
      ready_low_cycles++;

  task automatic stale_export_case();
    logic [31:0] root = new_group();
    logic [31:0] group = new_group();
    logic [31:0] triangles = new_triangles();
    int donor_ray;
    int dropped = 0;

    put_node(root, group, triangles, {INNER, INNER, INNER, leaf(1)});
    for (int child = 1; child < 4; child++)
      put_chain(group + 32'(64 * child), 8, NO_CHILD, NO_CHILD, '0);
    donor_ray = add_ray(root, 25, 1, 1, triangles);

    for (int round = 0; round < STALE_EXPORT_ROUNDS; round++) begin
      wait (in_flight == 0);
      repeat (20) @(posedge clk);
      tri_hit_hold = 1;
      watch_id = -1;
      watch_hit_cycle = -1;
      send_list.push_back(donor_ray);
      source_on = 1;
      wait (next_ray >= send_list.size());
      watch_id = last_taken_id;
      repeat (STALE_EXPORT_FIRST_DELAY + round) @(posedge clk);
      tri_hit_hold = 0;
      wait (watch_hit_cycle >= 0);
      ready_low_cycles = 0;
      ready_watch_from = watch_hit_cycle + READY_AFTER_HIT;
      wait (cycle >= ready_watch_from + READY_WATCH_CYCLES);
      ready_watch_from = -1;
      if (ready_low_cycles > 1)
        fail($sformatf("stale export case: ray_in_ready low in %0d cycles after the kill of the only ray in flight (hit %0d cycles after the ray)",
                       ready_low_cycles, watch_hit_cycle - last_accept_cycle));
      dropped += int'(ready_low_cycles == 1);
    end
    watch_id = -1;
    drain();
    $display("stale export case: %0d of %0d rounds with an export dropped after the kill", dropped, STALE_EXPORT_ROUNDS);
    if (dropped == 0)
      fail("stale export case not reached: no kill fell between an export's beat 0 and its install");
  endtask

  // With no other traffic on its port, a node visit whose first hit internal child is child 0 takes 27 cycles
  // from one request at the port to the next (the physical plan's node-visit round trip), and one cycle more
  // in any tile costs the throughput of D20. The workload's average hides one slow tile, so each tile gets a
  // chain ray of its own here. The dispatcher fills the lowest tile of each group first, so the tiles below
  // hold rays whose triangle results are held, which keeps them live and off the node-cache ports, and the
  // four chain rays of round m go to member m of the four groups, one on each port. The dispatcher picks the
  // group from free-slot counts two cycles old, so these rays are sent one at a time, with a gap after each.
  localparam int ROUND_TRIP_CYCLES = 27;
  localparam int CHAIN_LEVELS = 4;
  localparam int DECLINE_WINDOW = 320;

  bit round_trip_watch = 0;
  longint round_trip_last [4] = '{default: -1};
  int round_trip_visits = 0;
  int round_trip_longest = 0;

  always @(posedge clk) begin
    int trip;
    if (round_trip_watch)
      for (int k = 0; k < 4; k++)
        if (nc_req_valid[k] && nc_req_ready[k]) begin
          if (round_trip_last[k] >= 0) begin
            trip = int'(cycle - round_trip_last[k]);
            round_trip_visits++;
            if (trip > round_trip_longest)
              round_trip_longest = trip;
            if (trip > ROUND_TRIP_CYCLES)
              fail($sformatf("nc%0d: a node request of the lone chain ray %0d cycles after the one before, more than the round trip of %0d",
                             k, trip, ROUND_TRIP_CYCLES));
          end
          round_trip_last[k] = cycle;
        end
  end

  localparam int DISPATCH_SPACING = 4;

  task automatic send_spaced(input int ray, input int count);
    repeat (count) begin
      send_list.push_back(ray);
      wait (next_ray >= send_list.size());
      repeat (DISPATCH_SPACING) @(posedge clk);
    end
  endtask

  task automatic round_trip_case();
    logic [31:0] root = new_group();
    int held_ray;
    int chain_ray;
    int first_send;
    int held = 0;

    put_node(root, '0, new_triangles(), {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
    held_ray = add_ray(root, 1, 1, 0);
    chain_ray = add_ray(new_chain(CHAIN_LEVELS), CHAIN_LEVELS, 0, 0);

    wait (in_flight == 0);
    latency_check = 0;
    tri_hit_hold = 1;
    source_on = 1;
    for (int member = 0; member < TILES_PER_GROUP; member++) begin
      round_trip_last = '{default: -1};
      round_trip_watch = 1;
      send_spaced(chain_ray, GROUPS);
      wait (in_flight == held);
      round_trip_watch = 0;

      // Member m's tiles take held rays, all of them but in the last round, where one ray in each tile of
      // member 3 leaves slots free for the donation unit.
      first_send = sends;
      send_spaced(held_ray, member < TILES_PER_GROUP - 1 ? GROUPS * RAY_SLOTS : GROUPS);
      held = in_flight;
      while (candidates_since(first_send) != sends - first_send || outstanding_total() != 0)
        @(posedge clk);
    end
    $display("round trip case: %0d node visits of lone chain rays, the longest %0d cycles", round_trip_visits, round_trip_longest);
    if (round_trip_visits != TILES * (CHAIN_LEVELS - 1))
      fail($sformatf("round trip case: %0d node visits measured, expected %0d", round_trip_visits, TILES * (CHAIN_LEVELS - 1)));

    // Every tile now holds a live slot with no stack entry, so every export request that the donation unit
    // sends in turn is declined, and the burst after this case finds no slot reserved.
    ahb_write(CTRL, 32'h3);
    repeat (DECLINE_WINDOW) @(posedge clk);
    ahb_write(CTRL, 32'h1);
    repeat (8) @(posedge hclk);
    ahb_wait_status(1, 0);
    tri_hit_hold = 0;
    drain();
    latency_check = 1;
  endtask

  // A kill that reaches a tile beside the second install beat of its ray leaves the slot free. Only an export
  // meets this, when its donor is killed in the cycle after the top has sent beat 0. The recipient slot in tile 0
  // then must not issue its request for the exported node, which tile 0 holds back for want of a request credit
  // until the slot is installed again. The credit returns in the cycle of the new ray's second beat, when the
  // slot already has its new epoch, so such a request would fetch the exported node for a ray with no candidate.
  //
  // Every group but 0 holds four parked rays, so that group 0 has the most free slots, and the two lowest free
  // slots of tile 0 take both the reservation and the new ray. A donor in tile 1 holds the port register of nc0
  // and two chain rays in tile 0 fill its request queue, while nc0 accepts nothing.
  localparam int RECIPIENT_HIT_DELAY = 24;
  localparam int RECIPIENT_ATTEMPTS = 6;
  localparam int RECIPIENT_OPEN_DELAY = 2;
  localparam int RECIPIENT_CHAIN_LEVELS = 6;

  bit ready_watch = 0;
  longint ready_low [$];

  always @(posedge clk)
    if (ready_watch && !ray_in_ready)
      ready_low.push_back(cycle);

  task automatic set_donate(input bit donate);
    ahb_write(CTRL, donate ? 32'h3 : 32'h1);
    repeat (8) @(posedge hclk);
    ahb_wait_status(1, 0);
  endtask

  task automatic recipient_case();
    logic [31:0] parked_root = new_group();
    logic [31:0] chain_root = new_chain(RECIPIENT_CHAIN_LEVELS);
    int parked_ray;
    int chain_ray;
    int new_ray;
    int delay = RECIPIENT_HIT_DELAY;
    int attempts = 0;
    bit reached = 0;
    int latency = cache_latency;
    int triangle_latency_min = tri_latency_min;
    int triangle_latency_max = tri_latency_max;

    put_node(parked_root, '0, '0, '0);
    parked_ray = add_ray(parked_root, 1, 0, 0);
    chain_ray = add_ray(chain_root, RECIPIENT_CHAIN_LEVELS, 0, 0);
    new_ray = add_ray(new_group(), 1, 0, 0);
    put_node(rays[new_ray][295:264], '0, '0, '0);

    wait (in_flight == 0);
    latency_check = 0;
    set_donate(0);
    cache_latency = 1;
    tri_latency_min = 1;
    tri_latency_max = 1;

    while (!reached && attempts < RECIPIENT_ATTEMPTS) begin
      logic [31:0] donor_root = new_group();
      logic [31:0] donor_group = new_group();
      logic [31:0] donor_triangles = new_triangles();
      int donor_ray;
      int first_result;
      longint window_end = -1;
      longint accept_cycle;

      put_node(donor_root, donor_group, donor_triangles, {INNER, INNER, INNER, leaf(1)});
      put_chain(donor_group + 64, 8, NO_CHILD, NO_CHILD, '0);
      put_node(donor_group + 128, '0, '0, '0);
      put_node(donor_group + 192, '0, new_triangles(), {leaf(1), leaf(1), leaf(1), leaf(1)});
      donor_ray = add_ray(donor_root, 12, 1, 1, donor_triangles);
      attempts++;

      wait (in_flight == 0);
      repeat (4) @(posedge clk);
      tri_hit_hold = 1;
      for (int k = 1; k < 4; k++)
        cache_req_block[k] = 1;
      cache_rsp_hold_address[0] = child_of(chain_root, 0);
      source_on = 1;

      // With tile 0 the only live tile, every export request goes there, so the next one goes to tile 1.
      send_spaced(chain_ray, 1);
      set_donate(1);
      repeat (30) @(posedge clk);
      set_donate(0);

      // parked rays in groups 1 to 3, the second chain ray and two parked rays in tile 0, the donor in tile 1
      for (int i = 1; i <= 16; i++)
        send_spaced(i == 4 ? chain_ray : i == 16 ? donor_ray : parked_ray, 1);
      watch_id = last_taken_id;
      watch_hit_cycle = -1;

      // Responses wait behind the donor's child 1, so that once nc0 stops accepting, the donor's next request
      // holds the port register and the chain rays' requests fill tile 0's queue.
      first_result = results;
      cache_rsp_hold_address[0] = donor_group + 64;
      wait (results >= first_result + 2);
      while (!fetch_cycle.exists(donor_group + 64))
        @(posedge clk);
      repeat (30) @(posedge clk);
      cache_req_block[0] = 1;
      cache_rsp_hold_address[0] = '0;
      repeat (30) @(posedge clk);

      // The kill stage takes a hit three cycles after the port, and ray_in_ready is low in the cycle in which the
      // export starts on the install bus and in the next. The kill must fall on the second of them.
      ready_low.delete();
      ready_watch = 1;
      ahb_write(CTRL, 32'h3);
      repeat (delay) @(posedge clk);
      tri_hit_hold = 0;
      wait (watch_hit_cycle >= 0);
      repeat (4) @(posedge clk);
      ready_watch = 0;
      for (int i = 1; i < ready_low.size(); i++)
        if (ready_low[i] == ready_low[i - 1] + 1 && ready_low[i] <= watch_hit_cycle + 4)
          window_end = ready_low[i];
      reached = window_end == watch_hit_cycle + 3;
      $display("recipient case, attempt %0d: donor's hit let go %0d cycles after the CTRL write and taken at cycle %0d, the export's ready-low cycles ending at %0d",
               attempts, delay, watch_hit_cycle, window_end);
      delay = window_end < 0 ? delay + 1 : delay - int'(watch_hit_cycle + 3 - window_end);
      if (delay < 0)
        delay = 0;
      watch_id = -1;
      set_donate(0);

      // new ray into the recipient slot, with nc0 opened so that tile 0's first credit returns beside its beat 1
      if (reached) begin
        send_list.push_back(new_ray);
        wait (next_ray >= send_list.size());
        accept_cycle = last_accept_cycle;
        while (cycle < accept_cycle + RECIPIENT_OPEN_DELAY)
          @(posedge clk);
      end
      for (int k = 0; k < 4; k++)
        cache_req_block[k] = 0;
      drain();
    end

    if (!reached)
      fail($sformatf("recipient case not reached: no donor's hit in the cycle after its export's beat 0 in %0d attempts", attempts));

    cache_latency = latency;
    tri_latency_min = triangle_latency_min;
    tri_latency_max = triangle_latency_max;
    latency_check = 1;
  endtask

  // A ray of 70 visits takes over 4,000 cycles behind this cache, long after the other rays are done, so the
  // run takes the first 80 rays of at most SLOW_CACHE_VISITS visits.
  localparam int SLOW_CACHE_VISITS = 32;

  task automatic run_slow_cache();
    load_scene("workload");
    for (int i = 0; i < ray_count && send_list.size() < 80; i++)
      if (expected_visits(i) <= SLOW_CACHE_VISITS)
        send_list.push_back(i);
    cache_miss_percent = 25;
    cache_miss_latency = 150;
    tri_latency_min = 1;
    tri_latency_max = 4;
    enable_unit(32'h3);
    send_all();
    drain();
    $display("most node requests outstanding at once: %0d", outstanding_max);
    if (outstanding_max < SLOTS)
      fail($sformatf("at most %0d node requests were outstanding, fewer than the %0d slots", outstanding_max, SLOTS));
    if (occluded_results == 0)
      fail("no ray was killed behind the slow cache");
    ahb_wait_status(2, 1);
  endtask

  // Five cycles is the shortest core reset that the integration notes allow. The node caches leave reset with
  // rst_n, well before the unit does, so a node-cache port still high at that point hands them a stale request.
  localparam int SHORT_RESET_CYCLES [2] = '{5, 6};
  localparam int RAYS_PER_SHORT_RESET = 100;
  localparam int RESULTS_AFTER_RESET = 16;

  function automatic bit mid_traffic();
    bit requests = 0;
    bit hits = 0;
    for (int k = 0; k < 4; k++)
      requests |= nc_req_valid[k];
    for (int j = 0; j < 2; j++)
      hits |= tri_hit_valid[j] && tri_hit_ready[j];
    return in_flight >= 8 && outstanding_total() > 0 && requests && hits;
  endfunction

  task automatic short_core_reset(input int low_cycles);
    int lost_before = lost_rays;
    int results_before;

    for (int i = 0; i < RAYS_PER_SHORT_RESET; i++)
      send_list.push_back(send_list.size() % ray_count);

    // a node request offered and a hit result taken at the last edge before rst_n falls
    do @(negedge clk);
    while (!mid_traffic());
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    drop_rays_in_flight();
    $display("core reset of %0d cycles, ending in cycle %0d: %0d rays lost", low_cycles, cycle, lost_rays - lost_before);

    results_before = results;
    while (results < results_before + RESULTS_AFTER_RESET)
      @(posedge clk);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    load_scene("small");
    queue_rays(120);
    enable_unit(32'h3);
    source_on = 1;

    // core reset alone in mid-traffic
    wait (results >= 20 && in_flight >= 8);
    source_on = 0;
    wait (!ray_in_valid);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 0;
    ahb_wait_status(0, 1);

    // A CTRL write in the core reset is stored and waits for the core.
    ahb_write(CTRL, 32'h3);
    ahb_expect(STATUS, 32'h3, 32'h3);
    repeat (20) @(posedge clk);

    // a ray and an AHB-Lite read in the first cycle after the reset ends
    @(negedge clk);
    source_on = 1;
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1;
    drop_rays_in_flight();
    ahb_expect(CTRL, 32'h3, '1, 1);
    ahb_wait_status(0, 0);
    ahb_wait_status(1, 0);

    // short resets in mid-traffic
    for (int i = 0; i < $size(SHORT_RESET_CYCLES); i++)
      short_core_reset(SHORT_RESET_CYCLES[i]);

    send_all();
    drain();
    $display("rays lost at the core resets: %0d", lost_rays);
    if (lost_rays == 0)
      fail("no ray was in flight at the core reset");
    ahb_wait_status(2, 1);
  endtask

  // Core resets of one to four cycles, shorter than the minimum in the integration notes (D28). Each falls
  // in mid-traffic as in core_reset, a ray is offered and CTRL is read in the first cycle after it ends, and
  // the rays sent after it are checked against the reference. The ports are held to the reset table, as
  // after every core reset, since no port may take a transfer while the logic behind it is in reset. The
  // longest goes first, so that each length is judged before a shorter one has failed.
  localparam int BRIEF_RESET_CYCLES [4] = '{4, 3, 2, 1};
  localparam int RAYS_PER_BRIEF_RESET = 40;
  localparam int BRIEF_RESET_LIMIT = 1500;

  task automatic brief_core_reset(input int low_cycles);
    int lost_before = lost_rays;
    int results_before;
    longint start;

    for (int i = 0; i < RAYS_PER_BRIEF_RESET; i++)
      send_list.push_back(send_list.size() % ray_count);

    do @(negedge clk);
    while (!mid_traffic());
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    drop_rays_in_flight();
    if (!ray_in_valid)
      fail($sformatf("core reset of %0d cycles: no ray offered in the first cycle after it", low_cycles));
    ahb_expect(CTRL, 32'h3, '1, 1);
    $display("core reset of %0d cycles, ending in cycle %0d: %0d rays lost", low_cycles, cycle, lost_rays - lost_before);

    results_before = results;
    start = cycle;
    while (results < results_before + RESULTS_AFTER_RESET && cycle - start < BRIEF_RESET_LIMIT)
      @(posedge clk);
    if (results < results_before + RESULTS_AFTER_RESET) begin
      fail($sformatf("core reset of %0d cycles: %0d results in the %0d cycles after it", low_cycles,
                     results - results_before, BRIEF_RESET_LIMIT));
      finish_run();
    end
  endtask

  task automatic run_core_reset_short();
    int only_cycles;
    load_scene("small");
    queue_rays(40);
    enable_unit(32'h3);
    source_on = 1;
    wait (results >= 20 && in_flight >= 8);

    // +brief_reset=N gives the reset of N cycles alone
    if ($value$plusargs("brief_reset=%d", only_cycles))
      brief_core_reset(only_cycles);
    else
      for (int i = 0; i < $size(BRIEF_RESET_CYCLES); i++)
        brief_core_reset(BRIEF_RESET_CYCLES[i]);
    send_all();
    drain();
    ahb_wait_status(0, 0);
    ahb_wait_status(2, 1);
  endtask

  task automatic run_fabric_reset();
    int accepted_before;
    load_scene("small");
    queue_rays(120);
    enable_unit(32'h3);
    source_on = 1;

    // fabric reset alone in mid-traffic
    wait (results >= 20 && in_flight >= 8);
    @(posedge hclk);
    #0.6;
    hresetn = 0;
    bench_enable = 0;
    enable_off_cycle = cycle;
    repeat (4) @(posedge hclk);
    #0.6;
    hresetn = 1;
    ahb_wait_allowed = 1;
    ahb_expect(CTRL, 32'h2, '1, 1);
    ahb_wait_allowed = 0;

    // rays in flight finish, and no new ray is taken
    drain();
    accepted_before = accepted;
    repeat (100) @(posedge clk);
    if (accepted != accepted_before)
      fail("a ray was accepted after the fabric reset before CTRL.ENABLE was written");

    // fabric reset in the data phase of a write
    @(negedge hclk);
    fork
      ahb_write(CTRL, 32'h3, 0, 3'd2, 1);
      begin
        @(posedge hclk);
        #0.3;
        hresetn = 0;
      end
    join
    repeat (3) @(posedge hclk);
    #0.6;
    hresetn = 1;
    ahb_wait_allowed = 1;
    ahb_write(CTRL, 32'h0, 0, 3'd2, 1);
    ahb_wait_allowed = 0;
    ahb_expect(CTRL, 32'h0);
    repeat (100) @(posedge clk);
    if (accepted != accepted_before)
      fail("a ray was accepted after a fabric reset cut a write of CTRL.ENABLE short");

    enable_unit(32'h3);
    send_all();
    drain();
    ahb_wait_status(2, 1);

    // fabric reset of an idle, enabled unit
    fabric_reset_edge_case();
    ahb_wait_allowed = 1;
    ahb_expect(CTRL, 32'h2, '1, 1);
    ahb_wait_allowed = 0;
  endtask

  // The core takes the fabric reset through its own two-flop synchronizer, so its copy of CTRL is cleared at the
  // third core edge after hresetn falls at the earliest. Until then an idle, enabled unit keeps ray_in_ready high.
  localparam int FABRIC_SYNC_EDGES = 2;

  task automatic fabric_reset_edge_case();
    int edges = 0;
    @(negedge clk);
    if (!ray_in_ready) begin
      fail("fabric reset edge case not reached: ray_in_ready is low in an idle, enabled unit");
      return;
    end
    hresetn = 0;
    bench_enable = 0;
    enable_off_cycle = cycle;
    while (ray_in_ready && edges < 8) begin
      @(posedge clk);
      #(period_ns * 0.25);
      edges++;
    end
    $display("fabric reset edge case: ray_in_ready low after %0d core edges", edges);
    if (edges <= FABRIC_SYNC_EDGES)
      fail($sformatf("ray_in_ready fell %0d core edges after hresetn, before the reset had crossed its synchronizer", edges));
    if (ray_in_ready)
      fail("ray_in_ready still high 8 core edges after hresetn fell");
    repeat (4) @(posedge hclk);
    #0.6;
    hresetn = 1;
  endtask

  // STATUS.SYNC_BUSY after CTRL writes
  //
  // A STATUS read taken within SYNC_BUSY_SURE_EDGES hclk edges of a CTRL write cannot follow the acknowledge,
  // since the request crosses two core flops and the acknowledge two fabric flops. The check that ray_in_ready
  // rises once a set ENABLE has crossed holds only because this run never fills the unit at a CTRL write.
  localparam int SYNC_BUSY_SURE_EDGES = 3;
  localparam int SYNC_BUSY_READS = 24;
  localparam int ENABLE_SEEN_CYCLES = 8;

  typedef struct packed {
    logic        idle;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        error;
  } ahb_step_t;

  function automatic ahb_step_t ahb_step(input bit write, input logic [11:0] address, input logic [31:0] data = '0,
                                         input bit error = 0);
    return '{idle: 1'b0, write: write, address: address, data: data, error: error};
  endfunction

  function automatic ahb_step_t ahb_idle_step();
    return '{idle: 1'b1, write: 1'b0, address: '0, data: '0, error: 1'b0};
  endfunction

  // transfer monitor
  bit sync_busy_check = 0;
  longint hclk_edge = 0;
  bit watch_active = 0;
  bit watch_write = 0;
  logic [11:0] watch_address = '0;
  logic [2:0] watch_size = '0;
  longint watch_edge = 0;

  bit ctrl_write_seen = 0;
  logic [31:0] ctrl_write_value = '0;
  longint ctrl_write_edge = 0;
  bit sync_busy_cleared = 0;
  bit sync_busy_failed = 0;
  int sync_busy_writes = 0;
  int sync_busy_next_reads = 0;
  int sync_busy_clears = 0;

  bit enable_judged = 0;
  bit enable_expected = 0;
  bit enable_waiting = 0;
  longint enable_due = 0;
  int enable_set_seen = 0;
  int enable_clear_judged = 0;

  function automatic void sync_busy_fail(input string message);
    fail(message);
    sync_busy_failed = 1;
  endfunction

  task automatic sync_busy_transfer();
    longint gap;
    if (watch_write && watch_address == CTRL) begin
      ctrl_write_seen = 1;
      ctrl_write_value = hwdata;
      ctrl_write_edge = watch_edge;
      sync_busy_cleared = 0;
      sync_busy_failed = 0;
      sync_busy_writes++;
      return;
    end
    if (watch_write || watch_address != STATUS || !ctrl_write_seen)
      return;

    gap = watch_edge - ctrl_write_edge;
    if (gap == 1)
      sync_busy_next_reads++;
    if (trace_ahb)
      $display("STATUS read, address phase at hclk edge %0d (CTRL write of %08x + %0d): %08x",
               watch_edge, ctrl_write_value, gap, hrdata);

    // one failure for each write
    if (sync_busy_failed)
      return;

    if (hrdata[1]) begin
      if (sync_busy_cleared)
        sync_busy_fail($sformatf("STATUS read with its address phase at hclk edge %0d returned %08x: SYNC_BUSY set again after it read clear, with no CTRL write since edge %0d",
                       watch_edge, hrdata, ctrl_write_edge));
      return;
    end
    if (sync_busy_cleared)
      return;

    if (gap <= SYNC_BUSY_SURE_EDGES)
      sync_busy_fail($sformatf("STATUS read with its address phase at hclk edge %0d, %0d after the CTRL write of %08x at edge %0d, returned %08x: SYNC_BUSY clear before the core can have acknowledged",
                     watch_edge, gap, ctrl_write_value, ctrl_write_edge, hrdata));
    sync_busy_cleared = 1;
    sync_busy_clears++;
    enable_judged = 1;
    enable_expected = ctrl_write_value[0];
    enable_waiting = ctrl_write_value[0];
    enable_due = cycle + ENABLE_SEEN_CYCLES;
    if (!ctrl_write_value[0])
      enable_clear_judged++;
  endtask

  always @(posedge hclk) begin
    hclk_edge++;
    if (!hresetn) begin
      watch_active = 0;
    end
    else if (hready) begin
      if (sync_busy_check && watch_active && !hresp && watch_size == 3'd2)
        sync_busy_transfer();
      watch_active = hsel && htrans[1];
      watch_write = hwrite;
      watch_address = haddr;
      watch_size = hsize;
      watch_edge = hclk_edge;

      // the core's ENABLE is judged until the next CTRL write
      if (watch_active && hwrite && haddr == CTRL) begin
        if (enable_waiting)
          fail($sformatf("ray_in_ready not seen high after SYNC_BUSY read clear behind the CTRL write of %08x", ctrl_write_value));
        enable_judged = 0;
        enable_waiting = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (sync_busy_check && enable_judged) begin
      if (!enable_expected && ray_in_ready) begin
        fail($sformatf("ray_in_ready high after SYNC_BUSY read clear behind the CTRL write of %08x", ctrl_write_value));
        enable_judged = 0;
      end
      if (enable_waiting && ray_in_ready) begin
        enable_waiting = 0;
        enable_set_seen++;
      end
      else if (enable_waiting && cycle >= enable_due) begin
        fail($sformatf("ray_in_ready still low %0d cycles after SYNC_BUSY read clear behind the CTRL write of %08x",
                       ENABLE_SEEN_CYCLES, ctrl_write_value));
        enable_waiting = 0;
      end
    end
  end

  // Runs the steps as one pipelined stream, each address phase in the data phase of the one before, and returns
  // the read data in order.
  task automatic ahb_stream(input ahb_step_t steps [$], output logic [31:0] read_data [$]);
    ahb_step_t address_step = ahb_idle_step();
    ahb_step_t data_step = ahb_idle_step();
    bit advance = 1;
    int waits = 0;
    bit error_seen = 0;
    read_data = {};
    while (steps.size() > 0 || !address_step.idle || !data_step.idle) begin
      @(negedge hclk);
      if (advance) begin
        data_step = address_step;
        address_step = steps.size() > 0 ? steps.pop_front() : ahb_idle_step();
        hsel = !address_step.idle;
        htrans = address_step.idle ? IDLE : NONSEQ;
        haddr = address_step.address;
        hwrite = address_step.write;
        hsize = 3'd2;
        if (!data_step.idle && data_step.write)
          hwdata = data_step.data;
        waits = 0;
        error_seen = 0;
      end

      advance = hreadyout;
      if (!hreadyout) begin
        waits++;
        error_seen |= hresp;
        if (waits > 8) begin
          fail("stream: no response after 8 wait states");
          break;
        end
        continue;
      end
      if (data_step.idle)
        continue;

      if (hresp != data_step.error || (data_step.error && (waits != 1 || !error_seen)) || (!data_step.error && waits > 0))
        fail($sformatf("stream: %s %03x got hresp %0d after %0d wait states", data_step.write ? "write" : "read",
                       data_step.address, hresp, waits));
      if (!data_step.write)
        read_data.push_back(hrdata);
      else if (data_step.address == CTRL && !data_step.error)
        ahb_note_ctrl(data_step.data);
    end
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
  endtask

  // Steps, then STATUS reads back to back and a read of CTRL, which must return expected_ctrl.
  int sync_busy_streams = 0;
  int sync_busy_planned_next_reads = 0;

  task automatic sync_busy_stream(input ahb_step_t steps [$], input logic [31:0] expected_ctrl, output logic [31:0] read_data [$]);
    for (int i = 0; i < SYNC_BUSY_READS; i++)
      steps.push_back(ahb_step(0, STATUS));
    steps.push_back(ahb_step(0, CTRL));
    for (int i = 0; i + 1 < steps.size(); i++)
      if (steps[i].write && steps[i].address == CTRL && !steps[i + 1].write && steps[i + 1].address == STATUS
          && !steps[i + 1].idle)
        sync_busy_planned_next_reads++;
    sync_busy_streams++;

    ahb_stream(steps, read_data);
    if (!sync_busy_cleared)
      fail($sformatf("SYNC_BUSY still set %0d reads after the CTRL write of %08x", SYNC_BUSY_READS, ctrl_write_value));
    if (read_data.size() == 0)
      fail("stream returned no read data");
    else if (read_data[$] != expected_ctrl)
      fail($sformatf("CTRL read %08x at the end of the stream, expected %08x", read_data[$], expected_ctrl));
  endtask

  task automatic sync_busy_write(input logic [31:0] value);
    logic [31:0] read_data [$];
    sync_busy_stream('{ahb_step(1, CTRL, value)}, value & 32'h3, read_data);
  endtask

  // Writes with idle cycles, ERROR wait states and a second write around them. ENABLE alternates, so that each
  // value's arrival shows at ray_in_ready.
  task automatic sync_busy_patterns();
    logic [31:0] read_data [$];
    ahb_step_t steps [$];

    // reads from the next transfer, as in the write at edge N and reads at N+1 onwards
    sync_busy_stream('{ahb_step(1, CTRL, 32'h3)}, 32'h3, read_data);

    // idle cycles before and after the write
    steps = '{ahb_idle_step(), ahb_idle_step(), ahb_step(1, CTRL, 32'h0), ahb_idle_step()};
    sync_busy_stream(steps, 32'h0, read_data);

    // The write's address phase waits through an ERROR response.
    steps = '{ahb_step(0, 12'h008, '0, 1), ahb_step(1, CTRL, 32'h1)};
    sync_busy_stream(steps, 32'h1, read_data);

    // an ERROR response in the write's data phase
    steps = '{ahb_step(1, CTRL, 32'h2), ahb_step(0, 12'h008, '0, 1)};
    sync_busy_stream(steps, 32'h2, read_data);

    // two writes back to back
    steps = '{ahb_step(1, CTRL, 32'h0), ahb_step(1, CTRL, 32'h1)};
    sync_busy_stream(steps, 32'h1, read_data);

    // a second write while SYNC_BUSY is set, whose value the core must hold in the end
    steps = '{ahb_step(1, CTRL, 32'h3), ahb_step(0, STATUS), ahb_step(0, STATUS), ahb_step(0, STATUS),
              ahb_step(1, CTRL, 32'h2)};
    sync_busy_stream(steps, 32'h2, read_data);

    sync_busy_write(32'h1);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_data [$];
    sync_busy_check = 1;
    load_scene("small");
    queue_rays(40);

    // rays offered before the unit is enabled wait
    source_on = 1;
    repeat (20) @(posedge hclk);
    ahb_expect(CTRL, 32'h2);
    ahb_expect(STATUS, 32'h4);
    if (accepted != 0)
      fail("a ray was accepted before CTRL.ENABLE was written");

    // error responses, with no effect on CTRL
    ahb_read(CTRL, data, 1, 3'd0);
    ahb_read(CTRL, data, 1, 3'd1);
    ahb_read(CTRL, data, 1, 3'd3);
    ahb_read(12'h002, data, 1);
    ahb_read(12'h001, data, 1);
    ahb_read(12'h008, data, 1);
    ahb_read(12'hffc, data, 1);
    ahb_write(STATUS, 32'h0, 1);
    ahb_write(CTRL, 32'h1, 1, 3'd0);
    ahb_write(CTRL, 32'h1, 1, 3'd1);
    ahb_write(12'h00c, 32'h1, 1);
    ahb_expect(CTRL, 32'h2);

    // IDLE and BUSY transfers get OKAY with no wait state, and write nothing
    @(negedge hclk);
    hsel = 1;
    haddr = CTRL;
    hwrite = 1;
    hwdata = 32'h1;
    htrans = IDLE;
    @(negedge hclk);
    htrans = BUSY;
    @(negedge hclk);
    htrans = IDLE;
    @(negedge hclk);
    hsel = 0;
    hwrite = 0;
    ahb_expect(CTRL, 32'h2);
    repeat (20) @(posedge clk);
    if (accepted != 0)
      fail("a ray was accepted after writes to CTRL that got ERROR");

    // burst and protection attributes are ignored, and reserved bits read zero
    hburst = 3'b011;
    hprot = 4'hf;
    ahb_expect(CTRL, 32'h2);
    hburst = 3'b000;
    hprot = 4'b0011;
    sync_busy_write(32'hfffffffc);

    // a write takes effect at the end of its data phase
    sync_busy_stream('{ahb_step(1, CTRL, 32'h1), ahb_step(0, CTRL)}, 32'h1, read_data);
    if (read_data[0] != 32'h1)
      fail($sformatf("read right after a write of CTRL returned %08x, expected 00000001", read_data[0]));

    // ray IDs reused right after their results
    reuse_freed = 1;
    max_in_flight = 2;
    wait (results >= 20);

    // ENABLE cleared with rays in flight and waiting
    sync_busy_write(32'h0);
    repeat (ENABLE_SETTLE) @(posedge clk);
    drain();
    ahb_wait_status(2, 1);
    sync_busy_write(32'h1);

    // the rest of the list at full rate
    max_in_flight = 256;
    send_all();
    drain();
    ahb_wait_status(2, 1);

    // Results held at the port keep STATUS.IDLE clear. A full queue stores 63 of them behind the output
    // register, so two rounds write every entry whatever the pointers were.
    reuse_freed = 0;
    max_in_flight = 256;
    for (int round = 0; round < 2; round++)
      held_results_round(100 + 64 * round);

    // SYNC_BUSY read back to back after writes with idle cycles and wait states around them
    sync_busy_patterns();
    $display("SYNC_BUSY: %0d CTRL writes in %0d streams, %0d with a STATUS read in the next transfer, %0d read clear, ENABLE seen set %0d times and held clear %0d times",
             sync_busy_writes, sync_busy_streams, sync_busy_next_reads, sync_busy_clears, enable_set_seen,
             enable_clear_judged);
    if (sync_busy_next_reads < sync_busy_planned_next_reads || sync_busy_planned_next_reads == 0)
      fail($sformatf("SYNC_BUSY case not reached: %0d of %0d planned STATUS reads in the transfer after a CTRL write",
                     sync_busy_next_reads, sync_busy_planned_next_reads));
    if (sync_busy_clears < sync_busy_streams || enable_set_seen + enable_clear_judged < sync_busy_streams)
      fail("SYNC_BUSY case not reached: a stream without SYNC_BUSY read clear or without its ENABLE judged");
    sync_busy_check = 0;
  endtask

  // No port moves for this long once every ray has finished, while a ray still at work leaves no port idle
  // for more than a node round trip and its box test.
  localparam int QUIET_CYCLES = 100;

  task automatic held_results_round(input int first_ray);
    int quiet = 0;
    int waited = 0;
    res_stall_percent = 100;
    for (int i = 0; i < 64; i++)
      send_list.push_back(first_ray + i);
    wait (next_ray >= send_list.size());

    while (quiet < QUIET_CYCLES && waited < 3000) begin
      @(posedge clk);
      waited++;
      quiet++;
      for (int k = 0; k < 4; k++)
        if (nc_req_valid[k] || cache_outstanding[k] > 0)
          quiet = 0;
      for (int j = 0; j < 2; j++)
        if (tri_cand_valid[j] || tri_hit_valid[j])
          quiet = 0;
    end
    if (quiet < QUIET_CYCLES)
      fail("the unit did not go quiet with its results held");
    if (in_flight != 64)
      fail($sformatf("held results case not reached: %0d rays in flight, not 64", in_flight));
    $display("held results: %0d finished rays waiting at the result port in cycle %0d", in_flight, cycle);
    if (!res_valid)
      fail("no result offered while 64 finished rays wait for the result port");
    ahb_expect(STATUS, 32'h0, 32'h4);

    res_stall_percent = 0;
    drain();
    ahb_wait_status(2, 1);
  endtask

  task automatic run_axis();
    load_scene("axis");
    queue_rays_longest_first(200);
    latency_check = 1;
    enable_unit(32'h3);
    send_all();
    drain();
    ahb_wait_status(2, 1);
  endtask

  // A burst of rays that outlast it takes one slot a ray in an empty unit, so the whole burst is accepted before
  // any of its rays has a result. With hold_requests set, the node-cache ports hold every request until the whole
  // burst is in, which keeps short rays alive, and the latency bound rests meanwhile. Node fetches are counted
  // against the tile traversal unless expected_fetches is negative.
  task automatic burst(input int burst_rays [$], input longint expected_fetches, input bit hold_requests = 0);
    int results_before;
    int sends_before;
    longint fetched_before;
    longint fetched;
    bit latency_was = latency_check;

    // 40 quiet cycles since the last result, which a drain before has usually given already
    wait (in_flight == 0);
    while (cycle - last_result_cycle < 40)
      @(posedge clk);
    results_before = results;
    sends_before = sends;
    fetched_before = all_node_responses();
    if (hold_requests) begin
      cache_req_block = '{default: 1};
      latency_check = 0;
    end
    foreach (burst_rays[k])
      send_list.push_back(burst_rays[k]);
    source_on = 1;
    wait (next_ray >= send_list.size());
    if (hold_requests)
      cache_req_block = '{default: 0};
    if (results != results_before)
      fail($sformatf("burst of %0d rays into an empty unit: %0d results before the last ray was accepted",
                     burst_rays.size(), results - results_before));
    $display("burst of %0d rays accepted in %0d cycles", burst_rays.size(), send_cycle[sends - 1] - send_cycle[sends_before]);
    drain();
    latency_check = latency_was;
    fetched = all_node_responses() - fetched_before;
    if (expected_fetches >= 0 && fetched != expected_fetches)
      fail($sformatf("burst of %0d rays fetched %0d nodes, tile traversal %0d", burst_rays.size(), fetched, expected_fetches));
  endtask

  task automatic slot_burst(input int ray, input int count, input int tile_visits, input bit hold_requests = 0);
    int burst_rays [$];
    repeat (count)
      burst_rays.push_back(ray);
    burst(burst_rays, longint'(count * tile_visits), hold_requests);
  endtask

  // A CTRL value crosses once: SYNC_BUSY falls after the write and stays low. STATUS can lag by four hclk
  // cycles, so the first read waits past that.
  task automatic check_ctrl_settled();
    logic [31:0] data;
    repeat (8) @(posedge hclk);
    ahb_wait_status(1, 0);
    repeat (8) begin
      repeat (6) @(posedge hclk);
      ahb_read(STATUS, data);
      if (data[1])
        fail($sformatf("STATUS.SYNC_BUSY set again with no CTRL write (STATUS %08x)", data));
    end
  endtask

  // Every tile has its own box test, so the scene's rays whose hit bits turn on seldom used steps of it go
  // into every slot, one burst a ray (every_tile.hex), and its limit cases go to tile 0 alone (tile_zero.hex).
  int every_tile [$];
  int tile_zero [$];
  bit tile_zero_ray [MAX_RAYS] = '{default: 0};

  // Rays of the boxes scene each test four leaf children whose hit bits sit at the edges of the box test, and
  // every candidate is checked against the reference list. Bursts from an empty unit place rays in every slot.
  task automatic run_boxes();
    int half;
    int count;
    load_scene("boxes");
    if (!$test$plusargs("max_cycles="))
      max_cycles = 40000;
    load_listed();
    load_ray_list("every_tile.hex", every_tile);
    load_ray_list("tile_zero.hex", tile_zero);
    exact_candidates = 1;
    latency_check = 1;

    // first half in bursts of one unit's worth, DONATE set so that export requests meet tiles with nothing to give
    enable_unit(32'h3);
    check_ctrl_settled();
    // the rays of tile_zero.hex wait for the tile 0 phase
    foreach (tile_zero[i])
      tile_zero_ray[tile_zero[i]] = 1;
    count = ray_count;
    void'($value$plusargs("rays=%d", count));
    for (int i = 0; i < count && i < ray_count; i++)
      if (!tile_zero_ray[i])
        send_list.push_back(i);
    half = send_list.size() / 2;
    while (next_ray < half) begin
      int burst_end = next_ray + SLOTS > half ? half : next_ray + SLOTS;
      wait (in_flight == 0);
      source_on = 1;
      wait (next_ray >= burst_end);
      source_on = 0;
    end
    drain();

    // second half sustained, donation off
    ahb_write(CTRL, 32'h1);
    check_ctrl_settled();
    send_all();
    drain();
    source_on = 0;
    ahb_wait_status(2, 1);

    // Every slot holds a comb ray, first with open node-request ports, then with requests stalled so that the
    // tiles' request credits run out. The longer comb overflows the eight-entry stack once and restarts, which
    // the tile traversal of the reference model counts as 28 node visits. The combs lie near the top of the
    // node table, where stack entries have high pointer bits set.
    built_next = node_base + 32'h001e0000;
    slot_burst(add_ray(new_comb(8, new_triangles()), 16, 9, 0), SLOTS, 16);
    cache_req_stall_percent = 60;
    latency_check = 0;
    slot_burst(add_ray(new_comb(12, new_triangles()), 24, 13, 0), SLOTS, 28);
    cache_req_stall_percent = 0;
    latency_check = 1;
    slot_burst(add_ray(new_comb(8, new_triangles()), 16, 9, 0), SLOTS, 16);
    fan_burst();
    every_tile_bursts();
    tile_zero_phase();
    ahb_wait_status(2, 1);
  endtask

  // A fan root has four inner children, so it pushes three, and the last of them goes in third from the top,
  // below the two pushed before it. Each child holds a one-triangle leaf. The fans lie in the high region of
  // the combs.
  task automatic fan_burst();
    logic [31:0] root = new_group();
    logic [31:0] group = new_group();
    int latency_min = tri_latency_min;
    int latency_max = tri_latency_max;
    put_node(root, group, '0, {INNER, INNER, INNER, INNER});
    for (int child = 0; child < 4; child++)
      put_node(group + 32'(64 * child), '0, new_triangles(), {NO_CHILD, NO_CHILD, NO_CHILD, leaf(1)});
    tri_latency_min = 150;
    tri_latency_max = 150;
    slot_burst(add_ray(root, 5, 4, 0), SLOTS, 5);
    tri_latency_min = latency_min;
    tri_latency_max = latency_max;
  endtask

  // a list of the scene's rays, one index a line
  task automatic load_ray_list(input string name, ref int list [$]);
    logic [31:0] words [MAX_RAYS];
    int file;
    string path = {scene_dir, "/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("scene file %s is missing", path));
      finish_run();
      return;
    end
    $fclose(file);
    for (int i = 0; i < MAX_RAYS; i++)
      words[i] = '1;
    $readmemh(path, words);
    for (int i = 0; i < MAX_RAYS && words[i] != '1; i++) begin
      if (words[i] >= 32'(ray_count)) begin
        fail($sformatf("%s names ray %0d of a scene of %0d rays", path, words[i], ray_count));
        finish_run();
        return;
      end
      list.push_back(int'(words[i]));
    end
    if (list.size() == 0) begin
      fail($sformatf("%s lists no ray", path));
      finish_run();
    end
  endtask

  // The node-cache ports hold their requests until each burst is in, so that every ray outlasts its burst.
  task automatic every_tile_bursts();
    foreach (every_tile[i])
      slot_burst(every_tile[i], SLOTS, expected_visits(every_tile[i]), 1);
  endtask

  // The dispatcher puts a ray into the group with the most free slots and there into the lowest free tile and
  // slot. So while groups 1 to 3 are full, every ray goes to group 0, and with no more than four rays of the list
  // in flight, all of them go to tile 0. Parked rays, whose root has no valid child, first fill every slot while
  // all node-cache ports hold their requests, and port 0 then lets the sixteen of group 0 finish. The others stay
  // parked until the list is done, which the bench checks from their results.
  task automatic tile_zero_phase();
    localparam int PARKED = SLOTS - GROUP_SLOTS;
    logic [31:0] root = new_group();
    int parked_ray;
    int first_send;
    longint start;
    int latency = cache_latency;
    int triangle_latency_min = tri_latency_min;
    int triangle_latency_max = tri_latency_max;

    put_node(root, '0, '0, '0);
    parked_ray = add_ray(root, 1, 0, 0);

    wait (in_flight == 0);
    latency_check = 0;
    for (int k = 0; k < 4; k++)
      cache_req_block[k] = 1;
    first_send = sends;
    repeat (SLOTS)
      send_list.push_back(parked_ray);
    source_on = 1;
    wait (next_ray >= send_list.size());
    repeat (20) @(posedge clk);
    if (in_flight != SLOTS)
      fail($sformatf("tile 0 phase: %0d parked rays in flight with every node-cache port held, expected %0d", in_flight, SLOTS));

    cache_req_block[0] = 0;
    start = cycle;
    while (in_flight > PARKED && cycle - start < HANG_LIMIT)
      @(posedge clk);
    repeat (40) @(posedge clk);
    if (parked_results(first_send, parked_ray) != GROUP_SLOTS)
      fail($sformatf("tile 0 phase: %0d parked rays finished through port 0, expected the %0d of group 0",
                     parked_results(first_send, parked_ray), GROUP_SLOTS));

    // short latencies, so that tile 0 takes the next ray soon
    start = cycle;
    cache_latency = 1;
    tri_latency_min = 1;
    tri_latency_max = 1;
    max_in_flight = PARKED + RAY_SLOTS;
    foreach (tile_zero[i])
      send_list.push_back(tile_zero[i]);
    wait (next_ray >= send_list.size());
    while (in_flight > PARKED && cycle - start < 64 * tile_zero.size() + HANG_LIMIT)
      @(posedge clk);
    $display("tile 0 phase: %0d rays of tile_zero.hex in %0d cycles", tile_zero.size(), cycle - start);
    if (in_flight != PARKED || parked_results(first_send, parked_ray) != GROUP_SLOTS)
      fail($sformatf("tile 0 phase: %0d rays in flight after the list and %0d parked rays finished, expected %0d and %0d",
                     in_flight, parked_results(first_send, parked_ray), PARKED, GROUP_SLOTS));

    deep_restart_case();

    for (int k = 1; k < 4; k++)
      cache_req_block[k] = 0;
    max_in_flight = 256;
    cache_latency = latency;
    tri_latency_min = triangle_latency_min;
    tri_latency_max = triangle_latency_max;
    drain();
    latency_check = 1;
  endtask

  // The trail read sees a write of the same cycle. The deep restart ray takes slot 0 of tile 0 and restarts
  // from depth 15, so its restart reads trail[14] (2) at its node of depth 14. A chain ray of 16 levels in slot 1
  // requests its node of depth 15, child 0, after that node's request and before it starts, and no request
  // follows in between, so a read that took the request register's child would give 0, and the node would push
  // its child 2 again. The node cache holds responses to set this order. The deep ray's last node before its
  // restart waits until the chain ray's root is requested, and its restart root until the chain ray's first
  // child is requested, so that the chain ray walks about half a round trip ahead. Its node of depth 14 then
  // waits on its second fetch until the chain ray's request for depth 15.
  task automatic accepted_at_port_0(input logic [31:0] address);
    do
      @(posedge clk);
    while (!(nc_req_valid[0] && nc_req_ready[0] && nc_req_addr[0] == address));
  endtask

  task automatic deep_restart_case();
    logic [31:0] root = new_deep_restart(new_triangles());
    logic [31:0] chain = new_chain(16);
    logic [31:0] depth_14 = child_of(child_of(root, 0), 1);
    logic [31:0] last_visit;
    logic [31:0] chain_end = chain;
    longint restart_request = -1;
    longint chain_request = -1;
    longint start;
    int deep_ray;
    int chain_ray;

    for (int depth = 2; depth < 14; depth++)
      depth_14 = child_of(depth_14, 0);
    last_visit = child_of(depth_14, 2);
    for (int depth = 0; depth < 15; depth++)
      chain_end = child_of(chain_end, 0);
    deep_ray = add_ray(root, 33, 12, 0);
    chain_ray = add_ray(chain, 16, 0, 0);

    // chain ray started after the deep ray's first pass and ahead of its restart
    cache_rsp_hold_address[0] = last_visit;
    send_list.push_back(deep_ray);
    accepted_at_port_0(last_visit);
    send_list.push_back(chain_ray);
    accepted_at_port_0(chain);
    cache_rsp_hold_address[0] = root;
    accepted_at_port_0(child_of(chain, 0));

    // depth 14 again, then the chain's depth 15
    cache_rsp_hold_address[0] = depth_14;
    start = cycle;
    while (chain_request < 0 && cycle - start < 1000) begin
      @(posedge clk);
      if (nc_req_valid[0] && nc_req_ready[0]) begin
        if (nc_req_addr[0] == depth_14)
          restart_request = cycle;
        if (nc_req_addr[0] == chain_end)
          chain_request = cycle;
      end
    end
    cache_rsp_hold_address[0] = '0;
    if (restart_request < 0 || chain_request < restart_request)
      fail($sformatf("deep restart case not reached: depth 14 requested again at cycle %0d, the chain's depth 15 at %0d",
                     restart_request, chain_request));
    else
      $display("deep restart case: depth 14 requested again at cycle %0d, the chain's depth 15 at %0d", restart_request, chain_request);
    while (in_flight > SLOTS - GROUP_SLOTS && cycle - start < HANG_LIMIT)
      @(posedge clk);
  endtask

  function automatic int parked_results(input int first_send, input int parked_ray);
    int count = 0;
    for (int send = first_send; send < sends; send++)
      count += int'(send_ray[send] == parked_ray && result_seen[send]);
    return count;
  endfunction

endmodule
