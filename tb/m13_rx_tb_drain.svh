// Nankeen-M13 full queue drain

  // Sizes of the interface specification, Tributaries and DS1 output
  localparam int QUEUE_BYTES = 6;
  localparam int FIFO_BYTES = 16;

  // The first DS1_OVERFLOW read is executed DROP_EDGES to DROP_EDGES + 3 edges after the return, and
  // only a drop counted after it fails the run. A byte that reaches its queue at the return edge still
  // finds the queue and the FIFO as the stall left them, and its drop reaches the counter two edges later.
  localparam int DROP_EDGES = 8;

  // Transfer edges of each tributary's queued bytes, from the return edge on
  localparam int FULL_KEEP = 32;
  bit full_armed = 0;
  int full_changed = -1;
  longint full_return = -1;
  longint full_seen;
  int full_transfers;
  bit full_open[TRIBS];
  bit full_cut[TRIBS];
  int full_count[TRIBS];
  int full_ahead[TRIBS];
  int full_gaps[TRIBS];
  int full_locks[TRIBS];
  longint full_out[TRIBS][FULL_KEEP];

  // Results
  int full_queued;
  int full_queues;
  int full_chance;
  int full_late;
  int full_owing;
  longint full_last;
  int full_last_trib;
  longint full_line_last[LINES];
  int full_line_trib[LINES];

  // Arm at the end of the stall, while nothing transfers
  function automatic void full_arm();
    full_return = -1;
    full_seen = ds1_transfers;
    full_transfers = 0;
    for (int t = 0; t < TRIBS; t++) begin
      full_open[t] = model.checker_locked(t);
      full_cut[t] = 0;
      full_count[t] = 0;
      full_ahead[t] = 0;
      full_gaps[t] = model.check_gaps[t];
      full_locks[t] = model.check_locks[t];
      if (!full_open[t]) fail($sformatf("drain_full: tributary %0d is not locked at the return, so its queued bytes are unknown", t));
    end
    full_armed = 1;
  endfunction

  // Take every transfer from the return edge on, once the checker has placed it
  always @(clk_tick) begin
    if (full_armed) full_step();
  end

  function automatic void full_step();
    if (full_return < 0) begin
      if (!last_ready) return;
      full_return = clk_edge;
    end
    if (ds1_transfers == full_seen) return;
    full_seen = ds1_transfers;

    // the output register and the FIFO, full since early in the stall, hand out the first 17 bytes
    full_byte(int'(held_trib), full_transfers <= FIFO_BYTES);
    full_transfers++;
  endfunction

  // A byte is queued when its group was released LATENCY_CYCLES or more before the return edge. A gap or
  // a new byte boundary ends the tributary's queued bytes, and so does an in-order byte released later.
  function automatic void full_byte(int t, bit ahead);
    int gaps, locks;
    longint released;
    if (t >= TRIBS) return;
    gaps = model.check_gaps[t] - full_gaps[t];
    locks = model.check_locks[t] - full_locks[t];
    full_gaps[t] = model.check_gaps[t];
    full_locks[t] = model.check_locks[t];
    if (!full_open[t]) return;
    if (gaps != 0 || locks != 0 || !model.checker_locked(t)) begin
      full_open[t] = 0;
      full_cut[t] = 1;
      return;
    end
    released = model.release_edge_of_bit(t, model.check_next[t] - 1);
    if (released < 0 || released + LATENCY_CYCLES > full_return) begin
      full_open[t] = 0;
      return;
    end
    if (full_count[t] == FULL_KEEP) begin
      fail($sformatf("drain_full: tributary %0d sent %0d queued bytes, more than the block holds", t, FULL_KEEP));
      full_open[t] = 0;
      return;
    end
    full_out[t][full_count[t]] = clk_edge;
    full_count[t]++;
    full_ahead[t] += ahead;
  endfunction

  // A tributary of a running line is done once its queued bytes end. One of the changed line may get no
  // more bytes, so it is done once its queue is out.
  function automatic bit full_waiting(int t);
    if (!full_open[t]) return 0;
    if (t / 28 == full_changed) return full_count[t] - full_ahead[t] < QUEUE_BYTES;
    return 1;
  endfunction

  function automatic bit full_settled();
    for (int t = 0; t < TRIBS; t++) begin
      if (full_waiting(t)) return 0;
    end
    return 1;
  endfunction

  function automatic void full_judge();
    int kept;
    longint last;
    full_queued = 0;
    full_queues = 0;
    full_chance = 0;
    full_late = 0;
    full_owing = 0;
    full_last = -1;
    full_last_trib = -1;
    for (int l = 0; l < LINES; l++) begin
      full_line_last[l] = -1;
      full_line_trib[l] = -1;
    end
    for (int t = 0; t < TRIBS; t++) begin
      kept = full_count[t];

      // A new byte matches the expected one by chance once in 256 and then looks queued. A queue holds
      // six bytes, so such a byte shows as a seventh, just ahead of the gap or restart that follows it.
      while (full_cut[t] && kept - full_ahead[t] > QUEUE_BYTES) kept--;
      full_chance += full_count[t] - kept;
      if (kept - full_ahead[t] > QUEUE_BYTES)
        fail($sformatf("drain_full: tributary %0d had %0d bytes in its queue at the return, more than %0d", t, kept - full_ahead[t], QUEUE_BYTES));
      if (kept - full_ahead[t] == QUEUE_BYTES) full_queues++;
      if (full_waiting(t)) begin
        full_owing++;
        if (full_owing <= 4 && t / 28 != full_changed)
          fail($sformatf("drain_full: tributary %0d still owes queued bytes from bit %0d %0d cycles after the return", t, model.check_next[t],
                         clk_edge - full_return));
        if (full_owing <= 4 && t / 28 == full_changed)
          fail($sformatf("drain_full: tributary %0d of the changed line has %0d of its six queued bytes out %0d cycles after the return", t,
                         kept - full_ahead[t], clk_edge - full_return));
      end
      full_queued += kept;
      if (kept == 0) continue;

      last = full_out[t][kept - 1] - full_return;
      if (last > full_line_last[t / 28]) begin
        full_line_last[t / 28] = last;
        full_line_trib[t / 28] = t;
      end
      if (last > full_last) begin
        full_last = last;
        full_last_trib = t;
      end
      if (last > DRAIN_BOUND_CYCLES) begin
        full_late++;
        if (full_late <= 4)
          fail($sformatf("drain_full: tributary %0d's last queued byte left %0d cycles after ds1_ready returned, limit %0d", t, last, DRAIN_BOUND_CYCLES));
      end
    end
  endfunction

  // Core edges counted by ring edge r, which is still to come
  function automatic longint clk_at_ring_edge(longint r);
    return clk_edge + longint'($floor((ring_time[ring_edge % 1024] + real'(r - ring_edge) * RING_PERIOD_NS - clk_edge_time) / period_ns));
  endfunction

  // Line placement of the workload run for phase 0, else drawn from the phase number
  task automatic full_lines(input int phase);
    if (phase == 0) begin
      for (int l = 0; l < 4; l++) setup_line(l, (l < 2) ? MODE_M23 : MODE_CBIT, 0, 0, 0, 390, 0, 1);
      setup_line(4, MODE_M23, 1237, 300, 0, 390, 0, 1);
      setup_line(5, MODE_CBIT, 1237, 300, 0, 390, 0, 1);
      for (int l = 6; l < LINES; l++) setup_line(l, l % 2, 611 * l + 3, 97 * l, 131, 350 + 7 * l, 9, 1);
      return;
    end
    model.random_state = model.random_state ^ (32'h9E37_79B9 * phase);
    for (int l = 0; l < LINES; l++) begin
      int mode, bit_offset, ds2_offset, ds2_spread, stuff_step, stuff_spread;
      mode = int'(model.next_random() % 2);
      bit_offset = int'(model.next_random() % DS3_BITS);
      ds2_offset = int'(model.next_random() % M12_BITS);
      ds2_spread = int'(model.next_random() % 300);
      stuff_step = 340 + int'(model.next_random() % 80);
      stuff_spread = int'(model.next_random() % 16);
      setup_line(l, mode, bit_offset, ds2_offset, ds2_spread, stuff_step, stuff_spread, 1);
      note($sformatf("drain_full: line %0d %0s at bit %0d, DS2s from bit %0d spread %0d, stuff %0d + %0d per DS2", l,
                     mode == MODE_M23 ? "M23" : "C-bit", bit_offset, ds2_offset, ds2_spread, stuff_step, stuff_spread));
    end
  endtask

  // Line bytes with the E3 line at 7 for every 9 of each DS3 line (34.80 Mb/s), spread evenly
  task automatic full_e3_bus(input int e3_line);
    line_count = 0;
    for (int round = 0; round < 9; round++) begin
      for (int l = 0; l < LINES; l++) begin
        if (l != e3_line || (round * 7) / 9 != ((round + 1) * 7) / 9) begin
          line_list[line_count] = l;
          line_count++;
        end
      end
    end
    round_robin = line_count - 1;
    burst_left = 0;
  endtask

  // Twelve DS3 lines at the nominal rate with ds1_ready low until every queue is full, one of them
  // disabled or rewritten to E3 in the stall, and the drain of the bytes queued at the return
  task automatic test_drain_full();
    string variant;
    int phase, low_cycles, change_line, change_at, id, allowance, gaps, gaps_before;
    longint low_start, nominal, earliest, ready_edge;
    bit [31:0] stall_drops, late_drops;
    bit [3:0] status;
    bit complete;

    if (!$value$plusargs("drain=%s", variant)) variant = "all";
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("low=%d", low_cycles)) low_cycles = 4000;
    if (!$value$plusargs("line=%d", change_line)) change_line = 5;
    if (!$value$plusargs("change_at=%d", change_at)) change_at = low_cycles - 300;
    full_changed = (variant == "all") ? -1 : change_line;
    if (variant != "all" && variant != "disable" && variant != "e3") begin
      fail($sformatf("drain_full: +drain=%s, expected all, disable or e3", variant));
      return;
    end
    note($sformatf("drain_full: %0s, phase %0d, ds1_ready low for %0d cycles, line %0d changed %0d cycles into the stall", variant, phase,
                   low_cycles, change_line, change_at));

    // Bring twelve DS3 lines up at the nominal rate
    full_lines(phase);
    use_lines(0, LINES);
    nominal = longint'(67104.0 * period_ns + 0.5);
    bus_numerator = int'(nominal);
    bring_up(HUNT_FAST, 500_000, 0, "drain_full bring-up");
    expect_no_counts("drain_full counters after bring-up");
    expect_status_clear(0, LINES, "drain_full line status");
    wait_clk(2000);
    expect_port_counters_clear("drain_full DROPPED and DS1_OVERFLOW before the stall");

    // Allow gaps on the lines that run on, searched far enough for stalls of up to about 80,000 cycles
    model.gap_search = 192;
    gaps_before = 0;
    for (int t = 0; t < TRIBS; t++) begin
      model.check_gaps_ok[t] = variant == "all" || t / 28 != change_line;
      if (model.check_gaps_ok[t]) gaps_before += model.check_gaps[t];
    end

    // Stall the output and change one line
    note("drain_full: ds1_ready low");
    ready_mode = 1;
    low_start = clk_edge;
    ready_edge = low_start + low_cycles + 2;
    if (variant != "all") begin
      while (clk_edge < low_start + change_at) @(clk_tick);
      use_lines_but(change_line);
      bus_numerator = int'(nominal * 11 / 12);
      if (variant == "disable") begin
        reg_write(A_LINE_CFG + 16'(change_line), 32'h0);
        model.checker_expect_line(change_line, 0);
        line_config[change_line] = 0;
        note($sformatf("drain_full: LINE_CFG %0d written 0", change_line));
      end else begin
        wait_clk(20);
        setup_line(change_line, MODE_E3, 389 * change_line + 7 * phase, 31 * change_line, 97, 436, 11, 1);
        allow_line_restart(change_line);
        reg_write(A_LINE_CFG + 16'(change_line), line_config[change_line]);
        model.checker_expect_line(change_line, 1);
        full_e3_bus(change_line);
        bus_numerator = int'((nominal * 106 + 54) / 108);
        note($sformatf("drain_full: LINE_CFG %0d written %h, the line now E3", change_line, line_config[change_line]));
      end
    end
    if (clk_edge > low_start + low_cycles - 100) fail("drain_full: the line change ran into the last 100 cycles of the stall");

    // Time the first DS1_OVERFLOW read, with the ring kept free of status reads
    while (clk_edge < low_start + low_cycles - 100) @(clk_tick);
    watch_hold = 1;
    while (frames_started < frames_queued || send_byte < 8) @(ring_tick);
    earliest = ring_edge + 2;
    if (earliest < last_frame_start + 16) earliest = last_frame_start + 16;
    while (clk_at_ring_edge(earliest + 7) + 3 < ready_edge + DROP_EDGES) earliest++;
    ring_queue(8'h00, CMD_READ, A_DS1_OVERFLOW, 32'h0, earliest, 0, id);

    // Release the output
    while (clk_edge < low_start + low_cycles) @(clk_tick);
    full_arm();
    ready_mode = 0;
    ring_collect(id, status, stall_drops, complete);
    watch_hold = 0;
    if (!complete || status != S_OK) fail($sformatf("drain_full: read of DS1_OVERFLOW: status %h, frame complete %b", status, complete));
    if (full_return != ready_edge) fail($sformatf("drain_full: ds1_ready returned at edge %0d, not %0d", full_return, ready_edge));
    allowance = int'(clk_at_ring[(frame_start[id] + 7) % 1024] + 3 - full_return);
    note($sformatf("drain_full: ds1_ready high again at edge %0d, DS1_OVERFLOW reads %0d %0d edges later", full_return, stall_drops, allowance));
    if (allowance < DROP_EDGES || allowance > DROP_EDGES + 3)
      fail($sformatf("drain_full: DS1_OVERFLOW read %0d edges after the return, not %0d to %0d", allowance, DROP_EDGES, DROP_EDGES + 3));

    // Wait for every queued byte, then for any later drop
    while (!full_settled() && clk_edge < full_return + DRAIN_BOUND_CYCLES + 3000) wait_clk(16);
    note($sformatf("drain_full: queued bytes accounted for %0d cycles after the return", clk_edge - full_return));
    wait_clk(1000);
    reg_read(A_DS1_OVERFLOW, late_drops);
    full_armed = 0;

    // Judge the drain
    full_judge();
    gaps = -gaps_before;
    for (int t = 0; t < TRIBS; t++) begin
      if (model.check_gaps_ok[t]) gaps += model.check_gaps[t];
      model.check_gaps_ok[t] = 0;
    end
    model.gap_search = 64;
    for (int l = 0; l < LINES; l++)
      note($sformatf("drain_full: line %0d's queued bytes out %0d cycles after the return (tributary %0d)", l, full_line_last[l], full_line_trib[l]));
    note($sformatf("drain_full: %0d bytes queued at the return, %0d of %0d queues full, the last out %0d cycles after it (tributary %0d)",
                   full_queued, full_queues, TRIBS, full_last, full_last_trib));
    note($sformatf("drain_full: %0d bytes dropped in the stall, %0d after the first read, %0d missing from the running tributaries, %0d new bytes taken for queued ones by chance",
                   stall_drops, late_drops, gaps, full_chance));
    if (full_queues != TRIBS)
      fail($sformatf("drain_full: %0d of %0d queues held six bytes at the return, so the stall did not fill every queue", full_queues, TRIBS));
    if (late_drops != 0) fail($sformatf("drain_full: %0d bytes dropped %0d or more edges after the return", late_drops, allowance));
    if (variant == "all" && gaps != stall_drops + late_drops)
      fail($sformatf("drain_full: %0d bytes missing from the tributaries, %0d counted in DS1_OVERFLOW", gaps, stall_drops + late_drops));
    if (variant != "all" && gaps > stall_drops + late_drops)
      fail($sformatf("drain_full: %0d bytes missing from the running tributaries, only %0d counted in DS1_OVERFLOW", gaps, stall_drops + late_drops));

    $display("FIGURE drain %0s phase %0d low %0d line %0d at %0d queued %0d full %0d last %0d trib %0d running %0d changed %0d read %0d stall_drops %0d late_drops %0d chance %0d errors %0d",
             variant, phase, low_cycles, change_line, change_at, full_queued, full_queues, full_last, full_last_trib,
             full_running_last(), variant == "all" ? -1 : full_line_last[change_line], allowance,
             stall_drops, late_drops, full_chance, model.check_errors);
  endtask

  // Latest queued byte on the lines other than the changed one
  function automatic longint full_running_last();
    longint last;
    last = -1;
    for (int l = 0; l < LINES; l++) begin
      if (l != full_changed && full_line_last[l] > last) last = full_line_last[l];
    end
    return last;
  endfunction
