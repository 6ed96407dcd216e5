// Ray against one child box of a compressed node, one child per cycle.
// For each axis we expand the two quantized planes around the node origin, take their
// distances from the ray origin and scale them by the reciprocal direction, all in FP24
// with lower bounds rounded down and upper bounds rounded up. The child is hit when the
// latest entry time is not after the earliest exit time. Each addition and the product
// take two stages, seven in all, because one directed-rounding addition does not fit a
// 1.111 ns cycle at the slow corner.
module box_test #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [95:0]          node_origin,
  input  logic [23:0]          node_exponent,
  input  logic                 child_valid,
  input  logic [47:0]          child_planes,
  input  logic [255:0]         ray_geometry,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_hit
);

  localparam int LATENCY = 7;

  typedef struct packed {
    logic        sign;
    logic        infinite;
    logic [9:0]  exponent;
    logic [15:0] significand;
  } operand_t;

  typedef struct packed {
    logic        sign;
    logic        infinite;
    logic        subtract;
    logic [9:0]  exponent;
    logic [15:0] large_significand;
    logic [15:0] small_significand;
    logic [4:0]  shift;
    logic [4:0]  lost_count;
    logic        near_path;
    logic        near_shift;
  } ordered_sum_t;

  typedef struct packed {
    logic               sign;
    logic               infinite;
    logic signed [10:0] exponent;
    logic [15:0]        significand;
    logic               inexact;
  } truncated_sum_t;

  typedef struct packed {
    logic               sign;
    logic signed [10:0] exponent;
    logic [16:0]        product;
    logic               sticky;
    logic               infinite;
  } exact_product_t;

  // FP32 with the low eight fraction bits folded into one, enough to round later
  typedef logic [24:0] reduced_fp32_t;

  // valid, tag and child flag
  logic [LATENCY:1]     valid;
  logic [TAG_WIDTH-1:0] tag [LATENCY:1];
  logic [LATENCY-1:1]   child;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= in_tag;
    child[1] <= child_valid;
    for (int s = 2; s <= LATENCY; s++) begin
      tag[s] <= tag[s-1];
    end
    for (int s = 2; s < LATENCY; s++) begin
      child[s] <= child[s-1];
    end
  end

  // ray interval
  logic [23:0]        t_min;
  logic [23:0]        t_max;
  logic [23:0]        t_min_stage [LATENCY-1:1];
  logic [23:0]        t_max_stage [LATENCY-1:1];
  logic [LATENCY-1:1] interval_open;

  fp24_from_fp32 u_t_min (
    .value    (ray_geometry[223:192]),
    .round_up (1'b0),
    .result   (t_min)
  );

  fp24_from_fp32 u_t_max (
    .value    (ray_geometry[255:224]),
    .round_up (1'b1),
    .result   (t_max)
  );

  always_ff @(posedge clk) begin
    t_min_stage[1] <= t_min;
    t_max_stage[1] <= t_max;
    interval_open[1] <= order_key(t_min) <= order_key(t_max);
    for (int s = 2; s < LATENCY; s++) begin
      t_min_stage[s] <= t_min_stage[s-1];
      t_max_stage[s] <= t_max_stage[s-1];
      interval_open[s] <= interval_open[s-1];
    end
  end

  // Sign and magnitude to an unsigned order. Only +0 is ever produced, so there is no
  // second zero to merge.
  function automatic logic [23:0] order_key(input logic [23:0] value);
    return value[23] ? ~value : {1'b1, value[22:0]};
  endfunction

  function automatic reduced_fp32_t reduce(input logic [31:0] value);
    return {value[31:8], |value[7:0]};
  endfunction

  function automatic logic [31:0] widen(input reduced_fp32_t value);
    return {value[24:1], 7'd0, value[0]};
  endfunction

  function automatic operand_t unpack(input logic [23:0] value);
    return {value[23], value[22:15] == 8'hff, 2'd0, value[22:15], value[22:15] != 8'd0, value[14:0]};
  endfunction

  logic [23:0] near_time [3];
  logic [23:0] far_time [3];

  for (genvar a = 0; a < 3; a++) begin : g_axis

    logic [31:0] node;
    logic [7:0]  scale;
    logic [7:0]  low_plane;
    logic [7:0]  high_plane;

    assign node = node_origin[32*a +: 32];
    assign scale = node_exponent[8*a +: 8];
    assign low_plane = child_planes[8*a +: 8];
    assign high_plane = child_planes[24 + 8*a +: 8];

    // stage 1: plane expansion, operand order
    logic [23:0]   node_down;
    logic [23:0]   node_up;
    operand_t      node_down_operand;
    operand_t      node_up_operand;
    logic [9:0]    low_exponent;
    logic [15:0]   low_significand;
    logic [9:0]    high_exponent;
    logic [15:0]   high_significand;
    ordered_sum_t  lower_order;
    ordered_sum_t  upper_order;
    ordered_sum_t  s1_lower_order;
    ordered_sum_t  s1_upper_order;
    reduced_fp32_t s1_origin;
    reduced_fp32_t s1_direction;

    fp24_from_fp32 u_node_down (
      .value    (node),
      .round_up (1'b0),
      .result   (node_down)
    );

    fp24_from_fp32 u_node_up (
      .value    (node),
      .round_up (1'b1),
      .result   (node_up)
    );

    assign node_down_operand = unpack(node_down);
    assign node_up_operand = unpack(node_up);

    fp24_plane_operand u_low_plane (
      .plane       (low_plane),
      .scale       (scale),
      .exponent    (low_exponent),
      .significand (low_significand)
    );

    fp24_plane_operand u_high_plane (
      .plane       (high_plane),
      .scale       (scale),
      .exponent    (high_exponent),
      .significand (high_significand)
    );

    fp24_add_order u_lower_order (
      .a_sign            (node_down_operand.sign),
      .a_exponent        (node_down_operand.exponent),
      .a_significand     (node_down_operand.significand),
      .a_infinite        (node_down_operand.infinite),
      .b_sign            (1'b0),
      .b_exponent        (low_exponent),
      .b_significand     (low_significand),
      .b_infinite        (1'b0),
      .round_up          (1'b0),
      .sign              (lower_order.sign),
      .infinite          (lower_order.infinite),
      .subtract          (lower_order.subtract),
      .exponent          (lower_order.exponent),
      .large_significand (lower_order.large_significand),
      .small_significand (lower_order.small_significand),
      .shift             (lower_order.shift),
      .lost_count        (lower_order.lost_count),
      .near_path         (lower_order.near_path),
      .near_shift        (lower_order.near_shift)
    );

    fp24_add_order u_upper_order (
      .a_sign            (node_up_operand.sign),
      .a_exponent        (node_up_operand.exponent),
      .a_significand     (node_up_operand.significand),
      .a_infinite        (node_up_operand.infinite),
      .b_sign            (1'b0),
      .b_exponent        (high_exponent),
      .b_significand     (high_significand),
      .b_infinite        (1'b0),
      .round_up          (1'b1),
      .sign              (upper_order.sign),
      .infinite          (upper_order.infinite),
      .subtract          (upper_order.subtract),
      .exponent          (upper_order.exponent),
      .large_significand (upper_order.large_significand),
      .small_significand (upper_order.small_significand),
      .shift             (upper_order.shift),
      .lost_count        (upper_order.lost_count),
      .near_path         (upper_order.near_path),
      .near_shift        (upper_order.near_shift)
    );

    always_ff @(posedge clk) begin
      s1_lower_order <= lower_order;
      s1_upper_order <= upper_order;
      s1_origin <= reduce(ray_geometry[32*a +: 32]);
      s1_direction <= reduce(ray_geometry[96 + 32*a +: 32]);
    end

    // stage 2: plane expansion, exact sum
    truncated_sum_t lower_sum;
    truncated_sum_t upper_sum;
    truncated_sum_t s2_lower_sum;
    truncated_sum_t s2_upper_sum;
    logic [23:0]    origin_down;
    logic [23:0]    origin_up;
    logic [23:0]    s2_origin_down;
    logic [23:0]    s2_origin_up;
    reduced_fp32_t  s2_direction;

    fp24_add_sum u_lower_sum (
      .subtract          (s1_lower_order.subtract),
      .exponent          (s1_lower_order.exponent),
      .large_significand (s1_lower_order.large_significand),
      .small_significand (s1_lower_order.small_significand),
      .shift             (s1_lower_order.shift),
      .lost_count        (s1_lower_order.lost_count),
      .near_path         (s1_lower_order.near_path),
      .near_shift        (s1_lower_order.near_shift),
      .significand       (lower_sum.significand),
      .normal_exponent   (lower_sum.exponent),
      .inexact           (lower_sum.inexact)
    );

    fp24_add_sum u_upper_sum (
      .subtract          (s1_upper_order.subtract),
      .exponent          (s1_upper_order.exponent),
      .large_significand (s1_upper_order.large_significand),
      .small_significand (s1_upper_order.small_significand),
      .shift             (s1_upper_order.shift),
      .lost_count        (s1_upper_order.lost_count),
      .near_path         (s1_upper_order.near_path),
      .near_shift        (s1_upper_order.near_shift),
      .significand       (upper_sum.significand),
      .normal_exponent   (upper_sum.exponent),
      .inexact           (upper_sum.inexact)
    );

    assign lower_sum.sign = s1_lower_order.sign;
    assign lower_sum.infinite = s1_lower_order.infinite;
    assign upper_sum.sign = s1_upper_order.sign;
    assign upper_sum.infinite = s1_upper_order.infinite;

    fp24_from_fp32 u_origin_down (
      .value    (widen(s1_origin)),
      .round_up (1'b0),
      .result   (origin_down)
    );

    fp24_from_fp32 u_origin_up (
      .value    (widen(s1_origin)),
      .round_up (1'b1),
      .result   (origin_up)
    );

    always_ff @(posedge clk) begin
      s2_lower_sum <= lower_sum;
      s2_upper_sum <= upper_sum;
      s2_origin_down <= origin_down;
      s2_origin_up <= origin_up;
      s2_direction <= s1_direction;
    end

    // stage 3: plane rounding, distance operand order
    logic [23:0]   lower;
    logic [23:0]   upper;
    operand_t      lower_operand;
    operand_t      upper_operand;
    operand_t      origin_down_operand;
    operand_t      origin_up_operand;
    ordered_sum_t  lower_distance_order;
    ordered_sum_t  upper_distance_order;
    ordered_sum_t  s3_lower_distance_order;
    ordered_sum_t  s3_upper_distance_order;
    reduced_fp32_t s3_direction;

    fp24_pack u_lower_pack (
      .sign        (s2_lower_sum.sign),
      .exponent    (s2_lower_sum.exponent),
      .significand (s2_lower_sum.significand),
      .inexact     (s2_lower_sum.inexact),
      .infinite    (s2_lower_sum.infinite),
      .round_up    (1'b0),
      .result      (lower)
    );

    fp24_pack u_upper_pack (
      .sign        (s2_upper_sum.sign),
      .exponent    (s2_upper_sum.exponent),
      .significand (s2_upper_sum.significand),
      .inexact     (s2_upper_sum.inexact),
      .infinite    (s2_upper_sum.infinite),
      .round_up    (1'b1),
      .result      (upper)
    );

    assign lower_operand = unpack(lower);
    assign upper_operand = unpack(upper);
    assign origin_down_operand = unpack(s2_origin_down);
    assign origin_up_operand = unpack(s2_origin_up);

    // lower - RU32(origin) rounded down, upper - RD32(origin) rounded up
    fp24_add_order u_lower_distance_order (
      .a_sign            (lower_operand.sign),
      .a_exponent        (lower_operand.exponent),
      .a_significand     (lower_operand.significand),
      .a_infinite        (lower_operand.infinite),
      .b_sign            (~origin_up_operand.sign),
      .b_exponent        (origin_up_operand.exponent),
      .b_significand     (origin_up_operand.significand),
      .b_infinite        (origin_up_operand.infinite),
      .round_up          (1'b0),
      .sign              (lower_distance_order.sign),
      .infinite          (lower_distance_order.infinite),
      .subtract          (lower_distance_order.subtract),
      .exponent          (lower_distance_order.exponent),
      .large_significand (lower_distance_order.large_significand),
      .small_significand (lower_distance_order.small_significand),
      .shift             (lower_distance_order.shift),
      .lost_count        (lower_distance_order.lost_count),
      .near_path         (lower_distance_order.near_path),
      .near_shift        (lower_distance_order.near_shift)
    );

    fp24_add_order u_upper_distance_order (
      .a_sign            (upper_operand.sign),
      .a_exponent        (upper_operand.exponent),
      .a_significand     (upper_operand.significand),
      .a_infinite        (upper_operand.infinite),
      .b_sign            (~origin_down_operand.sign),
      .b_exponent        (origin_down_operand.exponent),
      .b_significand     (origin_down_operand.significand),
      .b_infinite        (origin_down_operand.infinite),
      .round_up          (1'b1),
      .sign              (upper_distance_order.sign),
      .infinite          (upper_distance_order.infinite),
      .subtract          (upper_distance_order.subtract),
      .exponent          (upper_distance_order.exponent),
      .large_significand (upper_distance_order.large_significand),
      .small_significand (upper_distance_order.small_significand),
      .shift             (upper_distance_order.shift),
      .lost_count        (upper_distance_order.lost_count),
      .near_path         (upper_distance_order.near_path),
      .near_shift        (upper_distance_order.near_shift)
    );

    always_ff @(posedge clk) begin
      s3_lower_distance_order <= lower_distance_order;
      s3_upper_distance_order <= upper_distance_order;
      s3_direction <= s2_direction;
    end

    // stage 4: distance, exact sum
    truncated_sum_t lower_distance_sum;
    truncated_sum_t upper_distance_sum;
    truncated_sum_t s4_lower_distance_sum;
    truncated_sum_t s4_upper_distance_sum;
    reduced_fp32_t  s4_direction;

    fp24_add_sum u_lower_distance_sum (
      .subtract          (s3_lower_distance_order.subtract),
      .exponent          (s3_lower_distance_order.exponent),
      .large_significand (s3_lower_distance_order.large_significand),
      .small_significand (s3_lower_distance_order.small_significand),
      .shift             (s3_lower_distance_order.shift),
      .lost_count        (s3_lower_distance_order.lost_count),
      .near_path         (s3_lower_distance_order.near_path),
      .near_shift        (s3_lower_distance_order.near_shift),
      .significand       (lower_distance_sum.significand),
      .normal_exponent   (lower_distance_sum.exponent),
      .inexact           (lower_distance_sum.inexact)
    );

    fp24_add_sum u_upper_distance_sum (
      .subtract          (s3_upper_distance_order.subtract),
      .exponent          (s3_upper_distance_order.exponent),
      .large_significand (s3_upper_distance_order.large_significand),
      .small_significand (s3_upper_distance_order.small_significand),
      .shift             (s3_upper_distance_order.shift),
      .lost_count        (s3_upper_distance_order.lost_count),
      .near_path         (s3_upper_distance_order.near_path),
      .near_shift        (s3_upper_distance_order.near_shift),
      .significand       (upper_distance_sum.significand),
      .normal_exponent   (upper_distance_sum.exponent),
      .inexact           (upper_distance_sum.inexact)
    );

    assign lower_distance_sum.sign = s3_lower_distance_order.sign;
    assign lower_distance_sum.infinite = s3_lower_distance_order.infinite;
    assign upper_distance_sum.sign = s3_upper_distance_order.sign;
    assign upper_distance_sum.infinite = s3_upper_distance_order.infinite;

    always_ff @(posedge clk) begin
      s4_lower_distance_sum <= lower_distance_sum;
      s4_upper_distance_sum <= upper_distance_sum;
      s4_direction <= s3_direction;
    end

    // stage 5: distance rounding, near and far by direction sign
    logic [23:0] lower_distance;
    logic [23:0] upper_distance;
    logic [23:0] direction_down;
    logic [23:0] direction_up;
    logic [23:0] near_distance;
    logic [23:0] far_distance;
    logic [23:0] s5_near_distance;
    logic [23:0] s5_far_distance;
    logic [23:0] s5_near_factor;
    logic [23:0] s5_far_factor;

    fp24_pack u_lower_distance_pack (
      .sign        (s4_lower_distance_sum.sign),
      .exponent    (s4_lower_distance_sum.exponent),
      .significand (s4_lower_distance_sum.significand),
      .inexact     (s4_lower_distance_sum.inexact),
      .infinite    (s4_lower_distance_sum.infinite),
      .round_up    (1'b0),
      .result      (lower_distance)
    );

    fp24_pack u_upper_distance_pack (
      .sign        (s4_upper_distance_sum.sign),
      .exponent    (s4_upper_distance_sum.exponent),
      .significand (s4_upper_distance_sum.significand),
      .inexact     (s4_upper_distance_sum.inexact),
      .infinite    (s4_upper_distance_sum.infinite),
      .round_up    (1'b1),
      .result      (upper_distance)
    );

    fp24_from_fp32 u_direction_down (
      .value    (widen(s4_direction)),
      .round_up (1'b0),
      .result   (direction_down)
    );

    fp24_from_fp32 u_direction_up (
      .value    (widen(s4_direction)),
      .round_up (1'b1),
      .result   (direction_up)
    );

    assign near_distance = s4_direction[24] ? upper_distance : lower_distance;
    assign far_distance = s4_direction[24] ? lower_distance : upper_distance;

    always_ff @(posedge clk) begin
      s5_near_distance <= near_distance;
      s5_far_distance <= far_distance;
      s5_near_factor <= near_distance[23] ? direction_up : direction_down;
      s5_far_factor <= far_distance[23] ? direction_down : direction_up;
    end

    // stage 6: plane crossing, significand product
    exact_product_t near_product;
    exact_product_t far_product;
    exact_product_t s6_near_product;
    exact_product_t s6_far_product;

    fp24_mul u_near_mul (
      .a        (s5_near_distance),
      .b        (s5_near_factor),
      .round_up (1'b0),
      .sign     (near_product.sign),
      .exponent (near_product.exponent),
      .product  (near_product.product),
      .sticky   (near_product.sticky),
      .infinite (near_product.infinite)
    );

    fp24_mul u_far_mul (
      .a        (s5_far_distance),
      .b        (s5_far_factor),
      .round_up (1'b1),
      .sign     (far_product.sign),
      .exponent (far_product.exponent),
      .product  (far_product.product),
      .sticky   (far_product.sticky),
      .infinite (far_product.infinite)
    );

    always_ff @(posedge clk) begin
      s6_near_product <= near_product;
      s6_far_product <= far_product;
    end

    // stage 7: plane crossing, rounding
    fp24_mul_round u_near_round (
      .sign     (s6_near_product.sign),
      .exponent (s6_near_product.exponent),
      .product  (s6_near_product.product),
      .sticky   (s6_near_product.sticky),
      .infinite (s6_near_product.infinite),
      .round_up (1'b0),
      .result   (near_time[a])
    );

    fp24_mul_round u_far_round (
      .sign     (s6_far_product.sign),
      .exponent (s6_far_product.exponent),
      .product  (s6_far_product.product),
      .sticky   (s6_far_product.sticky),
      .infinite (s6_far_product.infinite),
      .round_up (1'b1),
      .result   (far_time[a])
    );

  end

  // Interval test. Every entry time is compared with every exit time, which is
  // shallower than taking the maximum and minimum first.
  logic hit;

  always_comb begin
    hit = child[LATENCY-1] & interval_open[LATENCY-1];
    for (int i = 0; i < 3; i++) begin
      hit &= order_key(t_min_stage[LATENCY-1]) <= order_key(far_time[i]);
      hit &= order_key(near_time[i]) <= order_key(t_max_stage[LATENCY-1]);
      for (int j = 0; j < 3; j++) begin
        hit &= order_key(near_time[i]) <= order_key(far_time[j]);
      end
    end
  end

  // gated by valid, so the result is never unknown after reset
  always_ff @(posedge clk) begin
    out_hit <= valid[LATENCY-1] & hit;
  end

  assign out_valid = valid[LATENCY];
  assign out_tag = tag[LATENCY];

endmodule
