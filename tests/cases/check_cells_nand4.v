// Netlist with one cell outside the approved list
module m13_cells_leaf (input a, input b, output y);
  sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(y));
endmodule

module m13_cells_bad (input clk, input [3:0] d, output y, output q);
  wire partial;
  m13_cells_leaf u_leaf (.a(d[0]), .b(d[1]), .y(partial));
  sky130_fd_sc_hd__nand4_1 u_wide (.A(d[0]), .B(d[1]), .C(d[2]), .D(d[3]), .Y(y));
  sky130_fd_sc_hd__dfxtp_1 \q_reg[0] (.CLK(clk), .D(partial), .Q(q));
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
endmodule
