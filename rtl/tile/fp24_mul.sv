// FP24 multiplication, first half: exact significand product and its sticky bit
module fp24_mul (
  input  logic [23:0]        a,
  input  logic [23:0]        b,
  input  logic               round_up,
  output logic               sign,
  output logic signed [10:0] exponent,
  output logic [16:0]        product,
  output logic               sticky,
  output logic               infinite
);

  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 5;

  // Each negative digit row is stored inverted, with its +1 in the correction row. The
  // sign extension of every row is replaced by an inverted sign bit above the row plus
  // the constant -(2^17 + 2^19 + ... + 2^33), taken modulo 2^32.
  localparam logic [31:0] SIGN_CONSTANT = 32'h5556_0000;

  logic [31:0] full_product;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;

  assign a_zero = a[22:15] == 8'd0;
  assign b_zero = b[22:15] == 8'd0;
  assign a_infinite = a[22:15] == 8'hff;
  assign b_infinite = b[22:15] == 8'hff;

  // significand product, radix-4 Booth digits summed in a carry-save tree
  logic [15:0] a_significand;
  logic [15:0] b_significand;

  assign a_significand = {~a_zero, a[14:0]};
  assign b_significand = {~b_zero, b[14:0]};

  logic [18:0] digits;
  logic [31:0] rows [LEVELS+1][ROWS];
  int          row_count [LEVELS+1];

  assign digits = {2'b00, b_significand, 1'b0};

  always_comb begin
    logic [31:0] correction;
    logic [2:0]  digit;
    logic [16:0] multiple;
    logic        negative;
    int          count;
    int          next;

    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        rows[level][row] = '0;
      end
      row_count[level] = 0;
    end

    // Booth digit rows
    correction = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      digit = digits[2*i +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {1'b0, a_significand};
        3'b011, 3'b100: multiple = {a_significand, 1'b0};
        default: multiple = 17'd0;
      endcase
      negative = digit[2] & ~(digit[1] & digit[0]);
      rows[0][i] = 32'({~negative, negative ? ~multiple : multiple}) << (2 * i);
      correction[2*i] = negative;
    end
    rows[0][DIGITS] = correction;
    row_count[0] = ROWS;

    // carry-save levels, 10 rows down to 2
    for (int level = 0; level < LEVELS; level++) begin
      count = row_count[level];
      next = 0;
      for (int triple = 0; triple < ROWS / 3; triple++) begin
        if (3 * triple + 2 < count) begin
          rows[level+1][next] = rows[level][3*triple] ^ rows[level][3*triple+1] ^ rows[level][3*triple+2];
          rows[level+1][next+1] = ((rows[level][3*triple] & rows[level][3*triple+1]) | (rows[level][3*triple] & rows[level][3*triple+2]) | (rows[level][3*triple+1] & rows[level][3*triple+2])) << 1;
          next += 2;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= (count / 3) * 3 && row < count) begin
          rows[level+1][next] = rows[level][row];
          next++;
        end
      end
      row_count[level+1] = next;
    end
  end

  assign full_product = rows[LEVELS][0] + rows[LEVELS][1];

  // only the top 17 bits can reach the rounded significand
  assign product = full_product[31:15];
  assign sticky = |full_product[14:0];

  assign exponent = 11'(a[22:15]) + 11'(b[22:15]) - 11'sd127;
  assign infinite = a_infinite | b_infinite;

  // zero times infinity sets no limit
  always_comb begin
    if ((a_infinite & b_zero) | (b_infinite & a_zero)) begin
      sign = ~round_up;
    end else begin
      sign = a[23] ^ b[23];
    end
  end

endmodule
