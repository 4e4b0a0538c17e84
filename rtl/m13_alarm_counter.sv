// Saturating error counter
module m13_alarm_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [15:0]          count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(step);

  // Keep an event that comes with the clear, and stop at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'h0;
    end else if (clear) begin
      count <= 16'(step);
    end else if (step != '0) begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
