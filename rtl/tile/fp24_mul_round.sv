// FP24 multiplication, second half: normalize and round the product
module fp24_mul_round (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [16:0]        product,
  input  logic               sticky,
  input  logic               infinite,
  input  logic               round_up,
  output logic [23:0]        result
);

  logic [15:0]        significand;
  logic               inexact;
  logic signed [10:0] normal_exponent;

  assign significand = product[16] ? product[16:1] : product[15:0];
  assign inexact = (product[16] & product[0]) | sticky;
  assign normal_exponent = exponent + 11'(product[16]);

  fp24_pack u_pack (
    .sign        (sign),
    .exponent    (normal_exponent),
    .significand (significand),
    .inexact     (inexact),
    .infinite    (infinite),
    .round_up    (round_up),
    .result      (result)
  );

endmodule
