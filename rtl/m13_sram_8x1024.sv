// SRAM wrapper, 1024 x 8
module m13_sram_8x1024 (
  input  logic       clk,
  input  logic       wr_en,
  input  logic [9:0] wr_addr,
  input  logic [7:0] wr_data,
  input  logic       rd_en,
  input  logic [9:0] rd_addr,
  output logic [7:0] rd_data
);

  logic [7:0] dout0_unused;
  logic [7:0] dout1;

  // Port 0 writes only, port 1 reads only
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (dout0_unused),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (dout1)
  );

  // Capture read data at the next rising edge, with no logic ahead of the flop
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
