// DS3 and E3 framer engine
module m13_ds3_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lin_valid,
  input  logic [11:0] lin_sel,
  input  logic [3:0]  lin_line,
  input  logic [1:0]  lin_mode,
  input  logic [7:0]  lin_data,

  input  logic [11:0] cfg_restart,
  input  logic [3:0]  cfg_ds3_hunt,

  output logic        item_valid,
  output logic [6:0]  item_key,
  output logic [7:0]  item_data,

  output logic [11:0] line_frame_start,
  output logic [11:0] line_oof,

  output logic        ev3_valid,
  output logic [3:0]  ev3_line,
  output logic [3:0]  ev3_f_errors,
  output logic        ev3_p_error,
  output logic        ev3_cp_error,
  output logic        ev3_febe,
  output logic        ev3_rdi,
  output logic        ev3_rdi_value
);

  localparam int LINES = 12;

  // Bit 2 of the state is set while the line is out of frame
  localparam logic [2:0] ST_INFRAME = 3'b000;
  localparam logic [2:0] ST_FIRST   = 3'b100;
  localparam logic [2:0] ST_HUNT    = 3'b101;
  localparam logic [2:0] ST_VERIFY  = 3'b110;
  localparam logic [2:0] ST_CONFIRM = 3'b111;

  localparam logic [1:0] MODE_CBIT = 2'd1;
  localparam logic [1:0] MODE_E3   = 2'd2;

  localparam logic [9:0]  FAS      = 10'b1111010000;
  localparam logic [15:0] FAS_BITS = {FAS, 6'd0};

  // Line context
  //
  // For a DS3 line, sub (0 to 6), blk (0 to 7) and pos (bit in block, 0 to 84)
  // place the first bit of the line's next byte, phase is the DS2 of its next
  // information bit, and vote counts the C-bits of the subframe. For an E3
  // line, blk is the set, pos the byte in the set (0 to 47), phase the offset
  // of the byte's first bit in the set, vote a 2-bit count for each E2, and
  // bit 0 of sub the half of the frame being hunted. The check fields belong
  // to the check stage, which writes them one cycle later.
  typedef struct packed {
    logic [2:0]  state;
    logic [2:0]  sub;
    logic [2:0]  blk;
    logic [6:0]  pos;
    logic [2:0]  phase;
    logic [7:0]  vote;
    logic [7:0]  slot;
    logic [4:0]  pass;
    logic [8:0]  hist;
    logic        cand_valid;
    logic        cand_excl;
    logic [7:0]  cand_slot;
    logic [2:0]  cand_bit;
    logic [15:0] check;
  } context_t;

  localparam context_t CONTEXT_RESET = '{state: ST_FIRST, default: '0};

  context_t [LINES-1:0] ctx;

  logic eclk;
  logic engine_en;
  logic hunt_busy;
  logic accum_busy;

  logic [4:0] ds3_passes;

  m13_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_en),
    .test_enable (scan_en),
    .gclk        (eclk)
  );

  // Apply the DS3 hunt minimum
  assign ds3_passes = (cfg_ds3_hunt < 4'd2) ? 5'd2 : {1'b0, cfg_ds3_hunt};


  context_t cur;

  // Read the line's context
  always_comb begin
    cur = '0;
    for (int n = 0; n < LINES; n++) begin
      if (lin_sel[n]) begin
        cur |= ctx[n];
      end
    end
  end

  logic [7:0] c_bits;
  logic       c_e3;
  logic       c_slot_last;
  logic [4:0] c_sel_pass;
  logic       c_switch;

  logic       c_ovh;
  logic [2:0] c_ovh_bit;
  logic [2:0] c_ovh_blk;
  logic [2:0] c_ovh_sub;
  logic       c_ovh_value;
  logic [2:0] c_blk_inc;
  logic [2:0] c_sub_inc;
  logic       c_wrap;

  logic       c_set_first;
  logic       c_set_last;
  logic       c_frame_start;
  logic [3:0] c_ctrl;
  logic [4:0] c_e3_start;

  logic [2:0] nxt_state;
  logic [2:0] nxt_sub;
  logic [2:0] nxt_blk;
  logic [6:0] nxt_pos;
  logic [2:0] nxt_phase;
  logic [7:0] nxt_vote;
  logic [7:0] nxt_slot;
  logic [4:0] nxt_pass;
  logic [8:0] nxt_hist;
  logic       nxt_cand_clear;

  // Advance the context by one byte
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      c_bits[i] = lin_data[7 - i];
    end
    c_e3 = lin_mode == MODE_E3;

    // Find the DS3 overhead bit
    c_ovh       = cur.pos == 7'd0 || cur.pos >= 7'd78;
    c_ovh_bit   = (cur.pos == 7'd0) ? 3'd0 : 3'd5 - cur.pos[2:0];
    c_blk_inc   = cur.blk + 3'd1;
    c_sub_inc   = (cur.sub == 3'd6) ? 3'd0 : cur.sub + 3'd1;
    c_ovh_blk   = (cur.pos == 7'd0) ? cur.blk : c_blk_inc;
    c_ovh_sub   = (cur.pos >= 7'd78 && cur.blk == 3'd7) ? c_sub_inc : cur.sub;
    c_ovh_value = c_bits[c_ovh_bit];
    c_wrap      = cur.pos >= 7'd77;

    // Find the E3 control bits
    c_set_first   = cur.pos[5:0] == 6'd0;
    c_set_last    = cur.pos[5:0] == 6'd47;
    c_frame_start = (c_set_first && cur.blk[1:0] == 2'd0 && cur.phase == 3'd0)
                 || (c_set_last && cur.blk[1:0] == 2'd3 && cur.phase != 3'd0);
    for (int e = 0; e < 4; e++) begin
      c_ctrl[e] = ((c_set_first && cur.blk[1:0] != 2'd0 && 3'(e) >= cur.phase)
                || (c_set_last && cur.blk[1:0] != 2'd3 && 3'(e) < cur.phase))
               && c_bits[3'(e) - cur.phase];
    end

    // Advance the position
    if (c_e3) begin
      nxt_sub   = cur.sub;
      nxt_blk   = {1'b0, c_set_last ? cur.blk[1:0] + 2'd1 : cur.blk[1:0]};
      nxt_pos   = {1'b0, c_set_last ? 6'd0 : cur.pos[5:0] + 6'd1};
      nxt_phase = cur.phase;
      for (int e = 0; e < 4; e++) begin
        nxt_vote[2*e +: 2] = c_frame_start ? 2'd0 : cur.vote[2*e +: 2] + 2'(c_ctrl[e]);
      end
    end else begin
      nxt_sub   = (c_wrap && cur.blk == 3'd7) ? c_sub_inc : cur.sub;
      nxt_blk   = c_wrap ? c_blk_inc : cur.blk;
      nxt_pos   = c_wrap ? cur.pos - 7'd77 : cur.pos + 7'd8;
      nxt_phase = c_ovh ? ((c_ovh_bit == 3'd0) ? 3'd0 : 3'd7 - c_ovh_bit)
                        : ((cur.phase == 3'd6) ? 3'd0 : cur.phase + 3'd1);
      nxt_vote  = '0;
      if (!(c_ovh && c_ovh_blk == 3'd0)) begin
        nxt_vote[1:0] = cur.vote[1:0] + 2'(c_ovh && !c_ovh_blk[0] && c_ovh_value);
      end
    end

    // Count the hunt passes
    c_slot_last    = c_e3 ? cur.slot == 8'd191 : cur.slot == 8'd84;
    c_sel_pass     = c_e3 ? 5'd1 : ds3_passes;
    c_switch       = cur.state == ST_HUNT && cur.cand_valid && cur.slot == cur.cand_slot;
    nxt_slot       = c_slot_last ? 8'd0 : cur.slot + 8'd1;
    nxt_hist       = {cur.hist[0], lin_data};
    nxt_state      = cur.state;
    nxt_pass       = cur.pass;
    nxt_cand_clear = 1'b0;
    c_e3_start     = 5'd17 - 5'(cur.cand_bit);

    if (c_switch) begin
      // Place the candidate as the F-bit of block 2, or as the last alignment bit of an E3 frame
      nxt_state = ST_VERIFY;
      nxt_vote  = '0;
      if (c_e3) begin
        nxt_blk   = 3'd0;
        nxt_pos   = {5'd0, c_e3_start[4:3]};
        nxt_phase = c_e3_start[2:0];
      end else begin
        nxt_sub   = 3'd0;
        nxt_blk   = 3'd1;
        nxt_pos   = 7'd8 - 7'(cur.cand_bit);
        nxt_phase = (cur.cand_bit == 3'd0) ? 3'd0 : 3'd7 - cur.cand_bit;
      end
    end else if (cur.state == ST_FIRST && c_slot_last) begin
      nxt_state      = ST_HUNT;
      nxt_pass       = 5'd1;
      nxt_cand_clear = c_sel_pass == 5'd1;
    end else if (cur.state == ST_HUNT && c_slot_last) begin
      if (cur.pass > c_sel_pass) begin
        // Start again without a candidate, an E3 line in the other half of the frame
        nxt_state = ST_FIRST;
        nxt_pass  = 5'd0;
        if (c_e3) begin
          nxt_sub[0] = !cur.sub[0];
        end
      end else begin
        nxt_pass       = cur.pass + 5'd1;
        nxt_cand_clear = cur.pass + 5'd1 == c_sel_pass;
      end
    end
  end

  // Register the byte and its old context

  logic        s2_valid;
  logic [11:0] s2_sel;
  logic [3:0]  s2_line;
  logic [1:0]  s2_mode;
  logic [7:0]  s2_data;
  logic [2:0]  s2_state;
  logic [2:0]  s2_sub;
  logic [2:0]  s2_blk;
  logic [6:0]  s2_pos;
  logic [2:0]  s2_phase;
  logic [7:0]  s2_vote;
  logic [7:0]  s2_slot;
  logic [4:0]  s2_pass;
  logic [8:0]  s2_hist;
  logic        s2_cand_excl;
  logic [7:0]  s2_cand_slot;
  logic [2:0]  s2_cand_bit;
  logic [15:0] s2_check;
  logic        s2_ovh;
  logic [2:0]  s2_ovh_bit;
  logic [2:0]  s2_ovh_blk;
  logic [2:0]  s2_ovh_sub;
  logic        s2_switch;
  logic        s2_forward;
  logic        s2_kill;
  logic        s2_resume;
  logic        s2_resume_pass1;
  logic [15:0] s2_check_last;

  logic        kill;
  logic        active;
  logic        override;
  logic        resume;
  logic [15:0] check_out;

  always_ff @(posedge eclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_sel     <= '0;
      s2_forward <= 1'b0;
      s2_kill    <= 1'b0;
      s2_resume  <= 1'b0;
    end else begin
      s2_valid   <= lin_valid;
      s2_sel     <= lin_sel;
      // Take the check fields from the previous byte when it was the same line
      s2_forward <= lin_valid && active && lin_line == s2_line;
      // Drop the next byte's checks after a restart or an override of its line
      s2_kill    <= lin_valid && (|(cfg_restart & lin_sel) || (active && override && !resume && lin_line == s2_line));
      // The byte after an E3 miss was read in the verify state, and hunts in the state the miss leaves
      s2_resume  <= lin_valid && active && resume && lin_line == s2_line;
    end
  end

  always_ff @(posedge eclk) begin
    s2_line       <= lin_line;
    s2_mode       <= lin_mode;
    s2_data       <= lin_data;
    s2_state      <= cur.state;
    s2_sub        <= cur.sub;
    s2_blk        <= cur.blk;
    s2_pos        <= cur.pos;
    s2_phase      <= cur.phase;
    s2_vote       <= cur.vote;
    s2_slot       <= cur.slot;
    s2_pass       <= cur.pass;
    s2_hist       <= cur.hist;
    s2_cand_excl  <= cur.cand_excl;
    s2_cand_slot  <= cur.cand_slot;
    s2_cand_bit   <= cur.cand_bit;
    s2_check      <= cur.check;
    s2_ovh        <= c_ovh;
    s2_ovh_bit    <= c_ovh_bit;
    s2_ovh_blk    <= c_ovh_blk;
    s2_ovh_sub    <= c_ovh_sub;
    s2_switch     <= c_switch;
    s2_check_last <= check_out;
    s2_resume_pass1 <= s2_slot != 8'd191;
  end


  logic [7:0]  bits;
  logic        e3;
  logic [15:0] check_in;

  logic        ovh_value;
  logic        is_f;
  logic        is_xpm;
  logic        is_c;
  logic        f_expect;
  logic        f_error;
  logic [7:0]  info;
  logic [7:0]  leading;
  logic [7:0]  trailing;
  logic [7:0]  f_history;
  logic [3:0]  f_count;
  logic        m_error;
  logic [1:0]  c_votes;
  logic [3:0]  stuff_at;
  logic        stuff_here;
  logic        stuff_remove;

  logic [3:0]  offset [8];
  logic [4:0]  set_bit [8];
  logic [1:0]  bit_set [8];
  logic [7:0]  low;
  logic [7:0]  is_fas;
  logic [7:0]  fas_expect;
  logic [7:0]  fas_end;
  logic [7:0]  is_service;
  logic [7:0]  is_ctrl;
  logic [7:0]  is_c3;
  logic [7:0]  is_opp;
  logic [3:0]  c3_value;
  logic [3:0]  stuffed;
  logic [7:0]  fas_error;
  logic [16:0] window;
  logic [7:0]  match;
  logic        fas_bad;

  logic [7:0]  payload;
  logic [2:0]  ds2_of [8];
  logic        payload_ok;
  logic        loss;
  logic        fail;
  logic        enter;
  logic [3:0]  ev_f;
  logic        ev_p;
  logic        ev_cp;
  logic        ev_febe;

  logic        rdi_x;
  logic        rdi_e3;
  logic        rdi_alarm;
  logic        rdi_judge;
  logic        rdi_value;
  logic        rdi_event;

  logic        ov_state_en;
  logic [2:0]  ov_state;
  logic        ov_pass_en;
  logic [4:0]  ov_pass;
  logic        ov_frame_end;
  logic        ov_sub_en;
  logic [2:0]  ov_sub;
  logic        ov_blk_en;
  logic [2:0]  ov_blk;
  logic        ov_restart;
  logic        ov_cand_clear;
  logic        ov_cand_excl;

  logic        op_valid;
  logic        op_rcw;
  logic        op_sel;
  logic [9:0]  op_hw;
  logic        op_lane;
  logic [7:0]  op_bits;
  logic [7:0]  op_excl;

  logic [6:0][7:0] hits;
  logic [6:0][7:0] first;
  logic [13:0] acc_count;
  logic [6:0]  acc_first;
  logic [6:0]  acc_second;

  // Check the byte
  always_comb begin
    kill     = s2_kill || |(cfg_restart & s2_sel);
    active   = s2_valid && !kill;
    check_in = s2_forward ? s2_check_last : s2_check;
    e3       = s2_mode == MODE_E3;
    for (int i = 0; i < 8; i++) begin
      bits[i] = s2_data[7 - i];
    end

    // Classify the DS3 overhead bit
    ovh_value = bits[s2_ovh_bit];
    is_f      = s2_ovh && s2_ovh_blk[0];
    is_xpm    = s2_ovh && s2_ovh_blk == 3'd0;
    is_c      = s2_ovh && !s2_ovh_blk[0] && s2_ovh_blk != 3'd0;
    f_expect  = s2_ovh_blk == 3'd1 || s2_ovh_blk == 3'd7;
    f_error   = is_f && ovh_value != f_expect;
    c_votes   = s2_vote[1:0] + 2'(ovh_value);
    for (int i = 0; i < 8; i++) begin
      info[i]   = !(s2_ovh && 3'(i) == s2_ovh_bit);
      leading[i] = s2_ovh && 3'(i) < s2_ovh_bit;
      trailing[i]  = s2_ovh && 3'(i) > s2_ovh_bit;
    end

    // Locate the DS3 stuff bit, information bit sub+1 of block 8
    stuff_here = 1'b0;
    stuff_at   = 4'd0;
    if (s2_ovh && s2_ovh_blk == 3'd7) begin
      stuff_at   = 4'(s2_ovh_bit) + 4'(s2_ovh_sub) + 4'd1;
      stuff_here = stuff_at <= 4'd7;
    end else if (s2_blk == 3'd7 && s2_pos <= 7'(s2_sub) + 7'd1) begin
      stuff_at   = 4'(s2_sub) + 4'd1 - 4'(s2_pos);
      stuff_here = 1'b1;
    end
    stuff_remove = s2_mode == MODE_CBIT || s2_vote[1:0] >= 2'd2;

    // Classify each E3 bit by its place in the set
    for (int i = 0; i < 8; i++) begin
      offset[i]  = 4'(s2_phase) + 4'(i);
      low[i]     = 1'b1;
      bit_set[i] = s2_blk[1:0];
      set_bit[i] = 5'(offset[i]);
      if (s2_pos[5:0] == 6'd1) begin
        set_bit[i] = 5'(offset[i]) + 5'd8;
      end else if (s2_pos[5:0] == 6'd47 && offset[i] >= 4'd8) begin
        set_bit[i] = 5'(offset[i]) - 5'd8;
        bit_set[i] = s2_blk[1:0] + 2'd1;
      end else if (s2_pos[5:0] != 6'd0) begin
        low[i] = 1'b0;
      end
      is_fas[i]     = low[i] && bit_set[i] == 2'd0 && set_bit[i] < 5'd10;
      fas_expect[i] = FAS_BITS[4'd15 - set_bit[i][3:0]];
      fas_end[i]    = low[i] && bit_set[i] == 2'd0 && set_bit[i] == 5'd9;
      is_service[i] = low[i] && bit_set[i] == 2'd0 && (set_bit[i] == 5'd10 || set_bit[i] == 5'd11);
      is_ctrl[i]    = low[i] && bit_set[i] != 2'd0 && set_bit[i] < 5'd4;
      is_c3[i]      = is_ctrl[i] && bit_set[i] == 2'd3;
      is_opp[i]     = low[i] && bit_set[i] == 2'd3 && set_bit[i] >= 5'd4 && set_bit[i] < 5'd8;
      fas_error[i]  = is_fas[i] && bits[i] != fas_expect[i];
    end

    // Decide E3 justification from the stored votes and the third control bits of this byte.
    // The third control bits and the opportunity bits can share a byte, and the stored votes alone decide wrongly.
    for (int e = 0; e < 4; e++) begin
      c3_value[e] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (is_c3[i] && offset[i][1:0] == 2'(e) && bits[i]) begin
          c3_value[e] = 1'b1;
        end
      end
      stuffed[e] = 3'(s2_vote[2*e +: 2]) + 3'(c3_value[e]) >= 3'd2;
    end

    // Match the E3 alignment signal ending at each bit
    window = {s2_hist, s2_data};
    for (int e = 0; e < 8; e++) begin
      match[e] = window[16 - e -: 10] == FAS;
    end

    // Mark payload bits and their DS2
    for (int i = 0; i < 8; i++) begin
      if (e3) begin
        payload[i] = !(is_fas[i] || is_service[i] || is_ctrl[i] || is_opp[i])
                  || (is_opp[i] && !stuffed[offset[i][1:0]]);
        ds2_of[i]  = {1'b0, offset[i][1:0]};
      end else begin
        payload[i] = info[i] && !(stuff_here && stuff_remove && stuff_at == 4'(i));
        if (trailing[i]) begin
          ds2_of[i] = 3'(3'(i) - s2_ovh_bit - 3'd1);
        end else if (4'(s2_phase) + 4'(i) >= 4'd7) begin
          ds2_of[i] = 3'(4'(s2_phase) + 4'(i) - 4'd7);
        end else begin
          ds2_of[i] = s2_phase + 3'(i);
        end
      end
    end

    // Check the frame
    check_out     = check_in;
    loss          = 1'b0;
    fail          = 1'b0;
    enter         = 1'b0;
    ev_f          = 4'd0;
    ev_p          = 1'b0;
    ev_cp         = 1'b0;
    ev_febe       = 1'b0;
    ov_blk_en     = 1'b0;
    ov_blk        = s2_ovh_blk - 3'd2;
    ov_sub_en     = 1'b0;
    ov_state_en   = 1'b0;
    ov_state      = ST_CONFIRM;
    f_history     = '0;
    f_count       = '0;
    m_error       = 1'b0;
    fas_bad       = 1'b0;

    if (s2_switch) begin
      // Check the E3 candidate in its third frame
      check_out = '0;
      if (e3) begin
        enter = match[s2_cand_bit];
        fail  = !match[s2_cand_bit];
      end
    end else if (e3) begin
      if (s2_state == ST_INFRAME) begin
        // Count alignment bit errors and bad frames
        for (int i = 0; i < 8; i++) begin
          ev_f = ev_f + 4'(fas_error[i]);
        end
        fas_bad = check_in[0] || |fas_error;
        if (|fas_end) begin
          check_out[0]   = 1'b0;
          check_out[2:1] = fas_bad ? check_in[2:1] + 2'd1 : 2'd0;
          loss           = fas_bad && check_in[2:1] == 2'd3;
        end else begin
          check_out[0] = fas_bad;
        end
      end
    end else begin
      case (s2_state)
        ST_VERIFY: begin
          // Use check bit 0 for phase known, 4:1 for the M-bit count and 6:5 for the last two M-bits
          if (is_f) begin
            if (!check_in[0]) begin
              // Take the candidate as the F-bit of block 8 when the next F-bit is also 1
              check_out[0] = 1'b1;
              ov_blk_en    = f_error;
            end else begin
              fail = f_error;
            end
          end
          if (is_xpm && check_in[0]) begin
            if (check_in[4:1] >= 4'd2 && check_in[6:5] == 2'b01 && !ovh_value) begin
              ov_state_en    = 1'b1;
              ov_sub_en      = 1'b1;
              check_out[4:1] = 4'd0;
            end else begin
              check_out[6:5] = {check_in[5], ovh_value};
              check_out[4:1] = check_in[4:1] + 4'd1;
              fail           = check_in[4:1] == 4'd9;
            end
          end
        end
        ST_CONFIRM: begin
          if (is_xpm) begin
            check_out[4:1] = check_in[4:1] + 4'd1;
            m_error        = s2_ovh_sub >= 3'd4 && ovh_value != (s2_ovh_sub == 3'd5);
          end
          fail  = f_error || m_error;
          enter = !fail && is_f && s2_ovh_blk == 3'd7 && s2_ovh_sub == 3'd6 && check_in[4:1] == 4'd7;
        end
        ST_INFRAME: begin
          // Use check bits 7:0 for the last F-bits, 9:8 for bad M-frames, 10 for an M error,
          // 11 for parity, 12 for the last parity, 13 and 14 for parity started and valid, 15 for P1
          ev_f = 4'(f_error);
          if (is_f) begin
            f_history      = {check_in[6:0], f_error};
            check_out[7:0] = f_history;
            for (int k = 0; k < 8; k++) begin
              f_count = f_count + 4'(f_history[k]);
            end
            loss = f_count >= 4'd3;
          end
          if (is_xpm && s2_ovh_sub == 3'd0) begin
            check_out[12] = check_in[11] ^ ^(bits & leading);
            check_out[11] = ^(bits & trailing);
            check_out[14] = check_in[13];
            check_out[13] = 1'b1;
          end else begin
            check_out[11] = check_in[11] ^ ^(bits & info);
          end
          if (is_xpm && s2_ovh_sub == 3'd2) begin
            check_out[15] = ovh_value;
          end
          if (is_xpm && s2_ovh_sub == 3'd3) begin
            ev_p = check_in[14] && (check_in[15] != check_in[12] || ovh_value != check_in[12]);
          end
          if (is_xpm && s2_ovh_sub >= 3'd4) begin
            m_error = ovh_value != (s2_ovh_sub == 3'd5);
            if (s2_ovh_sub == 3'd6) begin
              check_out[10]  = 1'b0;
              check_out[9:8] = (check_in[10] || m_error) ? check_in[9:8] + 2'd1 : 2'd0;
              loss           = loss || ((check_in[10] || m_error) && check_in[9:8] == 2'd2);
            end else begin
              check_out[10] = check_in[10] || m_error;
            end
          end
          // Compare the CP majority with the parity computed over the previous M-frame, not with the received P-bits
          if (is_c && s2_ovh_blk == 3'd6 && s2_mode == MODE_CBIT) begin
            ev_cp   = s2_ovh_sub == 3'd2 && check_in[14] && (c_votes >= 2'd2) != check_in[12];
            ev_febe = s2_ovh_sub == 3'd3 && c_votes != 2'd3;
          end
        end
        default: begin
        end
      endcase
    end

    if (enter) begin
      check_out   = '0;
      ov_state_en = 1'b1;
      ov_state    = ST_INFRAME;
    end
    if (fail || loss) begin
      ov_state_en = 1'b1;
      ov_state    = loss ? ST_FIRST : ST_HUNT;
    end
    // An E3 miss compares the rest of its frame with the stored flags, and a DS3 miss ends the pass
    // before selection. The override replaces the update of the line's next byte when that byte
    // follows at once, so it also counts the end of the hunt frame that the byte reached. After a
    // miss in the frame's last byte the next frame must not meet flags a frame older, so it counts
    // as pass 2.
    ov_frame_end  = (e3 && s2_slot == 8'd191) || (lin_valid && lin_line == s2_line && c_slot_last);
    ov_sub        = loss ? 3'd0 : 3'd6;
    ov_pass_en    = fail || loss;
    ov_pass       = loss ? 5'd0 : (e3 ? 5'd1 : ds3_passes - 5'd1) + 5'(ov_frame_end);
    resume        = fail && e3;
    ov_restart    = loss;
    ov_cand_clear = fail || loss;
    ov_cand_excl  = fail && !e3;
    override      = ov_state_en || ov_blk_en;
    payload_ok    = active && s2_state == ST_INFRAME && !s2_switch && !loss;

    if (!active) begin
      ev_f    = 4'd0;
      ev_p    = 1'b0;
      ev_cp   = 1'b0;
      ev_febe = 1'b0;
      enter   = 1'b0;
    end

    // Judge the remote defect indication
    // X1 waits in check bit 15 for X2. That bit holds P1 only from subframe 3 to the end of the
    // M-frame, and X1 and X2 lie in subframes 1 and 2.
    rdi_x = is_xpm && !e3 && s2_state == ST_INFRAME && s2_ovh_sub[2:1] == 2'd0;
    if (rdi_x && !s2_ovh_sub[0]) begin
      check_out[15] = ovh_value;
    end

    // The E3 alarm bit is bit 11 of set I, in byte 0 of the set from phase 3 on and in byte 1
    // before. For an E3 line the overhead decode of byte 0 of set I is is_xpm. The byte that
    // completes an entry still has the hunt's phase, so only bytes checked in frame are judged.
    rdi_alarm = s2_data[3'(s2_phase + 3'd5)];
    rdi_e3    = e3 && s2_state == ST_INFRAME
             && ((s2_phase >= 3'd3) ? is_xpm : (s2_blk[1:0] == 2'd0 && s2_pos[5:0] == 6'd1));
    rdi_judge = (rdi_x && s2_ovh_sub[0] && ovh_value == check_in[15]) || rdi_e3;
    rdi_value = e3 ? rdi_alarm : !ovh_value;

    // Every byte of a line out of frame clears it, the one that brings the line into frame
    // included unless it judges it, so that the line enters frame with RDI at 0
    rdi_event = active && (rdi_judge || s2_state != ST_INFRAME);

    // Set up the hunt RAM operation
    op_excl = '0;
    if (s2_cand_excl && s2_slot == s2_cand_slot) begin
      op_excl[s2_cand_bit] = 1'b1;
    end
    if (e3) begin
      op_valid = active && !s2_switch && s2_slot[7] == s2_sub[0]
              && (s2_resume ? s2_resume_pass1 : (s2_state == ST_FIRST || (s2_state == ST_HUNT && s2_pass == 5'd1)));
      op_sel   = 1'b1;
      op_bits  = match;
      op_hw    = 10'(s2_line) * 10'd85 + {4'd0, s2_slot[4:0], s2_slot[5]};
      op_lane  = s2_slot[6];
    end else begin
      op_valid = active && !s2_switch
              && (s2_state == ST_FIRST || (s2_state == ST_HUNT && s2_pass <= ds3_passes));
      op_sel   = s2_pass == ds3_passes;
      op_bits  = bits;
      // Put slots 0-42 at even offsets and 43-84 at odd ones, so that neighbouring slots sit in different words
      op_hw    = 10'(s2_line) * 10'd85 - ((s2_slot >= 8'd43) ? 10'd85 : 10'd0) + {2'd0, s2_slot[6:0], 1'b0};
      op_lane  = 1'b0;
    end
    op_rcw = s2_state == ST_HUNT || s2_resume;

    // Gather each DS2's bits, earliest first
    for (int d = 0; d < 7; d++) begin
      for (int i = 0; i < 8; i++) begin
        hits[d][i] = payload[i] && ds2_of[i] == 3'(d);
      end
      first[d]            = hits[d] & ~(hits[d] - 8'd1);
      acc_count[2*d +: 2] = 2'(|hits[d]) + 2'(|(hits[d] & ~first[d]));
      acc_first[d]        = |(first[d] & bits);
      acc_second[d]       = |(hits[d] & ~first[d] & bits);
    end
  end


  logic [3:0] mb_line;
  logic       mb_valid;
  logic [7:0] mb_slot;
  logic [2:0] mb_bit;

  // Write back each line's context
  for (genvar n = 0; n < LINES; n++) begin : g_line
    context_t line_ctx;
    logic     gclk;
    logic     line_en;
    logic take_byte;
    logic take_check;
    logic take_override;
    logic take_candidate;
    logic byte_enable;
    logic byte_clock;

    assign take_byte      = lin_sel[n];
    assign take_check     = active && s2_sel[n];
    assign take_override  = take_check && override;
    assign take_candidate = mb_valid && mb_line == 4'(n) && line_ctx.state == ST_HUNT && !line_ctx.cand_valid;
    assign line_en        = lin_sel[n] || (s2_valid && s2_sel[n]) || (mb_valid && mb_line == 4'(n)) || cfg_restart[n] || !rst_n;

    m13_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_en),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // Gate the fields that only a byte writes
    // Position, phase, votes and history load only on a restart or the line's byte, so they get a
    // gate of their own beside the line's gate and need no hold multiplexer. The gate also opens
    // while rst_n is low, as the line's gate does.
    assign byte_enable = !rst_n || cfg_restart[n] || take_byte;

    m13_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (scan_en),
      .gclk        (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge rst_n) begin
      if (!rst_n) begin
        line_ctx.pos   <= CONTEXT_RESET.pos;
        line_ctx.phase <= CONTEXT_RESET.phase;
        line_ctx.vote  <= CONTEXT_RESET.vote;
        line_ctx.hist  <= CONTEXT_RESET.hist;
      end else if (cfg_restart[n]) begin
        line_ctx.pos   <= CONTEXT_RESET.pos;
        line_ctx.phase <= CONTEXT_RESET.phase;
        line_ctx.vote  <= CONTEXT_RESET.vote;
        line_ctx.hist  <= CONTEXT_RESET.hist;
      end else begin
        line_ctx.pos   <= nxt_pos;
        line_ctx.phase <= nxt_phase;
        line_ctx.vote  <= nxt_vote;
        line_ctx.hist  <= nxt_hist;
      end
    end

    // Update the fields with several writers
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        line_ctx.state      <= CONTEXT_RESET.state;
        line_ctx.sub        <= CONTEXT_RESET.sub;
        line_ctx.blk        <= CONTEXT_RESET.blk;
        line_ctx.slot       <= CONTEXT_RESET.slot;
        line_ctx.pass       <= CONTEXT_RESET.pass;
        line_ctx.cand_valid <= CONTEXT_RESET.cand_valid;
        line_ctx.cand_excl  <= CONTEXT_RESET.cand_excl;
        line_ctx.cand_slot  <= CONTEXT_RESET.cand_slot;
        line_ctx.cand_bit   <= CONTEXT_RESET.cand_bit;
        line_ctx.check      <= CONTEXT_RESET.check;
      end else if (cfg_restart[n]) begin
        line_ctx.state      <= CONTEXT_RESET.state;
        line_ctx.sub        <= CONTEXT_RESET.sub;
        line_ctx.blk        <= CONTEXT_RESET.blk;
        line_ctx.slot       <= CONTEXT_RESET.slot;
        line_ctx.pass       <= CONTEXT_RESET.pass;
        line_ctx.cand_valid <= CONTEXT_RESET.cand_valid;
        line_ctx.cand_excl  <= CONTEXT_RESET.cand_excl;
        line_ctx.cand_slot  <= CONTEXT_RESET.cand_slot;
        line_ctx.cand_bit   <= CONTEXT_RESET.cand_bit;
        line_ctx.check      <= CONTEXT_RESET.check;
      end else begin
        if (take_byte) begin
          line_ctx.state <= nxt_state;
          line_ctx.sub   <= nxt_sub;
          line_ctx.blk   <= nxt_blk;
          line_ctx.slot  <= nxt_slot;
          line_ctx.pass  <= nxt_pass;
          if (nxt_cand_clear) begin
            line_ctx.cand_valid <= 1'b0;
          end
        end
        if (take_candidate) begin
          line_ctx.cand_valid <= 1'b1;
          line_ctx.cand_excl  <= 1'b0;
          line_ctx.cand_slot  <= mb_slot;
          line_ctx.cand_bit   <= mb_bit;
        end
        if (take_check) begin
          line_ctx.check <= check_out;
        end
        // Decisions of the check stage override the byte that follows
        if (take_override) begin
          if (ov_state_en) begin
            line_ctx.state <= ov_state;
          end
          if (ov_pass_en) begin
            line_ctx.pass <= ov_pass;
          end
          if (ov_sub_en || ov_restart) begin
            line_ctx.sub <= ov_sub;
          end
          if (ov_blk_en) begin
            line_ctx.blk <= ov_blk;
          end
          if (ov_restart) begin
            line_ctx.slot <= '0;
          end
          if (ov_cand_clear) begin
            line_ctx.cand_valid <= 1'b0;
            line_ctx.cand_excl  <= ov_cand_excl;
          end
        end
      end
    end

    assign ctx[n]      = line_ctx;
    assign line_oof[n] = line_ctx.state[2];
  end


  logic        ram_wr_en;
  logic [8:0]  ram_wr_addr;
  logic [3:0]  ram_wr_mask;
  logic [31:0] ram_wr_data;
  logic        ram_rd_en;
  logic [8:0]  ram_rd_addr;
  logic [31:0] ram_rd_data;

  // Hunt
  m13_ds3_hunt u_hunt (
    .clk         (eclk),
    .rst_n       (rst_n),
    .op_valid    (op_valid),
    .op_rcw      (op_rcw),
    .op_e3       (e3),
    .op_sel      (op_sel),
    .op_line     (s2_line),
    .op_slot     (s2_slot),
    .op_hw       (op_hw),
    .op_lane     (op_lane),
    .op_bits     (op_bits),
    .op_excl     (op_excl),
    .ram_wr_en   (ram_wr_en),
    .ram_wr_addr (ram_wr_addr),
    .ram_wr_mask (ram_wr_mask),
    .ram_wr_data (ram_wr_data),
    .ram_rd_en   (ram_rd_en),
    .ram_rd_addr (ram_rd_addr),
    .ram_rd_data (ram_rd_data),
    .mb_valid    (mb_valid),
    .mb_line     (mb_line),
    .mb_slot     (mb_slot),
    .mb_bit      (mb_bit),
    .busy        (hunt_busy)
  );

  m13_sram_32x512 u_ds3_hunt_ram (
    .clk     (clk),
    .core_clk (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_mask (ram_wr_mask),
    .wr_data (ram_wr_data),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );


  // Accumulate DS2 bits
  m13_ds3_accum u_accum (
    .clk        (clk),
    .eclk       (eclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s2_valid),
    .in_payload (payload_ok),
    .in_sel     (s2_sel),
    .in_line    (s2_line),
    .in_count   (acc_count),
    .in_first   (acc_first),
    .in_second  (acc_second),
    .item_valid (item_valid),
    .item_key   (item_key),
    .item_data  (item_data),
    .busy       (accum_busy)
  );


  // Register events and frame starts
  always_ff @(posedge eclk or negedge rst_n) begin
    if (!rst_n) begin
      ev3_valid        <= 1'b0;
      line_frame_start <= '0;
    end else begin
      ev3_valid        <= ev_f != 4'd0 || ev_p || ev_cp || ev_febe;
      line_frame_start <= enter ? s2_sel : 12'd0;
    end
  end

  // The RDI event travels beside the line's other events to the alarm stage, which takes either
  // as an event of the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev3_rdi       <= 1'b0;
      ev3_rdi_value <= 1'b0;
    end else begin
      ev3_rdi       <= rdi_event;
      ev3_rdi_value <= rdi_judge && rdi_value;
    end
  end

  always_ff @(posedge eclk) begin
    ev3_line     <= s2_line;
    ev3_f_errors <= ev_f;
    ev3_p_error  <= ev_p;
    ev3_cp_error <= ev_cp;
    ev3_febe     <= ev_febe;
  end

  // Run the gated clocks during reset, so that the flops behind them are reset even without a falling edge of rst_n
  assign engine_en = lin_valid || s2_valid || hunt_busy || accum_busy || ev3_valid || ev3_rdi || |line_frame_start || !rst_n;

endmodule
