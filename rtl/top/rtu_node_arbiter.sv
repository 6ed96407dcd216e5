// Node-cache arbiter of one tile group
//
// The arbiter sits in the east column beside its port. Requests and credits
// cross the spine to and from the group's tiles through REQUEST_STAGES
// registers, so that no cycle carries both the wire and the arbitration.
// Each of the four tiles has a two-entry request queue, checked on arrival
// against the spine's late view of the slot table. Heads are granted round
// robin into the port register, and every grant reserves an entry in the
// return FIFO, so the responses always have a place to go. Response beats
// are routed to their tile through one spine register, and a node is only
// accepted at the port while its tile holds a node-buffer credit. The spine
// registers take the group's copy of the core reset and the rest takes the
// east column's.
module rtu_node_arbiter
  import rtu_pkg::*;
#(
  parameter int REQUEST_STAGES = 0
)
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        spine_rst_n,
  input  logic                                        port_rst_n,
  input  logic                                        scan_en,

  input  logic [TILES_PER_GROUP-1:0]                  nreq_valid,
  input  logic [TILES_PER_GROUP-1:0][SLOT_BITS-1:0]   nreq_slot,
  input  logic [TILES_PER_GROUP-1:0][EPOCH_BITS-1:0]  nreq_epoch,
  input  logic [TILES_PER_GROUP-1:0][25:0]            nreq_addr,
  output logic [TILES_PER_GROUP-1:0]                  nreq_credit,

  input  logic [GROUP_SLOTS-1:0]                      slot_live,
  input  logic [GROUP_SLOTS-1:0][EPOCH_BITS-1:0]      slot_epoch,
  input  logic [GROUP_SLOTS-1:0]                      killed_slots,

  output logic                                        req_valid,
  input  logic                                        req_ready,
  output logic [31:0]                                 req_addr,
  input  logic                                        rsp_valid,
  output logic                                        rsp_ready,
  input  logic [255:0]                                rsp_data,

  output logic [TILES_PER_GROUP-1:0]                  nrsp_valid,
  output logic                                        nrsp_beat,
  output logic [SLOT_BITS-1:0]                        nrsp_slot,
  output logic [EPOCH_BITS-1:0]                       nrsp_epoch,
  output logic [255:0]                                nrsp_data,
  input  logic [TILES_PER_GROUP-1:0]                  nrsp_credit
);

  localparam int MEMBER_BITS = $clog2(TILES_PER_GROUP);
  localparam int FIFO_BITS = $clog2(NODE_RETURN_ENTRIES);
  localparam int CREDIT_BITS = $clog2(NODE_BUFFERS + 1);

  // The FIFO holds 2 x 4 x RAY_SLOTS entries, a power of two only at four
  // slots, so its pointers wrap at the entry count.
  function automatic logic [FIFO_BITS-1:0] next_entry(input logic [FIFO_BITS-1:0] index);
    next_entry = (int'(index) == NODE_RETURN_ENTRIES - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic slot_killed(input logic [GROUP_SLOTS-1:0] killed, input int member, input logic [SLOT_BITS-1:0] slot);
    slot_killed = int'(slot) < RAY_SLOTS && killed[member * RAY_SLOTS + int'(slot)];
  endfunction

  function automatic logic slot_current(input logic [GROUP_SLOTS-1:0] live, input logic [GROUP_SLOTS-1:0][EPOCH_BITS-1:0] epoch, input int member, input logic [SLOT_BITS-1:0] slot, input logic [EPOCH_BITS-1:0] slot_epoch_in);
    slot_current = 1'b0;
    if (int'(slot) < RAY_SLOTS) begin
      slot_current = live[member * RAY_SLOTS + int'(slot)] && epoch[member * RAY_SLOTS + int'(slot)] == slot_epoch_in;
    end
  endfunction

  // ---------------------------------------------------------------------
  // spine registers from and to the tiles

  logic [REQUEST_STAGES:0][TILES_PER_GROUP-1:0]                  request_valid;
  logic [REQUEST_STAGES:0][TILES_PER_GROUP-1:0][SLOT_BITS-1:0]   request_slot;
  logic [REQUEST_STAGES:0][TILES_PER_GROUP-1:0][EPOCH_BITS-1:0]  request_epoch;
  logic [REQUEST_STAGES:0][TILES_PER_GROUP-1:0][25:0]            request_addr;
  logic [REQUEST_STAGES:0][TILES_PER_GROUP-1:0]                  request_credit;
  logic [REQUEST_STAGES:0][TILES_PER_GROUP-1:0]                  buffer_credit;
  wire  [TILES_PER_GROUP-1:0]                                    queue_valid;
  wire  [TILES_PER_GROUP-1:0][SLOT_BITS-1:0]                     queue_slot;
  wire  [TILES_PER_GROUP-1:0][EPOCH_BITS-1:0]                    queue_epoch;
  wire  [TILES_PER_GROUP-1:0][25:0]                              queue_addr;
  wire  [TILES_PER_GROUP-1:0]                                    node_credit_return;

  assign request_valid[0] = nreq_valid;
  assign request_slot[0] = nreq_slot;
  assign request_epoch[0] = nreq_epoch;
  assign request_addr[0] = nreq_addr;
  assign buffer_credit[0] = nrsp_credit;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      for (int k = 1; k <= REQUEST_STAGES; k++) begin
        request_valid[k] <= '0;
        request_credit[k] <= '0;
        buffer_credit[k] <= '0;
      end
    end else begin
      for (int k = 1; k <= REQUEST_STAGES; k++) begin
        request_valid[k] <= request_valid[k - 1];
        request_credit[k] <= request_credit[k - 1];
        buffer_credit[k] <= buffer_credit[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= REQUEST_STAGES; k++) begin
      request_slot[k] <= request_slot[k - 1];
      request_epoch[k] <= request_epoch[k - 1];
      request_addr[k] <= request_addr[k - 1];
    end
  end

  // The slot table view travels with the requests, so a request is checked
  // against the view as it stood when the request left the group.
  logic [REQUEST_STAGES:0][GROUP_SLOTS-1:0]                  view_live;
  logic [REQUEST_STAGES:0][GROUP_SLOTS-1:0][EPOCH_BITS-1:0]  view_epoch;
  logic [REQUEST_STAGES:0][GROUP_SLOTS-1:0]                  view_killed;
  wire  [GROUP_SLOTS-1:0]                                    group_live;
  wire  [GROUP_SLOTS-1:0][EPOCH_BITS-1:0]                    group_epoch;
  wire  [GROUP_SLOTS-1:0]                                    group_killed;

  assign view_live[0] = slot_live;
  assign view_epoch[0] = slot_epoch;
  assign view_killed[0] = killed_slots;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      for (int k = 1; k <= REQUEST_STAGES; k++) begin
        view_live[k] <= '0;
        view_killed[k] <= '0;
      end
    end else begin
      for (int k = 1; k <= REQUEST_STAGES; k++) begin
        view_live[k] <= view_live[k - 1];
        view_killed[k] <= view_killed[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= REQUEST_STAGES; k++) view_epoch[k] <= view_epoch[k - 1];
  end

  assign group_live = view_live[REQUEST_STAGES];
  assign group_epoch = view_epoch[REQUEST_STAGES];
  assign group_killed = view_killed[REQUEST_STAGES];

  assign queue_valid = request_valid[REQUEST_STAGES];
  assign queue_slot = request_slot[REQUEST_STAGES];
  assign queue_epoch = request_epoch[REQUEST_STAGES];
  assign queue_addr = request_addr[REQUEST_STAGES];
  assign node_credit_return = buffer_credit[REQUEST_STAGES];
  assign nreq_credit = request_credit[REQUEST_STAGES];

  // ---------------------------------------------------------------------
  // request queues

  wire  [TILES_PER_GROUP-1:0]                  head_valid;
  wire  [TILES_PER_GROUP-1:0]                  head_discard;
  wire  [TILES_PER_GROUP-1:0][SLOT_BITS-1:0]   head_slot;
  wire  [TILES_PER_GROUP-1:0][EPOCH_BITS-1:0]  head_epoch;
  wire  [TILES_PER_GROUP-1:0][25:0]            head_addr;
  logic [TILES_PER_GROUP-1:0]                  head_eligible;
  logic [TILES_PER_GROUP-1:0]                  queue_pop;

  // Entry 1 moves to entry 0 on a pop. Queued requests of killed slots are
  // cancelled in place, including the one that moves in that cycle.
  for (genvar m = 0; m < TILES_PER_GROUP; m++) begin : g_queue
    logic [1:0]            count;
    logic [1:0]            remaining;
    logic                  arrival_cancelled;
    logic                  write_0;
    logic                  write_1;
    logic                  load_0;
    logic                  clk_0;
    logic                  clk_1;
    logic [SLOT_BITS-1:0]  slot_0;
    logic [SLOT_BITS-1:0]  slot_1;
    logic [EPOCH_BITS-1:0] epoch_0;
    logic [EPOCH_BITS-1:0] epoch_1;
    logic [25:0]           addr_0;
    logic [25:0]           addr_1;
    logic                  cancelled_0;
    logic                  cancelled_1;

    assign arrival_cancelled = !slot_current(group_live, group_epoch, m, queue_slot[m], queue_epoch[m]);
    assign remaining = count - 2'(queue_pop[m]);
    assign write_0 = queue_valid[m] && remaining == 2'd0;
    assign write_1 = queue_valid[m] && remaining == 2'd1;
    assign load_0 = write_0 || queue_pop[m];

    rtu_clock_gate u_gate_0 (
      .clk         (clk),
      .enable      (load_0),
      .test_enable (scan_en),
      .gated_clk   (clk_0)
    );

    rtu_clock_gate u_gate_1 (
      .clk         (clk),
      .enable      (write_1),
      .test_enable (scan_en),
      .gated_clk   (clk_1)
    );

    always_ff @(posedge clk_0) begin
      slot_0 <= write_0 ? queue_slot[m] : slot_1;
      epoch_0 <= write_0 ? queue_epoch[m] : epoch_1;
      addr_0 <= write_0 ? queue_addr[m] : addr_1;
    end

    always_ff @(posedge clk_1) begin
      slot_1 <= queue_slot[m];
      epoch_1 <= queue_epoch[m];
      addr_1 <= queue_addr[m];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) count <= '0;
      else count <= remaining + 2'(queue_valid[m]);
    end

    always_ff @(posedge clk) begin
      if (write_0) cancelled_0 <= arrival_cancelled;
      else if (queue_pop[m]) cancelled_0 <= cancelled_1 || slot_killed(group_killed, m, slot_1);
      else if (slot_killed(group_killed, m, slot_0)) cancelled_0 <= 1'b1;
      if (write_1) cancelled_1 <= arrival_cancelled;
      else if (slot_killed(group_killed, m, slot_1)) cancelled_1 <= 1'b1;
    end

    assign head_valid[m] = count != 2'd0;
    assign head_discard[m] = count != 2'd0 && (cancelled_0 || slot_killed(group_killed, m, slot_0));
    assign head_slot[m] = slot_0;
    assign head_epoch[m] = epoch_0;
    assign head_addr[m] = addr_0;
  end

  assign head_eligible = head_valid & ~head_discard;

  // ---------------------------------------------------------------------
  // grant

  logic [FIFO_BITS:0]        fifo_count;
  logic [FIFO_BITS-1:0]      fifo_tail;
  logic                      grant;
  logic [MEMBER_BITS-1:0]    grant_member;
  logic                      grant_found;
  logic [MEMBER_BITS-1:0]    grant_pointer;
  logic [SLOT_BITS-1:0]      grant_slot;
  logic [EPOCH_BITS-1:0]     grant_epoch;
  logic [25:0]               grant_addr;

  rtu_round_robin #(
    .WIDTH (TILES_PER_GROUP)
  ) u_grant_pick (
    .request (head_eligible),
    .pointer (grant_pointer),
    .found   (grant_found),
    .pick    (grant_member)
  );

  assign grant_slot = head_slot[grant_member];
  assign grant_epoch = head_epoch[grant_member];
  assign grant_addr = head_addr[grant_member];

  assign grant = grant_found && (!req_valid || req_ready) && fifo_count < (FIFO_BITS + 1)'(NODE_RETURN_ENTRIES);

  always_comb begin
    queue_pop = head_discard;
    if (grant) queue_pop[grant_member] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credit[0] <= '0;
      grant_pointer <= '0;
    end else begin
      request_credit[0] <= queue_pop;
      if (grant) grant_pointer <= grant_member + 1'b1;
    end
  end

  // The port's own reset falls a few cycles into a core reset, ahead of the
  // rest of the column, because the node cache shares rst_n.
  always_ff @(posedge clk) begin
    if (!port_rst_n) req_valid <= 1'b0;
    else if (grant) req_valid <= 1'b1;
    else if (req_ready) req_valid <= 1'b0;
  end

  // held unchanged until accepted
  logic address_clk;

  rtu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  logic                   push_q;
  logic [FIFO_BITS-1:0]   push_index;
  logic [MEMBER_BITS-1:0] push_member;
  logic [SLOT_BITS-1:0]   push_slot;
  logic [EPOCH_BITS-1:0]  push_epoch;

  always_ff @(posedge address_clk) begin
    req_addr <= {grant_addr, 6'd0};
    push_index <= fifo_tail;
    push_member <= grant_member;
    push_slot <= grant_slot;
    push_epoch <= grant_epoch;
  end

  // The entry is reserved at the grant and written one cycle later from
  // the port register, which keeps the grant off the FIFO's fan-out. No
  // response can return for it before then.
  always_ff @(posedge clk) begin
    if (!rst_n) push_q <= 1'b0;
    else push_q <= grant;
  end

  // ---------------------------------------------------------------------
  // return FIFO

  wire  [NODE_RETURN_ENTRIES-1:0][MEMBER_BITS-1:0] entry_member;
  wire  [NODE_RETURN_ENTRIES-1:0][SLOT_BITS-1:0]   entry_slot;
  wire  [NODE_RETURN_ENTRIES-1:0][EPOCH_BITS-1:0]  entry_epoch;
  wire  [NODE_RETURN_ENTRIES-1:0]                  entry_cancelled;
  logic [FIFO_BITS-1:0]                            fifo_head;
  logic                                            fifo_pop;
  logic [MEMBER_BITS-1:0]                          head_member;
  logic [SLOT_BITS-1:0]                            head_entry_slot;
  logic [EPOCH_BITS-1:0]                           head_entry_epoch;
  logic                                            head_cancelled;
  logic [MEMBER_BITS-1:0]                          after_head_member;
  logic                                            rsp_accept;
  logic                                            accept_beat;
  logic                                            accept_send;
  logic                                            node_send;

  // entries of killed slots are cancelled in place
  for (genvar e = 0; e < NODE_RETURN_ENTRIES; e++) begin : g_fifo
    logic                   push;
    logic                   entry_clk;
    logic [MEMBER_BITS-1:0] member_q;
    logic [SLOT_BITS-1:0]   slot_q;
    logic [EPOCH_BITS-1:0]  epoch_q;
    logic                   cancelled_q;

    assign push = push_q && push_index == FIFO_BITS'(e);

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      member_q <= push_member;
      slot_q <= push_slot;
      epoch_q <= push_epoch;
    end

    always_ff @(posedge clk) begin
      if (push) cancelled_q <= slot_killed(group_killed, int'(push_member), push_slot);
      else if (slot_killed(group_killed, int'(member_q), slot_q)) cancelled_q <= 1'b1;
    end

    assign entry_member[e] = member_q;
    assign entry_slot[e] = slot_q;
    assign entry_epoch[e] = epoch_q;
    assign entry_cancelled[e] = cancelled_q;
  end

  logic [FIFO_BITS-1:0]                            after_head;

  assign head_member = entry_member[fifo_head];
  assign head_entry_slot = entry_slot[fifo_head];
  assign head_entry_epoch = entry_epoch[fifo_head];
  assign head_cancelled = entry_cancelled[fifo_head];
  assign after_head_member = entry_member[after_head];

  assign rsp_accept = rsp_valid && rsp_ready;
  assign fifo_pop = rsp_accept && accept_beat;

  // the entry after the head is kept in its own register, off the read path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      after_head <= FIFO_BITS'(1);
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (grant) fifo_tail <= next_entry(fifo_tail);
      if (fifo_pop) begin
        fifo_head <= after_head;
        after_head <= next_entry(after_head);
      end
      fifo_count <= fifo_count + (FIFO_BITS + 1)'(grant) - (FIFO_BITS + 1)'(fifo_pop);
    end
  end

  // ---------------------------------------------------------------------
  // response acceptance and node-buffer credits

  logic [TILES_PER_GROUP-1:0][CREDIT_BITS-1:0]  node_credit;
  logic [TILES_PER_GROUP-1:0][CREDIT_BITS-1:0]  node_credit_next;
  logic [TILES_PER_GROUP-1:0][CREDIT_BITS-1:0]  returned_credit;
  logic [CREDIT_BITS-1:0]                       head_credit;
  logic [CREDIT_BITS-1:0]                       after_head_credit;
  logic                                         ready_if_accept;
  logic                                         ready_if_idle;

  // A cancelled node is taken and dropped without a credit. Once beat 0 has
  // gone to a tile, beat 1 follows it even if the slot is killed meanwhile.
  assign node_send = !head_cancelled && !slot_killed(group_killed, int'(head_member), head_entry_slot);

  always_comb begin
    for (int m = 0; m < TILES_PER_GROUP; m++) begin
      node_credit_next[m] = node_credit[m] + CREDIT_BITS'(node_credit_return[m]);
      if (rsp_accept && !accept_beat && node_send && head_member == MEMBER_BITS'(m)) node_credit_next[m] = node_credit_next[m] - 1'b1;
    end
  end

  // rsp_ready is worked out for both outcomes at the port, so that
  // rsp_valid only selects between them
  always_comb begin
    for (int m = 0; m < TILES_PER_GROUP; m++) begin
      returned_credit[m] = node_credit[m] + CREDIT_BITS'(node_credit_return[m]);
    end
  end

  assign head_credit = returned_credit[head_member];
  assign after_head_credit = returned_credit[after_head_member];

  // a node takes its credit with beat 0, and beat 1 needs none
  always_comb begin
    ready_if_idle = fifo_count != '0 && (accept_beat || head_credit != '0);
    if (!accept_beat) ready_if_accept = fifo_count != '0;
    else ready_if_accept = fifo_count > (FIFO_BITS + 1)'(1) && after_head_credit != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_credit <= {TILES_PER_GROUP{CREDIT_BITS'(NODE_BUFFERS)}};
      accept_beat <= 1'b0;
      accept_send <= 1'b0;
    end else begin
      node_credit <= node_credit_next;
      if (rsp_accept) accept_beat <= !accept_beat;
      if (rsp_accept && !accept_beat) accept_send <= node_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) rsp_ready <= 1'b0;
    else rsp_ready <= rsp_accept ? ready_if_accept : ready_if_idle;
  end

  // port input register
  logic                     port_valid;
  logic                     port_clk;
  logic                     port_send;
  logic                     port_beat;
  logic [MEMBER_BITS-1:0]   port_member;
  logic [SLOT_BITS-1:0]     port_slot;
  logic [EPOCH_BITS-1:0]    port_epoch;
  logic [255:0]             port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) port_valid <= 1'b0;
    else port_valid <= rsp_accept;
  end

  rtu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rsp_accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_send <= accept_beat ? accept_send : node_send;
    port_beat <= accept_beat;
    port_member <= head_member;
    port_slot <= head_entry_slot;
    port_epoch <= head_entry_epoch;
    port_data <= rsp_data;
  end

  // The spine register to the tiles sits midway between the port and the
  // group. The tile is decoded at the port, so that its input is only wire.
  logic [TILES_PER_GROUP-1:0] port_select;
  logic                       spine_clk;

  always_comb begin
    for (int m = 0; m < TILES_PER_GROUP; m++) begin
      port_select[m] = port_valid && port_send && port_member == MEMBER_BITS'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) nrsp_valid <= '0;
    else nrsp_valid <= port_select;
  end

  rtu_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    nrsp_beat <= port_beat;
    nrsp_slot <= port_slot;
    nrsp_epoch <= port_epoch;
    nrsp_data <= port_data;
  end

endmodule
