// SRAM wrapper with a write port gate that stops in read cycles
module m13_sram_32x512 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] dout0_unused;
  logic [31:0] dout1;
  logic        wr_clk;
  logic        rd_clk;

  // Fault: the write port runs only in write cycles and reset
  m13_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en | ~rst_n),
    .test_enable (scan_en),
    .gclk        (wr_clk)
  );

  m13_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (rd_clk)
  );

  // Port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (dout0_unused),
    .clk1   (rd_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (dout1)
  );

  // Capture read data at the next rising edge, with no logic ahead of the flop. With the read
  // clock stopped the macro holds its last word, so rd_data keeps the last word read.
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
