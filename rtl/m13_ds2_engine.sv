// DS2 and E2 framer
module m13_ds2_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic [23:0] cfg_mode,
  input  logic [11:0] cfg_restart,
  input  logic [3:0]  cfg_ds2_hunt,

  // Items from the DS3 engine
  input  logic        item_valid,
  input  logic [6:0]  item_key,
  input  logic [7:0]  item_data,
  input  logic [11:0] line_frame_start,

  // Alarm stage
  output logic [83:0] ds2_oof,
  output logic [83:0] ds2_ais,
  output logic        ev2_valid,
  output logic [3:0]  ev2_line,
  output logic [3:0]  ev2_f_errors,

  // Group events to the buffer stage
  output logic        grp_commit,
  output logic        grp_tag,
  output logic        grp_flush,
  output logic        grp_start,
  output logic [6:0]  grp_key,
  output logic [3:0]  grp_tag_lanes,
  output logic [2:0]  grp_tag_bit,
  output logic [2:0]  grp_tag_index,
  output logic [11:0] grp_line_flush,

  // Group reads by the buffer stage
  input  logic        grp_rd_req,
  input  logic [8:0]  grp_rd_addr,
  output logic        grp_rd_grant,
  output logic [31:0] grp_rd_data
);

  localparam int KEYS = 84;

  // Context word layouts, by bit range
  //   M12 in frame     sf 31:30, block 29:27, gap 26:21, C votes 20:19, good F-bits 18:17, slot 15:11, partial 10:4
  //   M12 hunt         state 31:29, word 28:26, offset 25:21, window 20:18, frames 17:14, order 13,
  //                    deferred bits 12:6, survivors 5:4
  //   M12 sync         state 31:29, sf 28:27, block 26:24, gap 23:18, M history 17:16, M count 15:13
  //   E2 in frame      set 31:30, bit 29:22, first control bits 21:18, errored frames 17:16, slot 15:11,
  //                    partial 10:4, second control bits 3:0
  //   E2 out of frame  state 31:29, set 28:27, bit 26:19, alignment error 18, history 17:9
  // The key's ds2_oof flop tells the in-frame layouts from the others.

  // Out-of-frame states
  localparam logic [2:0] DS2_INIT     = 3'd0;
  localparam logic [2:0] DS2_CHECK    = 3'd1;
  localparam logic [2:0] DS2_LOCK     = 3'd2;
  localparam logic [2:0] DS2_MSEARCH  = 3'd3;
  localparam logic [2:0] DS2_VERIFY_A = 3'd4;
  localparam logic [2:0] DS2_VERIFY_B = 3'd5;
  localparam logic [2:0] E2_SEARCH    = 3'd0;
  localparam logic [2:0] E2_CHECK_1   = 3'd1;
  localparam logic [2:0] E2_CHECK_2   = 3'd2;

  // Alignment signal 1111010000, with its first bit in bit 0
  localparam logic [9:0]  FAS = 10'b0000101111;
  localparam logic [15:0] FAS_TABLE = {6'd0, FAS};

  // First context of a hunt. It starts in the last window of a frame, so the first pass takes one window.
  localparam logic [31:0] DS2_START = {DS2_INIT, 3'd0, 5'd0, 3'd7, 4'd0, 1'b0, 7'd0, 2'd0, 4'd0};
  localparam logic [31:0] E2_START  = {E2_SEARCH, 29'd0};

  // Last byte of a DS2 frame period
  localparam logic [7:0] M12_PERIOD_LAST = 8'd146;
  localparam logic [7:0] E2_PERIOD_LAST  = 8'd105;

  function automatic logic [3:0] line_of(input logic [6:0] key);
    logic [3:0] line;
    line = 4'd0;
    for (int n = 1; n < 12; n++) begin
      if (key >= 7'(7 * n)) begin
        line = 4'(n);
      end
    end
    return line;
  endfunction

  function automatic logic [8:0] word_base(input logic [2:0] word);
    logic [8:0] base;
    case (word)
      3'd1:    base = 9'd84;
      3'd2:    base = 9'd168;
      3'd3:    base = 9'd252;
      3'd4:    base = 9'd336;
      3'd5:    base = 9'd420;
      default: base = 9'd0;
    endcase
    return base;
  endfunction

  function automatic logic [2:0] next_word(input logic [2:0] word);
    return (word == 3'd5) ? 3'd0 : word + 3'd1;
  endfunction

  function automatic logic [1:0] add_zeros(input logic [1:0] count, input logic [1:0] more);
    logic [2:0] sum;
    sum = {1'b0, count} + {1'b0, more};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // Clock gate
  logic gclk;
  logic gate_enable;

  m13_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Per-key state in flops
  logic [83:0] key_valid;
  logic [83:0] key_hunt_read;
  logic [2:0]  key_word [KEYS];
  // Packed, because an unpacked array written under one gated clock per entry reads as a memory
  // whose write clocks differ, which a netlist reader cannot map to flops
  logic [KEYS-1:0][7:0] key_period_bytes;
  logic [KEYS-1:0][1:0] key_period_zeros;

  // Keep restarts for five cycles to kill items in the pipeline
  logic [11:0] line_restart;
  logic [11:0] restart_d1;
  logic [11:0] restart_d2;
  logic [11:0] restart_d3;
  logic [11:0] restart_d4;

  assign line_restart = line_frame_start | cfg_restart;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      restart_d1 <= '0;
      restart_d2 <= '0;
      restart_d3 <= '0;
      restart_d4 <= '0;
    end else begin
      restart_d1 <= line_restart;
      restart_d2 <= restart_d1;
      restart_d3 <= restart_d2;
      restart_d4 <= restart_d3;
    end
  end

  // Pipeline registers
  logic        p1_valid;
  logic [6:0]  p1_key;
  logic [7:0]  p1_data;
  logic        p1_kvalid;
  logic        p1_oof;
  logic        p1_ais;
  logic        p1_hunt_read;
  logic [2:0]  p1_word;
  logic [7:0]  p1_period_bytes;
  logic [1:0]  p1_period_zeros;

  logic        p2_valid;
  logic [6:0]  p2_key;
  logic [3:0]  p2_line;
  logic        p2_e2;
  logic [7:0]  p2_data;
  logic        p2_kvalid;
  logic        p2_oof;
  logic        p2_ais;
  logic [2:0]  p2_word;
  logic [8:0]  p2_addr;
  logic [7:0]  p2_period_bytes;
  logic [1:0]  p2_period_zeros;

  logic        p3_valid;
  logic [6:0]  p3_key;
  logic [3:0]  p3_line;
  logic        p3_e2;
  logic [7:0]  p3_bits;
  logic [1:0]  p3_zeros;
  logic        p3_kvalid;
  logic        p3_oof;
  logic        p3_ais;
  logic [2:0]  p3_word;
  logic [8:0]  p3_addr;
  logic [7:0]  p3_period_bytes;
  logic [1:0]  p3_period_zeros;

  logic        p4_valid;
  logic [6:0]  p4_key;
  logic [3:0]  p4_line;
  logic        p4_e2;
  logic [7:0]  p4_bits;
  logic [1:0]  p4_zeros;
  logic        p4_kvalid;
  logic        p4_oof;
  logic        p4_ais;
  logic [2:0]  p4_word;
  logic [8:0]  p4_addr;
  logic [7:0]  p4_period_bytes;
  logic [1:0]  p4_period_zeros;

  // Results of the S4 update
  logic        s4_live;
  logic [31:0] s4_ctx;
  logic        s4_oof;
  logic        s4_ais;
  logic        s4_hunt_read;
  logic [2:0]  s4_word;
  logic [7:0]  s4_period_bytes;
  logic [1:0]  s4_period_zeros;
  logic [2:0]  s4_base_word;
  logic        s4_hunt_we;
  logic [3:0]  s4_hunt_mask;
  logic [31:0] s4_hunt_data;
  logic [3:0]  s4_f_errors;
  logic        s4_commit;
  logic        s4_tag;
  logic        s4_flush;
  logic        s4_start;
  logic [3:0]  s4_tag_lanes;
  logic [2:0]  s4_tag_bit;
  logic [2:0]  s4_tag_index;

  // RAM ports
  logic        ctx_rd_en;
  logic [7:0]  ctx_rd_addr;
  logic [31:0] ctx_rd_data;
  logic        ctx_wr_en;
  logic [7:0]  ctx_wr_addr;
  logic [31:0] ctx_wr_data;
  logic        hunt_rd_en;
  logic [8:0]  hunt_rd_addr;
  logic [31:0] hunt_rd_data;
  logic        hunt_wr_en;
  logic [8:0]  hunt_wr_addr;
  logic [3:0]  hunt_wr_mask;
  logic [31:0] hunt_wr_data;
  logic        hunt_rd_late;

  // Look up the key's flops
  // The same key can leave S4 in this cycle, so its new values are taken from there.
  logic       s0_bypass;
  logic       s0_kvalid;
  logic       s0_oof;
  logic       s0_ais;
  logic       s0_hunt_read;
  logic [2:0] s0_word;
  logic [7:0] s0_period_bytes;
  logic [1:0] s0_period_zeros;

  always_comb begin
    s0_kvalid       = 1'b0;
    s0_oof          = 1'b1;
    s0_ais          = 1'b0;
    s0_hunt_read    = 1'b0;
    s0_word         = 3'd0;
    s0_period_bytes = 8'd0;
    s0_period_zeros = 2'd0;
    for (int k = 0; k < KEYS; k++) begin
      if (item_key == 7'(k)) begin
        s0_kvalid       = key_valid[k];
        s0_oof          = ds2_oof[k];
        s0_ais          = ds2_ais[k];
        s0_hunt_read    = key_hunt_read[k];
        s0_word         = key_word[k];
        s0_period_bytes = key_period_bytes[k];
        s0_period_zeros = key_period_zeros[k];
      end
    end
    s0_bypass = s4_live && (p4_key == item_key);
    if (s0_bypass) begin
      s0_kvalid       = 1'b1;
      s0_oof          = s4_oof;
      s0_ais          = s4_ais;
      s0_hunt_read    = s4_hunt_read;
      s0_word         = s4_base_word;
      s0_period_bytes = s4_period_bytes;
      s0_period_zeros = s4_period_zeros;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= item_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    p1_key          <= item_key;
    p1_data         <= item_data;
    p1_kvalid       <= s0_kvalid;
    p1_oof          <= s0_oof;
    p1_ais          <= s0_ais;
    p1_hunt_read    <= s0_hunt_read;
    p1_word         <= s0_word;
    p1_period_bytes <= s0_period_bytes;
    p1_period_zeros <= s0_period_zeros;
  end

  // Issue the RAM reads
  // A hunting item has the hunt RAM's read port, and the buffer stage gets it otherwise.
  logic [3:0]  s1_line;
  logic [1:0]  s1_mode;
  logic [31:0] mode_table;

  assign mode_table = {8'hff, cfg_mode};
  logic       s1_hunt_read;
  logic [8:0] s1_addr;

  assign s1_line      = line_of(p1_key);
  assign s1_mode      = mode_table[2 * s1_line +: 2];
  assign s1_hunt_read = p1_valid && p1_hunt_read;
  assign s1_addr      = word_base(p1_word) + {2'b00, p1_key};
  assign grp_rd_grant = grp_rd_req && !s1_hunt_read;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_rd_en    <= 1'b0;
      hunt_rd_en   <= 1'b0;
      hunt_rd_late <= 1'b0;
    end else begin
      ctx_rd_en    <= p1_valid;
      hunt_rd_en   <= s1_hunt_read || grp_rd_req;
      hunt_rd_late <= hunt_rd_en;
    end
  end

  always_ff @(posedge gclk) begin
    ctx_rd_addr     <= {1'b0, p1_key};
    hunt_rd_addr    <= s1_hunt_read ? s1_addr : grp_rd_addr;
    p2_key          <= p1_key;
    p2_line         <= s1_line;
    p2_e2           <= (s1_mode == 2'd2);
    p2_data         <= p1_data;
    p2_kvalid       <= p1_kvalid;
    p2_oof          <= p1_oof;
    p2_ais          <= p1_ais;
    p2_word         <= p1_word;
    p2_addr         <= s1_addr;
    p2_period_bytes <= p1_period_bytes;
    p2_period_zeros <= p1_period_zeros;
  end

  // Reverse the bit order and count zeros
  logic [7:0] s2_bits;
  logic [3:0] s2_zero_sum;

  always_comb begin
    s2_zero_sum = 4'd0;
    for (int i = 0; i < 8; i++) begin
      s2_bits[i] = p2_data[7 - i];
      s2_zero_sum = s2_zero_sum + {3'd0, !p2_data[i]};
    end
  end

  always_ff @(posedge gclk) begin
    p3_key          <= p2_key;
    p3_line         <= p2_line;
    p3_e2           <= p2_e2;
    p3_bits         <= s2_bits;
    p3_zeros        <= (s2_zero_sum > 4'd3) ? 2'd3 : s2_zero_sum[1:0];
    p3_kvalid       <= p2_kvalid;
    p3_oof          <= p2_oof;
    p3_ais          <= p2_ais;
    p3_word         <= p2_word;
    p3_addr         <= p2_addr;
    p3_period_bytes <= p2_period_bytes;
    p3_period_zeros <= p2_period_zeros;
    p4_key          <= p3_key;
    p4_line         <= p3_line;
    p4_e2           <= p3_e2;
    p4_bits         <= p3_bits;
    p4_zeros        <= p3_zeros;
    p4_kvalid       <= p3_kvalid;
    p4_oof          <= p3_oof;
    p4_ais          <= p3_ais;
    p4_word         <= p3_word;
    p4_addr         <= p3_addr;
    p4_period_bytes <= p3_period_bytes;
    p4_period_zeros <= p3_period_zeros;
  end

  // Update the context in S4
  // The context read is presented two cycles before S4 and the write one cycle after it, three
  // cycles in all. The DS3 engine never sends one key twice within three cycles, so the next item
  // of a key reads the written word and no forwarding is needed. The hunt RAM words of a hunting
  // key are read and written in the same cycles.
  logic       s4_kill;
  logic       s4_in_frame;
  logic [7:0] b;
  logic [31:0] octx;
  logic [3:0] hunt_frames;

  always_comb begin
    logic [11:0] recent;
    recent  = line_restart | restart_d1 | restart_d2 | restart_d3 | restart_d4;
    s4_kill = 1'b0;
    for (int line = 0; line < 12; line++) begin
      if (p4_line == 4'(line)) begin
        s4_kill = recent[line];
      end
    end
  end
  assign s4_live = p4_valid && !s4_kill;
  assign s4_in_frame = p4_kvalid && !p4_oof;
  assign b = p4_bits;
  assign octx = p4_kvalid ? ctx_rd_data : (p4_e2 ? E2_START : DS2_START);
  assign hunt_frames = (cfg_ds2_hunt == 4'd0) ? 4'd1 : cfg_ds2_hunt;

  // Decode the M12 position
  logic [1:0] m12_sf;
  logic [2:0] m12_blk;
  logic [5:0] m12_gap;
  logic       m12_ovh;
  logic [2:0] m12_g;
  logic       m12_bit;
  logic       m12_fbit;
  logic       m12_ferr;
  logic       m12_mbit;
  logic       m12_cbit;
  logic       m12_wrap;
  logic [1:0] m12_next_sf;
  logic [2:0] m12_next_blk;
  logic [5:0] m12_next_gap;

  always_comb begin
    m12_sf  = s4_in_frame ? ctx_rd_data[31:30] : octx[28:27];
    m12_blk = s4_in_frame ? ctx_rd_data[29:27] : octx[26:24];
    m12_gap = s4_in_frame ? ctx_rd_data[26:21] : octx[23:18];
    m12_ovh = (m12_gap < 6'd8);
    m12_g   = m12_gap[2:0];
    m12_bit = b[m12_g];
    m12_fbit = m12_ovh && (m12_blk == 3'd2 || m12_blk == 3'd5);
    m12_ferr = m12_fbit && (m12_bit != (m12_blk == 3'd5));
    m12_mbit = m12_ovh && (m12_blk == 3'd0);
    m12_cbit = m12_ovh && (m12_blk == 3'd1 || m12_blk == 3'd3 || m12_blk == 3'd4);
    m12_wrap = m12_mbit && (m12_sf == 2'd0);
    m12_next_sf  = (m12_ovh && m12_blk == 3'd5) ? m12_sf + 2'd1 : m12_sf;
    m12_next_blk = m12_ovh ? ((m12_blk == 3'd5) ? 3'd0 : m12_blk + 3'd1) : m12_blk;
    m12_next_gap = m12_ovh ? m12_gap + 6'd41 : m12_gap - 6'd8;
  end

  // Check the M12 F-bit phases
  // A byte reads and writes the word of 32 phases that its first bit falls in. Its bits past that
  // word, or past phase 146, are kept raw in the context and checked by the next byte, which reads
  // the next word. Every phase is then checked once in each window of 147 bits.
  logic [2:0]  hunt_state;
  logic [2:0]  hunt_w;
  logic [4:0]  hunt_o;
  logic [2:0]  hunt_win;
  logic [3:0]  hunt_f;
  logic        hunt_order;
  logic [6:0]  hunt_defer;
  logic [1:0]  hunt_surv;
  logic [4:0]  hunt_last;
  logic        hunt_end;
  logic [3:0]  hunt_in_word;
  logic [2:0]  hunt_dc;
  logic        hunt_wrap;
  logic        hunt_frame_end;
  logic [2:0]  hunt_next_w;
  logic [4:0]  hunt_next_o;
  logic        hunt_e;
  logic [14:0] hunt_check;
  logic [14:0] hunt_value;
  logic [14:0] hunt_fail;
  logic [31:0] hunt_alive;
  logic [14:0] hunt_alive_rel;
  logic [14:0] hunt_pass;
  logic [14:0] hunt_held;
  logic [31:0] hunt_fail_word;
  logic        hunt_any;
  logic        hunt_two;
  logic [5:0]  hunt_lock_gap;
  logic [1:0]  hunt_count;
  logic [1:0]  hunt_total;

  always_comb begin
    logic [38:0] alive_ext;
    logic [38:0] fail_ext;
    logic        seen;

    hunt_state = octx[31:29];
    hunt_w     = octx[28:26];
    hunt_o     = octx[25:21];
    hunt_win   = octx[20:18];
    hunt_f     = octx[17:14];
    hunt_order = octx[13];
    hunt_defer = octx[12:6];
    hunt_surv  = octx[5:4];

    hunt_last    = (hunt_w == 3'd4) ? 5'd18 : 5'd31;
    hunt_end     = ({1'b0, hunt_o} + 6'd7) >= {1'b0, hunt_last};
    hunt_in_word = hunt_end ? 4'(hunt_last - hunt_o + 5'd1) : 4'd8;
    hunt_dc      = (hunt_o < 5'd8) ? hunt_o[2:0] : 3'd0;
    hunt_wrap    = (hunt_w == 3'd4) && (hunt_o >= 5'd11);
    hunt_frame_end = hunt_wrap && (hunt_win == 3'd7);
    hunt_next_w  = hunt_end ? ((hunt_w == 3'd4) ? 3'd0 : hunt_w + 3'd1) : hunt_w;
    hunt_next_o  = hunt_end ? (hunt_o + 5'd8 - hunt_last - 5'd1) : hunt_o + 5'd8;
    hunt_e       = hunt_win[0] ^ hunt_order;

    // Place the checked bits, with the byte's first bit at index 7
    for (int r = 0; r < 7; r++) begin
      hunt_value[r] = hunt_defer[r];
      hunt_check[r] = (r >= 7 - int'(hunt_dc));
    end
    for (int r = 7; r < 15; r++) begin
      hunt_value[r] = b[r - 7];
      hunt_check[r] = ((r - 7) < int'(hunt_in_word));
    end
    hunt_fail = hunt_check & (hunt_value ^ {15{hunt_e}});

    // Align the alive bits with them, and the failures with the word
    hunt_alive     = hunt_rd_data ^ {32{hunt_order}};
    alive_ext      = {hunt_alive, 7'd0} >> hunt_o;
    hunt_alive_rel = alive_ext[14:0];
    fail_ext       = {24'd0, hunt_fail} << hunt_o;
    hunt_fail_word = fail_ext[38:7];
    hunt_pass      = hunt_alive_rel & hunt_check & ~hunt_fail;
    hunt_held      = hunt_alive_rel & hunt_check;

    // Count survivors and encode where the next overhead bit falls
    hunt_any = 1'b0;
    hunt_two = 1'b0;
    hunt_lock_gap = 6'd0;
    seen = 1'b0;
    for (int r = 0; r < 15; r++) begin
      hunt_two = hunt_two || (hunt_pass[r] && seen);
      seen = seen || hunt_pass[r];
      if (hunt_held[r]) begin
        hunt_lock_gap = hunt_lock_gap | 6'(34 + r);
      end
    end
    hunt_any = seen;
    hunt_count = hunt_two ? 2'd2 : {1'b0, hunt_any};
    hunt_total = (hunt_surv == 2'd2 || hunt_count == 2'd2) ? 2'd2 : hunt_surv + hunt_count;
  end

  // Decode the E2 position
  logic [1:0] e2_set;
  logic [7:0] e2_p;
  logic       e2_to_next;
  logic       e2_cross;
  logic [2:0] e2_x;
  logic [1:0] e2_next_set;
  logic [7:0] e2_next_p;
  logic       e2_case_a;
  logic [3:0] e2_run_a;
  logic [3:0] e2_run_e;
  logic [7:0] e2_fas_mask;
  logic [7:0] e2_fas_exp;
  logic [3:0] e2_errors;
  logic       e2_fas_start;
  logic       e2_fas_end;
  logic [3:0] e2_c1_here;
  logic [3:0] e2_c2_here;
  logic [3:0] e2_c3_here;
  logic [3:0] e2_ctrl_val;
  logic [3:0] e2_opp_here;
  logic       e2_flag;

  always_comb begin
    logic       in_next;
    logic [1:0] set_i;
    logic [3:0] idx_i;
    logic [3:0] head_len;
    logic [4:0] sum;

    sum    = 5'd0;
    e2_set = s4_in_frame ? ctx_rd_data[31:30] : octx[28:27];
    e2_p   = s4_in_frame ? ctx_rd_data[29:22] : octx[26:19];
    e2_flag = octx[18];
    e2_to_next  = (e2_p >= 8'd204);
    e2_cross    = (e2_p >= 8'd205);
    e2_x        = 3'(8'd212 - e2_p);
    e2_next_set = e2_set + 2'd1;
    e2_next_p   = e2_to_next ? e2_p - 8'd204 : e2_p + 8'd8;

    // Find the overhead run, at the byte's start or where the next set begins
    e2_case_a = (e2_set == 2'd0) ? (e2_p < 8'd12) : (e2_p < 8'd4);
    head_len  = (e2_next_set == 2'd0) ? 4'd12 : 4'd4;
    if (e2_case_a) begin
      e2_run_a = 4'd0;
      e2_run_e = ((e2_set == 2'd0) ? 4'd12 : 4'd4) - e2_p[3:0];
      if (e2_run_e > 4'd8) begin
        e2_run_e = 4'd8;
      end
    end else if (e2_cross) begin
      e2_run_a = {1'b0, e2_x};
      e2_run_e = ({2'b00, e2_x} + {1'b0, head_len} > 5'd8) ? 4'd8 : {1'b0, e2_x} + head_len;
    end else begin
      e2_run_a = 4'd0;
      e2_run_e = 4'd0;
    end

    // Classify each bit by its set and index
    e2_fas_mask  = '0;
    e2_fas_exp   = '0;
    e2_fas_start = 1'b0;
    e2_fas_end   = 1'b0;
    e2_c1_here   = '0;
    e2_c2_here   = '0;
    e2_c3_here   = '0;
    e2_ctrl_val  = '0;
    e2_opp_here  = '0;
    for (int i = 0; i < 8; i++) begin
      in_next = e2_cross && (3'(i) >= e2_x);
      set_i   = in_next ? e2_next_set : e2_set;
      if (in_next) begin
        idx_i = 4'(3'(i) - e2_x);
      end else if (e2_p < 8'd12) begin
        sum   = {1'b0, e2_p[3:0]} + 5'(i);
        idx_i = (sum > 5'd15) ? 4'd15 : sum[3:0];
      end else begin
        idx_i = 4'd15;
      end
      if (set_i == 2'd0 && idx_i < 4'd10) begin
        e2_fas_mask[i] = 1'b1;
        e2_fas_exp[i]  = FAS_TABLE[idx_i];
        e2_fas_start   = e2_fas_start || (idx_i == 4'd0);
        e2_fas_end     = e2_fas_end || (idx_i == 4'd9);
      end
      if (set_i != 2'd0 && idx_i < 4'd4) begin
        e2_ctrl_val[idx_i[1:0]] = b[i];
        e2_c1_here[idx_i[1:0]] = (set_i == 2'd1);
        e2_c2_here[idx_i[1:0]] = (set_i == 2'd2);
        e2_c3_here[idx_i[1:0]] = (set_i == 2'd3);
      end
      if (set_i == 2'd3 && idx_i >= 4'd4 && idx_i < 4'd8) begin
        e2_opp_here[idx_i[1:0]] = 1'b1;
      end
    end

    e2_errors = 4'd0;
    for (int i = 0; i < 8; i++) begin
      e2_errors = e2_errors + {3'd0, e2_fas_mask[i] && (b[i] != e2_fas_exp[i])};
    end
  end

  // Drop the overhead run and append the payload to the partial group byte
  logic [3:0]  pay_a;
  logic [3:0]  pay_e;
  logic [4:0]  pay_slot;
  logic [6:0]  pay_part;
  logic [7:0]  pay_byte;
  logic        pay_full;
  logic [6:0]  pay_next_part;
  logic [4:0]  pay_next_slot;
  logic [3:0]  pay_count;

  always_comb begin
    logic [7:0]  low_mask;
    logic [7:0]  info;
    logic [3:0]  run_len;
    logic [14:0] joined;
    logic [6:0]  part_mask;
    logic [4:0]  total;

    run_len  = pay_e - pay_a;
    low_mask = 8'((9'd1 << pay_a) - 9'd1);
    info     = (b & low_mask) | ((b >> run_len) & ~low_mask);
    pay_count = 4'd8 - run_len;
    part_mask = 7'((8'd1 << pay_slot[2:0]) - 8'd1);
    joined   = {8'd0, pay_part & part_mask} | ({7'd0, info} << pay_slot[2:0]);
    total    = {2'b00, pay_slot[2:0]} + {1'b0, pay_count};
    pay_full = (total >= 5'd8);
    pay_byte = joined[7:0];
    pay_next_part = pay_full ? joined[14:8] : joined[6:0];
    pay_next_slot = pay_slot + {1'b0, pay_count};
  end

  // Count the DS2's bytes and zeros in frame periods
  // The count runs in frame as well, so that periods keep the phase of the DS2's restart when it
  // loses frame, whatever its hunt does.
  logic       period_end;
  logic [1:0] period_zeros;

  assign period_zeros    = add_zeros(p4_period_zeros, p4_zeros);
  assign period_end      = (p4_period_bytes == (p4_e2 ? E2_PERIOD_LAST : M12_PERIOD_LAST));
  assign s4_period_bytes = period_end ? 8'd0 : p4_period_bytes + 8'd1;
  assign s4_period_zeros = period_end ? 2'd0 : period_zeros;

  // Next context
  logic        s4_pay;
  logic [31:0] s4_base;
  logic        s4_base_hunt_we;
  logic [31:0] s4_base_hunt_data;

  always_comb begin
    logic       enter_frame;
    logic       lost;
    logic [3:0] dec;
    logic [3:0] c1;
    logic [3:0] c2;
    logic [3:0] maj;
    logic [1:0] fcnt;
    logic       fas_bad;
    logic [5:0] opp_slot;

    s4_ctx       = octx;
    s4_oof       = p4_oof;
    s4_ais       = p4_ais;
    s4_hunt_read = 1'b0;
    s4_word      = p4_word;
    s4_hunt_we   = 1'b0;
    s4_hunt_data = '0;
    s4_f_errors  = 4'd0;
    s4_tag       = 1'b0;
    s4_flush     = 1'b0;
    s4_start     = 1'b0;
    s4_tag_lanes = 4'd0;
    s4_tag_bit   = 3'd0;
    s4_tag_index = p4_word;
    pay_a        = 4'd0;
    pay_e        = 4'd0;
    pay_slot     = ctx_rd_data[15:11];
    pay_part     = ctx_rd_data[10:4];
    s4_pay       = 1'b0;
    enter_frame  = 1'b0;

    if (!p4_e2 && s4_in_frame) begin
      // M12 in frame
      lost = m12_ferr && (ctx_rd_data[18:17] != 2'd3);
      s4_f_errors = {3'd0, m12_ferr};
      if (lost) begin
        s4_ctx   = DS2_START;
        s4_oof   = 1'b1;
        s4_word  = 3'd0;
        s4_flush = 1'b1;
      end else begin
        s4_ctx[31:30] = m12_next_sf;
        s4_ctx[29:27] = m12_next_blk;
        s4_ctx[26:21] = m12_next_gap;
        if (m12_mbit) begin
          s4_ctx[20:19] = 2'd0;
        end else if (m12_cbit && m12_bit && ctx_rd_data[20:19] != 2'd3) begin
          s4_ctx[20:19] = ctx_rd_data[20:19] + 2'd1;
        end
        if (m12_fbit) begin
          s4_ctx[18:17] = m12_ferr ? 2'd0 : ((ctx_rd_data[18:17] == 2'd3) ? 2'd3 : ctx_rd_data[18:17] + 2'd1);
        end
        if (m12_ovh) begin
          pay_a = {1'b0, m12_g};
          pay_e = {1'b0, m12_g} + 4'd1;
        end
        s4_pay = 1'b1;

        // Tag the stuff bit of this subframe's DS1, which lies in the current group
        if (m12_ovh && m12_blk == 3'd5 && ctx_rd_data[20]) begin
          s4_tag       = 1'b1;
          s4_tag_lanes = 4'b0001 << m12_sf;
          s4_tag_bit   = 3'd4;
        end
      end

    end else if (!p4_e2 && hunt_state <= DS2_LOCK) begin
      // M12 hunt
      s4_ctx[28:26] = hunt_next_w;
      s4_ctx[25:21] = hunt_next_o;
      s4_ctx[20:18] = hunt_wrap ? hunt_win + 3'd1 : hunt_win;
      s4_ctx[12:6]  = b[7:1];
      s4_word       = hunt_next_w;
      s4_hunt_we    = 1'b1;
      s4_hunt_data  = (hunt_alive & ~hunt_fail_word) ^ {32{hunt_order}};
      case (hunt_state)
        DS2_INIT: begin
          s4_hunt_data = {32{~hunt_order}};
          if (hunt_frame_end) begin
            s4_ctx[31:29] = DS2_CHECK;
            s4_ctx[17:14] = hunt_frames;
            s4_ctx[5:4]   = 2'd0;
          end
        end
        DS2_CHECK: begin
          // Survivors are counted over each window. A window with none ends the pass at once,
          // because only a pass in the wrong phase order can lose the true phase.
          s4_ctx[5:4] = hunt_total;
          if (hunt_wrap) begin
            s4_ctx[5:4] = 2'd0;
            if (hunt_total == 2'd0) begin
              // Every bit now reads dead, which is alive in the other order
              s4_ctx[13]    = ~hunt_order;
              s4_ctx[17:14] = hunt_frames;
            end else if (hunt_frame_end && hunt_f != 4'd1) begin
              s4_ctx[17:14] = hunt_f - 4'd1;
            end else if (hunt_frame_end && hunt_total == 2'd1) begin
              s4_ctx[31:29] = DS2_LOCK;
            end else if (hunt_frame_end) begin
              s4_ctx[17:14] = 4'd1;
            end
          end
        end
        default: begin
          // Start the M-bit search at the byte that holds the sole survivor, whatever its bit.
          // Restarting here would resume an even number of windows on, in the same wrong order.
          if (hunt_held != 15'd0) begin
            s4_ctx        = '0;
            s4_ctx[31:29] = DS2_MSEARCH;
            s4_ctx[26:24] = hunt_e ? 3'd0 : 3'd3;
            s4_ctx[23:18] = hunt_lock_gap;
            s4_word       = 3'd0;
          end else if (hunt_wrap) begin
            s4_ctx = DS2_START;
            s4_word = 3'd0;
          end
        end
      endcase
      s4_hunt_read = (s4_ctx[31:29] == DS2_CHECK || s4_ctx[31:29] == DS2_LOCK);

    end else if (!p4_e2) begin
      // M12 M-bit search and verify frames
      s4_ctx[28:27] = m12_next_sf;
      s4_ctx[26:24] = m12_next_blk;
      s4_ctx[23:18] = m12_next_gap;
      lost = m12_ferr;
      if (hunt_state == DS2_MSEARCH) begin
        // Three M-bits must have been seen, the last of them 0, 1, 1
        if (m12_mbit && octx[15:13] >= 3'd2 && octx[17:16] == 2'b01 && m12_bit) begin
          s4_ctx[31:29] = DS2_VERIFY_A;
          s4_ctx[28:27] = 2'd2;
        end else if (m12_mbit) begin
          s4_ctx[17:16] = {octx[16], m12_bit};
          s4_ctx[15:13] = octx[15:13] + 3'd1;
          lost = lost || (octx[15:13] == 3'd7);
        end
      end else begin
        lost = lost || (m12_mbit && m12_sf != 2'd3 && (m12_bit != (m12_sf != 2'd0)));
        if (!lost && m12_wrap) begin
          if (hunt_state == DS2_VERIFY_A) begin
            s4_ctx[31:29] = DS2_VERIFY_B;
          end else begin
            enter_frame = 1'b1;
          end
        end
      end
      if (lost) begin
        s4_ctx = DS2_START;
        s4_word = 3'd0;
      end else if (enter_frame) begin
        // First payload bits follow the M-bit that opens the frame
        s4_ctx        = '0;
        s4_ctx[31:30] = m12_next_sf;
        s4_ctx[29:27] = m12_next_blk;
        s4_ctx[26:21] = m12_next_gap;
        s4_ctx[18:17] = 2'd3;
        pay_a     = 4'd0;
        pay_e     = {1'b0, m12_g} + 4'd1;
        pay_slot  = 5'd0;
        pay_part  = 7'd0;
        s4_pay = 1'b1;
        s4_oof    = 1'b0;
        s4_ais    = 1'b0;
        s4_word   = 3'd0;
        s4_start  = 1'b1;
      end

    end else if (s4_in_frame) begin
      // E2 in frame
      c1   = ctx_rd_data[21:18];
      c2   = ctx_rd_data[3:0];
      fcnt = ctx_rd_data[17:16];
      maj  = (c1 & c2) | (c1 & e2_ctrl_val) | (c2 & e2_ctrl_val);
      dec  = (e2_c3_here & maj) | (~e2_c3_here & c1);
      fas_bad = (e2_flag && !e2_fas_start) || (e2_errors != 4'd0);
      lost = e2_fas_end && fas_bad && (fcnt == 2'd3);
      s4_f_errors = e2_errors;
      if (lost) begin
        s4_ctx   = E2_START;
        s4_oof   = 1'b1;
        s4_word  = 3'd0;
        s4_flush = 1'b1;
      end else begin
        s4_ctx[31:30] = e2_to_next ? e2_next_set : e2_set;
        s4_ctx[29:22] = e2_next_p;
        s4_ctx[21:18] = (e2_c1_here & e2_ctrl_val) | (~e2_c1_here & dec);
        s4_ctx[3:0]   = (e2_c2_here & e2_ctrl_val) | (~e2_c2_here & c2);
        if (e2_fas_end) begin
          s4_ctx[17:16] = fas_bad ? fcnt + 2'd1 : 2'd0;
        end else if (e2_fas_mask != 8'd0) begin
          s4_ctx[18] = fas_bad;
        end
        pay_a = e2_run_a;
        pay_e = e2_run_e;
        s4_pay = 1'b1;

        // Tag the justified lanes, whose opportunity slots share one column of 4 slots
        if ((e2_opp_here & dec) != 4'd0) begin
          opp_slot     = {1'b0, ctx_rd_data[15:11]} + ((e2_set == 2'd2 && e2_cross) ? {3'd0, e2_x} : 6'd0);
          s4_tag       = 1'b1;
          s4_tag_lanes = e2_opp_here & dec;
          s4_tag_bit   = opp_slot[4:2];
          s4_tag_index = opp_slot[5] ? next_word(p4_word) : p4_word;
        end
      end

    end else if (hunt_state == E2_SEARCH) begin
      // E2 search, one candidate alignment at a time
      logic [16:0] window;
      logic        found;
      logic [4:0]  found_p;

      window = {b, octx[17:9]};
      found  = 1'b0;
      found_p = 5'd0;
      for (int i = 0; i < 8; i++) begin
        if (window[i +: 10] == FAS) begin
          found   = 1'b1;
          found_p = 5'(17 - i);
        end
      end
      s4_ctx[17:9] = window[16:8];
      if (found) begin
        s4_ctx[31:29] = E2_CHECK_1;
        s4_ctx[28:27] = 2'd0;
        s4_ctx[26:19] = {3'd0, found_p};
        s4_ctx[18]    = 1'b0;
      end

    end else begin
      // E2 check frames
      fas_bad = (e2_flag && !e2_fas_start) || (e2_errors != 4'd0);
      s4_ctx[28:27] = e2_to_next ? e2_next_set : e2_set;
      s4_ctx[26:19] = e2_next_p;
      if (e2_fas_mask != 8'd0) begin
        s4_ctx[18] = fas_bad;
      end
      if (e2_fas_end && fas_bad) begin
        s4_ctx = E2_START;
        s4_ctx[17:9] = {b, 1'b0};
      end else if (e2_fas_end && hunt_state == E2_CHECK_1) begin
        s4_ctx[31:29] = E2_CHECK_2;
      end else if (e2_fas_end) begin
        s4_ctx        = '0;
        s4_ctx[31:30] = e2_to_next ? e2_next_set : e2_set;
        s4_ctx[29:22] = e2_next_p;
        pay_a     = e2_run_a;
        pay_e     = e2_run_e;
        pay_slot  = 5'd0;
        pay_part  = 7'd0;
        s4_pay = 1'b1;
        s4_oof    = 1'b0;
        s4_ais    = 1'b0;
        s4_word   = 3'd0;
        s4_start  = 1'b1;
      end
    end

    // Judge AIS at a period end that leaves the DS2 out of frame
    if (period_end && s4_oof) begin
      s4_ais = (period_zeros != 2'd3);
    end
  end

  // Write the group byte and commit the group
  always_comb begin
    s4_base           = s4_ctx;
    s4_base_word      = s4_word;
    s4_base_hunt_we   = s4_hunt_we;
    s4_base_hunt_data = s4_hunt_data;
    s4_hunt_mask      = 4'hf;
    s4_commit         = 1'b0;
    if (s4_pay) begin
      s4_base[15:11] = pay_next_slot;
      s4_base[10:4]  = pay_next_part;
      if (pay_full) begin
        s4_base_hunt_we   = 1'b1;
        s4_hunt_mask      = 4'b0001 << pay_slot[4:3];
        // DS1 1 and DS1 3 are sent inverted in M12
        s4_base_hunt_data = {4{pay_byte ^ (p4_e2 ? 8'h00 : 8'haa)}};
        if (pay_slot[4:3] == 2'd3) begin
          s4_commit    = 1'b1;
          s4_base_word = next_word(p4_word);
        end
      end
    end
  end

  // Register the writes and events
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_wr_en  <= 1'b0;
      hunt_wr_en <= 1'b0;
      ev2_valid  <= 1'b0;
      grp_commit <= 1'b0;
      grp_tag    <= 1'b0;
      grp_flush  <= 1'b0;
      grp_start  <= 1'b0;
      grp_line_flush <= '0;
    end else begin
      ctx_wr_en  <= s4_live;
      hunt_wr_en <= s4_live && s4_base_hunt_we;
      ev2_valid  <= s4_live && (s4_f_errors != 4'd0);
      grp_commit <= s4_live && s4_commit;
      grp_tag    <= s4_live && s4_tag;
      grp_flush  <= s4_live && s4_flush;
      grp_start  <= s4_live && s4_start;
      grp_line_flush <= line_restart;
    end
  end

  always_ff @(posedge gclk) begin
    ctx_wr_addr   <= {1'b0, p4_key};
    ctx_wr_data   <= s4_base;
    hunt_wr_addr  <= p4_addr;
    hunt_wr_mask  <= s4_hunt_mask;
    hunt_wr_data  <= s4_base_hunt_data;
    ev2_line      <= p4_line;
    ev2_f_errors  <= s4_f_errors;
    grp_key       <= p4_key;
    grp_tag_lanes <= s4_tag_lanes;
    grp_tag_bit   <= s4_tag_bit;
    grp_tag_index <= s4_tag_index;
  end

  // Update the per-key flops
  // Stale words are kept out by a valid flag for each key rather than by a sweep. A context word is
  // used only while the flag is set, and a reset or a restart of the line clears the flags of its keys.
  // Each key has a gate, open only for a restart of its line or its own item in S4, so its flops
  // need no hold multiplexer. The gate also opens while rst_n is low, because a simulation that
  // starts in reset clears the flags only at a clock edge.
  logic [KEYS-1:0] key_clock;

  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic write;
    logic enable;

    assign write  = line_restart[k / 7] || (s4_live && p4_key == 7'(k));
    assign enable = !rst_n || write;

    m13_clock_gate u_gate (
      .clk         (gclk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (key_clock[k])
    );

    always_ff @(posedge key_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        key_valid[k]     <= 1'b0;
        key_hunt_read[k] <= 1'b0;
        key_word[k]      <= 3'd0;
        ds2_oof[k]       <= 1'b1;
        ds2_ais[k]       <= 1'b0;
      end else if (line_restart[k / 7]) begin
        key_valid[k]     <= 1'b0;
        key_hunt_read[k] <= 1'b0;
        key_word[k]      <= 3'd0;
        ds2_oof[k]       <= 1'b1;
        ds2_ais[k]       <= 1'b0;
      end else begin
        key_valid[k]     <= 1'b1;
        key_hunt_read[k] <= s4_hunt_read;
        key_word[k]      <= s4_base_word;
        ds2_oof[k]       <= s4_oof;
        ds2_ais[k]       <= s4_ais;
      end
    end

    // Update the period counts
    // These flops have no reset, and the loads that the gate lets through in a reset leave them
    // unknown as before. A line sends no item before the LINE_CFG write that enables it, and that
    // write restarts the line and clears them.
    always_ff @(posedge key_clock[k]) begin
      if (line_restart[k / 7]) begin
        key_period_bytes[k] <= 8'd0;
        key_period_zeros[k] <= 2'd0;
      end else begin
        key_period_bytes[k] <= s4_period_bytes;
        key_period_zeros[k] <= s4_period_zeros;
      end
    end
  end

  // RAMs
  m13_sram_32x256 u_ds2_ctx_ram (
    .clk     (gclk),
    .core_clk (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (ctx_wr_en),
    .wr_addr (ctx_wr_addr),
    .wr_mask (4'hf),
    .wr_data (ctx_wr_data),
    .rd_en   (ctx_rd_en),
    .rd_addr (ctx_rd_addr),
    .rd_data (ctx_rd_data)
  );

  m13_sram_32x512 u_ds2_hunt_ram (
    .clk     (gclk),
    .core_clk (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (hunt_wr_en),
    .wr_addr (hunt_wr_addr),
    .wr_mask (hunt_wr_mask),
    .wr_data (hunt_wr_data),
    .rd_en   (hunt_rd_en),
    .rd_addr (hunt_rd_addr),
    .rd_data (hunt_rd_data)
  );

  assign grp_rd_data = hunt_rd_data;

  // Enable the clock while anything is in flight, and during reset, so that a reset that is
  // already low when simulation starts still reaches the gated flops
  assign gate_enable = !rst_n || item_valid || p1_valid || p2_valid || p3_valid || p4_valid
                       || ctx_rd_en || ctx_wr_en || hunt_rd_en || hunt_rd_late || hunt_wr_en
                       || grp_rd_req || ev2_valid || grp_commit || grp_tag || grp_flush || grp_start
                       || (line_restart != '0) || (restart_d1 != '0) || (restart_d2 != '0)
                       || (restart_d3 != '0) || (restart_d4 != '0) || (grp_line_flush != '0);

  // Check the spacing of one key's items
  // The check is held off until the reset is known to be released, because the reset
  // synchronizer's output is unknown before its second clock edge.
  property key_spacing;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      item_valid |-> !(p1_valid && p1_key == item_key)
                     && !(p2_valid && p2_key == item_key)
                     && !(p3_valid && p3_key == item_key);
  endproperty

  assert property (key_spacing);

endmodule
