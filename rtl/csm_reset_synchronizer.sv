// Reset synchronizer: both edges of an active-low reset pin reach the domain through two flops
module csm_reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic warning,
  output logic reset
);

  // Active-low stages. warning leads reset by one cycle so that the port handshake
  // outputs drop before the logic behind them is cleared.
  logic stage_first;
  logic stage_last;
  logic stage_reset;

  always_ff @(posedge clk) begin
    stage_first <= reset_n;
    stage_last <= stage_first;
    stage_reset <= stage_last;
  end

  // Scan bypass, so that the tester controls reset directly
  assign warning = test_mode ? !reset_n : !stage_last;
  assign reset = test_mode ? !reset_n : !stage_reset;

endmodule
