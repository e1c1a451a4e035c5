// Twiddle multiplication after a stage pair, three cycles deep
module csm_fft_twiddle_stage #(
  parameter int LANES   = 1,
  parameter int GROUP   = 0,
  localparam int LENGTH = 64 / LANES,
  localparam int WIDTH  = $clog2(LENGTH)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   in_valid,
  input  logic [WIDTH-1:0]       in_index,
  input  logic [WIDTH-1:0]       in_next_index,
  input  logic [LANES-1:0][15:0] in_re,
  input  logic [LANES-1:0][15:0] in_im,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_index,
  output logic [LANES-1:0][15:0] out_re,
  output logic [LANES-1:0][15:0] out_im
);

  localparam int TABLE_WIDTH = (GROUP == 0) ? 6 : 4;

  logic start;

  // Products leave three cycles after their operands
  assign start = in_valid && in_index == WIDTH'(2);

  csm_fft_index_counter #(
    .LENGTH(LENGTH)
  ) counter (
    .clk       (clk),
    .reset     (reset),
    .start     (start),
    .valid     (out_valid),
    .first     (),
    .index     (out_index),
    .next_valid(),
    .next_index()
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TABLE_WIDTH-1:0] position;
    logic signed [15:0]     table_re;
    logic signed [15:0]     table_im;
    logic signed [15:0]     twiddle_re;
    logic signed [15:0]     twiddle_im;

    // Twiddle register, loaded alongside the operand
    assign position = TABLE_WIDTH'(in_next_index * LANES + lane);

    csm_fft_twiddle_rom #(
      .GROUP(GROUP)
    ) rom (
      .position  (position),
      .twiddle_re(table_re),
      .twiddle_im(table_im)
    );

    always_ff @(posedge clk) begin
      twiddle_re <= table_re;
      twiddle_im <= table_im;
    end

    csm_fft_complex_multiplier multiplier (
      .clk       (clk),
      .a_re      (in_re[lane]),
      .a_im      (in_im[lane]),
      .w_re      (twiddle_re),
      .w_im      (twiddle_im),
      .product_re(out_re[lane]),
      .product_im(out_im[lane])
    );
  end

endmodule
