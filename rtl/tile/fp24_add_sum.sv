// FP24 addition, second part: align, add exactly and normalize.
// Two paths run side by side. The far path serves additions and subtractions whose
// exponents differ by two or more, where the result moves by at most two places. The
// near path serves the other subtractions, which are exact but can cancel many bits.
module fp24_add_sum (
  input  logic               subtract,
  input  logic [9:0]         exponent,
  input  logic [15:0]        large_significand,
  input  logic [15:0]        small_significand,
  input  logic [4:0]         shift,
  input  logic [4:0]         lost_count,
  input  logic               near_path,
  input  logic               near_shift,
  output logic [15:0]        significand,
  output logic signed [10:0] normal_exponent,
  output logic               inexact
);

  logic [19:0] large_field;

  assign large_field = {1'b0, large_significand, 3'd0};

  // far path alignment, three guard bits and a sticky bit
  logic [18:0] shifted;
  logic [19:0] small_field;
  logic        sticky;

  assign shifted = {small_significand, 3'd0} >> shift;
  assign sticky = |(small_significand & ~(16'hffff << lost_count));
  assign small_field = {1'b0, shifted};

  // The far difference is large - small - sticky, taken as one unit of the last place,
  // so it is the floor of the exact value and truncation stays right in both
  // directions. It is one adder, large + ~small + ~sticky, with the late sticky bit
  // entering as the carry-in.
  logic               carry_in;
  logic [19:0]        far_sum;
  logic [19:0]        far_normal;
  logic signed [10:0] far_exponent;

  assign carry_in = subtract & ~sticky;

  fp24_late_carry_add #(
    .WIDTH (20)
  ) u_far_add (
    .a        (large_field),
    .b        (subtract ? ~small_field : small_field),
    .carry_in (carry_in),
    .sum      (far_sum)
  );

  // the result moves at most two places, and its three exponents are ready early
  always_comb begin
    if (far_sum[19]) begin
      far_normal = far_sum;
      far_exponent = 11'(exponent) + 11'sd1;
    end else if (far_sum[18]) begin
      far_normal = {far_sum[18:0], 1'b0};
      far_exponent = 11'(exponent);
    end else begin
      far_normal = {far_sum[17:0], 2'd0};
      far_exponent = 11'(exponent) - 11'sd1;
    end
  end

  // near path, exponents equal or one apart
  logic [19:0] near_small;
  logic [19:0] near_sum;
  logic [4:0]  near_lead;
  logic [19:0] by16;
  logic [19:0] by8;
  logic [19:0] by4;
  logic [19:0] by2;
  logic [19:0] near_normal;

  assign near_small = near_shift ? {2'd0, small_significand, 2'd0} : {1'b0, small_significand, 3'd0};
  assign near_sum = large_field - near_small;

  fp24_leading_zeros u_near_lead (
    .value ({near_sum, 12'd0}),
    .count (near_lead)
  );

  assign by16 = near_lead[4] ? {near_sum[3:0], 16'd0} : near_sum;
  assign by8 = near_lead[3] ? {by16[11:0], 8'd0} : by16;
  assign by4 = near_lead[2] ? {by8[15:0], 4'd0} : by8;
  assign by2 = near_lead[1] ? {by4[17:0], 2'd0} : by4;
  assign near_normal = near_lead[0] ? {by2[18:0], 1'b0} : by2;

  // path select
  logic signed [10:0] exponent_up;
  logic signed [10:0] near_exponent;

  assign exponent_up = 11'(exponent) + 11'sd1;
  assign near_exponent = exponent_up - 11'(near_lead);

  always_comb begin
    if (near_path) begin
      significand = near_normal[19:4];
      inexact = |near_normal[3:0];
      normal_exponent = near_exponent;
    end else begin
      significand = far_normal[19:4];
      inexact = (|far_normal[3:0]) | sticky;
      normal_exponent = far_exponent;
    end
  end

endmodule
