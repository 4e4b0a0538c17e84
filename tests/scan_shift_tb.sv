// Scan shift through every chain
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 25.0;

  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic       ds1_valid;
  logic [8:0] ds1_trib;
  logic [7:0] ds1_data;
  logic       ring_out_valid;
  logic       ring_out_sof;
  logic [7:0] ring_out_data;

  // Hold both test pins high and both resets released
  m13_rx dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .li_valid       (1'b0),
    .li_chan        (4'h0),
    .li_data        (8'h00),
    .ds1_valid      (ds1_valid),
    .ds1_trib       (ds1_trib),
    .ds1_data       (ds1_data),
    .ds1_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at the 20 MHz shift rate
  always #(HALF_PERIOD) clock = ~clock;

  int length [CHAINS];
  int longest = 0;
  int seed = 1;
  logic pattern [CHAINS][3 * MAX_LENGTH];
  int checked [CHAINS];
  int flush_errors [CHAINS];
  int random_errors [CHAINS];
  int errors = 0;

  // Give each chain 0011 for one length, random bits for the next and zeros after
  function automatic logic pattern_bit(input int chain, input int cycle, inout logic [31:0] lfsr);
    if (cycle < length[chain]) begin
      return ((cycle + chain) % 4) >= 2;
    end
    if (cycle < 2 * length[chain]) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      return lfsr[0];
    end
    return 1'b0;
  endfunction

  initial begin
    logic [31:0] lfsr;
    int cycles;
    int position;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no +length%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    $display("scan_shift: %0d chains, longest %0d flops, seed %0d", CHAINS, longest, seed);

    // Build each chain's bit stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'(seed) * 32'h9E37_79B9 + 32'(chain) + 1;
      for (int cycle = 0; cycle < 3 * length[chain]; cycle++) begin
        pattern[chain][cycle] = pattern_bit(chain, cycle, lfsr);
      end
      checked[chain] = 0;
      flush_errors[chain] = 0;
      random_errors[chain] = 0;
    end

    // Shift, checking each bit as it leaves its chain
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < 2 * length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][position]) begin
            if (position < length[chain]) flush_errors[chain]++;
            else random_errors[chain]++;
            if (flush_errors[chain] + random_errors[chain] <= 3) begin
              $display("scan_shift: chain %0d bit %0d reads %b, expected %b", chain, position,
                       scan_out[chain], pattern[chain][position]);
            end
          end
        end
        scan_in[chain] <= (cycle < 3 * length[chain]) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors += flush_errors[chain] + random_errors[chain];
      $display("scan_shift: CHAIN %0d length=%0d checked=%0d flush_errors=%0d random_errors=%0d", chain,
               length[chain], checked[chain], flush_errors[chain], random_errors[chain]);
    end
    if (errors != 0) begin
      $error("scan_shift: %0d bits wrong at scan_out", errors);
    end
    $display("scan_shift: DONE cycles=%0d errors=%0d", cycles, errors);
    $finish;
  end

endmodule
