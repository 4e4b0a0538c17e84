// Saturating error counters of one kind, one per line
module m13_alarm_counters #(
  parameter int STEP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [11:0]           hit,
  input  logic [STEP_BITS-1:0]  step,
  input  logic [11:0]           clear,
  output logic [11:0][15:0]     count
);

  // Pick the counter of the line that has the event
  logic [15:0] selected;

  always_comb begin
    selected = 16'h0;
    for (int line = 0; line < 12; line++) begin
      selected = selected | (count[line] & {16{hit[line]}});
    end
  end

  // Add the step, stopping at the top
  logic [16:0] sum;
  logic [15:0] next_count;

  assign sum        = {1'b0, selected} + 17'(step);
  assign next_count = sum[16] ? 16'hFFFF : sum[15:0];

  // Keep an event that comes with the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int line = 0; line < 12; line++) begin
        if (clear[line]) begin
          count[line] <= hit[line] ? 16'(step) : 16'h0;
        end else if (hit[line]) begin
          count[line] <= next_count;
        end
      end
    end
  end

endmodule
