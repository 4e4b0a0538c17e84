// Unknown outputs after reset
`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int FRAME_DELAY = 10;
  localparam bit [15:0] LINE_CFG_0 = 16'h0010;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       li_valid = 1'b0;
  logic [3:0] li_chan = 4'h0;
  logic [7:0] li_data = 8'h00;
  logic       ds1_ready = 1'b1;
  logic       ring_in_valid = 1'b0;
  logic       ring_in_sof = 1'b0;
  logic [7:0] ring_in_data = 8'h00;

  logic       ds1_valid;
  logic [8:0] ds1_trib;
  logic [7:0] ds1_data;
  logic       ring_out_valid;
  logic       ring_out_sof;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  m13_rx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .li_valid       (li_valid),
    .li_chan        (li_chan),
    .li_data        (li_data),
    .ds1_valid      (ds1_valid),
    .ds1_trib       (ds1_trib),
    .ds1_data       (ds1_data),
    .ds1_ready      (ds1_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Run clk at 80 MHz and ring_clk at 25 MHz
  always #6.25 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;

  // Count unknown samples by output
  bit armed = 1'b0;
  int samples = 0;
  int unknown_ds1_valid = 0;
  int unknown_ds1_payload = 0;
  int unknown_ring_out_valid = 0;
  int unknown_ring_out_sof = 0;
  int unknown_ring_out_data = 0;
  int unknown_scan_out = 0;

  function automatic void report_first(input int count, input string name, input string value);
    if (count == 1) begin
      $display("xprop: %s is %s at %t", name, value, $time);
    end
  endfunction

  // Sample the core outputs at every falling edge of clk
  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(ds1_valid)) begin
        unknown_ds1_valid++;
        report_first(unknown_ds1_valid, "ds1_valid", $sformatf("%b", ds1_valid));
      end else if (ds1_valid && $isunknown({ds1_trib, ds1_data})) begin
        unknown_ds1_payload++;
        report_first(unknown_ds1_payload, "ds1_trib/ds1_data", $sformatf("%h %b", ds1_trib, ds1_data));
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
        report_first(unknown_scan_out, "scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  // Sample the ring outputs at every falling edge of ring_clk
  logic [7:0] frame_out [8];
  int bytes_out = 0;

  always @(negedge ring_clk) begin
    if (armed) begin
      if ($isunknown(ring_out_valid)) begin
        unknown_ring_out_valid++;
        report_first(unknown_ring_out_valid, "ring_out_valid", $sformatf("%b", ring_out_valid));
      end
      if ($isunknown(ring_out_sof)) begin
        unknown_ring_out_sof++;
        report_first(unknown_ring_out_sof, "ring_out_sof", $sformatf("%b", ring_out_sof));
      end
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) begin
          unknown_ring_out_data++;
          report_first(unknown_ring_out_data, "ring_out_data", $sformatf("%b", ring_out_data));
        end
        if (bytes_out < 8) begin
          frame_out[bytes_out] = ring_out_data;
        end
        bytes_out++;
      end
    end
  end

  // Send one ring frame, a write of LINE_CFG 0 that enables line 0 in M23 mode
  task automatic send_frame();
    logic [7:0] frame [8] = '{8'h00, 8'h02, LINE_CFG_0[15:8], LINE_CFG_0[7:0], 8'h00, 8'h00, 8'h00, 8'h04};
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_sof <= (index == 0);
      ring_in_data <= frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_sof <= 1'b0;
    ring_in_data <= 8'h00;
  endtask

  // Send line bytes to line 0, to a disabled line and to a line number past 11
  task automatic send_bytes(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      li_valid <= 1'b1;
      li_chan <= (index % 16 == 7) ? 4'd13 : (index % 16 == 11) ? 4'd5 : 4'd0;
      li_data <= 8'(index * 37 + 11);
    end
    @(negedge clk);
    li_valid <= 1'b0;
    li_chan <= 4'h0;
    li_data <= 8'h00;
  endtask

  int unknown_control;
  int unknown_data;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    $display("xprop: both resets low from time 0 for %0d ring_clk cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;
    $display("xprop: resets released at %t, checking outputs from here", $time);

    repeat (FRAME_DELAY) @(negedge ring_clk);
    $display("xprop: sending one ring frame at %t", $time);
    send_frame();
    repeat (40) @(negedge clk);
    $display("xprop: sending 48 line bytes at %t", $time);
    send_bytes(48);
    repeat (RUN_CYCLES) @(negedge clk);

    unknown_control = unknown_ds1_valid + unknown_ring_out_valid + unknown_ring_out_sof;
`ifndef NETLIST
    // A netlist's chain outputs carry the chains' last flops, and some of those have no reset
    unknown_control += unknown_scan_out;
`endif
    unknown_data = unknown_ds1_payload + unknown_ring_out_data;
    $display("xprop: ring frame out: %0d bytes, %02h %02h %02h %02h %02h %02h %02h %02h", bytes_out,
             frame_out[0], frame_out[1], frame_out[2], frame_out[3], frame_out[4], frame_out[5], frame_out[6], frame_out[7]);
    $display("xprop: unknown samples ds1_valid %0d, ring_out_valid %0d, ring_out_sof %0d, scan_out %0d",
             unknown_ds1_valid, unknown_ring_out_valid, unknown_ring_out_sof, unknown_scan_out);
    $display("xprop: unknown payload while valid: ds1_trib/ds1_data %0d, ring_out_data %0d",
             unknown_ds1_payload, unknown_ring_out_data);
    $display("xprop: clk samples %0d", samples);
    $display("xprop: RESULT unknown=%0d frame_bytes=%0d", unknown_control + unknown_data, bytes_out);
    if (unknown_control + unknown_data != 0) begin
      $error("xprop: %0d unknown output samples after reset", unknown_control + unknown_data);
    end
    if (bytes_out != 8) begin
      $error("xprop: the ring frame came out with %0d bytes, expected 8", bytes_out);
    end
    $finish;
  end

endmodule
