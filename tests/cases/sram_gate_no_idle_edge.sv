// SRAM wrapper whose write port stops without an idle edge
module m13_sram_32x512 (
  input  logic        clk,
  input  logic        core_clk,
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

  // Clock each port only in cycles that use it, because the macro draws its clock-pin power on
  // every edge whatever the chip select. A port whose clock stopped low after an access would
  // keep that access's word line and drivers on until its next edge, so each port also gets one
  // idle edge after its last access, and both ports run during reset. The port gates take the
  // core clock ahead of the unit's own gate, which may close right after an access.
  logic wr_en_q;
  logic rd_en_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
    end
  end

  m13_clock_gate u_wr_gate (
    .clk         (core_clk),
    .enable      (wr_en | ~rst_n),
    .test_enable (scan_en),
    .gclk        (wr_clk)
  );

  m13_clock_gate u_rd_gate (
    .clk         (core_clk),
    .enable      (rd_en | rd_en_q | ~rst_n),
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

  // Capture read data at the next rising edge, with no logic ahead of the flop
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
