// DS2 accumulators and item bus
module m13_ds3_accum (
  input  logic        clk,
  input  logic        eclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_payload,
  input  logic [11:0] in_sel,
  input  logic [3:0]  in_line,
  input  logic [13:0] in_count,
  input  logic [6:0]  in_first,
  input  logic [6:0]  in_second,

  output logic        item_valid,
  output logic [6:0]  item_key,
  output logic [7:0]  item_data,
  output logic        busy
);

  localparam int LINES = 12;
  localparam int DS2S  = 7;

  logic        a_valid;
  logic        a_payload;
  logic [11:0] a_sel;
  logic [3:0]  a_line;
  logic [13:0] a_count;
  logic [6:0]  a_first;
  logic [6:0]  a_second;

  logic [LINES-1:0][DS2S-1:0][15:0] acc_bits;
  logic [LINES-1:0][DS2S-1:0][4:0]  acc_count;
  logic [LINES-1:0][DS2S-1:0]       acc_half;

  logic [DS2S-1:0][15:0] cur_bits;
  logic [DS2S-1:0][4:0]  cur_count;
  logic [DS2S-1:0]       cur_half;

  logic [DS2S-1:0][15:0] new_bits;
  logic [DS2S-1:0][4:0]  new_count;
  logic [DS2S-1:0]       new_half;

  logic [2:0]      sent_valid;
  logic [2:0][3:0] sent_line;
  logic [2:0][2:0] sent_ds2;

  logic [DS2S-1:0] recent;
  logic [DS2S-1:0] eligible;
  logic [DS2S-1:0] winner;
  logic [2:0]      winner_index;
  logic [7:0]      winner_data;
  logic [5:0]      sum [DS2S];
  logic [3:0]      write_pos [DS2S];

  // Register the stage
  always_ff @(posedge eclk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_sel   <= '0;
    end else begin
      a_valid <= in_valid;
      a_sel   <= in_valid ? in_sel : 12'd0;
    end
  end

  always_ff @(posedge eclk) begin
    a_payload <= in_payload;
    a_line    <= in_line;
    a_count   <= in_count;
    a_first   <= in_first;
    a_second  <= in_second;
  end

  // Read the line's accumulators
  always_comb begin
    cur_bits  = '0;
    cur_count = '0;
    cur_half  = '0;
    for (int n = 0; n < LINES; n++) begin
      if (a_sel[n]) begin
        cur_bits  |= acc_bits[n];
        cur_count |= acc_count[n];
        cur_half  |= acc_half[n];
      end
    end
  end

  // Pick the fullest accumulator that has not sent in the last three cycles
  always_comb begin
    for (int d = 0; d < DS2S; d++) begin
      recent[d] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (sent_valid[k] && sent_line[k] == a_line && sent_ds2[k] == 3'(d)) begin
          recent[d] = 1'b1;
        end
      end
      eligible[d] = a_payload && cur_count[d] >= 5'd8 && !recent[d];
    end

    for (int d = 0; d < DS2S; d++) begin
      winner[d] = eligible[d];
      for (int e = 0; e < DS2S; e++) begin
        if (e < d && eligible[e] && cur_count[e] >= cur_count[d]) begin
          winner[d] = 1'b0;
        end
        if (e > d && eligible[e] && cur_count[e] > cur_count[d]) begin
          winner[d] = 1'b0;
        end
      end
    end

    winner_index = 3'd0;
    winner_data  = 8'd0;
    for (int d = 0; d < DS2S; d++) begin
      if (winner[d]) begin
        winner_index = 3'(d);
        for (int k = 0; k < 8; k++) begin
          winner_data[7 - k] = cur_bits[d][{cur_half[d], 3'(k)}];
        end
      end
    end
  end

  // Append the new bits and drop the byte sent
  always_comb begin
    for (int d = 0; d < DS2S; d++) begin
      write_pos[d] = {cur_half[d] ^ cur_count[d][3], cur_count[d][2:0]};
      new_bits[d]  = cur_bits[d];
      if (a_count[2*d +: 2] != 2'd0) begin
        new_bits[d][write_pos[d]] = a_first[d];
      end
      if (a_count[2*d +: 2] == 2'd2) begin
        new_bits[d][write_pos[d] + 4'd1] = a_second[d];
      end
      sum[d]       = 6'(cur_count[d]) + 6'(a_count[2*d +: 2]) - (winner[d] ? 6'd8 : 6'd0);
      new_count[d] = a_payload ? sum[d][4:0] : 5'd0;
      new_half[d]  = a_payload && (cur_half[d] ^ winner[d]);
    end
  end

  // Clock each line's accumulators only when its byte is in this stage
  for (genvar n = 0; n < LINES; n++) begin : g_line
    logic [DS2S-1:0][15:0] line_bits;
    logic [DS2S-1:0][4:0]  line_count;
    logic [DS2S-1:0]       line_half;
    logic                  gclk;

    m13_clock_gate u_gate (
      .clk         (clk),
      .enable      (a_sel[n] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        line_count <= '0;
        line_half  <= '0;
      end else begin
        line_count <= new_count;
        line_half  <= new_half;
      end
    end

    always_ff @(posedge gclk) begin
      line_bits <= new_bits;
    end

    assign acc_bits[n]  = line_bits;
    assign acc_count[n] = line_count;
    assign acc_half[n]  = line_half;
  end

  // Send the item and remember it
  always_ff @(posedge eclk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      sent_valid <= '0;
    end else begin
      item_valid <= a_valid && |winner;
      sent_valid <= {sent_valid[1:0], a_valid && |winner};
    end
  end

  always_ff @(posedge eclk) begin
    item_key  <= 7'(a_line) * 7'd7 + 7'(winner_index);
    item_data <= winner_data;
    sent_line <= {sent_line[1:0], a_line};
    sent_ds2  <= {sent_ds2[1:0], winner_index};
  end

  assign busy = a_valid || item_valid;

  // Check the spacing of each DS2 on the item bus and the accumulator size
  logic [2:0]      check_valid;
  logic [2:0][6:0] check_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[1:0], item_valid};
    end
  end

  always_ff @(posedge clk) begin
    check_key <= {check_key[1:0], item_key};
  end

  always_ff @(posedge clk) begin
    if (rst_n && item_valid) begin
      for (int k = 0; k < 3; k++) begin
        assert (!(check_valid[k] && check_key[k] == item_key))
          else $error("DS2 key %0d twice within three cycles", item_key);
      end
    end
    if (rst_n && a_valid && a_payload) begin
      for (int d = 0; d < DS2S; d++) begin
        assert (sum[d] <= 6'd16)
          else $error("accumulator %0d of line %0d holds %0d bits", d, a_line, sum[d]);
      end
    end
  end

endmodule
