module wcb_tests_resets;
  import wcb_ref_pkg::*;

  int unsigned line_number[Sources];

  function automatic logic [43:6] fresh_line(int source);
    return {6'h0D, 8'(source), 24'(line_number[source]++)};
  endfunction

  task automatic set_junk(bit on);
    wcb_tb.ring.junk = on;
    wcb_tb.dma.junk = on;
    wcb_tb.device.junk = on;
    wcb_tb.apb.junk = on;
  endtask

  // Both resets at their minimum lengths, asserted together.
  task automatic reset_both_minimum();
    #(0.31);
    wcb_tb.rst_n = 1'b0;
    wcb_tb.presetn = 1'b0;
    #(wcb_tb.pclk_period_ns * 4 + 0.05);
    wcb_tb.presetn = 1'b1;
    #(wcb_tb.period_ns * 64 - wcb_tb.pclk_period_ns * 4);
    wcb_tb.rst_n = 1'b1;
  endtask

  // Every line of the random phase and of the traffic before a reset is gone,
  // so a snoop to any of them must miss in time.
  task automatic snoop_stale_lines(logic [5:0] page);
    for (int k = 0; k < 16; k++) begin
      wcb_tb.ring.push_snoop({page, 32'(k)});
      wcb_tb.step(2);
    end
    for (int k = 0; k < 16; k++) begin
      wcb_tb.ring.push_snoop(wcb_tb.traffic.shared_lines[k]);
      wcb_tb.ring.push_snoop({6'h06, 8'(k), 24'(k % 6)});
      wcb_tb.step(2);
    end
    wcb_tb.drain("stale lines");
  endtask

  // Accesses placed while rst_n is low go out in the first cycle after it
  // rises: a DMA burst, a snoop and a stray B. The ring presents a store once
  // its ready rises, and a stray acknowledge follows later.
  task automatic first_cycle_accesses();
    wait (!wcb_tb.rst_n);
    wcb_tb.step(8);
    wcb_tb.dma.push_burst(2, {fresh_line(Cores + 2), 6'd0}, 1);
    wcb_tb.ring.push_snoop(fresh_line(1));
    wcb_tb.ring.push_store(1, {fresh_line(1), 1'b0}, 32'h0000_00FF, wcb_tb.next_data(1));
    wcb_tb.device.inject_stray_b(2);
    wait (wcb_tb.rst_n);
    wcb_tb.step(12);
    wcb_tb.ring.push_ack(4, 0);
  endtask

  task automatic expect_clk_run_low();
    logic [31:0] value;
    wcb_tb.pstep(3);
    wcb_tb.apb.read(wcb_tb.RegStatus, value);
    if (value[2]) fail("STATUS.CLK_RUN still reads 1 late in a reset of rst_n");
  endtask

  task automatic restore_traffic(string label);
    wcb_tb.traffic.mixed_traffic(400, 60, 3, 10, 40);
    wcb_tb.drain(label);
  endtask

  task automatic run_resets();
    bit idle;

    // random start
    wcb_tb.rst_n = 1'b1;
    wcb_tb.presetn = 1'b1;
    wcb_tb.board.checking = 0;
    set_junk(1);
    wcb_tb.step(400);
    set_junk(0);
    wcb_tb.step(2);
    wcb_tb.board.checking = 1;
    reset_both_minimum();
    wcb_tb.wait_clk_run();
    wcb_tb.control.reset_values("reset from a random start");
    wcb_tb.wait_cfg_done("reset from a random start");
    wcb_tb.check_counters("reset from a random start");
    snoop_stale_lines(wcb_tb.ring.junk_page);
    restore_traffic("traffic after the first reset");

    // both again at minimum length, with traffic in flight
    fork
      wcb_tb.traffic.mixed_traffic(600, 70, 3, 10, 40);
      begin
        wcb_tb.step(300);
        fork
          reset_both_minimum();
          first_cycle_accesses();
        join
      end
    join
    wcb_tb.drain("both resets in traffic");
    wcb_tb.wait_clk_run();
    wcb_tb.control.reset_values("both resets in traffic");
    snoop_stale_lines(wcb_tb.ring.junk_page);
    wcb_tb.check_counters("both resets in traffic");

    // rst_n alone in traffic, without quiesce
    wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd100);
    fork
      wcb_tb.traffic.mixed_traffic(700, 70, 3, 10, 40);
      begin
        wcb_tb.step(300);
        fork
          wcb_tb.reset_clk_domain(64, 0.43);
          expect_clk_run_low();
          first_cycle_accesses();
        join
      end
    join
    wcb_tb.drain("rst_n alone in traffic");
    wcb_tb.wait_clk_run();
    wcb_tb.wait_cfg_done("rst_n alone in traffic");
    wcb_tb.apb.expect_reg(wcb_tb.RegIdleTime, 32'd100, 32'hFFFF, "rst_n alone: IDLE_TIME kept");
    wcb_tb.control.check_idle_close("rst_n alone", 100);
    wcb_tb.check_counters("rst_n alone in traffic");
    if (wcb_tb.board.model.stray_b != 1 || wcb_tb.board.model.stray_ack != 1)
      fail($sformatf("rst_n alone: %0d stray B and %0d stray acknowledges seen after the reset, expected 1 each",
                     wcb_tb.board.model.stray_b, wcb_tb.board.model.stray_ack));

    // rst_n alone after quiesce: nothing in flight is lost
    fork
      wcb_tb.traffic.mixed_traffic(400, 70, 3, 10, 40);
      begin
        wcb_tb.step(200);
        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
      end
    join
    wcb_tb.control.wait_idle("quiesce before rst_n", idle);
    if (!wcb_tb.board.model.drained()) fail($sformatf("quiesce before rst_n: %s", wcb_tb.board.model.state_text()));
    wcb_tb.reset_clk_domain(64, 0.17);
    wcb_tb.wait_clk_run();
    wcb_tb.wait_cfg_done("rst_n after quiesce");
    wcb_tb.dma.push_burst(2, {fresh_line(Cores + 2), 6'd0}, 1);
    wcb_tb.ring.push_store(1, {fresh_line(1), 1'b0}, 32'h0000_00FF, wcb_tb.next_data(1));
    wcb_tb.ring.push_snoop(fresh_line(1));
    wcb_tb.step(300);
    if (wcb_tb.ring.queued(1) != 1 || wcb_tb.dma.aw_queue.size() != 1)
      fail("rst_n after quiesce: a store or an AW was accepted while CTRL.QUIESCE stayed set");
    wcb_tb.control.wait_idle("quiesce kept over rst_n", idle);
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
    wcb_tb.drain("rst_n after quiesce");
    wcb_tb.check_counters("rst_n after quiesce");

    // presetn alone in traffic: registers return to reset values, traffic goes on
    wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd300);
    fork
      wcb_tb.traffic.mixed_traffic(600, 70, 3, 10, 40);
      begin
        wcb_tb.step(250);
        wcb_tb.reset_apb_domain(4, 2.3);
        wcb_tb.apb.expect_reg(wcb_tb.RegIdleTime, 32'd64, 32'hFFFF, "presetn alone: first access");
      end
    join
    wcb_tb.drain("presetn alone in traffic");
    wcb_tb.control.reset_values("presetn alone");
    wcb_tb.wait_cfg_done("presetn alone");
    wcb_tb.control.check_idle_close("presetn alone", 64);
    wcb_tb.check_counters("presetn alone in traffic");
    restore_traffic("traffic after the resets");

    reset_windows();
  endtask

  // PORTS AFTER A RESET
  // The model's port window times every ready against the pins. While a
  // window is open every core has a store waiting, an AW waits and a snoop
  // is presented in every cycle.
  int unsigned snoop_number = 0;
  real         worst_open[string];
  real         open_bound[string];

  task automatic hold_egress(bit on);
    wcb_tb.device.aw_hold = on;
    wcb_tb.device.w_hold = on;
    wcb_tb.ring.out_hold = on;
  endtask

  task automatic crowd_ports();
    int id;
    id = 0;
    wait (!wcb_tb.rst_n);
    wcb_tb.step(8);
    for (int t = 0; t < 4000; t++) begin
      if (wcb_tb.rst_n && (!wcb_tb.board.window.active || wcb_tb.board.window.opened())) break;
      for (int c = 0; c < Cores; c++)
        if (wcb_tb.ring.queued(c) == 0)
          wcb_tb.ring.push_store(c, {fresh_line(c), 1'b1}, 32'h00FF_0000, wcb_tb.next_data(c));
      if (wcb_tb.dma.aw_queue.size() == 0) begin
        wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 0);
        id = (id + 1) % DmaIds;
      end
      while (wcb_tb.ring.snoops.size() < 2) wcb_tb.ring.push_snoop({6'h0E, 32'(snoop_number++)});
      wcb_tb.step();
    end
  endtask

  task automatic window_rst_n(string label, bit quiesced, bit presetn_follows, real offset_ns);
    #(offset_ns);
    wcb_tb.rst_n = 1'b0;
    #(wcb_tb.period_ns * 64 + 0.05);
    wcb_tb.rst_n = 1'b1;
    wcb_tb.board.window.rst_n_rose(label, $realtime, quiesced, presetn_follows);
  endtask

  task automatic window_presetn(real delay_ns);
    #(delay_ns);
    wcb_tb.presetn = 1'b0;
    #(wcb_tb.pclk_period_ns * 4 + 0.05);
    wcb_tb.presetn = 1'b1;
    wcb_tb.board.window.presetn_rose($realtime);
  endtask

  task automatic wait_ports(string kind);
    real ns;
    wcb_tb.step();
    for (int t = 0; t < 3000; t++) begin
      if (wcb_tb.board.window.deadline_ns >= 0 && wcb_tb.board.window.opened()) break;
      if (wcb_tb.board.window.overdue($realtime)) break;
      wcb_tb.step();
    end
    wcb_tb.step(2);
    open_bound[kind] = wcb_tb.board.window.deadline_ns - wcb_tb.board.window.from_ns;
    ns = wcb_tb.board.window.finish();
    if (!worst_open.exists(kind) || ns > worst_open[kind]) worst_open[kind] = ns;
  endtask

  // STATUS READS
  task automatic poll_status(string label, int reads);
    logic [31:0] value;
    repeat (reads) begin
      wcb_tb.apb.read(wcb_tb.RegStatus, value);
      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.pcycle);
    end
  endtask

  // The read data is sampled at the setup edge, one and a half pclk
  // cycles before the read returns.
  task automatic poll_cfg(string label, int reads_after);
    logic [31:0] value;
    int low;
    low = 0;
    for (int reads = 0; reads < 80 && low <= reads_after; reads++) begin
      wcb_tb.apb.read(wcb_tb.RegStatus, value);
      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.pcycle);
      wcb_tb.board.window.cfg_pending_read(value[1], $realtime - 1.5 * wcb_tb.pclk_period_ns, wcb_tb.pcycle);
      if (value[2] && !value[1]) low++;
    end
    if (low == 0) fail($sformatf("%s: STATUS.CFG_PENDING still high after 80 reads", label));
    wcb_tb.board.model.cfg_watch = 0;
  endtask

  // Back-to-back reads sample STATUS in every second pclk cycle.
  task automatic poll_cfg_run(string label, int reads);
    logic [31:0] value;
    int low;
    low = 0;
    wcb_tb.apb.read_run(wcb_tb.RegStatus, reads);
    foreach (wcb_tb.apb.run_data[k]) begin
      value = wcb_tb.apb.run_data[k];
      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.apb.run_pcycle[k]);
      wcb_tb.board.window.cfg_pending_read(value[1], wcb_tb.apb.run_access_ns[k] - wcb_tb.pclk_period_ns,
                                           wcb_tb.apb.run_pcycle[k]);
      if (value[2] && !value[1]) low++;
    end
    if (low == 0) fail($sformatf("%s: STATUS.CFG_PENDING still high after %0d back-to-back reads", label, reads));
    wcb_tb.board.model.cfg_watch = 0;
  endtask

  task automatic poll_idle(string label);
    logic [31:0] value;
    int reads;
    value = '0;
    for (reads = 0; reads < 200 && !value[0]; reads++) begin
      wcb_tb.apb.read(wcb_tb.RegStatus, value);
      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.pcycle);
    end
    if (!value[0])
      fail($sformatf("%s: STATUS.IDLE not set after %0d reads: %s", label, reads, wcb_tb.board.model.state_text()));
  endtask

  task automatic quiesce_and_idle(string label);
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
    poll_idle(label);
  endtask

  // CASES
  task automatic window_rst_n_alone(real offset_ns);
    string label;
    label = $sformatf("rst_n alone, pin falling %0.2f ns after a step", offset_ns);
    fork
      window_rst_n(label, 0, 0, offset_ns);
      first_cycle_accesses();
      crowd_ports();
      begin
        wait (!wcb_tb.rst_n);
        wait (wcb_tb.rst_n);
        wcb_tb.board.model.watch_cfg_pending(label, 1);
        poll_cfg(label, 4);
      end
      begin
        wait (!wcb_tb.rst_n);
        wait (wcb_tb.rst_n);
        wait_ports("rst_n alone");
      end
    join
    wcb_tb.drain(label);
  endtask

  // Software clears QUIESCE only after CFG_PENDING has fallen, so the
  // clearing is a single transfer.
  task automatic window_quiesced();
    string label;
    label = "rst_n alone after a drain with QUIESCE set";
    quiesce_and_idle({label, ", drain"});
    fork
      window_rst_n(label, 1, 0, 0.17);
      first_cycle_accesses();
      crowd_ports();
      begin
        wait (!wcb_tb.rst_n);
        wait (wcb_tb.rst_n);
        wcb_tb.board.model.watch_cfg_pending(label, 1);
        poll_cfg(label, 4);
        poll_status(label, 6);
        wcb_tb.board.window.quiesce_cleared($realtime);
        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
        wcb_tb.board.window.quiesce_written($realtime - wcb_tb.pclk_period_ns / 2.0);
        wait_ports("QUIESCE cleared after rst_n alone");
      end
    join
    wcb_tb.drain(label);
  endtask

  // The last word before the resets holds QUIESCE, so a replay of it keeps
  // the ports closed, and they open only with the word sent after presetn.
  task automatic window_both_presetn_last(real offset_ns, int poll_phase, bit back_to_back);
    string label;
    label = $sformatf("both resets, presetn rising %0.2f ns after rst_n", wcb_tb.pclk_period_ns * 9 + offset_ns);
    if (back_to_back) label = $sformatf("%s, STATUS read back to back from pclk cycle %0d", label, 3 + poll_phase);
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
    wcb_tb.wait_cfg_done(label);
    fork
      begin
        #(0.37);
        wcb_tb.rst_n = 1'b0;
        wcb_tb.presetn = 1'b0;
        #(wcb_tb.period_ns * 64 + 0.05);
        wcb_tb.rst_n = 1'b1;
        wcb_tb.board.window.rst_n_rose(label, $realtime, 1, 1);
        #(wcb_tb.pclk_period_ns * 9 + offset_ns);
        wcb_tb.presetn = 1'b1;
        wcb_tb.board.window.presetn_rose($realtime);
      end
      first_cycle_accesses();
      crowd_ports();
      begin
        wait (!wcb_tb.presetn);
        wait (wcb_tb.presetn);
        wcb_tb.board.model.watch_cfg_pending(label, 0);
        wcb_tb.pstep(3 + poll_phase);
        if (back_to_back) poll_cfg_run(label, 20);
        else poll_cfg(label, 10);
      end
      begin
        wait (!wcb_tb.rst_n);
        wait (wcb_tb.rst_n);
        wait_ports("both resets, presetn last");
      end
    join
    wcb_tb.control.reset_values(label);
    wcb_tb.drain(label);
  endtask

  // presetn at its minimum length, falling quarters/4 pclk cycles from the
  // rst_n rise. With quiesced, QUIESCE was set and drained before, so
  // every word that can be replayed holds it, and software sets it again
  // right after the ports open while the egress holds every line.
  task automatic window_presetn_sweep(bit quiesced, int quarters);
    string label;
    string kind;
    real   delay_ns;
    kind = quiesced ? "presetn in the transfer, QUIESCE set before" : "presetn in the transfer";
    label = $sformatf("%s, presetn falling %0.2f pclk cycles from the rst_n rise", kind, quarters / 4.0);
    delay_ns = 0.23 + wcb_tb.period_ns * 64 + 0.05 + quarters * wcb_tb.pclk_period_ns / 4.0 + 0.13;
    if (quiesced) hold_egress(1);
    fork
      window_rst_n(label, quiesced, 1, 0.23);
      window_presetn(delay_ns);
      first_cycle_accesses();
      crowd_ports();
      begin
        wait (!wcb_tb.rst_n);
        wait (wcb_tb.rst_n);
        wait_ports(kind);
      end
    join
    if (quiesced) begin
      wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
      poll_status(label, 8);
      hold_egress(0);
      poll_idle(label);
    end else begin
      wcb_tb.drain(label);
    end
  endtask

  // Stores reach the block between the two writes and stay held at the
  // egress, while the last snapshot may still show the earlier drain.
  task automatic load_held_lines();
    hold_egress(1);
    for (int c = 0; c < Cores; c++)
      repeat (2) wcb_tb.ring.push_store(c, {fresh_line(c), 1'b0}, 32'h0000_0FF0, wcb_tb.next_data(c));
    for (int id = 0; id < 2; id++) wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 1);
  endtask

  task automatic quiesce_bounce(int gap);
    string label;
    label = $sformatf("QUIESCE cleared and set again %0d pclk cycles apart", gap);
    load_held_lines();
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
    wcb_tb.pstep(gap);
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
    poll_status(label, 10);
    hold_egress(0);
    poll_idle(label);
  endtask

  task automatic quiesce_after_presetn();
    string label;
    label = "QUIESCE set right after presetn alone";
    load_held_lines();
    wcb_tb.reset_apb_domain(4, 1.3);
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
    poll_status(label, 10);
    hold_egress(0);
    poll_idle(label);
  endtask

  // Cores 0 to 3 keep merging into one line each with IDLE_TIME 0, so each
  // flush that reaches the clk domain closes each of these lines once. A
  // replay of the flush word after presetn would close them a second time.
  // Every other case sends one more word first, so the request toggle meets
  // presetn in both states.
  task automatic flush_then_presetn(int half_steps);
    string       label;
    logic [43:6] lines[4];
    longint      from_cycle;
    longint      to_cycle;
    bit          storing;
    int          closes;
    label = $sformatf("FLUSH, then presetn alone %0.1f pclk cycles later", half_steps / 2.0);
    repeat (1 + half_steps % 2) begin
      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd0);
      wcb_tb.wait_cfg_done(label);
    end
    foreach (lines[c]) lines[c] = fresh_line(c);
    storing = 1;
    from_cycle = 0;
    to_cycle = 0;
    fork
      while (storing) begin
        for (int c = 0; c < 4; c++)
          if (wcb_tb.ring.queued(c) == 0)
            wcb_tb.ring.push_store(c, {lines[c], 1'b0}, 32'h0000_00F0, wcb_tb.next_data(c));
        wcb_tb.step(4);
      end
      begin
        wcb_tb.step(40);
        from_cycle = wcb_tb.cycle;
        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
        wcb_tb.reset_apb_domain(4, 0.7 + half_steps * wcb_tb.pclk_period_ns / 2.0);
        wcb_tb.step(300);
        to_cycle = wcb_tb.cycle;
        storing = 0;
      end
    join
    for (int c = 0; c < 4; c++) begin
      closes = 0;
      foreach (wcb_tb.board.presentations[i])
        if (wcb_tb.board.presentations[i].source == c && wcb_tb.board.presentations[i].line == lines[c] &&
            wcb_tb.board.presentations[i].cycle > from_cycle && wcb_tb.board.presentations[i].cycle <= to_cycle)
          closes++;
      if (closes > 1)
        fail($sformatf("%s: core %0d line %h left %0d times between cycles %0d and %0d, one FLUSH was written",
                       label, c, lines[c], closes, from_cycle, to_cycle));
    end
    wcb_tb.drain(label);
  endtask

  // SHORT RST_N
  // Three clk cycles from 1 ns after a pclk edge. CLK_RUN is then low for at
  // most six clk cycles and only between two pclk edges, so the APB side
  // never sees it fall.
  task automatic short_rst_n();
    string       label;
    logic [31:0] value;
    label = "rst_n of 3 clk cycles between two pclk edges";
    if (1.0 + 6 * wcb_tb.period_ns >= wcb_tb.pclk_period_ns) begin
      fail($sformatf("%s: a clk period of %0.4f ns is too long for the case", label, wcb_tb.period_ns));
      return;
    end
    wcb_tb.wait_cfg_done(label);
    @(posedge wcb_tb.pclk);
    fork
      begin
        #(1.0);
        wcb_tb.rst_n = 1'b0;
        #(wcb_tb.period_ns * 3);
        wcb_tb.rst_n = 1'b1;
        wcb_tb.board.window.short_rst_n_rose(label, $realtime);
      end
      crowd_ports();
      begin
        wait (!wcb_tb.rst_n);
        wait (wcb_tb.rst_n);
        for (int reads = 0; reads < 12; reads++) begin
          wcb_tb.apb.read(wcb_tb.RegStatus, value);
          if (value[2:0] != 3'b100)
            fail($sformatf("%s: STATUS read 0x%0h in pclk cycle %0d, expected 0x4 as for an idle block", label,
                           value[2:0], wcb_tb.pcycle));
        end
        wcb_tb.board.window.quiesce_cleared($realtime);
        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
        wcb_tb.board.window.quiesce_written($realtime - wcb_tb.pclk_period_ns / 2.0);
        wait_ports("CTRL written after a short rst_n");
      end
    join
    wcb_tb.drain(label);
  endtask

  // COUNTERS AFTER PRESETN
  // A stray acknowledge and a stray B arrive every 11 cycles, so a counter
  // value tells when its snapshot was taken. The first read is presented in
  // the first cycle after presetn and waits for pready, so no snapshot of
  // the new handshake can have loaded and it must return 0. The first
  // snapshot may date from the reset, so its age is counted from the fall
  // of the pin. The second snapshot loads about 10 pclk cycles after the
  // pin rises, and reads from 12 cycles on must be at most 16 cycles old.
  // The model counts an event up to SnapshotLagClk cycles before the
  // counter does.
  localparam int SecondSnapshotPclk = 12;
  localparam int SnapshotAgePclk = 16;
  localparam int SnapshotLagClk = 4;

  real count_ns[$];
  int  count_value[$];

  function automatic int count_at(real t);
    int value;
    value = count_value[0];
    foreach (count_ns[i]) if (count_ns[i] <= t) value = count_value[i];
    return value;
  endfunction

  task automatic counters_after_presetn(int number);
    string       label;
    string       name;
    string       reads;
    bit          stray_b;
    bit          counting;
    bit          loaded;
    real         pclk_ns;
    real         fall_ns;
    real         rise_ns;
    real         read_ns;
    real         oldest_ns;
    int          value;
    stray_b = number % 2;
    pclk_ns = wcb_tb.pclk_period_ns;
    name = "STRAY_ACK";
    if (stray_b) name = "STRAY_B";
    label = $sformatf("%s after presetn alone falling %0.2f ns after a pclk edge", name, 0.7 + number * 2.9);
    count_ns.delete();
    count_value.delete();
    counting = 1;
    fork
      while (counting) begin
        wcb_tb.ring.push_ack(9);
        wcb_tb.device.inject_stray_b(9);
        repeat (11) begin
          wcb_tb.step();
          count_ns.push_back($realtime);
          count_value.push_back(stray_b ? wcb_tb.board.model.stray_b : wcb_tb.board.model.stray_ack);
        end
      end
      begin
        wcb_tb.pstep(20);
        @(posedge wcb_tb.pclk);
        #(0.7 + number * 2.9);
        fall_ns = $realtime;
        wcb_tb.presetn = 1'b0;
        #(pclk_ns * 4 + 0.05);
        wcb_tb.presetn = 1'b1;
        rise_ns = $realtime;
        wcb_tb.apb.read_run(stray_b ? wcb_tb.RegStrayB : wcb_tb.RegStrayAck, 14);
        counting = 0;
      end
    join

    loaded = 0;
    reads = "";
    foreach (wcb_tb.apb.run_data[k]) begin
      value = int'(wcb_tb.apb.run_data[k][15:0]);
      read_ns = wcb_tb.apb.run_access_ns[k];
      reads = $sformatf("%s %0d", reads, value);
      if (k == 0 && value != 0)
        fail($sformatf("%s: the first read returned %0d, expected 0 until the first snapshot after the reset", label,
                       value));
      if (value == 0 && loaded)
        fail($sformatf("%s: read %0d returned 0 after a snapshot had loaded", label, k));
      if (value != 0) loaded = 1;
      oldest_ns = (read_ns - rise_ns >= SecondSnapshotPclk * pclk_ns) ? read_ns : fall_ns;
      oldest_ns -= SnapshotAgePclk * pclk_ns + SnapshotLagClk * wcb_tb.period_ns;
      if ((loaded || read_ns - rise_ns >= SecondSnapshotPclk * pclk_ns) && value < count_at(oldest_ns))
        fail($sformatf("%s: read %0d, %0.1f pclk cycles after the pin rose, returned %0d, but %0d were counted %0.1f pclk cycles before it",
                       label, k, (read_ns - rise_ns) / pclk_ns, value, count_at(oldest_ns),
                       (read_ns - oldest_ns) / pclk_ns));
      if (value > count_at(read_ns))
        fail($sformatf("%s: read %0d returned %0d, more than the %0d counted by then", label, k, value,
                       count_at(read_ns)));
    end
    $display("%s: %0d counted at the fall, reads%s", label, count_at(fall_ns), reads);
    wcb_tb.drain(label);
    wcb_tb.wait_cfg_done(label);
  endtask

  // FLUSH LOST TO PRESETN
  // clk is stopped from before the FLUSH write until after presetn, so the
  // word cannot reach the clk domain. Cores 0 to 3 store every 4 cycles, so
  // with IDLE_TIME 0 and then 64 their lines close only at a flush. A first
  // presetn puts the request toggle in a known state, and one case sends one
  // more word than the other, so the flush word meets presetn with the
  // toggle in both states.
  task automatic flush_lost_to_presetn(int words);
    string       label;
    logic [43:6] lines[4];
    logic [31:0] value;
    longint      from_cycle;
    longint      again_cycle;
    bit          storing;
    int          closed_before[4];
    int          closed_after[4];
    label = $sformatf("FLUSH lost to presetn with clk stopped, %0d words before", 1 + words);
    wcb_tb.reset_apb_domain(4, 1.3);
    wcb_tb.wait_cfg_done(label);
    repeat (1 + words) begin
      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd0);
      wcb_tb.wait_cfg_done(label);
    end
    foreach (lines[c]) lines[c] = fresh_line(c);
    storing = 1;
    from_cycle = 0;
    again_cycle = 0;
    fork
      while (storing) begin
        for (int c = 0; c < 4; c++)
          if (wcb_tb.ring.queued(c) == 0)
            wcb_tb.ring.push_store(c, {lines[c], 1'b0}, 32'h0000_00F0, wcb_tb.next_data(c));
        wcb_tb.step(4);
      end
      begin
        wcb_tb.step(40);
        from_cycle = wcb_tb.cycle;
        wcb_tb.clk_stopped = 1;
        wcb_tb.pstep(2);
        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
        wcb_tb.apb.expect_reg(wcb_tb.RegCtrl, 32'h2, 32'h3, {label, ": CTRL before presetn"});
        wcb_tb.reset_apb_domain(4, 1.9);
        wcb_tb.apb.expect_reg(wcb_tb.RegCtrl, 32'h0, 32'h3, {label, ": CTRL after presetn"});
        wcb_tb.apb.expect_reg(wcb_tb.RegStatus, 32'h6, 32'h7, {label, ": STATUS after presetn, clk stopped"});
        wcb_tb.clk_stopped = 0;
        wcb_tb.wait_cfg_done(label);
        wcb_tb.step(300);
        again_cycle = wcb_tb.cycle;
        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
        wcb_tb.step(100);
        for (int k = 0; k < 10; k++) begin
          wcb_tb.apb.read(wcb_tb.RegCtrl, value);
          if (!value[1]) break;
        end
        if (value[1]) fail($sformatf("%s: CTRL.FLUSH still reads 1 long after FLUSH was written again", label));
        storing = 0;
      end
    join

    // no close before the second FLUSH, one close after it
    foreach (lines[c]) begin
      closed_before[c] = 0;
      closed_after[c] = 0;
      foreach (wcb_tb.board.presentations[i])
        if (wcb_tb.board.presentations[i].source == c && wcb_tb.board.presentations[i].line == lines[c]) begin
          if (wcb_tb.board.presentations[i].cycle > from_cycle && wcb_tb.board.presentations[i].cycle <= again_cycle)
            closed_before[c]++;
          if (wcb_tb.board.presentations[i].cycle > again_cycle && wcb_tb.board.presentations[i].cycle <= again_cycle + 100)
            closed_after[c]++;
        end
      if (closed_before[c] != 0)
        fail($sformatf("%s: core %0d line %h left %0d times before FLUSH was written again, though the lost FLUSH must not close it",
                       label, c, lines[c], closed_before[c]));
      if (closed_after[c] != 1)
        fail($sformatf("%s: core %0d line %h left %0d times after FLUSH was written again, expected once", label, c,
                       lines[c], closed_after[c]));
    end
    wcb_tb.drain(label);
  endtask

  task automatic reset_windows();
    wcb_tb.board.window.clocks(wcb_tb.period_ns, wcb_tb.pclk_period_ns,
                               wcb_tb.pclk_phase_ns + wcb_tb.pclk_period_ns / 2.0);

    // ports closed until the first word
    for (int phase = 0; phase < 13; phase++) window_rst_n_alone(0.41 + phase * 0.77);

    // STATUS every third pclk cycle, then back to back from two starts
    for (int poll = 0; poll < 3; poll++)
      for (int phase = 0; phase < 6; phase++)
        window_both_presetn_last(0.31 + phase * 2.53, (poll == 0) ? phase % 3 : poll - 1, poll > 0);

    for (int k = -4; k <= 24; k++) window_presetn_sweep(0, k);
    window_quiesced();

    // IDLE with lines held
    quiesce_and_idle("before presetn in the transfer with QUIESCE set");
    for (int k = -4; k <= 24; k++) window_presetn_sweep(1, k);
    for (int gap = 0; gap < 4; gap++) quiesce_bounce(gap);
    quiesce_after_presetn();
    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
    wcb_tb.drain("QUIESCE cleared");

    // no second flush, no lost flush
    for (int k = 0; k < 8; k++) flush_then_presetn(k);
    for (int words = 0; words < 2; words++) flush_lost_to_presetn(words);

    // short rst_n, counters after presetn
    short_rst_n();
    for (int k = 0; k < 4; k++) counters_after_presetn(k);
    wcb_tb.check_counters("reset windows");

    foreach (worst_open[kind])
      $display("%s: latest first ready at %0.2f ns, bound %0.2f ns", kind, worst_open[kind], open_bound[kind]);
  endtask

  // CONFIGURATION CROSSING
  task automatic reset_after_writes(int writes, bit clk_side);
    int expected;
    wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd100);
    if (writes == 2) wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd160);
    wcb_tb.wait_cfg_done("writes before a reset");
    if (clk_side) begin
      wcb_tb.reset_clk_domain(64, 0.37);
      wcb_tb.wait_clk_run();
      expected = (writes == 2) ? 160 : 100;
    end else begin
      wcb_tb.reset_apb_domain(4, 3.1);
      expected = 64;
    end
    wcb_tb.wait_cfg_done("after a reset");
    wcb_tb.apb.expect_reg(wcb_tb.RegIdleTime, expected, 32'hFFFF,
                          $sformatf("%s after %0d writes: IDLE_TIME", clk_side ? "rst_n" : "presetn", writes));
    wcb_tb.control.check_idle_close($sformatf("%s after %0d writes", clk_side ? "rst_n" : "presetn", writes), expected);
  endtask

  task automatic run_crossings();
    for (int writes = 1; writes <= 2; writes++) begin
      reset_after_writes(writes, 1);
      reset_after_writes(writes, 0);
    end
    wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd64);
    wcb_tb.wait_cfg_done("restore");

    // rst_n in each clk cycle of a transfer of IDLE_TIME 64 to 128
    for (int offset = 0; offset < 40; offset++) begin
      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd128);
      wcb_tb.step(offset);
      wcb_tb.reset_clk_domain(64, 0.11);
      wcb_tb.wait_clk_run();
      wcb_tb.wait_cfg_done($sformatf("rst_n %0d cycles into a transfer", offset));
      wcb_tb.apb.expect_reg(wcb_tb.RegIdleTime, 32'd128, 32'hFFFF,
                            $sformatf("rst_n %0d cycles into a transfer: IDLE_TIME", offset));
      wcb_tb.control.check_idle_close($sformatf("rst_n %0d cycles into a transfer", offset), 128);
      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd64);
      wcb_tb.wait_cfg_done("restore");
    end

    // presetn in each pclk cycle of a transfer
    for (int offset = 0; offset < 8; offset++) begin
      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd128);
      wcb_tb.pstep(offset);
      wcb_tb.reset_apb_domain(4, 0.7);
      wcb_tb.wait_cfg_done($sformatf("presetn %0d cycles into a transfer", offset));
      wcb_tb.apb.expect_reg(wcb_tb.RegIdleTime, 32'd64, 32'hFFFF,
                            $sformatf("presetn %0d cycles into a transfer: IDLE_TIME", offset));
      wcb_tb.control.check_idle_close($sformatf("presetn %0d cycles into a transfer", offset), 64);
    end

    // IDLE_TIME 64 to 128 written in many phases of pclk against clk
    for (int k = 0; k < 12; k++) begin
      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd64);
      wcb_tb.wait_cfg_done("phase restore");
      #(wcb_tb.period_ns * k * 0.37);
      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd128);
      wcb_tb.wait_cfg_done("phase write");
      wcb_tb.control.check_idle_close($sformatf("IDLE_TIME 128 written at phase %0d", k), 128);
    end
    wcb_tb.check_counters("crossings");
  endtask

endmodule
