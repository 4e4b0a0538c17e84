// Faulty stand-in for the bench: the ring node forwards the hop count unchanged
module m13_rx #(
  parameter int UPD_BITS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       li_valid,
  input  logic [3:0] li_chan,
  input  logic [7:0] li_data,
  output logic       ds1_valid,
  output logic [8:0] ds1_trib,
  output logic [7:0] ds1_data,
  input  logic       ds1_ready,
  input  logic       ring_in_valid,
  input  logic       ring_in_sof,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic       ring_out_sof,
  output logic [7:0] ring_out_data,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic [9:0] delay [24];
  logic [2:0] position;
  logic       for_node;

  assign ds1_valid = 1'b0;
  assign ds1_trib = '0;
  assign ds1_data = '0;
  assign scan_out = '0;
  assign {ring_out_valid, ring_out_sof, ring_out_data} = delay[23];

  // Answer every access to this node with OK and leave the data alone
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int k = 0; k < 24; k++) delay[k] <= '0;
      position <= '0;
      for_node <= 1'b0;
    end else begin
      for (int k = 1; k < 24; k++) delay[k] <= delay[k - 1];
      position <= ring_in_sof ? 3'd1 : position + 3'd1;
      if (ring_in_valid && ring_in_sof) for_node <= (ring_in_data == 8'h00);
      if (ring_in_valid && !ring_in_sof && position == 3'd1 && for_node)
        delay[0] <= {2'b10, 4'h8, ring_in_data[3:0]};
      else
        delay[0] <= {ring_in_valid, ring_in_sof, ring_in_data};
    end
  end

endmodule
