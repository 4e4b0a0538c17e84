// SRAM wrapper clock gates
`timescale 1ns/1ps
module sram_gate_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [3:0]  wr_mask = 4'hf;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;

  int errors = 0;
  int wr_edges = 0;
  int rd_edges = 0;
  logic [31:0] last_read;

  m13_sram_32x512 dut (.core_clk (clk), .*);

  always #6.25 clk = ~clk;

  // Count the edges that reach each port's clock pin, with the chip select each one latched
  logic wr_last_csb = 1'b1;
  logic rd_last_csb = 1'b1;
  int   wr_seen = 0;
  int   rd_seen = 0;

  always @(posedge dut.u_macro.clk0) begin
    wr_edges++;
    wr_last_csb = dut.u_macro.csb0;
  end

  always @(posedge dut.u_macro.clk1) begin
    rd_edges++;
    rd_last_csb = dut.u_macro.csb1;
  end

  // A port may stop only after an idle edge, so that no access stays open while it is stopped
  always @(posedge clk) begin
    #0.5;
    if (rst_n && wr_edges == wr_seen && wr_last_csb !== 1'b1) begin
      fail("write port stopped after an access");
    end
    if (rst_n && rd_edges == rd_seen && rd_last_csb !== 1'b1) begin
      fail("read port stopped after an access");
    end
    wr_seen = wr_edges;
    rd_seen = rd_edges;
  end

  function automatic logic [31:0] word_of(int address);
    return 32'h5a00_0000 ^ (address * 32'h0001_0203);
  endfunction

  task automatic fail(string what);
    $display("sram_gate: FAIL %s at %0t", what, $time);
    errors++;
  endtask

  // Drive one cycle's controls after the rising edge
  task automatic cycle(logic write, int waddr, logic read, int raddr);
    @(posedge clk);
    #1;
    wr_en   = write;
    wr_addr = waddr;
    wr_data = word_of(waddr);
    rd_en   = read;
    rd_addr = raddr;
  endtask

  task automatic idle(int count);
    repeat (count) cycle(1'b0, 0, 1'b0, 0);
  endtask

  // Expect the edges of a stretch, counted from its start
  task automatic expect_edges(string stretch, int wr_start, int rd_start, int wr_want, int rd_want);
    if (wr_edges - wr_start != wr_want) begin
      fail($sformatf("%s: %0d write port edges, expected %0d", stretch, wr_edges - wr_start, wr_want));
    end
    if (rd_edges - rd_start != rd_want) begin
      fail($sformatf("%s: %0d read port edges, expected %0d", stretch, rd_edges - rd_start, rd_want));
    end
  endtask

  // Read one word and check it in the cycle after, then hold it through idle cycles
  task automatic read_and_hold(int address, int hold);
    int wr_start;
    int rd_start;
    cycle(1'b0, 0, 1'b1, address);
    idle(1);
    wr_start = wr_edges;
    rd_start = rd_edges;
    @(posedge clk);
    #1;
    if (rd_data !== word_of(address)) begin
      fail($sformatf("read of %0d gave %h, expected %h", address, rd_data, word_of(address)));
    end
    last_read = rd_data;
    repeat (hold) begin
      @(posedge clk);
      #1;
      if (rd_data !== last_read) begin
        fail($sformatf("rd_data changed to %h with the read clock stopped, held %h", rd_data, last_read));
      end
    end
    expect_edges($sformatf("%0d idle cycles after a read", hold), wr_start, rd_start, 0, 1);
  endtask

  initial begin
    int wr_start;
    int rd_start;

    // Reset: both ports run with their chip selects high
    $display("sram_gate: reset");
    wr_start = wr_edges;
    rd_start = rd_edges;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expect_edges("reset", wr_start, rd_start, 4, 4);

    // Writes clock the write port only, with one idle edge after the last
    $display("sram_gate: writes");
    idle(3);
    wr_start = wr_edges;
    rd_start = rd_edges;
    for (int address = 0; address < 8; address++) begin
      cycle(1'b1, address, 1'b0, 0);
    end
    idle(1);
    @(posedge clk);
    #1;
    expect_edges("8 writes", wr_start, rd_start, 9, 0);

    // A read clocks the read port, once more idle, and the word is held while it is stopped
    $display("sram_gate: reads with stopped cycles between them");
    read_and_hold(3, 6);
    read_and_hold(0, 2);

    $display("sram_gate: back-to-back reads");
    wr_start = wr_edges;
    rd_start = rd_edges;
    // A read issued in one cycle is captured at the second edge after it
    for (int address = 4; address < 8; address++) begin
      cycle(1'b0, 0, 1'b1, address);
      if (address >= 6 && rd_data !== word_of(address - 2)) begin
        fail($sformatf("back-to-back read of %0d gave %h", address - 2, rd_data));
      end
    end
    idle(1);
    if (rd_data !== word_of(6)) begin
      fail($sformatf("back-to-back read of 6 gave %h", rd_data));
    end
    @(posedge clk);
    #1;
    if (rd_data !== word_of(7)) begin
      fail($sformatf("back-to-back read of 7 gave %h", rd_data));
    end
    expect_edges("4 back-to-back reads", wr_start, rd_start, 0, 5);

    // A read of the word last written, after idle cycles, is no collision
    $display("sram_gate: read of the last written word after stopped cycles");
    cycle(1'b1, 9, 1'b0, 0);
    idle(4);
    read_and_hold(9, 2);

    // A write and a read of other words in one cycle
    $display("sram_gate: write and read in one cycle");
    cycle(1'b1, 10, 1'b1, 2);
    idle(1);
    @(posedge clk);
    #1;
    if (rd_data !== word_of(2)) begin
      fail($sformatf("read of 2 beside a write gave %h", rd_data));
    end
    read_and_hold(10, 1);

    // Reset in the middle of reads: the contents stay, the held word stays, the ports restart
    $display("sram_gate: reset between reads");
    cycle(1'b0, 0, 1'b1, 5);
    idle(1);
    @(posedge clk);
    #1;
    last_read = rd_data;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (rd_data !== last_read) begin
      fail($sformatf("rd_data changed to %h in reset, held %h", rd_data, last_read));
    end
    rst_n = 1'b1;
    idle(2);
    read_and_hold(1, 2);

    // Scan shift opens both gates in every cycle
    $display("sram_gate: scan shift");
    scan_en = 1'b1;
    idle(1);
    wr_start = wr_edges;
    rd_start = rd_edges;
    idle(5);
    expect_edges("5 shift cycles", wr_start, rd_start, 5, 5);
    scan_en = 1'b0;
    idle(2);
    read_and_hold(6, 1);

    if (errors == 0) begin
      $display("sram_gate: PASS, %0d write port edges and %0d read port edges in all", wr_edges, rd_edges);
    end else begin
      $display("sram_gate: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
