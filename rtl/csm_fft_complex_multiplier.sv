// Complex product a*w in three register stages, rounded half up to Q1.14 once.
// We split each twiddle component into a signed high byte and an unsigned low byte, so the first stage
// holds eight 16x8 products, the second stage forms the high and low halves of the real and imaginary
// sums (with the rounding constant in the low half) and the third stage adds the halves.
module csm_fft_complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;

  logic [21:0]        re_re_high;
  logic signed [23:0] re_re_low;
  logic [21:0]        im_im_high;
  logic signed [23:0] im_im_low;
  logic [21:0]        re_im_high;
  logic signed [23:0] re_im_low;
  logic [21:0]        im_re_high;
  logic signed [23:0] im_re_low;

  logic [21:0]        real_high;
  logic signed [24:0] real_low;
  logic [21:0]        imaginary_high;
  logic signed [24:0] imaginary_low;

  assign w_re_high = w_re[15:8];
  assign w_im_high = w_im[15:8];
  assign w_re_low = {1'b0, w_re[7:0]};
  assign w_im_low = {1'b0, w_im[7:0]};

  // Partial products
  // The high halves end up shifted by 8 and only bits up to 29 are kept, so 22 bits of them suffice.
  always_ff @(posedge clk) begin
    re_re_high <= a_re * w_re_high;
    re_re_low <= a_re * w_re_low;
    im_im_high <= a_im * w_im_high;
    im_im_low <= a_im * w_im_low;
    re_im_high <= a_re * w_im_high;
    re_im_low <= a_re * w_im_low;
    im_re_high <= a_im * w_re_high;
    im_re_low <= a_im * w_re_low;
  end

  // Half sums
  always_ff @(posedge clk) begin
    real_high <= re_re_high - im_im_high;
    real_low <= 25'(re_re_low) - 25'(im_im_low) + 25'sd8192;
    imaginary_high <= re_im_high + im_re_high;
    imaginary_low <= 25'(re_im_low) + 25'(im_re_low) + 25'sd8192;
  end

  // Final add and scaling
  always_ff @(posedge clk) begin
    product_re <= 16'(({real_high, 8'd0} + 30'(real_low)) >> 14);
    product_im <= 16'(({imaginary_high, 8'd0} + 30'(imaginary_low)) >> 14);
  end

endmodule
