// FP32 to FP24 conversion with directed rounding
module fp24_from_fp32 (
  input  logic [31:0] value,
  input  logic        round_up,
  output logic [23:0] result
);

  logic        sign;
  logic [7:0]  exponent;
  logic        lost;
  logic        increment;
  logic [22:0] rounded;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign lost = |value[7:0];
  assign increment = lost & (round_up ^ sign);

  // a carry out of the fraction raises the exponent, and from 254 it gives infinity
  assign rounded = value[30:8] + 23'(increment);

  always_comb begin
    if (exponent == 8'd0) begin
      result = 24'd0;
    end else if (exponent == 8'hff) begin
      result = {sign, 8'hff, 15'd0};
    end else begin
      result = {sign, rounded};
    end
  end

endmodule
