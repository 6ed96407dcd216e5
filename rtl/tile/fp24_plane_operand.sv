// Quantized plane offset q * 2^(e-127) as an unpacked float operand
module fp24_plane_operand (
  input  logic [7:0]  plane,
  input  logic [7:0]  scale,
  output logic [9:0]  exponent,
  output logic [15:0] significand
);

  logic [2:0] lead;

  always_comb begin
    lead = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (plane[i]) begin
        lead = 3'(i);
      end
    end
  end

  assign significand = {plane << (3'd7 - lead), 8'd0};
  assign exponent = (plane == 8'd0) ? 10'd0 : 10'(scale) + 10'(lead);

endmodule
