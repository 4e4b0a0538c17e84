// DS1 buffer stage
module m13_buffer_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Group events from the DS2 engine
  input  logic        grp_commit,
  input  logic        grp_tag,
  input  logic        grp_flush,
  input  logic        grp_start,
  input  logic [6:0]  grp_key,
  input  logic [3:0]  grp_tag_lanes,
  input  logic [2:0]  grp_tag_bit,
  input  logic [2:0]  grp_tag_index,
  input  logic [11:0] grp_line_flush,

  // Group reads on the DS2 hunt RAM
  output logic        grp_rd_req,
  output logic [8:0]  grp_rd_addr,
  input  logic        grp_rd_grant,
  input  logic [31:0] grp_rd_data,

  // DS1 output
  output logic        ds1_valid,
  output logic [8:0]  ds1_trib,
  output logic [7:0]  ds1_data,
  input  logic        ds1_ready,

  output logic        ev_overflow
);

  localparam int KEYS = 84;
  localparam int LINES = 12;
  localparam int TRIBS = 336;
  localparam int GROUPS = 4;
  localparam int OUT_DEPTH = 16;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'd5) ? 3'd0 : index + 3'd1;
  endfunction

  function automatic logic [8:0] word_base(input logic [2:0] index);
    logic [8:0] base;
    case (index)
      3'd1:    base = 9'd84;
      3'd2:    base = 9'd168;
      3'd3:    base = 9'd252;
      3'd4:    base = 9'd336;
      3'd5:    base = 9'd420;
      default: base = 9'd0;
    endcase
    return base;
  endfunction

  function automatic logic [2:0] first_of_7(input logic [6:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] first_of_12(input logic [11:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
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

  // Ring state of each DS2
  // Each ring has a read index, a pending count, one stuff tag and a restart flag.
  logic [2:0]  ring_rd [KEYS];
  logic [2:0]  ring_pending [KEYS];
  logic [3:0]  tag_lanes [KEYS];
  logic [2:0]  tag_bit [KEYS];
  logic [2:0]  tag_index [KEYS];
  logic [83:0] fresh;
  logic [83:0] pending_nz;

  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      pending_nz[k] = (ring_pending[k] != 3'd0);
    end
  end

  // Pick stages
  // Stage P holds the picked DS2, Q its ring state and R the read request. Only one pick is in
  // flight, so the candidates mask out just that DS2.
  logic       p_valid;
  logic [3:0] p_line;
  logic [2:0] p_ds2;
  logic [6:0] p_key;
  logic       q_valid;
  logic [3:0] q_line;
  logic [2:0] q_ds2;
  logic [6:0] q_key;
  logic [2:0] q_index;
  logic [3:0] q_lanes;
  logic [2:0] q_bit;
  logic       q_fresh;
  logic       r_valid;
  logic [3:0] r_line;
  logic [2:0] r_ds2;
  logic [6:0] r_key;
  logic [3:0] r_lanes;
  logic [2:0] r_bit;
  logic       r_fresh;
  logic       grant;

  // Group reads in flight and the group queue
  logic       g1_valid;
  logic       g2_valid;
  logic       g3_valid;
  logic [6:0] g1_key;
  logic [6:0] g2_key;
  logic [6:0] g3_key;
  logic [7:0] g1_info;
  logic [7:0] g2_info;
  logic [7:0] g3_info;

  // Packed, because an unpacked array written under one gated clock per entry reads as a memory
  // whose write clocks differ, which a netlist reader cannot map to flops
  logic [GROUPS-1:0][31:0] queue_data;
  logic [GROUPS-1:0][6:0]  queue_key;
  logic [GROUPS-1:0][7:0]  queue_info;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  groups_held;

  // Register a candidate for each line
  logic [11:0] cand_valid;
  logic [2:0]  cand_ds2 [LINES];
  logic [2:0]  line_last [LINES];
  logic [3:0]  line_ptr;

  logic        sweep_done;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        logic [6:0] bits;
        logic [6:0] after;
        bits = pending_nz[7 * line +: 7];
        if (grp_line_flush[line]) begin
          bits = 7'd0;
        end
        if ((grp_flush || grp_start) && grp_key >= 7'(7 * line) && grp_key < 7'(7 * line + 7)) begin
          bits[3'(grp_key - 7'(7 * line))] = 1'b0;
        end
        if (p_valid && p_line == 4'(line)) begin
          bits[p_ds2] = 1'b0;
        end
        if (q_valid && q_line == 4'(line)) begin
          bits[q_ds2] = 1'b0;
        end
        if (r_valid && r_line == 4'(line)) begin
          bits[r_ds2] = 1'b0;
        end
        after = bits & ~7'((8'd2 << line_last[line]) - 8'd1);
        cand_valid[line] <= (bits != 7'd0);
        cand_ds2[line]   <= (after != 7'd0) ? first_of_7(after) : first_of_7(bits);
      end
    end
  end

  // Pick a line round robin
  logic        pick;
  logic [11:0] line_after;
  logic [3:0]  pick_line;
  logic [2:0]  pick_ds2;

  assign groups_held = queue_count + 3'(p_valid) + 3'(q_valid) + 3'(r_valid)
                       + 3'(g1_valid) + 3'(g2_valid) + 3'(g3_valid);
  assign pick = sweep_done && !p_valid && !q_valid && (!r_valid || grant)
                && (groups_held < 3'(GROUPS)) && (cand_valid != 12'd0);
  assign line_after = cand_valid & ~12'((13'd1 << line_ptr) - 13'd1);
  assign pick_line  = (line_after != 12'd0) ? first_of_12(line_after) : first_of_12(cand_valid);
  assign pick_ds2   = cand_ds2[pick_line];

  // Cancel a pick whose DS2 is flushed
  logic p_cancel;
  logic q_cancel;
  logic r_cancel;

  logic [15:0] line_flush;

  assign line_flush = {4'd0, grp_line_flush};
  assign p_cancel = line_flush[p_line] || ((grp_flush || grp_start) && grp_key == p_key);
  assign q_cancel = line_flush[q_line] || ((grp_flush || grp_start) && grp_key == q_key);
  assign r_cancel = line_flush[r_line] || ((grp_flush || grp_start) && grp_key == r_key);

  // Drop a pick whose candidate was registered before a flush of its ring
  logic pick_cancel;
  assign pick_cancel = line_flush[pick_line] || ((grp_flush || grp_start) && grp_key == 7'(7 * pick_line) + {4'd0, pick_ds2});

  assign grp_rd_req = r_valid && !r_cancel;
  assign grant      = grp_rd_req && grp_rd_grant;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid  <= 1'b0;
      q_valid  <= 1'b0;
      r_valid  <= 1'b0;
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
      line_ptr <= 4'd0;
      for (int line = 0; line < LINES; line++) begin
        line_last[line] <= 3'd6;
      end
    end else begin
      p_valid  <= pick && !pick_cancel;
      q_valid  <= p_valid && !p_cancel;
      r_valid  <= (q_valid && !q_cancel) || (r_valid && !r_cancel && !grant);
      g1_valid <= grant;
      g2_valid <= g1_valid;
      g3_valid <= g2_valid;
      if (pick) begin
        line_ptr <= (pick_line == 4'd11) ? 4'd0 : pick_line + 4'd1;
        line_last[pick_line] <= pick_ds2;
      end
    end
  end

  // Look up the picked ring
  logic [2:0] p_index;
  logic [3:0] p_lanes;
  logic [2:0] p_bit;
  logic       p_fresh;

  always_comb begin
    p_index = 3'd0;
    p_lanes = 4'd0;
    p_bit   = 3'd0;
    p_fresh = 1'b0;
    for (int k = 0; k < KEYS; k++) begin
      if (p_key == 7'(k)) begin
        p_index = ring_rd[k];
        p_lanes = (tag_index[k] == ring_rd[k]) ? tag_lanes[k] : 4'd0;
        p_bit   = tag_bit[k];
        p_fresh = fresh[k];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pick) begin
      p_line <= pick_line;
      p_ds2  <= pick_ds2;
      p_key  <= 7'(7 * pick_line) + {4'd0, pick_ds2};
    end
    if (p_valid) begin
      q_line  <= p_line;
      q_ds2   <= p_ds2;
      q_key   <= p_key;
      q_index <= p_index;
      q_lanes <= p_lanes;
      q_bit   <= p_bit;
      q_fresh <= p_fresh;
    end
    if (q_valid) begin
      r_line      <= q_line;
      r_ds2       <= q_ds2;
      r_key       <= q_key;
      r_lanes     <= q_lanes;
      r_bit       <= q_bit;
      r_fresh     <= q_fresh;
      grp_rd_addr <= word_base(q_index) + {2'b00, q_key};
    end
    g1_key  <= r_key;
    g1_info <= {r_fresh, r_bit, r_lanes};
    g2_key  <= g1_key;
    g2_info <= g1_info;
    g3_key  <= g2_key;
    g3_info <= g2_info;
  end

  // Update the rings
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      for (int k = 0; k < KEYS; k++) begin
        ring_rd[k]      <= 3'd0;
        ring_pending[k] <= 3'd0;
        tag_lanes[k]    <= 4'd0;
      end
    end else begin
      for (int k = 0; k < KEYS; k++) begin
        logic       hit;
        logic       pop;
        logic [3:0] kept;
        hit  = (grp_key == 7'(k));
        pop  = grant && (r_key == 7'(k));
        kept = (pop && tag_index[k] == ring_rd[k]) ? 4'd0 : tag_lanes[k];
        if (grp_line_flush[k / 7] || (hit && (grp_flush || grp_start))) begin
          ring_rd[k]      <= 3'd0;
          ring_pending[k] <= 3'd0;
          tag_lanes[k]    <= 4'd0;
          fresh[k]        <= hit && grp_start;
        end else begin
          ring_pending[k] <= ring_pending[k] + 3'(hit && grp_commit) - 3'(pop);
          if (pop) begin
            ring_rd[k] <= next_index(ring_rd[k]);
            fresh[k]   <= 1'b0;
          end
          if (hit && grp_tag) begin
            tag_lanes[k] <= ((tag_index[k] == grp_tag_index) ? kept : 4'd0) | grp_tag_lanes;
          end else begin
            tag_lanes[k] <= kept;
          end
        end
      end
    end
  end

  // Gate each ring's tag slot and index
  // They load only on a tag that no flush overrides, so a gate of their own removes their hold
  // multiplexers. The gate also opens while rst_n is low, as the stage's own gate does.
  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic hit;
    logic flush;
    logic tag_enable;
    logic tag_clock;

    assign hit        = grp_key == 7'(k);
    assign flush      = grp_line_flush[k / 7] || (hit && (grp_flush || grp_start));
    assign tag_enable = !rst_n || (!flush && hit && grp_tag);

    m13_clock_gate u_tag_gate (
      .clk         (gclk),
      .enable      (tag_enable),
      .test_enable (scan_en),
      .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
      if (!rst_n) begin
        tag_bit[k]   <= 3'd0;
        tag_index[k] <= 3'd0;
      end else begin
        tag_bit[k]   <= grp_tag_bit;
        tag_index[k] <= grp_tag_index;
      end
    end
  end

  // Queue read groups
  logic [31:0] head_data;
  logic [6:0]  head_key;
  logic [7:0]  head_info;

  assign head_data = queue_data[queue_head];
  assign head_key  = queue_key[queue_head];
  assign head_info = queue_info[queue_head];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (g3_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(g3_valid) - 3'(queue_pop);
    end
  end

  // Gate each queue entry
  // An entry loads only when a read group lands in it, so it needs no enable flops. The entries
  // have no reset, so the gates have no reset term.
  for (genvar entry = 0; entry < GROUPS; entry++) begin : g_queue
    logic enable;
    logic entry_clock;

    assign enable = g3_valid && queue_tail == 2'(entry);

    m13_clock_gate u_gate (
      .clk         (gclk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue_data[entry] <= grp_rd_data;
      queue_key[entry]  <= g3_key;
      queue_info[entry] <= g3_info;
    end
  end

  // Issue four DS1 updates a group, one a cycle
  logic       u0_valid;
  logic [1:0] lane;
  logic [7:0] u0_bits;
  logic       u0_whole;
  logic [8:0] u0_trib;
  logic [4:0] out_free;

  // Drain the queues by a sweep of empty groups
  // When no group waits and a queue may hold bytes, an empty group of one DS2 drains its four
  // queues. It passes through U0 like a group, so two updates of one DS1 stay four cycles apart,
  // and queued bytes never wait for their own tributary's next update. The sweep stays on a DS2
  // until its group leaves no byte queued, so the next group waits for the last one's U3.
  logic [8:0] sweep_addr;
  logic       drain_dirty;
  logic       drain_seen;
  logic       sweep_busy;
  logic       sweep_room;
  logic       sweep_start;
  logic       sweep_again;
  logic       sweep_left;
  logic       sweep_last;
  logic       sweep_wrap;
  logic       u0_sweep;
  logic       u1_empty;
  logic       u2_empty;
  logic       u3_empty;

  assign sweep_start = drain_dirty && !sweep_busy && !u1_empty && !u2_empty && !u3_empty && sweep_room
                       && (queue_count == 3'd0);
  assign u0_sweep    = sweep_busy || sweep_start;
  assign u0_valid    = sweep_done && ((queue_count != 3'd0) || u0_sweep);
  assign queue_pop   = u0_valid && !u0_sweep && (lane == 2'd3);
  assign u0_trib     = {u0_sweep ? sweep_addr[6:0] : head_key, lane};

  always_comb begin
    logic [7:0] column;
    logic [2:0] drop;
    for (int m = 0; m < 8; m++) begin
      column[m] = head_data[4 * m + lane];
    end
    // Drop the stuffed slot of a tagged lane
    drop = head_info[6:4];
    u0_whole = !head_info[lane];
    for (int m = 0; m < 8; m++) begin
      if (u0_whole || 3'(m) < drop) begin
        u0_bits[m] = column[m];
      end else if (m < 7) begin
        u0_bits[m] = column[m + 1];
      end else begin
        u0_bits[m] = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane       <= 2'd0;
      sweep_busy <= 1'b0;
      sweep_room <= 1'b0;
    end else begin
      if (u0_valid) begin
        lane <= lane + 2'd1;
      end
      sweep_busy <= u0_sweep && (lane != 2'd3);

      // Start a sweep group only with room for its bytes, judged a cycle early to keep the FIFO
      // count off the update path
      sweep_room <= (out_free >= 5'd8);
    end
  end

  // Update pipeline
  // U1 presents the context read, U3 has the word and U4 writes it back. Two updates of one DS1
  // are at least four cycles apart, so the next one reads the written word.
  logic        u1_valid;
  logic        u2_valid;
  logic        u3_valid;
  logic [8:0]  u1_trib;
  logic [8:0]  u2_trib;
  logic [8:0]  u3_trib;
  logic [9:0]  u1_base;
  logic [9:0]  u2_base;
  logic [9:0]  u3_base;
  logic [7:0]  u1_bits;
  logic [7:0]  u2_bits;
  logic [7:0]  u3_bits;
  logic        u1_whole;
  logic        u2_whole;
  logic        u3_whole;
  logic        u1_fresh;
  logic        u2_fresh;
  logic        u3_fresh;

  logic        ctx_rd_en;
  logic [8:0]  ctx_rd_addr;
  logic [31:0] ctx_rd_data;
  logic        ctx_wr_en;
  logic [8:0]  ctx_wr_addr;
  logic [31:0] ctx_wr_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      u1_valid  <= 1'b0;
      u2_valid  <= 1'b0;
      u3_valid  <= 1'b0;
      ctx_rd_en <= 1'b0;
    end else begin
      u1_valid  <= u0_valid;
      u2_valid  <= u1_valid;
      u3_valid  <= u2_valid;
      ctx_rd_en <= u0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    ctx_rd_addr <= u0_trib;
    u1_trib  <= u0_trib;
    u1_base  <= {1'b0, u0_trib} + {u0_trib, 1'b0};
    u1_bits  <= u0_bits;
    u1_whole <= u0_whole;
    u1_fresh <= head_info[7] && !u0_sweep;
    u1_empty <= u0_sweep;
    u2_trib  <= u1_trib;
    u2_base  <= u1_base;
    u2_bits  <= u1_bits;
    u2_whole <= u1_whole;
    u2_fresh <= u1_fresh;
    u2_empty <= u1_empty;
    u3_trib  <= u2_trib;
    u3_base  <= u2_base;
    u3_bits  <= u2_bits;
    u3_whole <= u2_whole;
    u3_fresh <= u2_fresh;
    u3_empty <= u2_empty;
  end

  // Count output FIFO room, less the bytes already promised
  logic [4:0] out_wr;
  logic [4:0] out_rd;
  logic [4:0] out_count;
  logic [1:0] u4_pushes;
  logic [1:0] u5_pushes;
  logic [1:0] u6_pushes;

  assign out_count = out_wr - out_rd;
  assign out_free  = 5'(OUT_DEPTH) - out_count - {3'd0, u4_pushes} - {3'd0, u5_pushes} - {3'd0, u6_pushes};

  // Pack the bits, place the byte and drain the queue
  logic [6:0] u3_part;
  logic [2:0] u3_count;
  logic [2:0] u3_head;
  logic [2:0] u3_len;
  logic [7:0] u3_byte;
  logic       u3_full;
  logic [6:0] u3_next_part;
  logic [2:0] u3_next_count;
  logic       u3_direct;
  logic [1:0] u3_drain;
  logic       u3_enqueue;
  logic       u3_drop;
  logic [2:0] u3_next_head;
  logic [2:0] u3_next_len;
  logic [2:0] u3_tail;
  logic [2:0] u3_second;
  logic [9:0] u3_addr0;
  logic [9:0] u3_addr1;

  always_comb begin
    logic [2:0]  fill;
    logic [3:0]  total;
    logic [14:0] joined;
    logic [2:0]  even_slot;
    logic [2:0]  odd_slot;
    logic [3:0]  sum;

    u3_part  = ctx_rd_data[6:0];
    u3_count = ctx_rd_data[9:7];
    u3_head  = ctx_rd_data[12:10];
    u3_len   = ctx_rd_data[15:13];

    // Drop the partial byte after a restart of the DS2
    fill   = u3_fresh ? 3'd0 : u3_count;
    joined = {8'd0, u3_part & 7'((8'd1 << fill) - 8'd1)} | ({7'd0, u3_bits} << fill);
    total  = {1'b0, fill} + (u3_empty ? 4'd0 : u3_whole ? 4'd8 : 4'd7);
    u3_full       = (total >= 4'd8);
    // Put the earliest bit in bit 7
    for (int i = 0; i < 8; i++) begin
      u3_byte[i] = joined[7 - i];
    end
    u3_next_part  = u3_full ? joined[14:8] : joined[6:0];
    u3_next_count = u3_full ? 3'(total - 4'd8) : total[2:0];

    u3_direct = u3_full && (u3_len == 3'd0) && (out_free != 5'd0);
    if (u3_len >= 3'd2 && out_free >= 5'd2) begin
      u3_drain = 2'd2;
    end else if (u3_len != 3'd0 && out_free != 5'd0) begin
      u3_drain = 2'd1;
    end else begin
      u3_drain = 2'd0;
    end
    u3_enqueue = u3_full && !u3_direct && ((u3_len - {1'b0, u3_drain}) < 3'd6);
    u3_drop    = u3_full && !u3_direct && !u3_enqueue;

    sum = {1'b0, u3_head} + {2'b00, u3_drain};
    u3_next_head = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
    u3_next_len  = u3_len - {1'b0, u3_drain} + {2'b00, u3_enqueue};
    sum = {1'b0, u3_head} + {1'b0, u3_len};
    u3_tail   = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
    u3_second = (u3_head == 3'd5) ? 3'd0 : u3_head + 3'd1;

    // Address the slots, slot k of a DS1 being in bit buffer k mod 2 at word 3 x DS1 + k div 2
    even_slot = u3_head[0] ? u3_second : u3_head;
    odd_slot  = u3_head[0] ? u3_head : u3_second;
    u3_addr0  = u3_base + {8'd0, even_slot[2:1]};
    u3_addr1  = u3_base + {8'd0, odd_slot[2:1]};
  end

  // Judge each sweep group at its last lane's U3
  assign sweep_left = u3_valid && u3_empty && (u3_next_len != 3'd0);
  assign sweep_last = u3_valid && u3_empty && (u3_trib[1:0] == 2'd3);
  assign sweep_wrap = sweep_last && !sweep_again && !sweep_left && (sweep_addr[6:0] == 7'(KEYS - 1));

  // Read the queue in U4, write its tail in U5 and push to the FIFO in U6
  // A full queue has its tail at its head slot. Issue the tail write one cycle after the head read,
  // because the macro does not define a read and a write of one address in the same cycle.
  logic        u4_valid;
  logic        u5_valid;
  logic        u6_valid;
  logic        u4_direct;
  logic        u5_direct;
  logic        u6_direct;
  logic        u4_first_odd;
  logic        u5_first_odd;
  logic        u6_first_odd;
  logic [7:0]  u4_byte;
  logic [7:0]  u5_byte;
  logic [7:0]  u6_byte;
  logic [8:0]  u4_trib;
  logic [8:0]  u5_trib;
  logic [8:0]  u6_trib;
  logic        u4_enqueue;
  logic        u4_tail_odd;
  logic [9:0]  u4_tail_addr;

  logic        buf_rd_en;
  logic [9:0]  buf_rd_addr0;
  logic [9:0]  buf_rd_addr1;
  logic [7:0]  buf_rd_data0;
  logic [7:0]  buf_rd_data1;
  logic        buf_wr_en0;
  logic        buf_wr_en1;
  logic [9:0]  buf_wr_addr;
  logic [7:0]  buf_wr_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      u4_valid    <= 1'b0;
      u5_valid    <= 1'b0;
      u6_valid    <= 1'b0;
      u4_pushes   <= 2'd0;
      u5_pushes   <= 2'd0;
      u6_pushes   <= 2'd0;
      u4_enqueue  <= 1'b0;
      ctx_wr_en   <= 1'b0;
      buf_rd_en   <= 1'b0;
      buf_wr_en0  <= 1'b0;
      buf_wr_en1  <= 1'b0;
      ev_overflow <= 1'b0;
      sweep_addr  <= 9'd0;
      sweep_done  <= 1'b0;
      sweep_again <= 1'b0;
      drain_dirty <= 1'b0;
      drain_seen  <= 1'b0;
    end else begin
      u4_valid    <= u3_valid;
      u5_valid    <= u4_valid;
      u6_valid    <= u5_valid;
      u4_pushes   <= u3_valid ? (u3_direct ? 2'd1 : u3_drain) : 2'd0;
      u5_pushes   <= u4_pushes;
      u6_pushes   <= u5_pushes;
      u4_enqueue  <= u3_valid && u3_enqueue;
      buf_rd_en   <= u3_valid && (u3_drain != 2'd0);
      buf_wr_en0  <= u4_enqueue && !u4_tail_odd;
      buf_wr_en1  <= u4_enqueue && u4_tail_odd;
      ev_overflow <= u3_valid && u3_drop;

      // Sweep the DS1 contexts once after reset
      // The sweep, not a valid flag, keeps stale words out. It takes 336 cycles, far less than any
      // DS2 needs to reach frame.
      ctx_wr_en <= !sweep_done || u3_valid;
      if (!sweep_done) begin
        sweep_addr <= (sweep_addr == 9'(TRIBS - 1)) ? 9'd0 : sweep_addr + 9'd1;
        sweep_done <= (sweep_addr == 9'(TRIBS - 1));
      end else if (sweep_last && !sweep_again && !sweep_left) begin
        sweep_addr <= sweep_wrap ? 9'd0 : sweep_addr + 9'd1;
      end
      sweep_again <= !sweep_last && (sweep_again || sweep_left);

      // Keep sweeping while a queue may hold bytes
      // A pass of the sweep sees every queue, so a pass that leaves none holding bytes ends it.
      drain_seen  <= (drain_seen && !sweep_wrap) || (u3_valid && u3_next_len != 3'd0);
      drain_dirty <= (sweep_wrap ? drain_seen : drain_dirty) || (u3_valid && u3_next_len != 3'd0);
    end
  end

  always_ff @(posedge gclk) begin
    ctx_wr_addr  <= sweep_done ? u3_trib : sweep_addr;
    ctx_wr_data  <= sweep_done ? {16'd0, u3_next_len, u3_next_head, u3_next_count, u3_next_part} : 32'd0;
    buf_rd_addr0 <= u3_addr0;
    buf_rd_addr1 <= u3_addr1;
    u4_direct    <= u3_direct;
    u4_first_odd <= u3_head[0];
    u4_byte      <= u3_byte;
    u4_trib      <= u3_trib;
    u4_tail_odd  <= u3_tail[0];
    u4_tail_addr <= u3_base + {8'd0, u3_tail[2:1]};
    buf_wr_addr  <= u4_tail_addr;
    buf_wr_data  <= u4_byte;
    u5_direct    <= u4_direct;
    u5_first_odd <= u4_first_odd;
    u5_byte      <= u4_byte;
    u5_trib      <= u4_trib;
    u6_direct    <= u5_direct;
    u6_first_odd <= u5_first_odd;
    u6_byte      <= u5_byte;
    u6_trib      <= u5_trib;
  end

  // Push up to two bytes a cycle and load the output register
  // Packed, because an unpacked array written under one gated clock per entry reads as a memory
  // whose write clocks differ, which a netlist reader cannot map to flops
  logic [OUT_DEPTH-1:0][8:0] out_trib;
  logic [OUT_DEPTH-1:0][7:0] out_data;
  logic [7:0] push_first;
  logic [7:0] push_second;
  logic       take;

  assign push_first  = u6_direct ? u6_byte : (u6_first_odd ? buf_rd_data1 : buf_rd_data0);
  assign push_second = u6_first_odd ? buf_rd_data0 : buf_rd_data1;
  assign take        = (!ds1_valid || ds1_ready) && (out_count != 5'd0);

  // Gate each FIFO entry
  // An entry loads only when the first or the second pushed byte lands in it, never both in one
  // cycle, so it needs no enable flops. The entries have no reset, so the gates have no reset term.
  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_out
    logic first;
    logic second;
    logic entry_clock;

    assign first  = u6_valid && u6_pushes != 2'd0 && out_wr[3:0] == 4'(entry);
    assign second = u6_valid && u6_pushes == 2'd2 && 4'(out_wr[3:0] + 4'd1) == 4'(entry);

    m13_clock_gate u_gate (
      .clk         (gclk),
      .enable      (first || second),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      out_trib[entry] <= u6_trib;
      out_data[entry] <= first ? push_first : push_second;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr    <= 5'd0;
      out_rd    <= 5'd0;
      ds1_valid <= 1'b0;
      ds1_trib  <= 9'd0;
      ds1_data  <= 8'd0;
    end else begin
      if (u6_valid) begin
        out_wr <= out_wr + {3'd0, u6_pushes};
      end
      if (take) begin
        out_rd    <= out_rd + 5'd1;
        ds1_valid <= 1'b1;
        ds1_trib  <= out_trib[out_rd[3:0]];
        ds1_data  <= out_data[out_rd[3:0]];
      end else if (ds1_ready) begin
        ds1_valid <= 1'b0;
      end
    end
  end

  // RAMs
  m13_sram_32x512 u_ds1_ctx_ram (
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

  m13_sram_8x1024 u_bitbuf_ram0 (
    .clk     (gclk),
    .core_clk (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (buf_wr_en0),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr0),
    .rd_data (buf_rd_data0)
  );

  m13_sram_8x1024 u_bitbuf_ram1 (
    .clk     (gclk),
    .core_clk (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (buf_wr_en1),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr1),
    .rd_data (buf_rd_data1)
  );

  // Enable the clock while anything is pending or in flight, and during reset
  assign gate_enable = !rst_n || !sweep_done || (pending_nz != '0) || (cand_valid != '0)
                       || p_valid || q_valid || r_valid || g1_valid || g2_valid || g3_valid
                       || (queue_count != 3'd0) || u1_valid || u2_valid || u3_valid
                       || u4_valid || u5_valid || u6_valid || ctx_wr_en || buf_rd_en
                       || buf_wr_en0 || buf_wr_en1 || ev_overflow || (out_count != 5'd0) || ds1_valid
                       || drain_dirty
                       || grp_commit || grp_tag || grp_flush || grp_start || (grp_line_flush != '0);

  // Check ring and FIFO room
  // A ring holds at most five pending groups, so the group being written is never read.
  // Both checks are held off until the reset is known to be released, because the reset
  // synchronizer's output is unknown before its second clock edge.
  property ring_room;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      grp_commit |-> ring_pending[grp_key] <= 3'd4;
  endproperty

  property out_room;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      out_count <= 5'(OUT_DEPTH);
  endproperty

  // A granted group read takes a group that its ring holds
  // A restart that empties the ring in the cycle of the read cancels the read, so a grant never
  // finds the ring empty.
  property ring_pop;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      grant |-> ring_pending[r_key] != 3'd0;
  endproperty

  assert property (ring_room);
  assert property (out_room);
  assert property (ring_pop);

endmodule
