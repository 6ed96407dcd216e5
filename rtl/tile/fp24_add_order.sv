// FP24 addition, first part: order the operands by magnitude
module fp24_add_order (
  input  logic        a_sign,
  input  logic [9:0]  a_exponent,
  input  logic [15:0] a_significand,
  input  logic        a_infinite,
  input  logic        b_sign,
  input  logic [9:0]  b_exponent,
  input  logic [15:0] b_significand,
  input  logic        b_infinite,
  input  logic        round_up,
  output logic        sign,
  output logic        infinite,
  output logic        subtract,
  output logic [9:0]  exponent,
  output logic [15:0] large_significand,
  output logic [15:0] small_significand,
  output logic [4:0]  shift,
  output logic [4:0]  lost_count,
  output logic        near_path,
  output logic        near_shift
);

  logic       swap;
  logic [9:0] a_minus_b;
  logic [9:0] b_minus_a;
  logic [9:0] distance;

  assign subtract = a_sign ^ b_sign;

  assign swap = {b_exponent, b_significand} > {a_exponent, a_significand};
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign distance = swap ? b_minus_a : a_minus_b;

  assign exponent = swap ? b_exponent : a_exponent;
  assign large_significand = swap ? b_significand : a_significand;
  assign small_significand = swap ? a_significand : b_significand;

  // from 19 on the smaller operand only reaches the sticky bit
  assign shift = (distance > 10'd19) ? 5'd19 : distance[4:0];

  // The number of low bits that the alignment drops is sent separately from the shift,
  // so the sticky bit and the shifter do not load the same register.
  always_comb begin
    if (distance < 10'd4) begin
      lost_count = 5'd0;
    end else if (distance > 10'd19) begin
      lost_count = 5'd16;
    end else begin
      lost_count = 5'(distance - 10'd3);
    end
  end

  // The near path of the sum gets its own select bits, so the heavily loaded shift
  // amount is not on its path.
  assign near_path = subtract & (distance < 10'd2);
  assign near_shift = subtract & (distance == 10'd1);

  // infinities, and the undefined sum of opposite infinities
  always_comb begin
    infinite = a_infinite | b_infinite;
    if (a_infinite & b_infinite & subtract) begin
      sign = ~round_up;
    end else if (a_infinite) begin
      sign = a_sign;
    end else if (b_infinite) begin
      sign = b_sign;
    end else begin
      sign = swap ? b_sign : a_sign;
    end
  end

endmodule
