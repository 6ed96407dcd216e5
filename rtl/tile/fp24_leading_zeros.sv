// Leading zero count of a 32-bit word, as a tree of half-word counts
module fp24_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count
);

  // count_bits[k][g] and zero[k][g] describe bits g*2^k + 2^k - 1 down to g*2^k
  logic [4:0]  count_bits [6][32];
  logic [31:0] zero [6];

  always_comb begin
    for (int level = 0; level < 6; level++) begin
      zero[level] = '0;
      for (int group = 0; group < 32; group++) begin
        count_bits[level][group] = '0;
      end
    end
    for (int group = 0; group < 32; group++) begin
      zero[0][group] = ~value[group];
    end
    for (int level = 1; level < 6; level++) begin
      for (int group = 0; group < 16; group++) begin
        if (group < (32 >> level)) begin
          zero[level][group] = zero[level-1][2*group+1] & zero[level-1][2*group];
          if (zero[level-1][2*group+1]) begin
            count_bits[level][group] = count_bits[level-1][2*group] | 5'(1 << (level - 1));
          end else begin
            count_bits[level][group] = count_bits[level-1][2*group+1];
          end
        end
      end
    end
  end

  // an all-zero word reads as 31, and its shifted value stays zero
  assign count = count_bits[5][0];

endmodule
