diff -ruN a/model/wcb_ref_pkg.sv b/model/wcb_ref_pkg.sv
--- a/model/wcb_ref_pkg.sv
+++ b/model/wcb_ref_pkg.sv
@@ -128,6 +128,7 @@
     string  label = "";
     bit     active = 0;
     bit     held = 0;                  // every word that can load holds QUIESCE
+    string  held_text = "";
     real    rst_ns;                    // rst_n pin rise
     real    closed_until_ns;
     real    from_ns;                   // start of the bound
@@ -166,6 +167,7 @@
       label = case_label;
       active = 1;
       held = quiesced;
+      held_text = "while every configuration word that can have loaded holds QUIESCE";
       rst_ns = pin_ns;
       closed_until_ns = word_after(pin_ns + clk_ns);
       from_ns = pin_ns;
@@ -180,6 +182,13 @@
       late_told = '{0, 0};
     endfunction
 
+    // A rst_n too short for the APB side to see CLK_RUN fall sends no word,
+    // so the ports stay closed until software writes CTRL.
+    function void short_rst_n_rose(string case_label, real pin_ns);
+      rst_n_rose(case_label, pin_ns, 1, 0);
+      held_text = "with no write to CTRL since a rst_n too short for CLK_RUN to fall";
+    endfunction
+
     // presetn has risen within the window. The word it sends carries the
     // reset values, so QUIESCE is clear from there on.
     function void presetn_rose(real pin_ns);
@@ -220,7 +229,7 @@
     endfunction
 
     function string closed_reason();
-      if (held) return "while every configuration word that can have loaded holds QUIESCE";
+      if (held) return held_text;
       return $sformatf("before a configuration word can have loaded (%0.2f ns)", closed_until_ns - rst_ns);
     endfunction
 
diff -ruN a/tb/wcb_apb_agent.sv b/tb/wcb_apb_agent.sv
--- a/tb/wcb_apb_agent.sv
+++ b/tb/wcb_apb_agent.sv
@@ -64,6 +64,44 @@
       fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
   endtask
 
+  // BACK-TO-BACK READS
+  // Each read after the first has its setup phase in the cycle after the
+  // previous access phase, so the bus is never idle between them.
+  logic [31:0] run_data[$];
+  real         run_access_ns[$];          // rising edge that ended the access
+  longint      run_pcycle[$];
+
+  task automatic read_run(logic [11:0] addr, int count);
+    int waited;
+    run_data.delete();
+    run_access_ns.delete();
+    run_pcycle.delete();
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = addr;
+    apb_pwdata = '0;
+    repeat (count) begin
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      waited = 0;
+      do begin
+        @(posedge pclk);
+        waited++;
+      end while (!apb_pready && waited < wait_limit);
+      if (!apb_pready) fail($sformatf("APB read of 0x%03h: pready low for %0d pclk cycles", addr, waited));
+      if (apb_pslverr) fail($sformatf("APB read of 0x%03h: pslverr 1, expected 0", addr));
+      run_data.push_back(apb_prdata);
+      run_access_ns.push_back($realtime);
+      run_pcycle.push_back(wcb_tb.pcycle);
+      @(negedge pclk);
+      apb_penable = 1'b0;
+      accesses++;
+    end
+    apb_psel = 1'b0;
+  endtask
+
   task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string label);
     logic [31:0] value;
     read(addr, value);
diff -ruN a/tb/wcb_tb.sv b/tb/wcb_tb.sv
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -9,6 +9,7 @@
   real    pclk_period_ns = 10.0;
   real    pclk_phase_ns = 0.3719;         // keeps pclk edges off the clk grid
   logic   clk = 1'b0;
+  bit     clk_stopped = 0;                // holds clk low from its next falling edge
   logic   pclk = 1'b0;
   longint cycle = 0;
   longint pcycle = 0;
@@ -21,7 +22,7 @@
     forever begin
       edges++;
       #(period_ns + edges * period_ns / 2.0 - $realtime);
-      clk = ~clk;
+      if (clk || !clk_stopped) clk = ~clk;
     end
   end
 
diff -ruN a/tb/wcb_tests_resets.sv b/tb/wcb_tests_resets.sv
--- a/tb/wcb_tests_resets.sv
+++ b/tb/wcb_tests_resets.sv
@@ -259,6 +259,23 @@
     wcb_tb.board.model.cfg_watch = 0;
   endtask
 
+  // Back-to-back reads sample STATUS in every second pclk cycle.
+  task automatic poll_cfg_run(string label, int reads);
+    logic [31:0] value;
+    int low;
+    low = 0;
+    wcb_tb.apb.read_run(wcb_tb.RegStatus, reads);
+    foreach (wcb_tb.apb.run_data[k]) begin
+      value = wcb_tb.apb.run_data[k];
+      wcb_tb.board.model.status_read(value[2:0], label, wcb_tb.apb.run_pcycle[k]);
+      wcb_tb.board.window.cfg_pending_read(value[1], wcb_tb.apb.run_access_ns[k] - wcb_tb.pclk_period_ns,
+                                           wcb_tb.apb.run_pcycle[k]);
+      if (value[2] && !value[1]) low++;
+    end
+    if (low == 0) fail($sformatf("%s: STATUS.CFG_PENDING still high after %0d back-to-back reads", label, reads));
+    wcb_tb.board.model.cfg_watch = 0;
+  endtask
+
   task automatic poll_idle(string label);
     logic [31:0] value;
     int reads;
@@ -326,9 +343,10 @@
 
   // The last word before the resets holds QUIESCE, so a replay of it keeps
   // the ports closed, and they open only with the word sent after presetn.
-  task automatic window_both_presetn_last(real offset_ns, int poll_phase);
+  task automatic window_both_presetn_last(real offset_ns, int poll_phase, bit back_to_back);
     string label;
     label = $sformatf("both resets, presetn rising %0.2f ns after rst_n", wcb_tb.pclk_period_ns * 9 + offset_ns);
+    if (back_to_back) label = $sformatf("%s, STATUS read back to back from pclk cycle %0d", label, 3 + poll_phase);
     wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h1);
     wcb_tb.wait_cfg_done(label);
     fork
@@ -350,7 +368,8 @@
         wait (wcb_tb.presetn);
         wcb_tb.board.model.watch_cfg_pending(label, 0);
         wcb_tb.pstep(3 + poll_phase);
-        poll_cfg(label, 10);
+        if (back_to_back) poll_cfg_run(label, 20);
+        else poll_cfg(label, 10);
       end
       begin
         wait (!wcb_tb.rst_n);
@@ -478,13 +497,235 @@
     wcb_tb.drain(label);
   endtask
 
+  // SHORT RST_N
+  // Three clk cycles from 1 ns after a pclk edge. CLK_RUN is then low for at
+  // most six clk cycles and only between two pclk edges, so the APB side
+  // never sees it fall.
+  task automatic short_rst_n();
+    string       label;
+    logic [31:0] value;
+    label = "rst_n of 3 clk cycles between two pclk edges";
+    if (1.0 + 6 * wcb_tb.period_ns >= wcb_tb.pclk_period_ns) begin
+      fail($sformatf("%s: a clk period of %0.4f ns is too long for the case", label, wcb_tb.period_ns));
+      return;
+    end
+    wcb_tb.wait_cfg_done(label);
+    @(posedge wcb_tb.pclk);
+    fork
+      begin
+        #(1.0);
+        wcb_tb.rst_n = 1'b0;
+        #(wcb_tb.period_ns * 3);
+        wcb_tb.rst_n = 1'b1;
+        wcb_tb.board.window.short_rst_n_rose(label, $realtime);
+      end
+      crowd_ports();
+      begin
+        wait (!wcb_tb.rst_n);
+        wait (wcb_tb.rst_n);
+        for (int reads = 0; reads < 12; reads++) begin
+          wcb_tb.apb.read(wcb_tb.RegStatus, value);
+          if (value[2:0] != 3'b100)
+            fail($sformatf("%s: STATUS read 0x%0h in pclk cycle %0d, expected 0x4 as for an idle block", label,
+                           value[2:0], wcb_tb.pcycle));
+        end
+        wcb_tb.board.window.quiesce_cleared($realtime);
+        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
+        wcb_tb.board.window.quiesce_written($realtime - wcb_tb.pclk_period_ns / 2.0);
+        wait_ports("CTRL written after a short rst_n");
+      end
+    join
+    wcb_tb.drain(label);
+  endtask
+
+  // COUNTERS AFTER PRESETN
+  // A stray acknowledge and a stray B arrive every 11 cycles, so a counter
+  // value tells when its snapshot was taken. The first read is presented in
+  // the first cycle after presetn and waits for pready, so no snapshot of
+  // the new handshake can have loaded and it must return 0. The first
+  // snapshot may date from the reset, so its age is counted from the fall
+  // of the pin. The second snapshot loads about 10 pclk cycles after the
+  // pin rises, and reads from 12 cycles on must be at most 16 cycles old.
+  // The model counts an event up to SnapshotLagClk cycles before the
+  // counter does.
+  localparam int SecondSnapshotPclk = 12;
+  localparam int SnapshotAgePclk = 16;
+  localparam int SnapshotLagClk = 4;
+
+  real count_ns[$];
+  int  count_value[$];
+
+  function automatic int count_at(real t);
+    int value;
+    value = count_value[0];
+    foreach (count_ns[i]) if (count_ns[i] <= t) value = count_value[i];
+    return value;
+  endfunction
+
+  task automatic counters_after_presetn(int number);
+    string       label;
+    string       name;
+    string       reads;
+    bit          stray_b;
+    bit          counting;
+    bit          loaded;
+    real         pclk_ns;
+    real         fall_ns;
+    real         rise_ns;
+    real         read_ns;
+    real         oldest_ns;
+    int          value;
+    stray_b = number % 2;
+    pclk_ns = wcb_tb.pclk_period_ns;
+    name = "STRAY_ACK";
+    if (stray_b) name = "STRAY_B";
+    label = $sformatf("%s after presetn alone falling %0.2f ns after a pclk edge", name, 0.7 + number * 2.9);
+    count_ns.delete();
+    count_value.delete();
+    counting = 1;
+    fork
+      while (counting) begin
+        wcb_tb.ring.push_ack(9);
+        wcb_tb.device.inject_stray_b(9);
+        repeat (11) begin
+          wcb_tb.step();
+          count_ns.push_back($realtime);
+          count_value.push_back(stray_b ? wcb_tb.board.model.stray_b : wcb_tb.board.model.stray_ack);
+        end
+      end
+      begin
+        wcb_tb.pstep(20);
+        @(posedge wcb_tb.pclk);
+        #(0.7 + number * 2.9);
+        fall_ns = $realtime;
+        wcb_tb.presetn = 1'b0;
+        #(pclk_ns * 4 + 0.05);
+        wcb_tb.presetn = 1'b1;
+        rise_ns = $realtime;
+        wcb_tb.apb.read_run(stray_b ? wcb_tb.RegStrayB : wcb_tb.RegStrayAck, 14);
+        counting = 0;
+      end
+    join
+
+    loaded = 0;
+    reads = "";
+    foreach (wcb_tb.apb.run_data[k]) begin
+      value = int'(wcb_tb.apb.run_data[k][15:0]);
+      read_ns = wcb_tb.apb.run_access_ns[k];
+      reads = $sformatf("%s %0d", reads, value);
+      if (k == 0 && value != 0)
+        fail($sformatf("%s: the first read returned %0d, expected 0 until the first snapshot after the reset", label,
+                       value));
+      if (value == 0 && loaded)
+        fail($sformatf("%s: read %0d returned 0 after a snapshot had loaded", label, k));
+      if (value != 0) loaded = 1;
+      oldest_ns = (read_ns - rise_ns >= SecondSnapshotPclk * pclk_ns) ? read_ns : fall_ns;
+      oldest_ns -= SnapshotAgePclk * pclk_ns + SnapshotLagClk * wcb_tb.period_ns;
+      if ((loaded || read_ns - rise_ns >= SecondSnapshotPclk * pclk_ns) && value < count_at(oldest_ns))
+        fail($sformatf("%s: read %0d, %0.1f pclk cycles after the pin rose, returned %0d, but %0d were counted %0.1f pclk cycles before it",
+                       label, k, (read_ns - rise_ns) / pclk_ns, value, count_at(oldest_ns),
+                       (read_ns - oldest_ns) / pclk_ns));
+      if (value > count_at(read_ns))
+        fail($sformatf("%s: read %0d returned %0d, more than the %0d counted by then", label, k, value,
+                       count_at(read_ns)));
+    end
+    $display("%s: %0d counted at the fall, reads%s", label, count_at(fall_ns), reads);
+    wcb_tb.drain(label);
+    wcb_tb.wait_cfg_done(label);
+  endtask
+
+  // FLUSH LOST TO PRESETN
+  // clk is stopped from before the FLUSH write until after presetn, so the
+  // word cannot reach the clk domain. Cores 0 to 3 store every 4 cycles, so
+  // with IDLE_TIME 0 and then 64 their lines close only at a flush. A first
+  // presetn puts the request toggle in a known state, and one case sends one
+  // more word than the other, so the flush word meets presetn with the
+  // toggle in both states.
+  task automatic flush_lost_to_presetn(int words);
+    string       label;
+    logic [43:6] lines[4];
+    logic [31:0] value;
+    longint      from_cycle;
+    longint      again_cycle;
+    bit          storing;
+    int          closed_before[4];
+    int          closed_after[4];
+    label = $sformatf("FLUSH lost to presetn with clk stopped, %0d words before", 1 + words);
+    wcb_tb.reset_apb_domain(4, 1.3);
+    wcb_tb.wait_cfg_done(label);
+    repeat (1 + words) begin
+      wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd0);
+      wcb_tb.wait_cfg_done(label);
+    end
+    foreach (lines[c]) lines[c] = fresh_line(c);
+    storing = 1;
+    from_cycle = 0;
+    again_cycle = 0;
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
+        wcb_tb.clk_stopped = 1;
+        wcb_tb.pstep(2);
+        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
+        wcb_tb.apb.expect_reg(wcb_tb.RegCtrl, 32'h2, 32'h3, {label, ": CTRL before presetn"});
+        wcb_tb.reset_apb_domain(4, 1.9);
+        wcb_tb.apb.expect_reg(wcb_tb.RegCtrl, 32'h0, 32'h3, {label, ": CTRL after presetn"});
+        wcb_tb.apb.expect_reg(wcb_tb.RegStatus, 32'h6, 32'h7, {label, ": STATUS after presetn, clk stopped"});
+        wcb_tb.clk_stopped = 0;
+        wcb_tb.wait_cfg_done(label);
+        wcb_tb.step(300);
+        again_cycle = wcb_tb.cycle;
+        wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h2);
+        wcb_tb.step(100);
+        for (int k = 0; k < 10; k++) begin
+          wcb_tb.apb.read(wcb_tb.RegCtrl, value);
+          if (!value[1]) break;
+        end
+        if (value[1]) fail($sformatf("%s: CTRL.FLUSH still reads 1 long after FLUSH was written again", label));
+        storing = 0;
+      end
+    join
+
+    // no close before the second FLUSH, one close after it
+    foreach (lines[c]) begin
+      closed_before[c] = 0;
+      closed_after[c] = 0;
+      foreach (wcb_tb.board.presentations[i])
+        if (wcb_tb.board.presentations[i].source == c && wcb_tb.board.presentations[i].line == lines[c]) begin
+          if (wcb_tb.board.presentations[i].cycle > from_cycle && wcb_tb.board.presentations[i].cycle <= again_cycle)
+            closed_before[c]++;
+          if (wcb_tb.board.presentations[i].cycle > again_cycle && wcb_tb.board.presentations[i].cycle <= again_cycle + 100)
+            closed_after[c]++;
+        end
+      if (closed_before[c] != 0)
+        fail($sformatf("%s: core %0d line %h left %0d times before FLUSH was written again, though the lost FLUSH must not close it",
+                       label, c, lines[c], closed_before[c]));
+      if (closed_after[c] != 1)
+        fail($sformatf("%s: core %0d line %h left %0d times after FLUSH was written again, expected once", label, c,
+                       lines[c], closed_after[c]));
+    end
+    wcb_tb.drain(label);
+  endtask
+
   task automatic reset_windows();
     wcb_tb.board.window.clocks(wcb_tb.period_ns, wcb_tb.pclk_period_ns,
                                wcb_tb.pclk_phase_ns + wcb_tb.pclk_period_ns / 2.0);
 
     // ports closed until the first word
     for (int phase = 0; phase < 13; phase++) window_rst_n_alone(0.41 + phase * 0.77);
-    for (int phase = 0; phase < 6; phase++) window_both_presetn_last(0.31 + phase * 2.53, phase % 3);
+
+    // STATUS every third pclk cycle, then back to back from two starts
+    for (int poll = 0; poll < 3; poll++)
+      for (int phase = 0; phase < 6; phase++)
+        window_both_presetn_last(0.31 + phase * 2.53, (poll == 0) ? phase % 3 : poll - 1, poll > 0);
+
     for (int k = -4; k <= 24; k++) window_presetn_sweep(0, k);
     window_quiesced();
 
@@ -496,8 +737,13 @@
     wcb_tb.apb.write(wcb_tb.RegCtrl, 32'h0);
     wcb_tb.drain("QUIESCE cleared");
 
-    // no second flush
+    // no second flush, no lost flush
     for (int k = 0; k < 8; k++) flush_then_presetn(k);
+    for (int words = 0; words < 2; words++) flush_lost_to_presetn(words);
+
+    // short rst_n, counters after presetn
+    short_rst_n();
+    for (int k = 0; k < 4; k++) counters_after_presetn(k);
     wcb_tb.check_counters("reset windows");
 
     foreach (worst_open[kind])
