// Alarms and error counters
module m13_alarm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic [23:0] cfg_mode,
  input  logic [11:0] cfg_restart,
  input  logic [7:0]  cfg_lof_set,

  // Line input
  input  logic        lb_valid,
  input  logic [3:0]  lb_line,
  input  logic [7:0]  lb_data,
  input  logic        ev_dropped,

  // DS3 engine
  input  logic [11:0] line_oof,
  input  logic [11:0] line_frame_start,
  input  logic        ev3_valid,
  input  logic [3:0]  ev3_line,
  input  logic [3:0]  ev3_f_errors,
  input  logic        ev3_p_error,
  input  logic        ev3_cp_error,
  input  logic        ev3_febe,
  input  logic        ev3_rdi,
  input  logic        ev3_rdi_value,

  // DS2 engine
  input  logic [83:0] ds2_oof,
  input  logic [83:0] ds2_ais,
  input  logic        ev2_valid,
  input  logic [3:0]  ev2_line,
  input  logic [3:0]  ev2_f_errors,

  // Buffer stage
  input  logic        ev_overflow,

  // Read port
  input  logic        alarm_rd_en,
  input  logic [7:0]  alarm_rd_addr,
  output logic [31:0] alarm_rd_data
);

  localparam int LINES = 12;

  localparam logic [3:0] GROUP_LINE_STATUS = 4'h2;
  localparam logic [3:0] GROUP_F_ERRORS    = 4'h3;
  localparam logic [3:0] GROUP_P_ERRORS    = 4'h4;
  localparam logic [3:0] GROUP_CP_ERRORS   = 4'h5;
  localparam logic [3:0] GROUP_FEBE        = 4'h6;
  localparam logic [3:0] GROUP_DS2_F       = 4'h7;
  localparam logic [3:0] GROUP_GLOBAL      = 4'h8;

  localparam logic [9:0] DS3_PERIOD_LAST = 10'd594;
  localparam logic [9:0] E3_PERIOD_LAST  = 10'd191;

  // Gate the clock while no event, read or restart is due.
  // The clock also runs during reset, so that a simulation that starts with the reset already
  // low, and so sees no reset edge, still clears the gated flops.
  logic gclk;
  logic ds3_event;
  logic events_in;
  logic events_held;
  logic clock_enable;

  // An RDI event of the DS3 engine counts as an event of its line
  assign ds3_event    = ev3_valid | ev3_rdi;
  assign events_in    = lb_valid | ds3_event | ev2_valid | ev_dropped | ev_overflow;
  assign clock_enable = events_in | events_held | alarm_rd_en | (|cfg_restart) | ~rst_n;

  m13_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Register the events
  logic             byte_valid;
  logic [3:0]       byte_line;
  logic [7:0]       byte_data;
  logic [LINES-1:0] ds3_hit;
  logic [3:0]       ds3_f_errors;
  logic             ds3_p_error;
  logic             ds3_cp_error;
  logic             ds3_febe;
  logic [LINES-1:0] ds2_hit;
  logic [3:0]       ds2_f_errors;
  logic             dropped;
  logic             overflow;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      events_held <= 1'b0;
      byte_valid  <= 1'b0;
      ds3_hit     <= '0;
      ds2_hit     <= '0;
      dropped     <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      events_held <= events_in;
      byte_valid  <= lb_valid;
      for (int line = 0; line < LINES; line++) begin
        ds3_hit[line] <= ds3_event && ev3_line == 4'(line);
        ds2_hit[line] <= ev2_valid && ev2_line == 4'(line);
      end
      dropped  <= ev_dropped;
      overflow <= ev_overflow;
    end
  end

  always_ff @(posedge gclk) begin
    byte_line    <= lb_line;
    byte_data    <= lb_data;
    ds3_f_errors <= ev3_f_errors;
    ds3_p_error  <= ev3_p_error;
    ds3_cp_error <= ev3_cp_error;
    ds3_febe     <= ev3_febe;
    ds2_f_errors <= ev2_f_errors;
  end

  // Decode the counter clears of a read
  logic [LINES-1:0] clear_f_errors;
  logic [LINES-1:0] clear_p_errors;
  logic [LINES-1:0] clear_cp_errors;
  logic [LINES-1:0] clear_febe;
  logic [LINES-1:0] clear_ds2_f_errors;
  logic             clear_dropped;
  logic             clear_overflow;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      clear_f_errors[line]     = alarm_rd_en && alarm_rd_addr == {GROUP_F_ERRORS, 4'(line)};
      clear_p_errors[line]     = alarm_rd_en && alarm_rd_addr == {GROUP_P_ERRORS, 4'(line)};
      clear_cp_errors[line]    = alarm_rd_en && alarm_rd_addr == {GROUP_CP_ERRORS, 4'(line)};
      clear_febe[line]         = alarm_rd_en && alarm_rd_addr == {GROUP_FEBE, 4'(line)};
      clear_ds2_f_errors[line] = alarm_rd_en && alarm_rd_addr == {GROUP_DS2_F, 4'(line)};
    end
  end

  assign clear_dropped  = alarm_rd_en && alarm_rd_addr == {GROUP_GLOBAL, 4'd0};
  assign clear_overflow = alarm_rd_en && alarm_rd_addr == {GROUP_GLOBAL, 4'd1};

  // Counters
  logic [LINES-1:0][15:0] f_errors;
  logic [LINES-1:0][15:0] p_errors;
  logic [LINES-1:0][15:0] cp_errors;
  logic [LINES-1:0][15:0] febe;
  logic [LINES-1:0][15:0] ds2_f_errors_count;
  logic [15:0]            dropped_count;
  logic [15:0]            overflow_count;

  m13_alarm_counters #(.STEP_BITS(4)) u_f_errors (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .hit     (ds3_hit),
    .step    (ds3_f_errors),
    .clear   (clear_f_errors),
    .count   (f_errors)
  );

  m13_alarm_counters #(.STEP_BITS(1)) u_p_errors (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .hit     (ds3_hit & {LINES{ds3_p_error}}),
    .step    (1'b1),
    .clear   (clear_p_errors),
    .count   (p_errors)
  );

  m13_alarm_counters #(.STEP_BITS(1)) u_cp_errors (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .hit     (ds3_hit & {LINES{ds3_cp_error}}),
    .step    (1'b1),
    .clear   (clear_cp_errors),
    .count   (cp_errors)
  );

  m13_alarm_counters #(.STEP_BITS(1)) u_febe (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .hit     (ds3_hit & {LINES{ds3_febe}}),
    .step    (1'b1),
    .clear   (clear_febe),
    .count   (febe)
  );

  m13_alarm_counters #(.STEP_BITS(4)) u_ds2_f_errors (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .hit     (ds2_hit),
    .step    (ds2_f_errors),
    .clear   (clear_ds2_f_errors),
    .count   (ds2_f_errors_count)
  );

  m13_alarm_counter #(.STEP_BITS(1)) u_dropped (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_dropped),
    .step    (dropped),
    .count   (dropped_count)
  );

  m13_alarm_counter #(.STEP_BITS(1)) u_overflow (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_overflow),
    .step    (overflow),
    .count   (overflow_count)
  );

  // Line state, one frame period at a time
  logic [LINES-1:0][9:0] position;
  logic [LINES-1:0][1:0] zeros;
  logic [LINES-1:0]      held;
  logic [LINES-1:0][7:0] run;
  logic [LINES-1:0]      lof;
  logic [LINES-1:0]      ais;
  logic [LINES-1:0]      line_e3;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_e3[line] = cfg_mode[2*line +: 2] == 2'd2;
    end
  end

  // Pick the state of the byte's line
  logic [9:0] current_position;
  logic [1:0] current_zeros;
  logic       current_held;
  logic [7:0] current_run;
  logic       current_lof;
  logic       current_oof;
  logic       current_e3;

  always_comb begin
    current_position = '0;
    current_zeros    = '0;
    current_held     = 1'b0;
    current_run      = '0;
    current_lof      = 1'b0;
    current_oof      = 1'b0;
    current_e3       = 1'b0;
    for (int line = 0; line < LINES; line++) begin
      if (byte_line == 4'(line)) begin
        current_position = position[line];
        current_zeros    = zeros[line];
        current_held     = held[line];
        current_run      = run[line];
        current_lof      = lof[line];
        current_oof      = line_oof[line];
        current_e3       = line_e3[line];
      end
    end
  end

  // Count zero bits of the byte, up to 3
  logic [3:0] byte_zero_bits;
  logic [2:0] zero_sum;
  logic [1:0] next_zeros;

  always_comb begin
    byte_zero_bits = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      byte_zero_bits = byte_zero_bits + {3'd0, ~byte_data[bit_index]};
    end
  end

  assign zero_sum   = {1'b0, current_zeros} + ((byte_zero_bits > 4'd3) ? 3'd3 : byte_zero_bits[2:0]);
  assign next_zeros = (zero_sum > 3'd3) ? 2'd3 : zero_sum[1:0];

  // Advance the period, and judge AIS and LOF at its end.
  // LOF toggles after LOF_SET whole periods spent in the opposite frame state (0 acts as 1).
  logic       period_end;
  logic       whole;
  logic [7:0] lof_limit;
  logic       lof_toggle;

  assign period_end = current_position == (current_e3 ? E3_PERIOD_LAST : DS3_PERIOD_LAST);
  assign whole      = current_held & (current_oof != current_lof);
  assign lof_limit  = (cfg_lof_set == 8'd0) ? 8'd0 : cfg_lof_set - 8'd1;
  assign lof_toggle = whole & (current_run >= lof_limit);

  // Gate each line's state
  // A line's state loads only on a restart of the line or on its byte, so its flops need no hold
  // multiplexer. The gate also opens while rst_n is low, as the stage's own gate does.
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic enable;
    logic line_clock;

    assign enable = !rst_n || cfg_restart[line] || (byte_valid && byte_line == 4'(line));

    m13_clock_gate u_gate (
      .clk         (gclk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (line_clock)
    );

    always_ff @(posedge line_clock or negedge rst_n) begin
      if (!rst_n) begin
        position[line] <= 10'd0;
        zeros[line]    <= 2'd0;
        held[line]     <= 1'b1;
        run[line]      <= 8'd0;
        lof[line]      <= 1'b0;
        ais[line]      <= 1'b0;
      end else if (cfg_restart[line]) begin
        position[line] <= 10'd0;
        zeros[line]    <= 2'd0;
        held[line]     <= 1'b1;
        run[line]      <= 8'd0;
        lof[line]      <= 1'b0;
        ais[line]      <= 1'b0;
      end else if (period_end) begin
        position[line] <= 10'd0;
        zeros[line]    <= 2'd0;
        held[line]     <= 1'b1;
        ais[line]      <= (zero_sum < 3'd3);
        if (lof_toggle) begin
          lof[line] <= ~current_lof;
          run[line] <= 8'd0;
        end else if (whole) begin
          run[line] <= current_run + 8'd1;
        end else begin
          run[line] <= 8'd0;
        end
      end else begin
        position[line] <= current_position + 10'd1;
        zeros[line]    <= next_zeros;
        held[line]     <= whole;
      end
    end
  end

  // Keep each line's RDI, which the DS3 engine's events set and clear
  // It reads 0 while the line is out of frame, whose bytes clear it two cycles later.
  logic             rdi_hit;
  logic             rdi_new;
  logic [LINES-1:0] rdi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdi_hit <= 1'b0;
      rdi_new <= 1'b0;
      rdi     <= '0;
    end else begin
      rdi_hit <= ev3_rdi;
      rdi_new <= ev3_rdi_value;
      for (int line = 0; line < LINES; line++) begin
        if (rdi_hit && ds3_hit[line]) begin
          rdi[line] <= rdi_new;
        end
      end
    end
  end

  // Build each line's status word, with DS2 4 to 6 of an E3 line reading 0
  // The DS2 engine restarts a line's DS2 flags one cycle after the line enters frame, and until
  // then they hold what they had before the line lost frame. The status word shows the DS2s out
  // of frame and without AIS in that cycle, as it does from the next cycle on.
  logic [LINES-1:0][31:0] line_status;

  for (genvar line = 0; line < LINES; line++) begin : g_status
    logic [6:0] ds2_mask;
    logic [6:0] ds2_oof_bits;
    logic [6:0] ds2_ais_bits;

    assign ds2_mask          = line_e3[line] ? 7'h0F : 7'h7F;
    assign ds2_oof_bits      = (ds2_oof[7*line +: 7] | {7{line_oof[line] | line_frame_start[line]}}) & ds2_mask;
    assign ds2_ais_bits      = ds2_ais[7*line +: 7] & ~{7{line_frame_start[line]}} & ds2_mask;
    assign line_status[line] = {14'h0, ds2_ais_bits, ds2_oof_bits, rdi[line] & ~line_oof[line], ais[line], lof[line], line_oof[line]};
  end

  // Read port
  logic [3:0] read_group;
  logic [3:0] read_index;

  assign read_group = alarm_rd_addr[7:4];
  assign read_index = alarm_rd_addr[3:0];

  always_comb begin
    alarm_rd_data = 32'h0;
    for (int line = 0; line < LINES; line++) begin
      if (read_index == 4'(line)) begin
        case (read_group)
          GROUP_LINE_STATUS: alarm_rd_data = line_status[line];
          GROUP_F_ERRORS:    alarm_rd_data = {16'h0, f_errors[line]};
          GROUP_P_ERRORS:    alarm_rd_data = {16'h0, p_errors[line]};
          GROUP_CP_ERRORS:   alarm_rd_data = {16'h0, cp_errors[line]};
          GROUP_FEBE:        alarm_rd_data = {16'h0, febe[line]};
          GROUP_DS2_F:       alarm_rd_data = {16'h0, ds2_f_errors_count[line]};
          default:           alarm_rd_data = 32'h0;
        endcase
      end
    end
    if (read_group == GROUP_GLOBAL) begin
      alarm_rd_data = {16'h0, read_index[0] ? overflow_count : dropped_count};
    end
  end

endmodule
