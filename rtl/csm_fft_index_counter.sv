// Sample index of the transform at one pipeline point
module csm_fft_index_counter #(
  parameter int LENGTH = 64
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      start,
  output logic                      valid,
  output logic                      first,
  output logic [$clog2(LENGTH)-1:0] index,
  output logic                      next_valid,
  output logic [$clog2(LENGTH)-1:0] next_index
);

  localparam int WIDTH = $clog2(LENGTH);

  assign next_valid = start || (valid && index != WIDTH'(LENGTH - 1));
  assign next_index = start ? '0 : index + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else begin
      valid <= next_valid;
      first <= start;
    end
  end

  always_ff @(posedge clk) begin
    index <= next_index;
  end

endmodule
