// Reset synchronizer
module m13_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Sample both edges of the reset, so that assertion and release land on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode, so that the tester drives the reset directly
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
