// Two-flop synchronizer for a level or a qualified bus
module csm_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    stage_first <= data_in;
    stage_last <= stage_first;
  end

  assign data_out = stage_last;

endmodule
