// Complex product a*w in three register stages, rounded half up to Q1.14 once.
// We recode each twiddle component into eight radix-4 Booth digits, so the real and the imaginary part
// are each a sum of sixteen partial products of a (the real part uses the digits of -w_im). The first
// stage selects the partial products and compresses each part to four carry-save rows. The second
// compresses these to two rows and adds their bits [13:0] for the carry into bit 14, and the third adds
// bits [29:14] with that carry. Every sum is kept modulo 2^30, which is exact for the bits returned.
module csm_fft_complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  localparam int WIDTH  = 30;
  localparam int DIGITS = 8;
  localparam int ROWS   = 2 * DIGITS + 2;

  // Four rows between the first two stages leave four compressor levels in the first and two in the
  // second, ahead of its 14-bit carry.
  localparam int HELD = 4;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  // Rows left after one level of 3:2 compressors
  function automatic int compressed(input int count);
    return count - count / 3;
  endfunction

  function automatic int levels(input int count, input int target);
    int level;
    level = 0;
    while (count > target) begin
      count = compressed(count);
      level++;
    end
    return level;
  endfunction

  localparam int FIRST_LEVELS  = levels(ROWS, HELD);
  localparam int SECOND_LEVELS = levels(HELD, 2);

  // One level of 3:2 compressors over the first count rows
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t result;
    result = '0;
    for (int group = 0; group < count / 3; group++) begin
      row_t x;
      row_t y;
      row_t z;
      x = rows[3*group];
      y = rows[3*group+1];
      z = rows[3*group+2];
      result[2*group] = x ^ y ^ z;
      result[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (int row = 3 * (count / 3); row < count; row++) begin
      result[row-count/3] = rows[row];
    end
    return result;
  endfunction

  // Each partial product row is 17 bits with its sign bit inverted, and the hot ones that complete the
  // negations sit in rows of their own. The correction adds the -2^16 that every inverted sign bit
  // leaves out, and the rounding half. It has no bit where the hot ones are (even bits below 16), so
  // it shares their first row.
  function automatic row_t correction();
    row_t value;
    value = row_t'(8192);
    for (int product = 0; product < 2; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (row_t'(1) << (16 + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam row_t CORRECTION = correction();

  // Booth digit from bits {2i+1, 2i, 2i-1} of w, negated with invert
  function automatic row_t booth_row(input logic [15:0] a, input logic [2:0] bits, input logic invert,
                                     input int digit);
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] pattern;

    one = bits[1] ^ bits[0];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    negative = bits[2] ^ invert;
    magnitude = two ? {a, 1'b0} : (one ? {a[15], a} : 17'd0);
    pattern = magnitude ^ {17{negative}};
    return row_t'({~pattern[16], pattern[15:0]}) << (2 * digit);
  endfunction

  function automatic row_t hot_ones(input logic [15:0] w, input logic invert);
    row_t ones;
    ones = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      ones[2*digit] = w[2*digit+1] ^ invert;
    end
    return ones;
  endfunction

  logic [1:0][15:0] first_a;
  logic [1:0][15:0] first_w;
  logic [1:0][15:0] second_a;
  logic [1:0][15:0] second_w;
  logic [1:0]       second_invert;
  logic [1:0][15:0] sum;

  // Operands of the real and the imaginary part
  assign first_a = {a_re, a_re};
  assign first_w = {w_im, w_re};
  assign second_a = {a_im, a_im};
  assign second_w = {w_re, w_im};
  assign second_invert = 2'b01;

  for (genvar part = 0; part < 2; part++) begin : g_part
    rows_t                      partial;
    rows_t                      first_tree;
    logic [HELD-1:0][WIDTH-1:0] held;
    rows_t                      second_tree;
    logic                       low_carry;
    logic [1:0][15:0]           high;
    logic                       carry;

    // Partial products
    always_comb begin
      logic [16:0] first_bits;
      logic [16:0] second_bits;

      first_bits = {first_w[part], 1'b0};
      second_bits = {second_w[part], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        partial[digit] = booth_row(first_a[part], first_bits[2*digit +: 3], 1'b0, digit);
        partial[DIGITS+digit] = booth_row(second_a[part], second_bits[2*digit +: 3], second_invert[part],
                                          digit);
      end
      partial[2*DIGITS] = hot_ones(first_w[part], 1'b0) | CORRECTION;
      partial[2*DIGITS+1] = hot_ones(second_w[part], second_invert[part]);
    end

    // Compression to the held rows
    always_comb begin
      first_tree = partial;
      for (int level = 0, count = ROWS; level < FIRST_LEVELS; level++, count = compressed(count)) begin
        first_tree = compress(first_tree, count);
      end
    end

    always_ff @(posedge clk) begin
      held <= first_tree[HELD-1:0];
    end

    // Compression to two rows and the low half of the add
    always_comb begin
      second_tree = rows_t'(held);
      for (int level = 0, count = HELD; level < SECOND_LEVELS; level++, count = compressed(count)) begin
        second_tree = compress(second_tree, count);
      end
      low_carry = 1'((15'(second_tree[0][13:0]) + 15'(second_tree[1][13:0])) >> 14);
    end

    always_ff @(posedge clk) begin
      high[0] <= second_tree[0][29:14];
      high[1] <= second_tree[1][29:14];
      carry <= low_carry;
    end

    assign sum[part] = high[0] + high[1] + 16'(carry);
  end

  // High half of the add
  always_ff @(posedge clk) begin
    product_re <= sum[0];
    product_im <= sum[1];
  end

endmodule
