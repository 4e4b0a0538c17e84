// Configuration registers
module m13_config (
  input  logic        clk,
  input  logic        rst_n,

  // Request from the ring node
  input  logic        reg_req,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,

  // Answer to the ring node
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_found,
  output logic        reg_in_reset,

  // Status and counter read port of the alarm stage
  output logic        alarm_rd_en,
  output logic [7:0]  alarm_rd_addr,
  input  logic [31:0] alarm_rd_data,

  // Configuration of the units
  output logic [23:0] cfg_mode,
  output logic [11:0] cfg_enable,
  output logic [11:0] cfg_restart,
  output logic [3:0]  cfg_ds3_hunt,
  output logic [3:0]  cfg_ds2_hunt,
  output logic [7:0]  cfg_lof_set
);

  localparam logic [31:0] BLOCK_ID = 32'h4D133001;

  localparam logic [3:0] GROUP_MISC        = 4'h0;
  localparam logic [3:0] GROUP_LINE_CFG    = 4'h1;
  localparam logic [3:0] GROUP_LINE_STATUS = 4'h2;
  localparam logic [3:0] GROUP_DS2_F       = 4'h7;
  localparam logic [3:0] GROUP_GLOBAL      = 4'h8;

  logic       req_seen;
  logic [1:0] settle;
  logic       executing;
  logic       access_write;
  logic       access_found;

  // Synchronize the request
  m13_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_seen)
  );

  // Hold the reset flag until the request is seen low after reset.
  // The synchronizer reads 0 for two cycles after reset whatever the request is, so the flag
  // waits for those cycles to pass, or a request held across a short reset would run twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle       <= 2'b00;
      reg_in_reset <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !req_seen) begin
        reg_in_reset <= 1'b0;
      end
    end
  end

  // Decode the address of a new request
  logic       start;
  logic [3:0] group;
  logic [3:0] index;
  logic       index_is_line;
  logic       found;

  assign start         = req_seen & ~reg_ack & ~reg_in_reset & ~executing;
  assign group         = reg_addr[7:4];
  assign index         = reg_addr[3:0];
  assign index_is_line = (index[3:2] != 2'b11);

  always_comb begin
    if (reg_addr[15:8] != 8'h00) begin
      found = 1'b0;
    end else if (group == GROUP_MISC) begin
      found = (index <= 4'd2);
    end else if (group <= GROUP_DS2_F) begin
      found = index_is_line;
    end else if (group == GROUP_GLOBAL) begin
      found = (index <= 4'd1);
    end else begin
      found = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      executing   <= 1'b0;
      alarm_rd_en <= 1'b0;
    end else begin
      executing   <= start;
      alarm_rd_en <= start & ~reg_write & found & (group >= GROUP_LINE_STATUS);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write  <= reg_write;
      access_found  <= found;
      alarm_rd_addr <= reg_addr[7:0];
    end
  end

  // Execute writes in the cycle after the decode
  logic [3:0]  access_group;
  logic [3:0]  access_index;
  logic        write_en;
  logic [31:0] scratch;
  logic [11:0] line_cfg_write;

  assign access_group = alarm_rd_addr[7:4];
  assign access_index = alarm_rd_addr[3:0];
  assign write_en     = executing & access_write & access_found;

  always_comb begin
    for (int line = 0; line < 12; line++) begin
      line_cfg_write[line] = write_en && access_group == GROUP_LINE_CFG && access_index == 4'(line);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch      <= 32'h0;
      cfg_ds3_hunt <= 4'hC;
      cfg_ds2_hunt <= 4'h2;
      cfg_lof_set  <= 8'h10;
      cfg_mode     <= '0;
      cfg_enable   <= '0;
      cfg_restart  <= '0;
    end else begin
      if (write_en && access_group == GROUP_MISC && access_index == 4'd1) begin
        scratch <= reg_wdata;
      end
      if (write_en && access_group == GROUP_MISC && access_index == 4'd2) begin
        cfg_ds3_hunt <= reg_wdata[3:0];
        cfg_ds2_hunt <= reg_wdata[7:4];
        cfg_lof_set  <= reg_wdata[15:8];
      end
      for (int line = 0; line < 12; line++) begin
        if (line_cfg_write[line]) begin
          cfg_mode[2*line +: 2] <= reg_wdata[1:0];
          cfg_enable[line]      <= reg_wdata[2];
        end
      end
      cfg_restart <= line_cfg_write;
    end
  end

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'h0;
    if (access_group == GROUP_MISC) begin
      case (access_index)
        4'd0:    read_data = BLOCK_ID;
        4'd1:    read_data = scratch;
        default: read_data = {16'h0, cfg_lof_set, cfg_ds2_hunt, cfg_ds3_hunt};
      endcase
    end else if (access_group == GROUP_LINE_CFG) begin
      for (int line = 0; line < 12; line++) begin
        if (access_index == 4'(line)) begin
          read_data = {29'h0, cfg_enable[line], cfg_mode[2*line +: 2]};
        end
      end
    end else begin
      read_data = alarm_rd_data;
    end
    if (!access_found) begin
      read_data = 32'h0;
    end
  end

  // Answer and acknowledge
  always_ff @(posedge clk) begin
    if (executing) begin
      reg_rdata <= read_data;
      reg_found <= access_found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      if (executing) begin
        reg_ack <= 1'b1;
      end else if (!req_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Check that the answer holds while the acknowledge is raised
  // The check is held off until the reset is known to be released, because the reset
  // synchronizer's output is unknown before its second clock edge.
  answer_stable : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reg_ack && $past(reg_ack) |-> $stable({reg_rdata, reg_found}));

endmodule
