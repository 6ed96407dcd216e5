// Directed rounding of a truncated FP24 significand, with overflow and underflow
module fp24_pack (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [15:0]        significand,
  input  logic               inexact,
  input  logic               infinite,
  input  logic               round_up,
  output logic [23:0]        result
);

  logic        away;
  logic        increment;
  logic        carry;
  logic [14:0] fraction;
  logic [7:0]  rounded_exponent;
  logic        overflow;
  logic        underflow;

  assign away = round_up ^ sign;
  assign increment = inexact & away;

  // The carry out of the fraction is found beside the increment, so the range checks
  // do not wait for it. A carry leaves the fraction at zero.
  assign carry = increment & (&significand[14:0]);
  assign fraction = significand[14:0] + 15'(increment);
  assign rounded_exponent = exponent[7:0] + 8'(carry);
  assign overflow = (exponent > 11'sd254) | ((exponent == 11'sd254) & carry);
  assign underflow = exponent < 11'sd1;

  always_comb begin
    if (infinite) begin
      result = {sign, 8'hff, 15'd0};
    end else if (!significand[15]) begin
      result = 24'd0;
    end else if (underflow) begin
      result = away ? {sign, 8'd1, 15'd0} : 24'd0;
    end else if (overflow) begin
      result = away ? {sign, 8'hff, 15'd0} : {sign, 8'hfe, 15'h7fff};
    end else begin
      result = {sign, rounded_exponent, fraction};
    end
  end

endmodule
