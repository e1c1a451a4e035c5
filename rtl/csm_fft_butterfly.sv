// Radix-2 butterfly with halving, rounded half up
module csm_fft_butterfly (
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im,
  output logic signed [15:0] difference_re,
  output logic signed [15:0] difference_im
);

  // 17-bit sums, then halved
  assign sum_re = 16'((17'(a_re) + 17'(b_re) + 17'sd1) >>> 1);
  assign sum_im = 16'((17'(a_im) + 17'(b_im) + 17'sd1) >>> 1);
  assign difference_re = 16'((17'(a_re) - 17'(b_re) + 17'sd1) >>> 1);
  assign difference_im = 16'((17'(a_im) - 17'(b_im) + 17'sd1) >>> 1);

endmodule
