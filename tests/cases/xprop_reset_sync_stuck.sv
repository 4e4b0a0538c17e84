// Reset synchronizer with a first stage that never samples its input
module m13_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Feed the first stage from itself, so that it keeps its unknown start value
  always_ff @(posedge clk) begin
    stage1 <= stage1;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
