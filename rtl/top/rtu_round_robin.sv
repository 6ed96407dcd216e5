// Round-robin pick starting at a pointer
module rtu_round_robin #(
  parameter int WIDTH = 16,
  localparam int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  input  logic [BITS-1:0]  pointer,
  output logic             found,
  output logic [BITS-1:0]  pick
);

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] below;
  logic [WIDTH-1:0] first;

  // requests at or above the pointer go first, then the rest from zero
  assign upper = request & ({WIDTH{1'b1}} << pointer);
  assign candidates = |upper ? upper : request;

  // one-hot lowest candidate by a log-depth prefix OR, then its index
  always_comb begin
    below = candidates << 1;
    for (int level = 0; level < BITS; level++) below = below | (below << (1 << level));
  end

  assign first = candidates & ~below;

  always_comb begin
    pick = '0;
    for (int k = 0; k < WIDTH; k++) pick = pick | (first[k] ? BITS'(k) : '0);
  end

  assign found = |request;

endmodule
