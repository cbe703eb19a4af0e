package wcb_ref_pkg;

  localparam int Sources = 24;
  localparam int Cores = 16;
  localparam int DmaIds = 8;
  localparam int MinPoolSlots = 24;        // LINE_SLOTS/2 at the smallest accepted size
  localparam int MergeBound = 64;          // cycles from acceptance to merge while the pool has room
  localparam int MmioLimit = 15;
  localparam int DmaLimit = 8;
  localparam int HitPendingLimit = 4;
  localparam int OpenPclkCycles = 4;       // later reset pin rise to the first ready
  localparam int OpenClkCycles = 8;
  localparam int WordPclkCycles = 3;       // one more configuration transfer
  localparam int WordClkCycles = 5;
  localparam int AckPclkCycles = 3;        // acknowledge of a loaded word back to APB

  int unsigned errors = 0;
  int unsigned shown_limit = 40;
  longint      now_cycle = 0;

  // The simulator stops at the first $error, so mismatches are counted and
  // printed here, and the run raises a single $error when it ends.
  function automatic void fail(string message);
    errors++;
    if (errors <= shown_limit) $display("ERROR cycle %0d: %s", now_cycle, message);
    if (errors == shown_limit) $display("ERROR further mismatches are counted but not printed");
  endfunction

  function automatic int saturate(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  typedef class wcb_store;

  // DMA BURST
  class wcb_burst;
    int          id;
    logic [43:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  kind;
    logic [31:0] strb[];
    logic [255:0] data[];
    bit          wlast[];
    bit          supported;
    int          beats_done;
    longint      aw_cycle = -1;
    longint      beat_cycle[];
    longint      b_cycle = -1;
    int          resp = -1;
    wcb_store    last_store;

    function new(int id, logic [43:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] kind);
      this.id = id;
      this.addr = addr;
      this.len = len;
      this.size = size;
      this.kind = kind;
      strb = new[int'(len) + 1];
      data = new[int'(len) + 1];
      wlast = new[int'(len) + 1];
      beat_cycle = new[int'(len) + 1];
      foreach (wlast[i]) wlast[i] = (i == int'(len));
      foreach (beat_cycle[i]) beat_cycle[i] = -1;
      supported = burst_supported();
    endfunction

    function bit burst_supported();
      return kind == 2'd1 && size == 3'd5 && addr[4:0] == 5'd0 && len <= 8'd15 &&
             (int'(addr[11:0]) + (int'(len) + 1) * 32) <= 4096;
    endfunction
  endclass

  // ONE STORE OR FENCE IN PROGRAM ORDER
  class wcb_store;
    longint       number;
    int           source;
    bit           fence;
    logic [43:5]  addr;
    logic [31:0]  strb;
    logic [255:0] data;
    longint       accept_cycle;
    wcb_burst     burst;
    bit           burst_last;
    bit           released;
    longint       first_cycle = -1;    // first cycle its line was presented at the egress
    longint       last_cycle = -1;     // acceptance of the line's last beat
    longint       release_cycle = -1;  // ring: last beat, AXI master: AW and last W both accepted
  endclass

  // SNOOP
  class wcb_snoop;
    logic [7:0]  tag;
    logic [43:6] line;
    longint      accept_cycle = -1;
    longint      response_cycle = -1;
    bit          hit;
    int          latency = -1;

    function new(logic [7:0] tag, logic [43:6] line);
      this.tag = tag;
      this.line = line;
    endfunction
  endclass

  typedef struct {
    int          source;
    logic [43:6] line;
    longint      first_cycle;
  } presented_t;

  typedef struct {
    longint from_cycle;
    longint to_cycle;
  } interval_t;

  // PORTS AFTER A RESET
  // After rst_n the ring ingress and the AXI slave stay closed until the clk
  // domain has loaded a configuration word, and then follow its QUIESCE. No
  // word can load before a pclk edge that comes after the clk domain has left
  // reset (the APB side must see CLK_RUN), followed by the request
  // synchronizer, so a ready launched earlier is an error. Times are in ns,
  // and a ready is timed by the clk edge that launched it.
  class wcb_port_window;
    real    clk_ns = 0.9375;
    real    pclk_ns = 10.0;
    real    pclk_rise_ns = 5.0;        // any rising edge of pclk
    string  label = "";
    bit     active = 0;
    bit     held = 0;                  // every word that can load holds QUIESCE
    string  held_text = "";
    real    rst_ns;                    // rst_n pin rise
    real    closed_until_ns;
    real    from_ns;                   // start of the bound
    string  from_text;
    real    deadline_ns;               // -1 while the bound is not known yet
    real    ring_rise_ns[Cores];
    real    aw_rise_ns;
    real    open_ns;                   // launch of the later first rise
    int     closed_stores;
    int     closed_bursts;
    bit     early_told[2];
    bit     late_told[2];

    function void clocks(real clk_period_ns, real pclk_period_ns, real pclk_edge_ns);
      clk_ns = clk_period_ns;
      pclk_ns = pclk_period_ns;
      pclk_rise_ns = pclk_edge_ns;
    endfunction

    function real bound_ns();
      return OpenPclkCycles * pclk_ns + OpenClkCycles * clk_ns;
    endfunction

    function real pclk_rise_after(real t);
      return pclk_rise_ns + ($floor((t - pclk_rise_ns) / pclk_ns) + 1.0) * pclk_ns;
    endfunction

    // earliest launch of a ready for a word sent from a pclk edge after t
    function real word_after(real t);
      return pclk_rise_after(t) + 2.0 * clk_ns;
    endfunction

    // The rst_n pin has risen. With quiesced set every word that can load
    // before the next release holds QUIESCE.
    function void rst_n_rose(string case_label, real pin_ns, bit quiesced, bit presetn_follows);
      label = case_label;
      active = 1;
      held = quiesced;
      held_text = "while every configuration word that can have loaded holds QUIESCE";
      rst_ns = pin_ns;
      closed_until_ns = word_after(pin_ns + clk_ns);
      from_ns = pin_ns;
      from_text = "after the rst_n pin rose";
      deadline_ns = (quiesced || presetn_follows) ? -1.0 : pin_ns + bound_ns();
      foreach (ring_rise_ns[c]) ring_rise_ns[c] = -1.0;
      aw_rise_ns = -1.0;
      open_ns = -1.0;
      closed_stores = 0;
      closed_bursts = 0;
      early_told = '{0, 0};
      late_told = '{0, 0};
    endfunction

    // A rst_n too short for the APB side to see CLK_RUN fall sends no word,
    // so the ports stay closed until software writes CTRL.
    function void short_rst_n_rose(string case_label, real pin_ns);
      rst_n_rose(case_label, pin_ns, 1, 0);
      held_text = "with no write to CTRL since a rst_n too short for CLK_RUN to fall";
    endfunction

    // presetn has risen within the window. The word it sends carries the
    // reset values, so QUIESCE is clear from there on.
    function void presetn_rose(real pin_ns);
      if (held) begin
        held = 0;
        closed_until_ns = word_after(pin_ns);
        if (closed_until_ns < word_after(rst_ns + clk_ns)) closed_until_ns = word_after(rst_ns + clk_ns);
      end
      if (pin_ns > from_ns) begin
        from_ns = pin_ns;
        from_text = "after the presetn pin rose";
      end
      deadline_ns = from_ns + bound_ns();
    endfunction

    // Software clears QUIESCE; called before the write starts.
    function void quiesce_cleared(real now_ns);
      held = 0;
      closed_until_ns = word_after(now_ns);
      if (closed_until_ns < word_after(rst_ns + clk_ns)) closed_until_ns = word_after(rst_ns + clk_ns);
    endfunction

    // The clearing write was accepted at access_ns with no transfer in flight.
    function void quiesce_written(real access_ns);
      from_ns = access_ns;
      from_text = "after the CTRL write";
      deadline_ns = access_ns + WordPclkCycles * pclk_ns + WordClkCycles * clk_ns;
    endfunction

    function bit opened();
      if (aw_rise_ns < 0) return 0;
      foreach (ring_rise_ns[c]) if (ring_rise_ns[c] < 0) return 0;
      return 1;
    endfunction

    function bit overdue(real now_ns);
      return deadline_ns >= 0 && now_ns > deadline_ns + 4.0 * clk_ns;
    endfunction

    function string closed_reason();
      if (held) return held_text;
      return $sformatf("before a configuration word can have loaded (%0.2f ns)", closed_until_ns - rst_ns);
    endfunction

    function void sample(real launch_ns, longint cycle, logic [15:0] ring_ready, bit aw_ready,
                         bit store_accepted, bit burst_accepted);
      logic [15:0] late_bits;
      if (!active) return;
      if (held || launch_ns < closed_until_ns) begin
        if (ring_ready != 0 && !early_told[0]) begin
          fail($sformatf("%s: ring_in_ready %h high in cycle %0d, launched %0.2f ns after rst_n rose, %s",
                         label, ring_ready, cycle, launch_ns - rst_ns, closed_reason()));
          early_told[0] = 1;
        end
        if (aw_ready && !early_told[1]) begin
          fail($sformatf("%s: s_axi_awready high in cycle %0d, launched %0.2f ns after rst_n rose, %s",
                         label, cycle, launch_ns - rst_ns, closed_reason()));
          early_told[1] = 1;
        end
        closed_stores += store_accepted;
        closed_bursts += burst_accepted;
      end
      foreach (ring_rise_ns[c]) if (ring_ready[c] && ring_rise_ns[c] < 0) ring_rise_ns[c] = launch_ns;
      if (aw_ready && aw_rise_ns < 0) aw_rise_ns = launch_ns;
      if (open_ns < 0 && opened()) open_ns = launch_ns;
      if (deadline_ns >= 0 && launch_ns > deadline_ns) begin
        late_bits = '0;
        foreach (ring_rise_ns[c]) late_bits[c] = ring_rise_ns[c] < 0;
        if (late_bits != 0 && !late_told[0]) begin
          fail($sformatf("%s: ring_in_ready of cores %h still low in cycle %0d, %0.2f ns %s (bound %0.2f ns)",
                         label, late_bits, cycle, launch_ns - from_ns, from_text, deadline_ns - from_ns));
          late_told[0] = 1;
        end
        if (aw_rise_ns < 0 && !late_told[1]) begin
          fail($sformatf("%s: s_axi_awready still low in cycle %0d, %0.2f ns %s (bound %0.2f ns)",
                         label, cycle, launch_ns - from_ns, from_text, deadline_ns - from_ns));
          late_told[1] = 1;
        end
      end
    endfunction

    // With one word expected, the ports open on it and its acknowledge
    // returns within a capture period and two synchronizer stages of pclk.
    // A later CFG_PENDING means a second word. Ports that opened early give
    // no arrival time, so the rule is skipped then.
    function void cfg_pending_read(bit pending, real sample_ns, longint pcycle);
      if (open_ns < 0 || !pending || early_told[0] || early_told[1]) return;
      if (sample_ns > open_ns + AckPclkCycles * pclk_ns)
        fail($sformatf("%s: STATUS.CFG_PENDING read 1 in pclk cycle %0d, sampled %0.2f ns after the ports opened on the word (bound %0.2f ns)",
                       label, pcycle, sample_ns - open_ns, AckPclkCycles * pclk_ns));
    endfunction

    function string rise_text(real ns);
      return (ns >= 1.0e9) ? "never" : $sformatf("at %0.2f ns", ns);
    endfunction

    // Ends the case and returns the later first rise of the two ports,
    // counted from the start of the bound.
    function real finish();
      real ring_ns;
      real aw_ns;
      active = 0;
      if (deadline_ns < 0) begin
        fail($sformatf("%s: the case ended before the ports were due to open", label));
        return -1.0;
      end
      ring_ns = -1.0e9;
      foreach (ring_rise_ns[c])
        if (ring_rise_ns[c] < 0) ring_ns = 1.0e9;
        else if (ring_ns < 1.0e9 && ring_rise_ns[c] - from_ns > ring_ns) ring_ns = ring_rise_ns[c] - from_ns;
      aw_ns = (aw_rise_ns < 0) ? 1.0e9 : aw_rise_ns - from_ns;
      if ((ring_ns >= 1.0e9 && !late_told[0]) || (aw_ns >= 1.0e9 && !late_told[1]))
        fail($sformatf("%s: a port never opened %s", label, from_text));
      if (closed_stores > 0 || closed_bursts > 0)
        fail($sformatf("%s: %0d ring stores and %0d AW accepted while the ports had to be closed", label,
                       closed_stores, closed_bursts));
      $display("%s: ring_in_ready of every core up %s and s_axi_awready %s %s (bound %0.2f ns)",
               label, rise_text(ring_ns), rise_text(aw_ns), from_text, deadline_ns - from_ns);
      return (ring_ns > aw_ns) ? ring_ns : aw_ns;
    endfunction
  endclass

  class wcb_ref_model;
    // Arrays of queues are associative here: a fixed array of queues as a
    // class member loses its updates in Verilator 5.046.
    wcb_store   pending[int][$];
    wcb_store   history[logic [43:6]][$];
    presented_t presented[$];
    wcb_snoop   snoops[int];
    interval_t  hit_pending[$];
    longint     answered_at[longint];    // response cycle to the acceptance cycle of its snoop

    // fences and AXI master writes
    bit     armed[Cores];
    longint fence_cycle[Cores];
    longint ack_cycle[Cores];
    longint fence_done_cycle[Cores];
    int     mmio_outstanding[Cores];

    // AXI slave bursts without a response, per ID in AW order
    wcb_burst dma_open[int][$];

    // expected counters
    int stray_ack;
    int stray_b;
    int s_axi_err;
    int m_axi_err;
    int snoop_hits;

    int     pool_count[2];
    longint crowded_cycle[2];
    longint reset_cycle;
    longint store_number;

    // worst latencies seen
    int worst_miss;
    int worst_hit;

    function new();
      reset_clk_domain(0);
      worst_miss = 0;
      worst_hit = 0;
    endfunction

    function int pool_of(int source);
      return (source < Cores) ? 0 : 1;
    endfunction

    // RESET OF THE CLK DOMAIN
    function void reset_clk_domain(longint now);
      pending.delete();
      for (int s = 0; s < Sources; s++) pending[s] = {};
      history.delete();
      presented.delete();
      snoops.delete();
      foreach (armed[c]) begin
        armed[c] = 0;
        ack_cycle[c] = -1;
        fence_cycle[c] = -1;
        fence_done_cycle[c] = -1;
        mmio_outstanding[c] = 0;
      end
      dma_open.delete();
      for (int i = 0; i < DmaIds; i++) dma_open[i] = {};
      stray_ack = 0;
      stray_b = 0;
      s_axi_err = 0;
      m_axi_err = 0;
      snoop_hits = 0;
      pool_count[0] = 0;
      pool_count[1] = 0;
      crowded_cycle[0] = now;
      crowded_cycle[1] = now;
      reset_cycle = now;
    endfunction

    function void tick(longint now);
      for (int p = 0; p < 2; p++)
        if (pool_count[p] >= MinPoolSlots) crowded_cycle[p] = now;
      if (history.size() > 4096) prune(now);
    endfunction

    function void prune(longint now);
      logic [43:6] line;
      if (history.first(line)) begin
        do begin
          while (history[line].size() > 0 && history[line][0].released &&
                 history[line][0].release_cycle + 20000 < now)
            void'(history[line].pop_front());
        end while (history.next(line));
      end
    endfunction

    // STORES
    function wcb_store add_store(int source, logic [43:5] addr, logic [31:0] strb, logic [255:0] data,
                                 longint now, wcb_burst burst = null, bit burst_last = 0);
      wcb_store st;
      if (strb == 32'd0) return null;
      st = new;
      st.number = store_number++;
      st.source = source;
      st.fence = 0;
      st.addr = addr;
      st.strb = strb;
      st.data = data;
      st.accept_cycle = now;
      st.burst = burst;
      st.burst_last = burst_last;
      pending[source].push_back(st);
      history[addr[43:6]].push_back(st);
      pool_count[pool_of(source)]++;
      return st;
    endfunction

    function wcb_store core_flit(int core, bit fence, logic [43:5] addr, logic [31:0] strb,
                                 logic [255:0] data, longint now);
      wcb_store st;
      if (!fence) return add_store(core, addr, strb, data, now);
      if (armed[core])
        fail($sformatf("core %0d: fence accepted in cycle %0d while its fence of cycle %0d is armed",
                       core, now, fence_cycle[core]));
      st = new;
      st.number = store_number++;
      st.source = core;
      st.fence = 1;
      st.accept_cycle = now;
      pending[core].push_back(st);
      armed[core] = 1;
      fence_cycle[core] = now;
      ack_cycle[core] = -1;
      return st;
    endfunction

    function void ack(int core, longint now);
      if (armed[core] && ack_cycle[core] < 0 && now > fence_cycle[core]) ack_cycle[core] = now;
      else stray_ack = saturate(stray_ack + 1);
    endfunction

    function int unreleased_before_fence(int core);
      int count = 0;
      for (int i = 0; i < pending[core].size(); i++) begin
        if (pending[core][i].fence) return count;
        count++;
      end
      return count;
    endfunction

    // Called for every cycle in which ring_in_ready[core] is high, before that cycle's transfers.
    function void core_ready(int core, longint now);
      string reason = "";
      int earlier;
      if (!armed[core]) return;
      earlier = unreleased_before_fence(core);
      if (now < fence_cycle[core] + 2) reason = "in the cycle after the fence";
      else if (ack_cycle[core] < 0) reason = "before the fence acknowledge arrived";
      else if (earlier > 0) reason = $sformatf("with %0d earlier stores not released", earlier);
      else if (mmio_outstanding[core] > 0)
        reason = $sformatf("with %0d AXI master writes without B", mmio_outstanding[core]);
      if (reason != "")
        fail($sformatf("core %0d: ring_in_ready high in cycle %0d after the fence of cycle %0d, %s",
                       core, now, fence_cycle[core], reason));
      for (int i = 0; i < pending[core].size(); i++)
        if (pending[core][i].fence) begin
          pending[core].delete(i);
          break;
        end
      armed[core] = 0;
      fence_done_cycle[core] = now;
    endfunction

    // RELEASES
    function void egress_present(int source, logic [43:6] line, longint now);
      presented_t entry;
      entry.source = source;
      entry.line = line;
      entry.first_cycle = now;
      presented.push_back(entry);
    endfunction

    function longint take_presented(int source, logic [43:6] line);
      longint first;
      foreach (presented[i])
        if (presented[i].source == source && presented[i].line == line) begin
          first = presented[i].first_cycle;
          presented.delete(i);
          return first;
        end
      return -1;
    endfunction

    function string source_name(int source);
      return (source < Cores) ? $sformatf("core %0d", source) : $sformatf("DMA ID %0d", source - Cores);
    endfunction

    // Matches a released line with the oldest unreleased stores of its source. The run ends where a
    // close is mandatory (another line address, a fence, a full line, eight burst ends), and the
    // shortest run that gives the released bytes and strobes is taken, because every store writes
    // bytes that no neighbouring store of its source writes with the same value.
    function void release_line(int source, logic [43:6] line, logic [63:0] strb, logic [511:0] data,
                               string port, longint last_cycle, longint release_cycle);
      logic [63:0]  merged_strb;
      logic [511:0] merged_data;
      bit           full[2];
      int           burst_ends;
      int           matched;
      int           count;
      longint       first;
      wcb_store     st;
      string        detail;

      first = take_presented(source, line);
      merged_strb = '0;
      merged_data = '0;
      full[0] = 0;
      full[1] = 0;
      burst_ends = 0;
      matched = -1;
      count = 0;
      detail = "";
      for (int k = 0; k < pending[source].size(); k++) begin
        st = pending[source][k];
        if (st.fence || st.addr[43:6] != line) break;
        count++;
        for (int i = 0; i < 32; i++)
          if (st.strb[i]) begin
            merged_strb[st.addr[5] * 32 + i] = 1'b1;
            merged_data[(st.addr[5] * 32 + i) * 8 +: 8] = st.data[i * 8 +: 8];
          end
        if (&st.strb) full[st.addr[5]] = 1;
        if (st.burst_last) burst_ends++;
        if (merged_strb == strb && bytes_equal(merged_data, data, strb)) begin
          matched = k;
          break;
        end
        if (full[0] && full[1]) break;
        if (burst_ends == 8) break;
      end

      if (matched < 0) begin
        if (pending[source].size() == 0) detail = "nothing is pending for this source";
        else if (pending[source][0].fence) detail = "the oldest pending item is a fence";
        else if (count == 0)
          detail = $sformatf("the oldest pending store is to line %h", pending[source][0].addr[43:6]);
        else
          detail = $sformatf("%0d pending stores to this line in a row, merged strobes %h",
                             count, merged_strb);
        fail($sformatf("%s: %s released line %h strobes %h in cycle %0d that matches no run of its program order (%s)",
                       port, source_name(source), line, strb, release_cycle, detail));
        // resynchronize on the stores of this line so that later checks stay meaningful
        for (int k = 0; k < count; k++) retire(pending[source].pop_front(), first, last_cycle, release_cycle);
        return;
      end

      for (int k = 0; k <= matched; k++) begin
        st = pending[source].pop_front();
        if (st.accept_cycle >= first && first >= 0)
          fail($sformatf("%s: %s line %h presented in cycle %0d holds a store accepted in cycle %0d",
                         port, source_name(source), line, first, st.accept_cycle));
        retire(st, first, last_cycle, release_cycle);
      end
    endfunction

    function void retire(wcb_store st, longint first, longint last_cycle, longint release_cycle);
      st.released = 1;
      st.first_cycle = first;
      st.last_cycle = last_cycle;
      st.release_cycle = release_cycle;
      pool_count[pool_of(st.source)]--;
    endfunction

    function bit bytes_equal(logic [511:0] a, logic [511:0] b, logic [63:0] strb);
      for (int i = 0; i < 64; i++)
        if (strb[i] && a[i * 8 +: 8] != b[i * 8 +: 8]) return 0;
      return 1;
    endfunction

    // AXI master burst of a core line, beats already paired with their AW
    function void mmio_release(int core, logic [43:0] awaddr, int awlen, logic [31:0] wstrb[$],
                               logic [255:0] wdata[$], longint last_cycle, longint release_cycle);
      logic [63:0]  strb;
      logic [511:0] data;
      int           half;
      strb = '0;
      data = '0;
      if (awaddr[4:0] != 5'd0 || awlen > 1 || (awaddr[5] && awlen != 0)) begin
        fail($sformatf("m_axi: core %0d burst at %h with AWLEN %0d is not a line write", core, awaddr, awlen));
        return;
      end
      if (wstrb.size() != awlen + 1) begin
        fail($sformatf("m_axi: core %0d burst at %h with AWLEN %0d carried %0d W beats",
                       core, awaddr, awlen, wstrb.size()));
        return;
      end
      for (int k = 0; k <= awlen; k++) begin
        half = int'(awaddr[5]) + k;
        if (wstrb[k] == 32'd0)
          fail($sformatf("m_axi: core %0d burst at %h beat %0d has no valid byte", core, awaddr, k));
        strb[half * 32 +: 32] = wstrb[k];
        data[half * 256 +: 256] = wdata[k];
      end
      release_line(core, awaddr[43:6], strb, data, "m_axi", last_cycle, release_cycle);
    endfunction

    function void ring_release(int id, logic [43:6] line, logic [31:0] strb0, logic [255:0] data0,
                               logic [31:0] strb1, logic [255:0] data1, longint last_cycle);
      release_line(Cores + id, line, {strb1, strb0}, {data1, data0}, "ring_out", last_cycle, last_cycle);
    endfunction

    function void mmio_aw(int core, longint now);
      mmio_outstanding[core]++;
      if (mmio_outstanding[core] > MmioLimit)
        fail($sformatf("m_axi: AW of core %0d accepted in cycle %0d with %0d writes already without B",
                       core, now, MmioLimit));
    endfunction

    function void mmio_b(int core, int resp, longint now);
      if (mmio_outstanding[core] == 0) begin
        stray_b = saturate(stray_b + 1);
        return;
      end
      mmio_outstanding[core]--;
      if (resp != 0) m_axi_err = saturate(m_axi_err + 1);
    endfunction

    // AXI SLAVE
    function void dma_aw(wcb_burst burst, longint now);
      for (int i = 0; i < DmaIds; i++)
        if (dma_open[i].size() >= DmaLimit)
          fail($sformatf("s_axi: AW of ID %0d accepted in cycle %0d while ID %0d has %0d bursts without B",
                         burst.id, now, i, dma_open[i].size()));
      burst.aw_cycle = now;
      dma_open[burst.id].push_back(burst);
      if (!burst.supported) s_axi_err = saturate(s_axi_err + 1);
    endfunction

    function void dma_beat(wcb_burst burst, logic [31:0] strb, logic [255:0] data, longint now);
      int       beat;
      wcb_store st;
      beat = burst.beats_done++;
      burst.beat_cycle[beat] = now;
      if (!burst.supported) return;
      st = add_store(Cores + burst.id, burst.addr[43:5] + 39'(beat), strb, data, now, burst, beat == int'(burst.len));
      if (beat != int'(burst.len)) return;
      // A last beat with no strobe: its response comes no earlier than the release of the ID's
      // latest buffered line, if any. It may follow the ID's next line instead, which leaves later.
      if (st == null && pending[Cores + burst.id].size() > 0) st = pending[Cores + burst.id][$];
      burst.last_store = st;
    endfunction

    // first cycle of a B response on s_axi
    function void dma_b_present(int id, int resp, longint now);
      wcb_burst burst;
      if (dma_open[id].size() == 0) begin
        fail($sformatf("s_axi: B for ID %0d in cycle %0d with no burst awaiting a response", id, now));
        return;
      end
      burst = dma_open[id][0];
      if (burst.beats_done != int'(burst.len) + 1)
        fail($sformatf("s_axi: B for ID %0d burst at %h in cycle %0d before its %0d W beats were accepted",
                       id, burst.addr, now, int'(burst.len) + 1));
      if (resp != (burst.supported ? 0 : 2))
        fail($sformatf("s_axi: B for ID %0d burst at %h (AWLEN %0d AWSIZE %0d AWBURST %0d) has BRESP %0d, expected %0d",
                       id, burst.addr, burst.len, burst.size, burst.kind, resp, burst.supported ? 0 : 2));
      if (burst.supported && burst.last_store != null &&
          !(burst.last_store.released && burst.last_store.release_cycle < now))
        fail($sformatf("s_axi: B for ID %0d burst at %h in cycle %0d before the ring accepted the line holding its last beat",
                       id, burst.addr, now));
    endfunction

    function void dma_b_accept(int id, int resp, longint now);
      wcb_burst burst;
      if (dma_open[id].size() == 0) return;
      burst = dma_open[id].pop_front();
      burst.b_cycle = now;
      burst.resp = resp;
    endfunction

    // SNOOPS
    function void snoop_accept(wcb_snoop snoop, longint now);
      if (snoops.exists(int'(snoop.tag)))
        fail($sformatf("snoop tag %0d accepted twice without a response", snoop.tag));
      snoop.accept_cycle = now;
      snoops[int'(snoop.tag)] = snoop;
    endfunction

    // Called before the releases of the same cycle. A line may be part of the hit when it holds a
    // store accepted by cycle s-1 and was not freed by the match cycle s+1. It must be part of the
    // hit when it was also seen at an egress port by s+1, or when its store had MergeBound cycles
    // to merge while its pool could not have been full.
    function void snoop_response(logic [7:0] tag, bit hit, longint now);
      wcb_snoop snoop;
      wcb_store st;
      longint   s;
      bit       allowed;
      bit       required;
      bit       unreleased;
      longint   latest_last;
      bit       live;
      bit       merged;
      bit       seen;
      int       latency;
      wcb_store same_line[$];
      longint   oldest;

      if (!snoops.exists(int'(tag))) begin
        if (now - reset_cycle > 3)
          fail($sformatf("snoop response tag %0d in cycle %0d with no snoop pending", tag, now));
        return;
      end
      snoop = snoops[int'(tag)];
      snoops.delete(int'(tag));
      if (answered_at.size() > 256 && answered_at.first(oldest)) answered_at.delete(oldest);
      snoop.response_cycle = now;
      snoop.hit = hit;
      s = snoop.accept_cycle;
      allowed = 0;
      required = 0;
      unreleased = 0;
      latest_last = -1;

      if (history.exists(snoop.line)) same_line = history[snoop.line];
      foreach (same_line[i]) begin
          st = same_line[i];
          // A line released in the match cycle may or may not still be part of the hit.
          if (st.accept_cycle > s - 1) continue;
          if (st.released && st.release_cycle < s + 1) continue;
          allowed = 1;
          live = !st.released || st.last_cycle >= s + 2;
          merged = st.accept_cycle + MergeBound <= s + 1 && crowded_cycle[pool_of(st.source)] < st.accept_cycle;
          seen = st.released && st.first_cycle >= 0 && st.first_cycle <= s + 1;
          if (live && (merged || seen)) begin
            required = 1;
            if (!st.released || st.release_cycle >= now) unreleased = 1;
          end
          if (st.released && st.release_cycle <= now - 1 && st.last_cycle > latest_last)
            latest_last = st.last_cycle;
        end
      foreach (presented[i])
        if (presented[i].line == snoop.line && presented[i].first_cycle <= s + 1) begin
          allowed = 1;
          required = 1;
          unreleased = 1;
        end

      if (hit) begin
        snoop_hits = saturate(snoop_hits + 1);
        hit_pending.push_back('{s + 2, now - 1});
        if (!allowed)
          fail($sformatf("snoop tag %0d line %h accepted in cycle %0d answered hit in cycle %0d with no line of that address buffered at its match",
                         tag, snoop.line, s, now));
        else if (unreleased)
          fail($sformatf("snoop tag %0d line %h accepted in cycle %0d answered hit in cycle %0d before a hit line was released",
                         tag, snoop.line, s, now));
        else if (latest_last < 0)
          fail($sformatf("snoop tag %0d line %h accepted in cycle %0d answered hit in cycle %0d but no line of that address was released in between",
                         tag, snoop.line, s, now));
        else begin
          latency = int'(now - latest_last);
          snoop.latency = latency;
          if (latency > worst_hit) worst_hit = latency;
          if (latency > 4 && !held_by_older(latest_last + 4, now, s))
            fail($sformatf("snoop tag %0d line %h answered hit %0d cycles after the last beat of its last hit line (bound 4)",
                           tag, snoop.line, latency));
        end
      end else begin
        latency = int'(now - s);
        snoop.latency = latency;
        if (latency > worst_miss) worst_miss = latency;
        if (required)
          fail($sformatf("snoop tag %0d line %h accepted in cycle %0d answered miss in cycle %0d although a line of that address was buffered",
                         tag, snoop.line, s, now));
        if (latency > 4 && !held_by_older(s + 4, now, s))
          fail($sformatf("snoop tag %0d line %h answered miss %0d cycles after acceptance (bound 4)",
                         tag, snoop.line, latency));
      end
      answered_at[now] = s;
    endfunction

    // Two responses due in one cycle leave one per cycle, the older snoop
    // first. A response later than its bound is accepted only when every
    // cycle from the bound on carried the response of an older snoop.
    function bit held_by_older(longint bound_cycle, longint now, longint accept_cycle);
      for (longint c = bound_cycle; c < now; c++)
        if (!answered_at.exists(c) || answered_at[c] >= accept_cycle) return 0;
      return 1;
    endfunction

    // hit snoops pending at once, counted from two cycles after acceptance to the cycle before the response
    function void check_hit_pending();
      longint edges[$];
      int     depth;
      int     worst;
      foreach (hit_pending[i])
        if (hit_pending[i].to_cycle >= hit_pending[i].from_cycle) begin
          edges.push_back(hit_pending[i].from_cycle * 2 + 1);
          edges.push_back((hit_pending[i].to_cycle + 1) * 2);
        end
      edges.sort();
      depth = 0;
      worst = 0;
      foreach (edges[i]) begin
        if (edges[i][0]) depth++;
        else depth--;
        if (depth > worst) worst = depth;
      end
      if (worst > HitPendingLimit)
        fail($sformatf("%0d hit snoops were pending at once", worst));
      hit_pending.delete();
    endfunction

    // STATUS READS
    // IDLE must never show while a store is buffered, nor together with
    // CFG_PENDING. While watched, CFG_PENDING must fall once and stay low,
    // and after rst_n the first read of CLK_RUN as 1 must show it high.
    bit    cfg_watch = 0;
    bit    cfg_first_run;
    bit    cfg_fell;
    int    cfg_reads_low;
    string cfg_label;

    function int buffered_stores();
      int count = 0;
      foreach (pending[s])
        for (int i = 0; i < pending[s].size(); i++)
          if (!pending[s][i].fence) count++;
      return count;
    endfunction

    function void watch_cfg_pending(string label, bit after_rst_n);
      cfg_watch = 1;
      cfg_first_run = after_rst_n;
      cfg_fell = 0;
      cfg_reads_low = 0;
      cfg_label = label;
    endfunction

    function void status_read(logic [2:0] status, string label, longint pcycle);
      int stores;
      stores = buffered_stores();
      if (status[0] && stores > 0)
        fail($sformatf("%s: STATUS.IDLE read 1 in pclk cycle %0d with %0d stores buffered", label, pcycle, stores));
      if (status[0] && status[1])
        fail($sformatf("%s: STATUS.IDLE and CFG_PENDING both read 1 in pclk cycle %0d", label, pcycle));
      if (!cfg_watch || !status[2]) return;
      if (cfg_first_run) begin
        cfg_first_run = 0;
        if (!status[1])
          fail($sformatf("%s: the first read of STATUS.CLK_RUN as 1 (pclk cycle %0d) shows CFG_PENDING 0",
                         cfg_label, pcycle));
      end
      if (status[1] && cfg_fell) begin
        fail($sformatf("%s: STATUS.CFG_PENDING read 1 again in pclk cycle %0d, %0d reads after it fell, with no write in between",
                       cfg_label, pcycle, cfg_reads_low));
        cfg_watch = 0;
      end else if (!status[1]) begin
        cfg_fell = 1;
        cfg_reads_low++;
      end
    endfunction

    // STATE QUERIES
    function int pending_stores();
      int count = 0;
      foreach (pending[s]) count += pending[s].size();
      return count;
    endfunction

    // Every condition of the fence holds, so it may have completed although
    // ring_in_ready has not risen, as when the block is quiesced.
    function bit fence_can_complete(int core);
      return armed[core] && ack_cycle[core] >= 0 && unreleased_before_fence(core) == 0 &&
             mmio_outstanding[core] == 0;
    endfunction

    function bit drained();
      if (snoops.size() != 0) return 0;
      for (int s = 0; s < Sources; s++)
        if (pending[s].size() > 1 || (pending[s].size() == 1 && !(s < Cores && pending[s][0].fence &&
                                                                 fence_can_complete(s))))
          return 0;
      foreach (armed[c]) if ((armed[c] && !fence_can_complete(c)) || mmio_outstanding[c] != 0) return 0;
      foreach (dma_open[i]) if (dma_open[i].size() != 0) return 0;
      return 1;
    endfunction

    function string state_text();
      int outstanding = 0;
      int bursts = 0;
      int fences = 0;
      string oldest = "";
      foreach (armed[c]) begin
        outstanding += mmio_outstanding[c];
        fences += armed[c];
      end
      foreach (dma_open[i]) bursts += dma_open[i].size();
      for (int s = 0; s < Sources; s++)
        if (pending[s].size() > 0)
          oldest = {oldest, $sformatf(" (%s %s line %h accepted in cycle %0d)", source_name(s),
                                      pending[s][0].fence ? "fence" : "store", pending[s][0].addr[43:6],
                                      pending[s][0].accept_cycle)};
      return $sformatf("%0d stores or fences pending%s, %0d snoops pending, %0d fences armed, %0d m_axi writes and %0d s_axi bursts without B",
                       pending_stores(), oldest, snoops.size(), fences, outstanding, bursts);
    endfunction
  endclass

endpackage
