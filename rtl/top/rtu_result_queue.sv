// Result queue with a registered output
module rtu_result_queue
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [7:0]  push_ray_id,
  input  logic        push_occluded,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_data,
  output logic        pop
);

  localparam int POINTER_BITS = $clog2(RESULT_ENTRIES);

  wire  [RESULT_ENTRIES-1:0][8:0] entries;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [POINTER_BITS:0]          count;
  logic                           push_q;
  logic [8:0]                     push_entry;
  logic [8:0]                     head;

  // every push has a reserved entry, so the queue cannot overflow
  assign pop = res_valid && res_ready;

  // The push comes late in the kill stage, so it is registered first. An
  // empty queue then passes it straight to the output register, which
  // keeps the result two cycles behind the kill stage.
  always_ff @(posedge clk) begin
    if (!rst_n) push_q <= 1'b0;
    else push_q <= push;
    push_entry <= {push_ray_id, push_occluded};
  end

  // A push is always written at the write pointer. Only a stored one moves
  // the pointer, so a push that goes straight to the output is overwritten.
  for (genvar e = 0; e < RESULT_ENTRIES; e++) begin : g_entry
    logic       entry_clk;
    logic [8:0] entry_q;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_q && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entries[e] = entry_q;
  end

  assign head = entries[read_pointer];

  // res_ready comes late from the port, so every register that it steers is
  // worked out for both of its values, and res_ready only selects.
  logic                    load_idle;
  logic                    load_ready;
  logic                    direct_idle;
  logic                    direct_ready;
  logic                    store_idle;
  logic                    store_ready;
  logic [POINTER_BITS:0]   count_idle;
  logic [POINTER_BITS:0]   count_ready;
  logic [15:0]             head_data;
  logic [15:0]             push_data;

  assign load_idle = count != '0 && !res_valid;
  assign load_ready = count != '0;
  assign direct_idle = push_q && count == '0 && !res_valid;
  assign direct_ready = push_q && count == '0;
  assign store_idle = push_q && !direct_idle;
  assign store_ready = push_q && !direct_ready;
  assign count_idle = count + (POINTER_BITS + 1)'(store_idle) - (POINTER_BITS + 1)'(load_idle);
  assign count_ready = count + (POINTER_BITS + 1)'(store_ready) - (POINTER_BITS + 1)'(load_ready);
  assign head_data = {head[8:1], 7'd0, head[0]};
  assign push_data = {push_entry[8:1], 7'd0, push_entry[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (res_ready) begin
      if (store_ready) write_pointer <= write_pointer + 1'b1;
      if (load_ready) read_pointer <= read_pointer + 1'b1;
      count <= count_ready;
      res_valid <= load_ready || direct_ready;
      if (load_ready) res_data <= head_data;
      else if (direct_ready) res_data <= push_data;
    end else begin
      if (store_idle) write_pointer <= write_pointer + 1'b1;
      if (load_idle) read_pointer <= read_pointer + 1'b1;
      count <= count_idle;
      res_valid <= res_valid || load_idle || direct_idle;
      if (load_idle) res_data <= head_data;
      else if (direct_idle) res_data <= push_data;
    end
  end

endmodule
