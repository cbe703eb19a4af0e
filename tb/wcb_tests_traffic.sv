module wcb_tests_traffic;
  import wcb_ref_pkg::*;

  localparam real GbpsLimit = 34.1;

  int unsigned line_number[Sources];

  // A fresh line of a source, away from every other source's lines.
  function automatic logic [43:6] fresh_line(int source);
    return {6'h05, 8'(source), 24'(line_number[source]++)};
  endfunction

  task automatic push_full_line(int core, logic [43:6] line);
    wcb_tb.ring.push_store(core, {line, 1'b0}, 32'hFFFF_FFFF, wcb_tb.next_data(core));
    wcb_tb.ring.push_store(core, {line, 1'b1}, 32'hFFFF_FFFF, wcb_tb.next_data(core));
  endtask

  // Full-line DMA bursts of one, two or four lines, never across 4 KB.
  task automatic push_dma_lines(int id, int lines);
    logic [43:6] line;
    line = fresh_line(Cores + id);
    line_number[Cores + id] += 3;
    line[7:6] = 2'b00;
    wcb_tb.dma.push_burst(id, {line, 6'd0}, 2 * lines - 1);
  endtask

  task automatic keep_full_rate(ref int dma_turn);
    for (int c = 0; c < 16; c++)
      while (wcb_tb.ring.queued(c) < 4) push_full_line(c, fresh_line(c));
    while (wcb_tb.dma.bursts_queued() < 6) begin
      push_dma_lines(dma_turn % 8, 1 << (dma_turn % 3));
      dma_turn++;
    end
  endtask

  // Random partial stores, fences and snoops over a small set of lines, so
  // that sources meet on line addresses.
  logic [43:6] shared_lines[16];

  function automatic logic [43:6] mixed_line(int source);
    if ($urandom_range(0, 3) == 0) return shared_lines[$urandom_range(0, 15)];
    return {6'h06, 8'(source), 24'($urandom_range(0, 5))};
  endfunction

  task automatic mixed_traffic(int cycles, int store_pct, int fence_pct, int snoop_pct, int dma_pct,
                               int bad_pct = 0);
    foreach (shared_lines[i]) shared_lines[i] = {6'h07, 32'(i * 3)};
    for (int t = 0; t < cycles; t++) begin
      if ($urandom_range(1, 100) <= store_pct) begin
        int core;
        logic [43:6] line;
        core = $urandom_range(0, 15);
        if (wcb_tb.ring.queued(core) < 6) begin
          if ($urandom_range(1, 100) <= fence_pct) begin
            wcb_tb.ring.push_fence(core);
          end else begin
            line = mixed_line(core);
            wcb_tb.ring.push_store(core, {line, 1'($urandom())}, wcb_tb.random_strobes(), wcb_tb.next_data(core));
          end
        end
      end
      if ($urandom_range(1, 100) <= dma_pct && wcb_tb.dma.bursts_queued() < 8) begin
        int id;
        int len;
        logic [43:6] line;
        id = $urandom_range(0, 7);
        line = mixed_line(Cores + id);
        len = $urandom_range(0, 3);
        if ($urandom_range(1, 100) <= bad_pct)
          wcb_tb.dma.push_burst(id, {line, 6'd0}, len, 5, $urandom_range(0, 1) ? 0 : 2);
        else
          wcb_tb.dma.push_burst(id, {line, 1'($urandom()), 5'd0}, len, 5, 1, 32'hFFFF_FFFF, 1);
      end
      if ($urandom_range(1, 100) <= snoop_pct && wcb_tb.ring.snoops.size() < 4)
        wcb_tb.ring.push_snoop($urandom_range(0, 1) ? mixed_line($urandom_range(0, Sources - 1))
                                                    : {6'h08, 32'($urandom())});
      wcb_tb.step();
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint merge_start;
    longint release_start;
    longint window_start;
    real    merge_gbps;
    real    release_gbps;
    int     dma_turn;

    wcb_tb.device.b_min = 2;
    wcb_tb.device.b_max = 6;
    dma_turn = 0;

    for (int t = 0; t < 2600; t++) begin
      keep_full_rate(dma_turn);
      if (t == 500) begin
        merge_start = wcb_tb.board.merge_count;
        release_start = wcb_tb.board.release_count;
        window_start = wcb_tb.cycle;
      end
      wcb_tb.step();
    end
    merge_gbps = 32.0 * (wcb_tb.board.merge_count - merge_start) / ((wcb_tb.cycle - window_start) * wcb_tb.period_ns);
    release_gbps = 32.0 * (wcb_tb.board.release_count - release_start) /
                   ((wcb_tb.cycle - window_start) * wcb_tb.period_ns);
    $display("workload: %0d stores merged and %0d beats released in %0d cycles", wcb_tb.board.merge_count - merge_start,
             wcb_tb.board.release_count - release_start, wcb_tb.cycle - window_start);
    $display("FIGURE merge_gbps %0.2f", merge_gbps);
    $display("FIGURE release_gbps %0.2f", release_gbps);
    if (merge_gbps < GbpsLimit) fail($sformatf("merge throughput %0.2f GB/s is below %0.1f", merge_gbps, GbpsLimit));
    if (release_gbps < GbpsLimit) fail($sformatf("release throughput %0.2f GB/s is below %0.1f", release_gbps, GbpsLimit));
    wcb_tb.drain("workload full lines");

    // m_axi_wready held low: once the MMIO pool is full, DMA lines must
    // still leave on the ring at one beat per cycle
    wcb_tb.device.w_hold = 1;
    for (int t = 0; t < 500; t++) begin
      keep_full_rate(dma_turn);
      if (t == 150) begin
        release_start = wcb_tb.board.release_count;
        window_start = wcb_tb.cycle;
      end
      wcb_tb.step();
    end
    release_gbps = 32.0 * (wcb_tb.board.release_count - release_start) /
                   ((wcb_tb.cycle - window_start) * wcb_tb.period_ns);
    $display("workload: %0.2f GB/s released on the ring with m_axi_wready low", release_gbps);
    if (release_gbps < GbpsLimit)
      fail($sformatf("ring egress gave %0.2f GB/s with m_axi_wready low (limit %0.1f)", release_gbps, GbpsLimit));
    wcb_tb.device.w_hold = 0;
    for (int c = 0; c < 16; c++) wcb_tb.ring.flits[c].delete();
    wcb_tb.drain("workload with m_axi_wready low", 8000);

    // mixed traffic with some back-pressure, for the power activity
    wcb_tb.device.aw_ready_pct = 90;
    wcb_tb.ring.out_ready_pct = 95;
    mixed_traffic(1500, 70, 4, 10, 40);
    wcb_tb.device.aw_ready_pct = 100;
    wcb_tb.ring.out_ready_pct = 100;
    wcb_tb.drain("workload mix");
    wcb_tb.check_counters("workload");
  endtask

  // LATENCY
  // Each case starts from an empty block, so nothing contends.
  task automatic wait_presented(int source, logic [43:6] line, longint after, output longint when,
                                input int limit = 200);
    when = -1;
    for (int t = 0; t < limit && when < 0; t++) begin
      foreach (wcb_tb.board.presentations[i])
        if (wcb_tb.board.presentations[i].source == source && wcb_tb.board.presentations[i].line == line &&
            wcb_tb.board.presentations[i].cycle > after)
          when = wcb_tb.board.presentations[i].cycle;
      if (when < 0) wcb_tb.step();
    end
    if (when < 0)
      fail($sformatf("%s line %h was not presented within %0d cycles", wcb_tb.board.model.source_name(source), line, limit));
  endtask

  int worst_close = 0;

  task automatic close_case(string label, int source, logic [43:6] line);
    longint closing;
    longint first;
    int     latency;
    closing = wcb_tb.board.last_store_cycle[source];
    wait_presented(source, line, closing, first);
    if (first >= 0) begin
      latency = int'(first - closing - 2);
      $display("latency: %s, close in cycle %0d, first beat in cycle %0d, %0d cycles", label, closing + 2, first, latency);
      if (latency > worst_close) worst_close = latency;
      if (latency > 5) fail($sformatf("%s: line close to first beat took %0d cycles (bound 5)", label, latency));
    end
    wcb_tb.drain(label);
  endtask

  task automatic wait_stores_accepted();
    while (!wcb_tb.ring.idle() || !wcb_tb.dma.idle()) wcb_tb.step();
    wcb_tb.step(2);
  endtask

  task automatic run_latency();
    logic [43:6] line;
    logic [43:6] other;

    wcb_tb.board.model.worst_miss = 0;
    wcb_tb.board.model.worst_hit = 0;

    for (int k = 0; k < 4; k++) begin
      // core line closed by being full
      line = fresh_line(5 + k);
      push_full_line(5 + k, line);
      wait_stores_accepted();
      close_case("core line full", 5 + k, line);

      // core line closed by a store to another line
      line = fresh_line(2 + k);
      other = fresh_line(2 + k);
      wcb_tb.ring.push_store(2 + k, {line, 1'b1}, 32'h0000_00F0, wcb_tb.next_data(2 + k));
      wcb_tb.step(6);
      wcb_tb.ring.push_store(2 + k, {other, 1'b0}, 32'h0F00_0000, wcb_tb.next_data(2 + k));
      wait_stores_accepted();
      close_case("core line closed by another line", 2 + k, line);
      wcb_tb.step(80);

      // DMA line closed by being full
      line = fresh_line(Cores + k);
      wcb_tb.dma.push_burst(k, {line, 6'd0}, 1);
      wait_stores_accepted();
      close_case("DMA line full", Cores + k, line);

      // DMA line closed by a burst to another line
      line = fresh_line(Cores + 4 + k);
      other = fresh_line(Cores + 4 + k);
      wcb_tb.dma.push_burst(4 + k, {line, 6'd0}, 0, 5, 1, 32'h00FF_0000);
      wcb_tb.step(6);
      wcb_tb.dma.push_burst(4 + k, {other, 6'd32}, 0);
      wait_stores_accepted();
      close_case("DMA line closed by another line", Cores + 4 + k, line);
      wcb_tb.step(80);
    end

    // snoop misses, with and without lines buffered elsewhere
    for (int k = 0; k < 6; k++) begin
      if (k % 2) wcb_tb.ring.push_store(k, {fresh_line(k), 1'b0}, 32'h0000_000F, wcb_tb.next_data(k));
      wcb_tb.step(4);
      wcb_tb.ring.push_snoop({6'h09, 32'(k)});
      wcb_tb.step(12);
    end
    wcb_tb.drain("snoop misses");

    // snoop hits on an open core line and an open DMA line
    for (int k = 0; k < 6; k++) begin
      line = fresh_line(k);
      wcb_tb.ring.push_store(k, {line, 1'(k)}, 32'h0000_FF00, wcb_tb.next_data(k));
      wcb_tb.step(8);
      wcb_tb.ring.push_snoop(line);
      wcb_tb.drain("snoop hit on a core line");
      line = fresh_line(Cores + k);
      wcb_tb.dma.push_burst(k, {line, 1'(k), 5'd0}, 0, 5, 1, 32'hF000_000F);
      wcb_tb.step(8);
      wcb_tb.ring.push_snoop(line);
      wcb_tb.drain("snoop hit on a DMA line");
    end

    $display("FIGURE close_to_beat_cycles %0d", worst_close);
    $display("FIGURE snoop_miss_cycles %0d", wcb_tb.board.model.worst_miss);
    $display("FIGURE snoop_hit_cycles %0d", wcb_tb.board.model.worst_hit);
    if (wcb_tb.board.model.snoop_hits != 12)
      fail($sformatf("latency: %0d snoops answered hit, expected 12", wcb_tb.board.model.snoop_hits));
    wcb_tb.check_counters("latency");
  endtask

  // ORDER UNDER BACK-PRESSURE
  task automatic shake_knobs();
    wcb_tb.ring.valid_pct = $urandom_range(50, 100);
    wcb_tb.ring.out_ready_pct = $urandom_range(30, 100);
    wcb_tb.ring.ack_min = 1;
    wcb_tb.ring.ack_max = ($urandom_range(0, 3) == 0) ? 300 : 30;
    wcb_tb.device.aw_ready_pct = $urandom_range(30, 100);
    wcb_tb.device.w_ready_pct = $urandom_range(30, 100);
    wcb_tb.device.b_min = 1;
    wcb_tb.device.b_max = ($urandom_range(0, 3) == 0) ? 200 : 20;
    wcb_tb.device.err_pct = $urandom_range(0, 5);
    wcb_tb.dma.aw_pct = $urandom_range(50, 100);
    wcb_tb.dma.w_pct = $urandom_range(50, 100);
    wcb_tb.dma.bready_pct = $urandom_range(30, 100);
  endtask

  task automatic release_knobs();
    wcb_tb.ring.valid_pct = 100;
    wcb_tb.ring.out_ready_pct = 100;
    wcb_tb.device.aw_ready_pct = 100;
    wcb_tb.device.w_ready_pct = 100;
    wcb_tb.device.b_max = 20;
    wcb_tb.dma.bready_pct = 100;
    wcb_tb.dma.aw_pct = 100;
    wcb_tb.dma.w_pct = 100;
  endtask

  task automatic run_order();
    bit flushing;
    flushing = 1;
    fork
      // flushes from software while the traffic runs
      while (flushing) begin
        wcb_tb.pstep($urandom_range(30, 120));
        if (flushing) wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
      end
    join_none
    if (wcb_tb.seed % 2 == 0) wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd0);
    for (int phase = 0; phase < 16; phase++) begin
      shake_knobs();
      mixed_traffic(700, 80, 6, 12, 45, 3);
    end
    flushing = 0;
    release_knobs();
    wcb_tb.pstep(20);

    // the last flush closes what IDLE_TIME 0 leaves open
    for (int t = 0; t < 4000 && !(wcb_tb.ring.queued_all() == 0 && wcb_tb.dma.idle()); t++) wcb_tb.step();
    wcb_tb.step(10);
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
    wcb_tb.drain("order", 8000);
    wcb_tb.check_counters("order");
    $display("order: %0d core lines and %0d DMA lines released, %0d snoop hits, %0d fences",
             wcb_tb.board.mmio_lines, wcb_tb.board.ring_lines, wcb_tb.board.model.snoop_hits,
             wcb_tb.ring.accepted_fences);
  endtask

  // CLOSES DUE TOGETHER
  // With IDLE_TIME 2 and a store of each core every 16 or so cycles, a core
  // line closes by idle time in nearly every cycle. A DMA line's first beat
  // may come 94 + 5 cycles after its close is due, or 5 cycles after a ring
  // beat accepted within that time, since with every egress port ready a
  // DMA line waits behind another one only while that one leaves.
  localparam int CloseIdleTime = 2;
  localparam int CloseWaitBound = 94;
  localparam int CloseToBeatBound = 5;
  localparam int MergeDelay = 2;
  localparam int CloseCycles = 2400;
  localparam int SnoopAfter = 2;         // W beat acceptance to snoop acceptance
  localparam int CloseLongIdle = 4000;
  localparam int HighRounds = 32;

  typedef struct {
    int          source;
    logic [43:6] line;
    longint      accept_cycle;           // snoop acceptance
    longint      first;                  // first beat of the hit line
    bit          flagged;
    wcb_snoop    snoop;                  // the model's record, with the response
  } close_snoop_t;

  bit           close_watching = 0;
  longint       close_judged[Sources];   // oldest store whose line's wait is measured
  longint       close_flagged[Sources];  // oldest store whose line was found late
  int           close_lines = 0;
  int           close_worst = -1;        // worst due close to first beat of a DMA line
  string        close_worst_text = "";
  int           close_snoop_worst = -1;  // worst snoop match to first beat of the hit line
  close_snoop_t close_snoops[$];
  int           close_held = 0;          // DMA lines due while ring_out was held

  typedef struct {
    longint start;
    longint stop;
  } close_window_t;

  close_window_t long_idle_windows[$];   // merges under CloseLongIdle
  close_window_t hold_windows[$];        // ring_out_ready held low

  function automatic int idle_time_at(longint merged);
    foreach (long_idle_windows[i])
      if (merged >= long_idle_windows[i].start && merged < long_idle_windows[i].stop) return CloseLongIdle;
    return CloseIdleTime;
  endfunction

  // The bound assumes every egress port ready. A close due while ring_out is
  // held on purpose, or within the allowed wait before the hold, is not timed.
  function automatic bit due_in_hold(longint due);
    foreach (hold_windows[i])
      if (due + CloseWaitBound + CloseToBeatBound >= hold_windows[i].start && due <= hold_windows[i].stop) return 1;
    return 0;
  endfunction

  // The due close of the oldest unreleased DMA line of a source.
  function automatic bit oldest_close_due(int source, output logic [43:6] line, output longint due,
                                          output longint merged);
    wcb_store st;
    if (wcb_tb.board.model.pending[source].size() == 0) return 0;
    st = wcb_tb.board.model.pending[source][0];
    line = st.addr[43:6];
    merged = st.accept_cycle + MergeDelay;
    due = merged + idle_time_at(merged);
    for (int k = 1; k < wcb_tb.board.model.pending[source].size(); k++) begin
      st = wcb_tb.board.model.pending[source][k];
      if (st.addr[43:6] != line) begin
        if (st.accept_cycle + MergeDelay < due) due = st.accept_cycle + MergeDelay;
        break;
      end
      if (st.accept_cycle + MergeDelay > due) break;
      merged = st.accept_cycle + MergeDelay;
      due = merged + idle_time_at(merged);
    end
    return 1;
  endfunction

  // First presentation of a line that is not yet released, -1 if none.
  function automatic longint unreleased_first(int source, logic [43:6] line, longint after);
    foreach (wcb_tb.board.model.presented[i])
      if (wcb_tb.board.model.presented[i].source == source && wcb_tb.board.model.presented[i].line == line &&
          wcb_tb.board.model.presented[i].first_cycle > after)
        return wcb_tb.board.model.presented[i].first_cycle;
    return -1;
  endfunction

  // Latest first beat allowed for a line whose close is due in cycle due.
  function automatic longint close_allowed(longint due);
    longint allowed;
    allowed = due + CloseWaitBound + CloseToBeatBound;
    for (int i = wcb_tb.board.ring_beat_cycles.size() - 1; i >= 0; i--)
      if (wcb_tb.board.ring_beat_cycles[i] <= due + CloseWaitBound + CloseToBeatBound) begin
        if (wcb_tb.board.ring_beat_cycles[i] + CloseToBeatBound > allowed)
          allowed = wcb_tb.board.ring_beat_cycles[i] + CloseToBeatBound;
        break;
      end
    return allowed;
  endfunction

  function automatic void watch_closes(longint now);
    logic [43:6] line;
    longint      due;
    longint      merged;
    longint      first;
    longint      allowed;
    wcb_store    st;

    for (int s = Cores; s < Sources; s++) begin
      if (!oldest_close_due(s, line, due, merged)) continue;
      st = wcb_tb.board.model.pending[s][0];
      first = unreleased_first(s, line, st.accept_cycle);
      if (due_in_hold(due)) begin
        if (first >= 0 && close_judged[s] != st.number) begin
          close_judged[s] = st.number;
          close_held++;
        end
      end else if (first >= 0) begin
        if (close_judged[s] != st.number) begin
          close_judged[s] = st.number;
          close_lines++;
          if (first - due > close_worst) begin
            close_worst = int'(first - due);
            close_worst_text = $sformatf("DMA ID %0d line %h, last merge in cycle %0d, close due in cycle %0d, first beat in cycle %0d",
                                         s - Cores, line, merged, due, first);
          end
        end
      end else if (now > due + CloseWaitBound + CloseToBeatBound && close_flagged[s] != st.number) begin
        allowed = close_allowed(due);
        if (now > allowed) begin
          close_flagged[s] = st.number;
          fail($sformatf("closes: DMA ID %0d line %h merged last in cycle %0d, close due in cycle %0d (IDLE_TIME %0d), no first beat on ring_out by cycle %0d (due close + %0d + %0d)",
                         s - Cores, line, merged, due, idle_time_at(merged), allowed, CloseWaitBound, CloseToBeatBound));
        end
      end
    end

    // a snoop hit closes the line in its match cycle; a snoop matched before
    // the store merged misses, and the line is then timed as above
    foreach (close_snoops[i]) begin
      if (close_snoops[i].first >= 0 || close_snoops[i].flagged) continue;
      if (close_snoops[i].snoop != null && close_snoops[i].snoop.response_cycle >= 0 && !close_snoops[i].snoop.hit)
        continue;
      first = unreleased_first(close_snoops[i].source, close_snoops[i].line, close_snoops[i].accept_cycle);
      if (first >= 0) begin
        close_snoops[i].first = first;
        if (close_snoops[i].snoop == null || close_snoops[i].snoop.response_cycle < 0 || close_snoops[i].snoop.hit)
          if (first - close_snoops[i].accept_cycle - 1 > close_snoop_worst)
          close_snoop_worst = int'(first - close_snoops[i].accept_cycle - 1);
        continue;
      end
      allowed = close_allowed(close_snoops[i].accept_cycle + 1);
      if (now > allowed) begin
        close_snoops[i].flagged = 1;
        fail($sformatf("closes: snoop accepted in cycle %0d of DMA ID %0d line %h not answered miss, no first beat on ring_out by cycle %0d (match + %0d + %0d)",
                       close_snoops[i].accept_cycle, close_snoops[i].source - Cores, close_snoops[i].line, allowed,
                       CloseWaitBound, CloseToBeatBound));
      end
    end
  endfunction

  function automatic logic [43:6] close_core_line(int core, int which);
    return {6'h0E, 8'(core), 24'(which)};
  endfunction

  typedef struct {
    longint      cycle;
    int          id;
    logic [43:6] line;
  } close_follow_t;

  bit close_cores_busy = 0;

  task automatic keep_cores_closing();
    while (close_cores_busy) begin
      for (int c = 0; c < 16; c++)
        while (wcb_tb.ring.queued(c) < 2)
          wcb_tb.ring.push_store(c, {close_core_line(c, $urandom_range(0, 2)), 1'($urandom())},
                                 wcb_tb.random_strobes(), wcb_tb.next_data(c));
      wcb_tb.step();
    end
  endtask

  function automatic bit dma_lines_buffered();
    for (int s = Cores; s < Sources; s++)
      if (wcb_tb.board.model.pending[s].size() > 0) return 1;
    return 0;
  endfunction

  // HIGH DMA SLOTS
  // Each pool takes its lowest free slot, so with ring_out held, a line of
  // every ID followed by a second line of every ID leaves the second lines in
  // the upper half of the DMA pool. They are opened under a long IDLE_TIME,
  // and once the first lines have left, one more store to each gives it
  // IDLE_TIME 2 among the core-line closes.
  task automatic close_high_slots(int round, ref int timed);
    logic [43:6] lines[8];
    bit          halves[8];
    int          id;
    logic [43:6] line;

    for (int t = 0; t < 2000 && (dma_lines_buffered() || !wcb_tb.dma.idle()); t++) wcb_tb.step();
    if (dma_lines_buffered()) fail($sformatf("closes: round %0d, DMA lines still buffered before the hold", round));

    long_idle_windows.push_back('{wcb_tb.cycle, 64'h7FFF_FFFF_FFFF_FFFF});
    wcb_tb.apb.write(wcb_tb.RegIdleTime, CloseLongIdle);
    wcb_tb.wait_cfg_done("closes");
    wcb_tb.step(4);

    hold_windows.push_back('{wcb_tb.cycle, 64'h7FFF_FFFF_FFFF_FFFF});
    wcb_tb.ring.out_hold = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 8; k++) begin
        id = (round + k) % 8;
        line = fresh_line(Cores + id);
        halves[id] = 1'($urandom());
        wcb_tb.dma.push_burst(id, {line, halves[id], 5'd0}, 0, 5, 1, 32'hFFFF_FFFF);
        if (pass == 1) lines[id] = line;
      end
    for (int t = 0; t < 400 && !wcb_tb.dma.idle(); t++) wcb_tb.step();
    wcb_tb.step(8 + $urandom_range(0, 20));
    wcb_tb.ring.out_hold = 0;
    hold_windows[$].stop = wcb_tb.cycle + 1;

    wcb_tb.step(40);
    wcb_tb.apb.write(wcb_tb.RegIdleTime, CloseIdleTime);
    wcb_tb.wait_cfg_done("closes");
    wcb_tb.step(2);
    long_idle_windows[$].stop = wcb_tb.cycle;

    // same half again, so the line stays short of full and closes by idle time
    for (int k = 0; k < 8; k++) begin
      id = (round + k) % 8;
      wcb_tb.step($urandom_range(20, 70));
      wcb_tb.dma.push_burst(id, {lines[id], halves[id], 5'd0}, 0, 5, 1, 32'hFFFF_FFFF);
      timed++;
    end
  endtask

  task automatic run_closes();
    close_follow_t follows[$];
    int          bursts;
    int          snoop_cases;
    int          snoop_state;           // 0 none, 1 waiting for the last W beat, 2 for the snoop's acceptance
    longint      snoop_beats;
    longint      snoop_w_cycle;
    longint      beats_pushed;
    longint      next_dma;
    longint      start;
    longint      hits_before;
    int          snoop_id;
    logic [43:6] snoop_line;
    bit          half;
    int          len;
    int          id;
    logic [43:6] line;
    int          high_lines;
    int          high_timed;

    foreach (close_judged[s]) begin
      close_judged[s] = -1;
      close_flagged[s] = -1;
    end
    wcb_tb.device.b_min = 1;
    wcb_tb.device.b_max = 6;
    wcb_tb.apb.write(wcb_tb.RegIdleTime, CloseIdleTime);
    wcb_tb.wait_cfg_done("closes");
    wcb_tb.board.model.worst_hit = 0;
    hits_before = wcb_tb.board.model.snoop_hits;

    close_watching = 1;
    fork
      while (close_watching) begin
        wcb_tb.step();
        watch_closes(wcb_tb.cycle);
      end
    join_none

    bursts = 0;
    snoop_cases = 0;
    snoop_state = 0;
    beats_pushed = wcb_tb.dma.w_accepted;
    start = wcb_tb.cycle;
    next_dma = start + 20;
    while (wcb_tb.cycle < start + CloseCycles || follows.size() > 0 || snoop_state != 0) begin
      // every core keeps two stores queued, each to one of three lines of its own
      if (wcb_tb.cycle < start + CloseCycles)
        for (int c = 0; c < 16; c++)
          while (wcb_tb.ring.queued(c) < 2)
            wcb_tb.ring.push_store(c, {close_core_line(c, $urandom_range(0, 2)), 1'($urandom())},
                                   wcb_tb.random_strobes(), wcb_tb.next_data(c));

      // a DMA burst of 1 to 4 beats every 35 to 45 cycles, and 30 to 40
      // cycles later one beat of that ID to the line of its last beat
      if (wcb_tb.cycle >= next_dma && wcb_tb.cycle < start + CloseCycles - 50) begin
        id = bursts % 8;
        len = $urandom_range(0, 3);
        half = 1'($urandom());
        line = fresh_line(Cores + id);
        line_number[Cores + id] += 3;
        line[7:6] = 2'b00;
        wcb_tb.dma.push_burst(id, {line, half, 5'd0}, len, 5, 1, 32'hFFFF_FFFF, 1);
        beats_pushed += len + 1;
        line = line + 38'((int'(half) + len) / 2);
        follows.push_back('{wcb_tb.cycle + $urandom_range(30, 40), id, line});
        // every second burst, a snoop of the line of its last beat, matched
        // one cycle after that beat's merge (two cycles after acceptance)
        if (bursts % 2 == 1 && snoop_state == 0) begin
          snoop_state = 1;
          snoop_beats = beats_pushed;
          snoop_id = id;
          snoop_line = line;
        end
        bursts++;
        next_dma = wcb_tb.cycle + $urandom_range(35, 45);
      end
      while (follows.size() > 0 && follows[0].cycle <= wcb_tb.cycle) begin
        wcb_tb.dma.push_burst(follows[0].id, {follows[0].line, 1'($urandom()), 5'd0}, 0, 5, 1, 32'hFFFF_FFFF, 1);
        beats_pushed++;
        void'(follows.pop_front());
      end

      // the snoop is accepted two cycles after the last W beat, one cycle
      // after its merge, so it is matched before the idle close is due
      if (snoop_state == 1 && wcb_tb.dma.w_accepted >= snoop_beats) begin
        snoop_w_cycle = wcb_tb.board.last_store_cycle[Cores + snoop_id];
        if (wcb_tb.cycle >= snoop_w_cycle + SnoopAfter) begin
          wcb_tb.ring.push_snoop(snoop_line);
          snoop_state = 2;
        end
      end else if (snoop_state == 2 && wcb_tb.ring.snoops.size() == 0) begin
        begin
          wcb_snoop record;
          record = null;
          foreach (wcb_tb.board.model.snoops[tag])
            if (wcb_tb.board.model.snoops[tag].line == snoop_line &&
                wcb_tb.board.model.snoops[tag].accept_cycle == wcb_tb.ring.snoop_accept_cycle)
              record = wcb_tb.board.model.snoops[tag];
          close_snoops.push_back('{Cores + snoop_id, snoop_line, wcb_tb.ring.snoop_accept_cycle, -1, 0, record});
          if (record == null) fail($sformatf("closes: snoop of line %h not found in the model", snoop_line));
        end
        if (wcb_tb.ring.snoop_accept_cycle != snoop_w_cycle + SnoopAfter)
          fail($sformatf("closes: snoop of DMA ID %0d line %h accepted in cycle %0d, expected %0d",
                         snoop_id, snoop_line, wcb_tb.ring.snoop_accept_cycle, snoop_w_cycle + SnoopAfter));
        snoop_cases++;
        snoop_state = 0;
      end
      wcb_tb.step();
    end

    wcb_tb.drain("closes", 8000);
    $display("closes: %0d DMA bursts, %0d DMA lines timed, %0d core lines and %0d DMA lines released",
             bursts, close_lines, wcb_tb.board.mmio_lines, wcb_tb.board.ring_lines);
    $display("closes: worst due close to first beat of a DMA line %0d cycles (allowed %0d): %s", close_worst,
             CloseWaitBound + CloseToBeatBound, close_worst_text);

    // DMA lines in high slots
    high_lines = close_lines;
    high_timed = 0;
    close_worst = -1;
    close_worst_text = "";
    close_cores_busy = 1;
    fork
      keep_cores_closing();
    join_none
    for (int round = 0; round < HighRounds; round++) close_high_slots(round, high_timed);
    wcb_tb.step(300);
    close_cores_busy = 0;
    wcb_tb.drain("closes, high DMA slots", 8000);
    close_watching = 0;
    wcb_tb.step(2);
    high_lines = close_lines - high_lines;
    $display("closes: %0d rounds of DMA lines in high slots, %0d lines timed, %0d lines due while ring_out was held",
             HighRounds, high_lines, close_held);
    $display("closes: worst due close to first beat of a DMA line in a high slot %0d cycles (allowed %0d): %s",
             close_worst, CloseWaitBound + CloseToBeatBound, close_worst_text);
    if (high_lines < high_timed)
      fail($sformatf("closes: only %0d DMA lines timed for %0d lines in high slots", high_lines, high_timed));
    $display("closes: %0d snoops of open DMA lines, %0d answered hit, worst match to first beat of a hit line %0d cycles (allowed %0d), worst last beat to response %0d cycles (bound 4)",
             snoop_cases, wcb_tb.board.model.snoop_hits - hits_before, close_snoop_worst,
             CloseWaitBound + CloseToBeatBound, wcb_tb.board.model.worst_hit);
    if (close_lines - high_lines < bursts)
      fail($sformatf("closes: only %0d DMA lines timed for %0d bursts", close_lines - high_lines, bursts));
    foreach (close_snoops[i])
      if (close_snoops[i].first < 0 && !close_snoops[i].flagged &&
          !(close_snoops[i].snoop != null && close_snoops[i].snoop.response_cycle >= 0 && !close_snoops[i].snoop.hit))
        fail($sformatf("closes: the line %h hit by the snoop of cycle %0d was never presented", close_snoops[i].line,
                       close_snoops[i].accept_cycle));
    if (wcb_tb.board.model.snoop_hits == hits_before)
      fail($sformatf("closes: none of %0d snoops answered hit", snoop_cases));
    wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd64);
    wcb_tb.wait_cfg_done("closes");
    wcb_tb.check_counters("closes");
  endtask

endmodule
