// Parallel-prefix adder whose carry-in may arrive late
module fp24_late_carry_add #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Kogge-Stone prefix of generate and propagate over bits i..0
  always_comb begin
    generate_bits[0] = a & b;
    propagate_bits[0] = a ^ b;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << (level - 1))) begin
          generate_bits[level][i] = generate_bits[level-1][i] | (propagate_bits[level-1][i] & generate_bits[level-1][i - (1 << (level - 1))]);
          propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i - (1 << (level - 1))];
        end else begin
          generate_bits[level][i] = generate_bits[level-1][i];
          propagate_bits[level][i] = propagate_bits[level-1][i];
        end
      end
    end
  end

  // the carry-in joins only at the last gate of each carry
  assign carry = {generate_bits[LEVELS][WIDTH-2:0] | (propagate_bits[LEVELS][WIDTH-2:0] & {(WIDTH-1){carry_in}}), carry_in};
  assign sum = propagate_bits[0] ^ carry;

endmodule
