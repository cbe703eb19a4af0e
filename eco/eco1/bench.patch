diff -ruN a/tb/wcb_scoreboard.sv b/tb/wcb_scoreboard.sv
--- a/tb/wcb_scoreboard.sv
+++ b/tb/wcb_scoreboard.sv
@@ -19,11 +19,13 @@
   } presentation_t;
 
   wcb_ref_model model = new();
+  wcb_port_window window = new();
 
   // STATE
   bit     checking = 1;                   // off while the inputs are random
   int     rst_low = 0;                    // rising edges with rst_n low
   int     rst_high = 0;                   // rising edges since rst_n rose
+  real    last_edge_ns = 0.0;             // previous rising edge of clk
 
   longint merge_count = 0;                // ring stores and s_axi W beats accepted
   longint release_count = 0;              // ring_out and m_axi W beats accepted
@@ -347,6 +349,9 @@
     if (checking) begin
       if (rst_low >= 4 || (rst_high >= 1 && rst_high <= 2)) check_quiet();
       if (rst_low == 0) begin
+        window.sample(last_edge_ns, now, wcb_tb.ring_in_ready, wcb_tb.s_axi_awready,
+                      wcb_tb.ring_in_valid && wcb_tb.ring_in_ready[wcb_tb.ring_in_core] && !wcb_tb.ring_in_fence,
+                      wcb_tb.s_axi_awvalid && wcb_tb.s_axi_awready);
         model.tick(now);
         observe_ring(now);
         observe_ring_out(now);
@@ -354,6 +359,7 @@
         observe_s_axi(now);
       end
     end
+    last_edge_ns = $realtime;
   end
 
 endmodule
diff -ruN a/tb/wcb_tests_resets.sv b/tb/wcb_tests_resets.sv
--- a/tb/wcb_tests_resets.sv
+++ b/tb/wcb_tests_resets.sv
@@ -167,6 +167,341 @@
     wcb_tb.control.check_idle_close("presetn alone", 64);
     wcb_tb.check_counters("presetn alone in traffic");
     restore_traffic("traffic after the resets");
+
+    reset_windows();
+  endtask
+
+  // PORTS AFTER A RESET
+  // The model's port window times every ready against the pins. While a
+  // window is open every core has a store waiting, an AW waits and a snoop
+  // is presented in every cycle.
+  int unsigned snoop_number = 0;
+  real         worst_open[string];
+  real         open_bound[string];
+
+  task automatic hold_egress(bit on);
+    wcb_tb.device.aw_hold = on;
+    wcb_tb.device.w_hold = on;
+    wcb_tb.ring.out_hold = on;
+  endtask
+
+  task automatic crowd_ports();
+    int id;
+    id = 0;
+    wait (!wcb_tb.rst_n);
+    wcb_tb.step(8);
+    for (int t = 0; t < 4000; t++) begin
+      if (wcb_tb.rst_n && (!wcb_tb.board.window.active || wcb_tb.board.window.opened())) break;
+      for (int c = 0; c < Cores; c++)
+        if (wcb_tb.ring.queued(c) == 0)
+          wcb_tb.ring.push_store(c, {fresh_line(c), 1'b1}, 32'h00FF_0000, wcb_tb.next_data(c));
+      if (wcb_tb.dma.aw_queue.size() == 0) begin
+        wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 0);
+        id = (id + 1) % DmaIds;
+      end
+      while (wcb_tb.ring.snoops.size() < 2) wcb_tb.ring.push_snoop({6'h0E, 32'(snoop_number++)});
+      wcb_tb.step();
+    end
+  endtask
+
+  task automatic window_rst_n(string label, bit quiesced, bit presetn_follows, real offset_ns);
+    #(offset_ns);
+    wcb_tb.rst_n = 1'b0;
+    #(wcb_tb.period_ns * 64 + 0.05);
+    wcb_tb.rst_n = 1'b1;
+    wcb_tb.board.window.rst_n_rose(label, $realtime, quiesced, presetn_follows);
+  endtask
+
+  task automatic window_presetn(real delay_ns);
+    #(delay_ns);
+    wcb_tb.presetn = 1'b0;
+    #(wcb_tb.pclk_period_ns * 4 + 0.05);
+    wcb_tb.presetn = 1'b1;
+    wcb_tb.board.window.presetn_rose($realtime);
+  endtask
+
+  task automatic wait_ports(string kind);
+    real ns;
+    wcb_tb.step();
+    for (int t = 0; t < 3000; t++) begin
+      if (wcb_tb.board.window.deadline_ns >= 0 && wcb_tb.board.window.opened()) break;
+      if (wcb_tb.board.window.overdue($realtime)) break;
+      wcb_tb.step();
+    end
+    wcb_tb.step(2);
+    open_bound[kind] = wcb_tb.board.window.deadline_ns - wcb_tb.board.window.from_ns;
+    ns = wcb_tb.board.window.finish();
+    if (!worst_open.exists(kind) || ns > worst_open[kind]) worst_open[kind] = ns;
+  endtask
+
+  // STATUS READS
+  task automatic poll_status(string label, int reads);
+    logic [31:0] value;
+    repeat (reads) begin
+      wcb_tb.apb.read(wcb_tb.RegStatus, value);
+      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.pcycle);
+    end
+  endtask
+
+  // The read data is sampled at the setup edge, one and a half pclk
+  // cycles before the read returns.
+  task automatic poll_cfg(string label, int reads_after);
+    logic [31:0] value;
+    int low;
+    low = 0;
+    for (int reads = 0; reads < 80 && low <= reads_after; reads++) begin
+      wcb_tb.apb.read(wcb_tb.RegStatus, value);
+      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.pcycle);
+      wcb_tb.board.window.cfg_pending_read(value[1], $realtime - 1.5 * wcb_tb.pclk_period_ns, wcb_tb.pcycle);
+      if (value[2] && !value[1]) low++;
+    end
+    if (low == 0) fail($sformatf("%s: STATUS.CFG_PENDING still high after 80 reads", label));
+    wcb_tb.board.model.cfg_watch = 0;
+  endtask
+
+  task automatic poll_idle(string label);
+    logic [31:0] value;
+    int reads;
+    value = '0;
+    for (reads = 0; reads < 200 && !value[0]; reads++) begin
+      wcb_tb.apb.read(wcb_tb.RegStatus, value);
+      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.pcycle);
+    end
+    if (!value[0])
+      fail($sformatf("%s: STATUS.IDLE not set after %0d reads: %s", label, reads, wcb_tb.board.model.state_text()));
+  endtask
+
+  task automatic quiesce_and_idle(string label);
+    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
+    poll_idle(label);
+  endtask
+
+  // CASES
+  task automatic window_rst_n_alone(real offset_ns);
+    string label;
+    label = $sformatf("rst_n alone, pin falling %0.2f ns after a step", offset_ns);
+    fork
+      window_rst_n(label, 0, 0, offset_ns);
+      first_cycle_accesses();
+      crowd_ports();
+      begin
+        wait (!wcb_tb.rst_n);
+        wait (wcb_tb.rst_n);
+        wcb_tb.board.model.watch_cfg_pending(label, 1);
+        poll_cfg(label, 4);
+      end
+      begin
+        wait (!wcb_tb.rst_n);
+        wait (wcb_tb.rst_n);
+        wait_ports("rst_n alone");
+      end
+    join
+    wcb_tb.drain(label);
+  endtask
+
+  // Software clears QUIESCE only after CFG_PENDING has fallen, so the
+  // clearing is a single transfer.
+  task automatic window_quiesced();
+    string label;
+    label = "rst_n alone after a drain with QUIESCE set";
+    quiesce_and_idle({label, ", drain"});
+    fork
+      window_rst_n(label, 1, 0, 0.17);
+      first_cycle_accesses();
+      crowd_ports();
+      begin
+        wait (!wcb_tb.rst_n);
+        wait (wcb_tb.rst_n);
+        wcb_tb.board.model.watch_cfg_pending(label, 1);
+        poll_cfg(label, 4);
+        poll_status(label, 6);
+        wcb_tb.board.window.quiesce_cleared($realtime);
+        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
+        wcb_tb.board.window.quiesce_written($realtime - wcb_tb.pclk_period_ns / 2.0);
+        wait_ports("QUIESCE cleared after rst_n alone");
+      end
+    join
+    wcb_tb.drain(label);
+  endtask
+
+  // The last word before the resets holds QUIESCE, so a replay of it keeps
+  // the ports closed, and they open only with the word sent after presetn.
+  task automatic window_both_presetn_last(real offset_ns, int poll_phase);
+    string label;
+    label = $sformatf("both resets, presetn rising %0.2f ns after rst_n", wcb_tb.pclk_period_ns * 9 + offset_ns);
+    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
+    wcb_tb.wait_cfg_done(label);
+    fork
+      begin
+        #(0.37);
+        wcb_tb.rst_n = 1'b0;
+        wcb_tb.presetn = 1'b0;
+        #(wcb_tb.period_ns * 64 + 0.05);
+        wcb_tb.rst_n = 1'b1;
+        wcb_tb.board.window.rst_n_rose(label, $realtime, 1, 1);
+        #(wcb_tb.pclk_period_ns * 9 + offset_ns);
+        wcb_tb.presetn = 1'b1;
+        wcb_tb.board.window.presetn_rose($realtime);
+      end
+      first_cycle_accesses();
+      crowd_ports();
+      begin
+        wait (!wcb_tb.presetn);
+        wait (wcb_tb.presetn);
+        wcb_tb.board.model.watch_cfg_pending(label, 0);
+        wcb_tb.pstep(3 + poll_phase);
+        poll_cfg(label, 10);
+      end
+      begin
+        wait (!wcb_tb.rst_n);
+        wait (wcb_tb.rst_n);
+        wait_ports("both resets, presetn last");
+      end
+    join
+    wcb_tb.control.reset_values(label);
+    wcb_tb.drain(label);
+  endtask
+
+  // presetn at its minimum length, falling quarters/4 pclk cycles from the
+  // rst_n rise. With quiesced, QUIESCE was set and drained before, so
+  // every word that can be replayed holds it, and software sets it again
+  // right after the ports open while the egress holds every line.
+  task automatic window_presetn_sweep(bit quiesced, int quarters);
+    string label;
+    string kind;
+    real   delay_ns;
+    kind = quiesced ? "presetn in the transfer, QUIESCE set before" : "presetn in the transfer";
+    label = $sformatf("%s, presetn falling %0.2f pclk cycles from the rst_n rise", kind, quarters / 4.0);
+    delay_ns = 0.23 + wcb_tb.period_ns * 64 + 0.05 + quarters * wcb_tb.pclk_period_ns / 4.0 + 0.13;
+    if (quiesced) hold_egress(1);
+    fork
+      window_rst_n(label, quiesced, 1, 0.23);
+      window_presetn(delay_ns);
+      first_cycle_accesses();
+      crowd_ports();
+      begin
+        wait (!wcb_tb.rst_n);
+        wait (wcb_tb.rst_n);
+        wait_ports(kind);
+      end
+    join
+    if (quiesced) begin
+      wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
+      poll_status(label, 8);
+      hold_egress(0);
+      poll_idle(label);
+    end else begin
+      wcb_tb.drain(label);
+    end
+  endtask
+
+  // Stores reach the block between the two writes and stay held at the
+  // egress, while the last snapshot may still show the earlier drain.
+  task automatic load_held_lines();
+    hold_egress(1);
+    for (int c = 0; c < Cores; c++)
+      repeat (2) wcb_tb.ring.push_store(c, {fresh_line(c), 1'b0}, 32'h0000_0FF0, wcb_tb.next_data(c));
+    for (int id = 0; id < 2; id++) wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 1);
+  endtask
+
+  task automatic quiesce_bounce(int gap);
+    string label;
+    label = $sformatf("QUIESCE cleared and set again %0d pclk cycles apart", gap);
+    load_held_lines();
+    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
+    wcb_tb.pstep(gap);
+    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
+    poll_status(label, 10);
+    hold_egress(0);
+    poll_idle(label);
+  endtask
+
+  task automatic quiesce_after_presetn();
+    string label;
+    label = "QUIESCE set right after presetn alone";
+    load_held_lines();
+    wcb_tb.reset_apb_domain(4, 1.3);
+    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
+    poll_status(label, 10);
+    hold_egress(0);
+    poll_idle(label);
+  endtask
+
+  // Cores 0 to 3 keep merging into one line each with IDLE_TIME 0, so each
+  // flush that reaches the clk domain closes each of these lines once. A
+  // replay of the flush word after presetn would close them a second time.
+  // Every other case sends one more word first, so the request toggle meets
+  // presetn in both states.
+  task automatic flush_then_presetn(int half_steps);
+    string       label;
+    logic [43:6] lines[4];
+    longint      from_cycle;
+    longint      to_cycle;
+    bit          storing;
+    int          closes;
+    label = $sformatf("FLUSH, then presetn alone %0.1f pclk cycles later", half_steps / 2.0);
+    repeat (1 + half_steps % 2) begin
+      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd0);
+      wcb_tb.wait_cfg_done(label);
+    end
+    foreach (lines[c]) lines[c] = fresh_line(c);
+    storing = 1;
+    from_cycle = 0;
+    to_cycle = 0;
+    fork
+      while (storing) begin
+        for (int c = 0; c < 4; c++)
+          if (wcb_tb.ring.queued(c) == 0)
+            wcb_tb.ring.push_store(c, {lines[c], 1'b0}, 32'h0000_00F0, wcb_tb.next_data(c));
+        wcb_tb.step(4);
+      end
+      begin
+        wcb_tb.step(40);
+        from_cycle = wcb_tb.cycle;
+        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
+        wcb_tb.reset_apb_domain(4, 0.7 + half_steps * wcb_tb.pclk_period_ns / 2.0);
+        wcb_tb.step(300);
+        to_cycle = wcb_tb.cycle;
+        storing = 0;
+      end
+    join
+    for (int c = 0; c < 4; c++) begin
+      closes = 0;
+      foreach (wcb_tb.board.presentations[i])
+        if (wcb_tb.board.presentations[i].source == c && wcb_tb.board.presentations[i].line == lines[c] &&
+            wcb_tb.board.presentations[i].cycle > from_cycle && wcb_tb.board.presentations[i].cycle <= to_cycle)
+          closes++;
+      if (closes > 1)
+        fail($sformatf("%s: core %0d line %h left %0d times between cycles %0d and %0d, one FLUSH was written",
+                       label, c, lines[c], closes, from_cycle, to_cycle));
+    end
+    wcb_tb.drain(label);
+  endtask
+
+  task automatic reset_windows();
+    wcb_tb.board.window.clocks(wcb_tb.period_ns, wcb_tb.pclk_period_ns,
+                               wcb_tb.pclk_phase_ns + wcb_tb.pclk_period_ns / 2.0);
+
+    // ports closed until the first word
+    for (int phase = 0; phase < 13; phase++) window_rst_n_alone(0.41 + phase * 0.77);
+    for (int phase = 0; phase < 6; phase++) window_both_presetn_last(0.31 + phase * 2.53, phase % 3);
+    for (int k = -4; k <= 24; k++) window_presetn_sweep(0, k);
+    window_quiesced();
+
+    // IDLE with lines held
+    quiesce_and_idle("before presetn in the transfer with QUIESCE set");
+    for (int k = -4; k <= 24; k++) window_presetn_sweep(1, k);
+    for (int gap = 0; gap < 4; gap++) quiesce_bounce(gap);
+    quiesce_after_presetn();
+    wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
+    wcb_tb.drain("QUIESCE cleared");
+
+    // no second flush
+    for (int k = 0; k < 8; k++) flush_then_presetn(k);
+    wcb_tb.check_counters("reset windows");
+
+    foreach (worst_open[kind])
+      $display("%s: latest first ready at %0.2f ns, bound %0.2f ns", kind, worst_open[kind], open_bound[kind]);
   endtask
 
   // CONFIGURATION CROSSING
diff -ruN a/model/wcb_ref_pkg.sv b/model/wcb_ref_pkg.sv
--- a/model/wcb_ref_pkg.sv
+++ b/model/wcb_ref_pkg.sv
@@ -8,6 +8,11 @@
   localparam int MmioLimit = 15;
   localparam int DmaLimit = 8;
   localparam int HitPendingLimit = 4;
+  localparam int OpenPclkCycles = 4;       // later reset pin rise to the first ready
+  localparam int OpenClkCycles = 8;
+  localparam int WordPclkCycles = 3;       // one more configuration transfer
+  localparam int WordClkCycles = 5;
+  localparam int AckPclkCycles = 3;        // acknowledge of a loaded word back to APB
 
   int unsigned errors = 0;
   int unsigned shown_limit = 40;
@@ -109,6 +114,194 @@
     longint to_cycle;
   } interval_t;
 
+  // PORTS AFTER A RESET
+  // After rst_n the ring ingress and the AXI slave stay closed until the clk
+  // domain has loaded a configuration word, and then follow its QUIESCE. No
+  // word can load before a pclk edge that comes after the clk domain has left
+  // reset (the APB side must see CLK_RUN), followed by the request
+  // synchronizer, so a ready launched earlier is an error. Times are in ns,
+  // and a ready is timed by the clk edge that launched it.
+  class wcb_port_window;
+    real    clk_ns = 0.9375;
+    real    pclk_ns = 10.0;
+    real    pclk_rise_ns = 5.0;        // any rising edge of pclk
+    string  label = "";
+    bit     active = 0;
+    bit     held = 0;                  // every word that can load holds QUIESCE
+    real    rst_ns;                    // rst_n pin rise
+    real    closed_until_ns;
+    real    from_ns;                   // start of the bound
+    string  from_text;
+    real    deadline_ns;               // -1 while the bound is not known yet
+    real    ring_rise_ns[Cores];
+    real    aw_rise_ns;
+    real    open_ns;                   // launch of the later first rise
+    int     closed_stores;
+    int     closed_bursts;
+    bit     early_told[2];
+    bit     late_told[2];
+
+    function void clocks(real clk_period_ns, real pclk_period_ns, real pclk_edge_ns);
+      clk_ns = clk_period_ns;
+      pclk_ns = pclk_period_ns;
+      pclk_rise_ns = pclk_edge_ns;
+    endfunction
+
+    function real bound_ns();
+      return OpenPclkCycles * pclk_ns + OpenClkCycles * clk_ns;
+    endfunction
+
+    function real pclk_rise_after(real t);
+      return pclk_rise_ns + ($floor((t - pclk_rise_ns) / pclk_ns) + 1.0) * pclk_ns;
+    endfunction
+
+    // earliest launch of a ready for a word sent from a pclk edge after t
+    function real word_after(real t);
+      return pclk_rise_after(t) + 2.0 * clk_ns;
+    endfunction
+
+    // The rst_n pin has risen. With quiesced set every word that can load
+    // before the next release holds QUIESCE.
+    function void rst_n_rose(string case_label, real pin_ns, bit quiesced, bit presetn_follows);
+      label = case_label;
+      active = 1;
+      held = quiesced;
+      rst_ns = pin_ns;
+      closed_until_ns = word_after(pin_ns + clk_ns);
+      from_ns = pin_ns;
+      from_text = "after the rst_n pin rose";
+      deadline_ns = (quiesced || presetn_follows) ? -1.0 : pin_ns + bound_ns();
+      foreach (ring_rise_ns[c]) ring_rise_ns[c] = -1.0;
+      aw_rise_ns = -1.0;
+      open_ns = -1.0;
+      closed_stores = 0;
+      closed_bursts = 0;
+      early_told = '{0, 0};
+      late_told = '{0, 0};
+    endfunction
+
+    // presetn has risen within the window. The word it sends carries the
+    // reset values, so QUIESCE is clear from there on.
+    function void presetn_rose(real pin_ns);
+      if (held) begin
+        held = 0;
+        closed_until_ns = word_after(pin_ns);
+        if (closed_until_ns < word_after(rst_ns + clk_ns)) closed_until_ns = word_after(rst_ns + clk_ns);
+      end
+      if (pin_ns > from_ns) begin
+        from_ns = pin_ns;
+        from_text = "after the presetn pin rose";
+      end
+      deadline_ns = from_ns + bound_ns();
+    endfunction
+
+    // Software clears QUIESCE; called before the write starts.
+    function void quiesce_cleared(real now_ns);
+      held = 0;
+      closed_until_ns = word_after(now_ns);
+      if (closed_until_ns < word_after(rst_ns + clk_ns)) closed_until_ns = word_after(rst_ns + clk_ns);
+    endfunction
+
+    // The clearing write was accepted at access_ns with no transfer in flight.
+    function void quiesce_written(real access_ns);
+      from_ns = access_ns;
+      from_text = "after the CTRL write";
+      deadline_ns = access_ns + WordPclkCycles * pclk_ns + WordClkCycles * clk_ns;
+    endfunction
+
+    function bit opened();
+      if (aw_rise_ns < 0) return 0;
+      foreach (ring_rise_ns[c]) if (ring_rise_ns[c] < 0) return 0;
+      return 1;
+    endfunction
+
+    function bit overdue(real now_ns);
+      return deadline_ns >= 0 && now_ns > deadline_ns + 4.0 * clk_ns;
+    endfunction
+
+    function string closed_reason();
+      if (held) return "while every configuration word that can have loaded holds QUIESCE";
+      return $sformatf("before a configuration word can have loaded (%0.2f ns)", closed_until_ns - rst_ns);
+    endfunction
+
+    function void sample(real launch_ns, longint cycle, logic [15:0] ring_ready, bit aw_ready,
+                         bit store_accepted, bit burst_accepted);
+      logic [15:0] late_bits;
+      if (!active) return;
+      if (held || launch_ns < closed_until_ns) begin
+        if (ring_ready != 0 && !early_told[0]) begin
+          fail($sformatf("%s: ring_in_ready %h high in cycle %0d, launched %0.2f ns after rst_n rose, %s",
+                         label, ring_ready, cycle, launch_ns - rst_ns, closed_reason()));
+          early_told[0] = 1;
+        end
+        if (aw_ready && !early_told[1]) begin
+          fail($sformatf("%s: s_axi_awready high in cycle %0d, launched %0.2f ns after rst_n rose, %s",
+                         label, cycle, launch_ns - rst_ns, closed_reason()));
+          early_told[1] = 1;
+        end
+        closed_stores += store_accepted;
+        closed_bursts += burst_accepted;
+      end
+      foreach (ring_rise_ns[c]) if (ring_ready[c] && ring_rise_ns[c] < 0) ring_rise_ns[c] = launch_ns;
+      if (aw_ready && aw_rise_ns < 0) aw_rise_ns = launch_ns;
+      if (open_ns < 0 && opened()) open_ns = launch_ns;
+      if (deadline_ns >= 0 && launch_ns > deadline_ns) begin
+        late_bits = '0;
+        foreach (ring_rise_ns[c]) late_bits[c] = ring_rise_ns[c] < 0;
+        if (late_bits != 0 && !late_told[0]) begin
+          fail($sformatf("%s: ring_in_ready of cores %h still low in cycle %0d, %0.2f ns %s (bound %0.2f ns)",
+                         label, late_bits, cycle, launch_ns - from_ns, from_text, deadline_ns - from_ns));
+          late_told[0] = 1;
+        end
+        if (aw_rise_ns < 0 && !late_told[1]) begin
+          fail($sformatf("%s: s_axi_awready still low in cycle %0d, %0.2f ns %s (bound %0.2f ns)",
+                         label, cycle, launch_ns - from_ns, from_text, deadline_ns - from_ns));
+          late_told[1] = 1;
+        end
+      end
+    endfunction
+
+    // With one word expected, the ports open on it and its acknowledge
+    // returns within a capture period and two synchronizer stages of pclk.
+    // A later CFG_PENDING means a second word. Ports that opened early give
+    // no arrival time, so the rule is skipped then.
+    function void cfg_pending_read(bit pending, real sample_ns, longint pcycle);
+      if (open_ns < 0 || !pending || early_told[0] || early_told[1]) return;
+      if (sample_ns > open_ns + AckPclkCycles * pclk_ns)
+        fail($sformatf("%s: STATUS.CFG_PENDING read 1 in pclk cycle %0d, sampled %0.2f ns after the ports opened on the word (bound %0.2f ns)",
+                       label, pcycle, sample_ns - open_ns, AckPclkCycles * pclk_ns));
+    endfunction
+
+    function string rise_text(real ns);
+      return (ns >= 1.0e9) ? "never" : $sformatf("at %0.2f ns", ns);
+    endfunction
+
+    // Ends the case and returns the later first rise of the two ports,
+    // counted from the start of the bound.
+    function real finish();
+      real ring_ns;
+      real aw_ns;
+      active = 0;
+      if (deadline_ns < 0) begin
+        fail($sformatf("%s: the case ended before the ports were due to open", label));
+        return -1.0;
+      end
+      ring_ns = -1.0e9;
+      foreach (ring_rise_ns[c])
+        if (ring_rise_ns[c] < 0) ring_ns = 1.0e9;
+        else if (ring_ns < 1.0e9 && ring_rise_ns[c] - from_ns > ring_ns) ring_ns = ring_rise_ns[c] - from_ns;
+      aw_ns = (aw_rise_ns < 0) ? 1.0e9 : aw_rise_ns - from_ns;
+      if ((ring_ns >= 1.0e9 && !late_told[0]) || (aw_ns >= 1.0e9 && !late_told[1]))
+        fail($sformatf("%s: a port never opened %s", label, from_text));
+      if (closed_stores > 0 || closed_bursts > 0)
+        fail($sformatf("%s: %0d ring stores and %0d AW accepted while the ports had to be closed", label,
+                       closed_stores, closed_bursts));
+      $display("%s: ring_in_ready of every core up %s and s_axi_awready %s %s (bound %0.2f ns)",
+               label, rise_text(ring_ns), rise_text(aw_ns), from_text, deadline_ns - from_ns);
+      return (ring_ns > aw_ns) ? ring_ns : aw_ns;
+    endfunction
+  endclass
+
   class wcb_ref_model;
     // Arrays of queues are associative here: a fixed array of queues as a
     // class member loses its updates in Verilator 5.046.
@@ -616,6 +809,56 @@
       hit_pending.delete();
     endfunction
 
+    // STATUS READS
+    // IDLE must never show while a store is buffered, nor together with
+    // CFG_PENDING. While watched, CFG_PENDING must fall once and stay low,
+    // and after rst_n the first read of CLK_RUN as 1 must show it high.
+    bit    cfg_watch = 0;
+    bit    cfg_first_run;
+    bit    cfg_fell;
+    int    cfg_reads_low;
+    string cfg_label;
+
+    function int buffered_stores();
+      int count = 0;
+      foreach (pending[s])
+        for (int i = 0; i < pending[s].size(); i++)
+          if (!pending[s][i].fence) count++;
+      return count;
+    endfunction
+
+    function void watch_cfg_pending(string label, bit after_rst_n);
+      cfg_watch = 1;
+      cfg_first_run = after_rst_n;
+      cfg_fell = 0;
+      cfg_reads_low = 0;
+      cfg_label = label;
+    endfunction
+
+    function void status_read(logic [2:0] status, string label, longint pcycle);
+      int stores;
+      stores = buffered_stores();
+      if (status[0] && stores > 0)
+        fail($sformatf("%s: STATUS.IDLE read 1 in pclk cycle %0d with %0d stores buffered", label, pcycle, stores));
+      if (status[0] && status[1])
+        fail($sformatf("%s: STATUS.IDLE and CFG_PENDING both read 1 in pclk cycle %0d", label, pcycle));
+      if (!cfg_watch || !status[2]) return;
+      if (cfg_first_run) begin
+        cfg_first_run = 0;
+        if (!status[1])
+          fail($sformatf("%s: the first read of STATUS.CLK_RUN as 1 (pclk cycle %0d) shows CFG_PENDING 0",
+                         cfg_label, pcycle));
+      end
+      if (status[1] && cfg_fell) begin
+        fail($sformatf("%s: STATUS.CFG_PENDING read 1 again in pclk cycle %0d, %0d reads after it fell, with no write in between",
+                       cfg_label, pcycle, cfg_reads_low));
+        cfg_watch = 0;
+      end else if (!status[1]) begin
+        cfg_fell = 1;
+        cfg_reads_low++;
+      end
+    endfunction
+
     // STATE QUERIES
     function int pending_stores();
       int count = 0;
