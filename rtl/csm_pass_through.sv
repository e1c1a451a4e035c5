// Two flop stages for the raw-frame bus that crosses the block
module csm_pass_through (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_sof,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_sof
);

  // The downstream taps count cycles, so these stages have no reset, no enable
  // and no clock gate and keep exactly two cycles of latency in every mode.
  logic [257:0] entry_stage;
  logic [257:0] exit_stage;

  always_ff @(posedge clk) begin
    entry_stage <= {in_sof, in_valid, in_data};
    exit_stage <= entry_stage;
  end

  assign out_data = exit_stage[255:0];
  assign out_valid = exit_stage[256];
  assign out_sof = exit_stage[257];

endmodule
