// Line input stage
module m13_line_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        li_valid,
  input  logic [3:0]  li_chan,
  input  logic [7:0]  li_data,

  input  logic [23:0] cfg_mode,
  input  logic [11:0] cfg_enable,

  output logic        lin_valid,
  output logic [11:0] lin_sel,
  output logic [3:0]  lin_line,
  output logic [1:0]  lin_mode,
  output logic [7:0]  lin_data,

  output logic        lb_valid,
  output logic [3:0]  lb_line,
  output logic [7:0]  lb_data,
  output logic        ev_dropped
);

  logic       pin_valid;
  logic [3:0] pin_chan;
  logic [7:0] pin_data;

  logic [11:0] accept;
  logic [1:0]  pin_mode;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= li_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_chan <= li_chan;
    pin_data <= li_data;
  end

  // Decode the channel into a line select
  always_comb begin
    accept   = '0;
    pin_mode = 2'd0;
    for (int n = 0; n < 12; n++) begin
      if (pin_chan == 4'(n)) begin
        accept[n] = pin_valid && cfg_enable[n] && cfg_mode[2*n +: 2] != 2'd3;
        pin_mode  = cfg_mode[2*n +: 2];
      end
    end
  end

  // Register the byte with its one-hot select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_sel    <= '0;
      lin_valid  <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      lin_sel    <= accept;
      lin_valid  <= |accept;
      ev_dropped <= pin_valid && pin_chan >= 4'd12;
    end
  end

  always_ff @(posedge clk) begin
    lin_line <= pin_chan;
    lin_mode <= pin_mode;
    lin_data <= pin_data;
  end

  assign lb_valid = lin_valid;
  assign lb_line  = lin_line;
  assign lb_data  = lin_data;

endmodule
