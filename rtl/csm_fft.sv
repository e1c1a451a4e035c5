// 64-point radix-2^2 decimation-in-frequency FFT with FFT_LANES samples per cycle, never stalling.
// At one lane it is a single-path delay-feedback pipeline (distances 32 to 1). At two lanes the even and
// odd samples each run through their own delay-feedback stages (distances 16 to 1) and a last butterfly
// combines the lanes. Every pipeline point keeps its own sample index counter, so transforms can follow
// each other directly or after any number of idle cycles, and results come out in bit-reversed order.
module csm_fft
  import csm_pkg::*;
#(
  parameter int FFT_LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic [FFT_LANES-1:0][15:0] in_re,
  input  logic [FFT_LANES-1:0][15:0] in_im,
  input  fft_tag_t                   in_tag,
  output logic                       out_valid,
  output logic                       out_first,
  output logic [FFT_LANES-1:0][15:0] out_re,
  output logic [FFT_LANES-1:0][15:0] out_im,
  output logic [5:0]                 out_index,
  output fft_tag_t                   out_tag
);

  localparam int LENGTH = 64 / FFT_LANES;
  localparam int WIDTH  = $clog2(LENGTH);

  typedef logic [FFT_LANES-1:0][15:0] lanes_t;

  logic                 input_start;
  logic                 input_valid;
  logic [WIDTH-1:0]     input_index;
  lanes_t               input_re;
  lanes_t               input_im;

  logic                 stage1_valid;
  logic                 stage1_first;
  logic [WIDTH-1:0]     stage1_index;
  lanes_t               stage1_re;
  lanes_t               stage1_im;

  logic                 stage2_valid;
  logic [WIDTH-1:0]     stage2_index;
  logic [WIDTH-1:0]     stage2_next_index;
  lanes_t               stage2_re;
  lanes_t               stage2_im;

  logic                 twiddle1_valid;
  logic [WIDTH-1:0]     twiddle1_index;
  lanes_t               twiddle1_re;
  lanes_t               twiddle1_im;

  logic                 stage3_valid;
  logic [WIDTH-1:0]     stage3_index;
  lanes_t               stage3_re;
  lanes_t               stage3_im;

  logic                 stage4_valid;
  logic [WIDTH-1:0]     stage4_index;
  logic [WIDTH-1:0]     stage4_next_index;
  lanes_t               stage4_re;
  lanes_t               stage4_im;

  logic                 twiddle2_valid;
  logic [WIDTH-1:0]     twiddle2_index;
  lanes_t               twiddle2_re;
  lanes_t               twiddle2_im;

  logic                 stage5_valid;
  logic [WIDTH-1:0]     stage5_index;
  lanes_t               stage5_re;
  lanes_t               stage5_im;

  logic                 final_start;
  logic [WIDTH-1:0]     final_index;
  logic [WIDTH-1:0]     reversed_index;

  fft_tag_t             input_tag;
  fft_tag_t             middle_tag;

  // Input register
  assign input_start = in_valid && in_first;

  csm_fft_index_counter #(
    .LENGTH(LENGTH)
  ) input_counter (
    .clk       (clk),
    .reset     (reset),
    .start     (input_start),
    .valid     (input_valid),
    .first     (),
    .index     (input_index),
    .next_valid(),
    .next_index()
  );

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // A transform must arrive in consecutive cycles, with in_first only on its first one
  always_ff @(posedge clk) begin
    if (!reset && input_valid && input_index != WIDTH'(LENGTH - 1)) begin
      assert (in_valid && !in_first);
    end
  end

  // First stage pair
  csm_fft_feedback_stage #(
    .LANES   (FFT_LANES),
    .DISTANCE(32 / FFT_LANES),
    .ROTATE  (1'b1)
  ) stage1 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (input_valid),
    .in_index  (input_index),
    .in_re     (input_re),
    .in_im     (input_im),
    .out_valid (stage1_valid),
    .out_first (stage1_first),
    .out_index (stage1_index),
    .next_valid(),
    .next_first(),
    .next_index(),
    .out_re    (stage1_re),
    .out_im    (stage1_im)
  );

  csm_fft_feedback_stage #(
    .LANES   (FFT_LANES),
    .DISTANCE(16 / FFT_LANES),
    .ROTATE  (1'b0)
  ) stage2 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (stage1_valid),
    .in_index  (stage1_index),
    .in_re     (stage1_re),
    .in_im     (stage1_im),
    .out_valid (stage2_valid),
    .out_first (),
    .out_index (stage2_index),
    .next_valid(),
    .next_first(),
    .next_index(stage2_next_index),
    .out_re    (stage2_re),
    .out_im    (stage2_im)
  );

  csm_fft_twiddle_stage #(
    .LANES(FFT_LANES),
    .GROUP(0)
  ) twiddle1 (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (stage2_valid),
    .in_index     (stage2_index),
    .in_next_index(stage2_next_index),
    .in_re        (stage2_re),
    .in_im        (stage2_im),
    .out_valid    (twiddle1_valid),
    .out_index    (twiddle1_index),
    .out_re       (twiddle1_re),
    .out_im       (twiddle1_im)
  );

  // Second stage pair
  csm_fft_feedback_stage #(
    .LANES   (FFT_LANES),
    .DISTANCE(8 / FFT_LANES),
    .ROTATE  (1'b1)
  ) stage3 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (twiddle1_valid),
    .in_index  (twiddle1_index),
    .in_re     (twiddle1_re),
    .in_im     (twiddle1_im),
    .out_valid (stage3_valid),
    .out_first (),
    .out_index (stage3_index),
    .next_valid(),
    .next_first(),
    .next_index(),
    .out_re    (stage3_re),
    .out_im    (stage3_im)
  );

  csm_fft_feedback_stage #(
    .LANES   (FFT_LANES),
    .DISTANCE(4 / FFT_LANES),
    .ROTATE  (1'b0)
  ) stage4 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (stage3_valid),
    .in_index  (stage3_index),
    .in_re     (stage3_re),
    .in_im     (stage3_im),
    .out_valid (stage4_valid),
    .out_first (),
    .out_index (stage4_index),
    .next_valid(),
    .next_first(),
    .next_index(stage4_next_index),
    .out_re    (stage4_re),
    .out_im    (stage4_im)
  );

  csm_fft_twiddle_stage #(
    .LANES(FFT_LANES),
    .GROUP(1)
  ) twiddle2 (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (stage4_valid),
    .in_index     (stage4_index),
    .in_next_index(stage4_next_index),
    .in_re        (stage4_re),
    .in_im        (stage4_im),
    .out_valid    (twiddle2_valid),
    .out_index    (twiddle2_index),
    .out_re       (twiddle2_re),
    .out_im       (twiddle2_im)
  );

  // Third stage pair
  csm_fft_feedback_stage #(
    .LANES   (FFT_LANES),
    .DISTANCE(2 / FFT_LANES),
    .ROTATE  (1'b1)
  ) stage5 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (twiddle2_valid),
    .in_index  (twiddle2_index),
    .in_re     (twiddle2_re),
    .in_im     (twiddle2_im),
    .out_valid (stage5_valid),
    .out_first (),
    .out_index (stage5_index),
    .next_valid(),
    .next_first(),
    .next_index(),
    .out_re    (stage5_re),
    .out_im    (stage5_im)
  );

  if (FFT_LANES == 1) begin : g_single_path
    csm_fft_feedback_stage #(
      .LANES   (1),
      .DISTANCE(1),
      .ROTATE  (1'b0)
    ) stage6 (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (stage5_valid),
      .in_index  (stage5_index),
      .in_re     (stage5_re),
      .in_im     (stage5_im),
      .out_valid (out_valid),
      .out_first (out_first),
      .out_index (final_index),
      .next_valid(),
      .next_first(final_start),
      .next_index(),
      .out_re    (out_re),
      .out_im    (out_im)
    );
  end else begin : g_two_path
    logic signed [15:0] sum_re;
    logic signed [15:0] sum_im;
    logic signed [15:0] difference_re;
    logic signed [15:0] difference_im;

    // Distance 1 lies across the lanes
    assign final_start = stage5_valid && stage5_index == '0;

    csm_fft_index_counter #(
      .LENGTH(LENGTH)
    ) stage6_counter (
      .clk       (clk),
      .reset     (reset),
      .start     (final_start),
      .valid     (out_valid),
      .first     (out_first),
      .index     (final_index),
      .next_valid(),
      .next_index()
    );

    csm_fft_butterfly stage6 (
      .a_re         (stage5_re[0]),
      .a_im         (stage5_im[0]),
      .b_re         (stage5_re[1]),
      .b_im         (stage5_im[1]),
      .sum_re       (sum_re),
      .sum_im       (sum_im),
      .difference_re(difference_re),
      .difference_im(difference_im)
    );

    always_ff @(posedge clk) begin
      out_re[0] <= sum_re;
      out_im[0] <= sum_im;
      out_re[1] <= difference_re;
      out_im[1] <= difference_im;
    end
  end

  // Results leave in bit-reversed order
  assign reversed_index = {<<{final_index}};
  assign out_index = 6'(reversed_index);

  // Tag hand-over
  // A tag has to outlive the next in_first, so it moves on when its transform leaves the first stage and
  // again when its first result is due.
  always_ff @(posedge clk) begin
    if (input_start) begin
      input_tag <= in_tag;
    end
    if (stage1_first) begin
      middle_tag <= input_tag;
    end
    if (final_start) begin
      out_tag <= middle_tag;
    end
  end

endmodule
