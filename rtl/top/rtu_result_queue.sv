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
  logic                           load;
  logic                           push_q;
  logic [8:0]                     push_entry;
  logic                           direct;
  logic                           store;
  logic [8:0]                     head;

  // every push has a reserved entry, so the queue cannot overflow
  assign pop = res_valid && res_ready;
  assign load = count != '0 && (!res_valid || res_ready);

  // The push comes late in the kill stage, so it is registered first. An
  // empty queue then passes it straight to the output register, which
  // keeps the result two cycles behind the kill stage.
  always_ff @(posedge clk) begin
    if (!rst_n) push_q <= 1'b0;
    else push_q <= push;
    push_entry <= {push_ray_id, push_occluded};
  end

  assign direct = push_q && count == '0 && (!res_valid || res_ready);
  assign store = push_q && !direct;

  for (genvar e = 0; e < RESULT_ENTRIES; e++) begin : g_entry
    logic       entry_clk;
    logic [8:0] entry_q;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entries[e] = entry_q;
  end

  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (store) write_pointer <= write_pointer + 1'b1;
      if (load) read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(load);
      if (load) begin
        res_valid <= 1'b1;
        res_data <= {head[8:1], 7'd0, head[0]};
      end else if (direct) begin
        res_valid <= 1'b1;
        res_data <= {push_entry[8:1], 7'd0, push_entry[0]};
      end else if (pop) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
