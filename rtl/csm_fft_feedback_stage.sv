// One delay-feedback butterfly stage, applied to every lane alike.
// While the sample index has the DISTANCE bit clear, we park the input in the delay line and send out
// the difference that the previous block left there. With the bit set, the butterfly combines the parked
// sample with the input, sends the sum and parks the difference. With ROTATE set (the first stage of a
// radix-2^2 pair) the parked differences of the last quarter of each block leave rotated by -j.
module csm_fft_feedback_stage #(
  parameter int LANES    = 1,
  parameter int DISTANCE = 32,
  parameter bit ROTATE   = 1'b0,
  localparam int LENGTH  = 64 / LANES,
  localparam int WIDTH   = $clog2(LENGTH)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    in_valid,
  input  logic [WIDTH-1:0]        in_index,
  input  logic [LANES-1:0][15:0]  in_re,
  input  logic [LANES-1:0][15:0]  in_im,
  output logic                    out_valid,
  output logic                    out_first,
  output logic [WIDTH-1:0]        out_index,
  output logic                    next_valid,
  output logic                    next_first,
  output logic [WIDTH-1:0]        next_index,
  output logic [LANES-1:0][15:0]  out_re,
  output logic [LANES-1:0][15:0]  out_im
);

  localparam int DISTANCE_BIT = $clog2(DISTANCE);
  localparam int QUARTER_BIT  = $clog2(DISTANCE * LANES) - 1;

  logic combine;

  assign combine = in_valid && in_index[DISTANCE_BIT];
  assign next_first = in_valid && in_index == WIDTH'(DISTANCE);

  csm_fft_index_counter #(
    .LENGTH(LENGTH)
  ) counter (
    .clk       (clk),
    .reset     (reset),
    .start     (next_first),
    .valid     (out_valid),
    .first     (out_first),
    .index     (out_index),
    .next_valid(next_valid),
    .next_index(next_index)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic               rotate;
    logic signed [15:0] parked_re;
    logic signed [15:0] parked_im;
    logic signed [15:0] sum_re;
    logic signed [15:0] sum_im;
    logic signed [15:0] difference_re;
    logic signed [15:0] difference_im;
    logic [31:0]        feedback;

    // Rotation of the last quarter
    // We count the position on from the registered index rather than take next_index, to keep the
    // counter's start logic off the output select. A block's first position (0 or 1) never rotates.
    if (ROTATE) begin : g_rotate
      logic [WIDTH-1:0] following;
      logic [5:0]       position;

      assign following = out_index + 1'b1;
      assign position = 6'(following * LANES + lane);
      assign rotate = !next_first && position[QUARTER_BIT+1] && position[QUARTER_BIT];
    end else begin : g_straight
      assign rotate = 1'b0;
    end

    csm_fft_delay_line #(
      .DEPTH(DISTANCE),
      .WIDTH(32)
    ) delay (
      .clk     (clk),
      .in_data (feedback),
      .out_data({parked_im, parked_re})
    );

    csm_fft_butterfly butterfly (
      .a_re         (parked_re),
      .a_im         (parked_im),
      .b_re         (in_re[lane]),
      .b_im         (in_im[lane]),
      .sum_re       (sum_re),
      .sum_im       (sum_im),
      .difference_re(difference_re),
      .difference_im(difference_im)
    );

    assign feedback = combine ? {difference_im, difference_re} : {in_im[lane], in_re[lane]};

    always_ff @(posedge clk) begin
      if (combine) begin
        out_re[lane] <= sum_re;
        out_im[lane] <= sum_im;
      end else if (rotate) begin
        out_re[lane] <= parked_im;
        out_im[lane] <= -parked_re;
      end else begin
        out_re[lane] <= parked_re;
        out_im[lane] <= parked_im;
      end
    end
  end

endmodule
