// Node cache model for one node-cache port
module rtu_tb_node_cache
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           port,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_addr,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data
);

  typedef struct {
    logic [31:0] address;
    longint due;
  } request_t;

  request_t pending [$];
  bit second_beat;

  // The return FIFO of a group holds twice its slots, and the arbiter grants only while an entry is free.
  localparam int MAX_OUTSTANDING = 2 * TILES_PER_GROUP * RAY_SLOTS;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending.delete();
      cache_outstanding[port] = 0;
      second_beat = 0;
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_data <= '0;
    end
    else begin
      // request
      if (req_valid && req_ready) begin
        request_t request;
        int latency;
        latency = cache_latency;
        if (!node_in_region(req_addr))
          fail($sformatf("nc%0d_req_addr %08x is not a node of the scene", port, req_addr));
        if ($urandom_range(99) < cache_miss_percent)
          latency = cache_miss_latency;
        if (cache_timed_address != 0 && req_addr == cache_timed_address)
          latency = cache_timed_latency;
        request.address = req_addr;
        request.due = cycle + latency;
        pending.push_back(request);
        if (pending.size() > MAX_OUTSTANDING)
          fail($sformatf("nc%0d has %0d requests outstanding, more than its return FIFO", port, pending.size()));
      end

      // response
      if (rsp_valid && !rsp_ready)
        rsp_stall_cycles[port]++;
      if (rsp_valid && rsp_ready) begin
        if (second_beat) begin
          node_taken_cycle[pending[0].address] = cycle;
          void'(pending.pop_front());
          node_responses[port]++;
        end
        second_beat = !second_beat;
      end

      // Once offered, a beat stays until it is taken.
      if (!(rsp_valid && !rsp_ready)) begin
        if (pending.size() > 0 && pending[0].due <= cycle + 1 && $urandom_range(99) >= cache_rsp_gap_percent
            && !(pending[0].address == cache_rsp_hold_address[port] && !second_beat)) begin
          rsp_valid <= 1;
          rsp_data <= node_beat(pending[0].address, second_beat);
        end
        else begin
          rsp_valid <= 0;
        end
      end

      req_ready <= !cache_req_block[port] && $urandom_range(99) >= cache_req_stall_percent;
      cache_outstanding[port] = pending.size();
    end
  end

endmodule
