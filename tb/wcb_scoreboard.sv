module wcb_scoreboard;
  import wcb_ref_pkg::*;

  class mmio_write;
    int           core;
    logic [43:0]  addr;
    int           len;
    longint       present_cycle;
    longint       aw_cycle = -1;
    longint       w_cycle = -1;
    logic [31:0]  strb[$];
    logic [255:0] data[$];
  endclass

  typedef struct {
    int          source;
    logic [43:6] line;
    longint      cycle;
  } presentation_t;

  wcb_ref_model model = new();
  wcb_port_window window = new();

  // STATE
  bit     checking = 1;                   // off while the inputs are random
  int     rst_low = 0;                    // rising edges with rst_n low
  int     rst_high = 0;                   // rising edges since rst_n rose
  real    last_edge_ns = 0.0;             // previous rising edge of clk

  longint merge_count = 0;                // ring stores and s_axi W beats accepted
  longint release_count = 0;              // ring_out and m_axi W beats accepted
  longint ring_in_count[16];
  longint last_store_cycle[Sources];
  longint last_mmio_b_cycle[16];
  longint ring_lines = 0;
  longint mmio_lines = 0;
  presentation_t presentations[$];
  longint ring_beat_cycles[$];            // acceptance cycle of every ring_out beat
  longint mmio_w_cycles[$];               // acceptance cycle of every m_axi W beat
  longint line_done_cycle[logic [43:6]];  // last release of each line address

  logic [7:0] ring_memory[logic [43:0]];
  logic [7:0] mmio_memory[logic [43:0]];

  // ring egress
  bit           out_waiting = 0;          // presented and not accepted last cycle
  bit           out_beat1_due = 0;
  logic [43:6]  out_line;
  logic [2:0]   out_id;
  logic         out_beat;
  logic [31:0]  out_strb;
  logic [255:0] out_data;
  logic [31:0]  out_strb0;
  logic [255:0] out_data0;

  // AXI master
  mmio_write    writes[$];                // AW presented, not yet released
  mmio_write    aw_current;
  bit           aw_waiting = 0;
  bit           w_waiting = 0;
  logic [43:0]  aw_addr_held;
  logic [7:0]   aw_len_held;
  logic [3:0]   aw_id_held;
  logic [255:0] w_data_held;
  logic [31:0]  w_strb_held;
  logic         w_last_held;

  // AXI slave
  wcb_burst     dma_w_queue[$];
  bit           b_waiting = 0;
  logic [2:0]   b_id_held;
  logic [1:0]   b_resp_held;

  function automatic void clear();
    out_waiting = 0;
    out_beat1_due = 0;
    writes.delete();
    aw_current = null;
    aw_waiting = 0;
    w_waiting = 0;
    dma_w_queue.delete();
    b_waiting = 0;
    presentations.delete();
  endfunction

  // A new start of the model, after a reset or a phase of random inputs.
  function automatic void restart();
    model.reset_clk_domain(wcb_tb.cycle);
    clear();
  endfunction

  function automatic void note_presentation(int source, logic [43:6] line, longint now);
    presentation_t entry;
    model.egress_present(source, line, now);
    entry.source = source;
    entry.line = line;
    entry.cycle = now;
    presentations.push_back(entry);
    if (presentations.size() > 256) void'(presentations.pop_front());
  endfunction

  function automatic void write_memory(bit ring, logic [43:0] base, logic [31:0] strb, logic [255:0] data);
    for (int i = 0; i < 32; i++)
      if (strb[i]) begin
        if (ring) ring_memory[base + 44'(i)] = data[i * 8 +: 8];
        else mmio_memory[base + 44'(i)] = data[i * 8 +: 8];
      end
  endfunction

  // Outputs that must be low while the clk domain is in reset.
  function automatic void check_quiet();
    if (wcb_tb.ring_in_ready != 0) fail($sformatf("ring_in_ready %h during reset", wcb_tb.ring_in_ready));
    if (wcb_tb.ring_snp_ready) fail("ring_snp_ready high during reset");
    if (wcb_tb.s_axi_awready) fail("s_axi_awready high during reset");
    if (wcb_tb.s_axi_wready) fail("s_axi_wready high during reset");
    if (wcb_tb.m_axi_bready) fail("m_axi_bready high during reset");
    if (wcb_tb.ring_out_valid) fail("ring_out_valid high during reset");
    if (wcb_tb.m_axi_awvalid) fail("m_axi_awvalid high during reset");
    if (wcb_tb.m_axi_wvalid) fail("m_axi_wvalid high during reset");
    if (wcb_tb.s_axi_bvalid) fail("s_axi_bvalid high during reset");
    if (wcb_tb.ring_snp_rsp_valid) fail("ring_snp_rsp_valid high during reset");
  endfunction

  // RING INGRESS, ACKNOWLEDGES AND SNOOPS
  function automatic void observe_ring(longint now);
    wcb_snoop snoop;
    for (int c = 0; c < 16; c++)
      if (wcb_tb.ring_in_ready[c]) model.core_ready(c, now);
    if (wcb_tb.ring_in_valid && wcb_tb.ring_in_ready[wcb_tb.ring_in_core]) begin
      void'(model.core_flit(int'(wcb_tb.ring_in_core), wcb_tb.ring_in_fence, wcb_tb.ring_in_addr,
                            wcb_tb.ring_in_strb, wcb_tb.ring_in_data, now));
      if (!wcb_tb.ring_in_fence) begin
        merge_count++;
        ring_in_count[wcb_tb.ring_in_core]++;
        last_store_cycle[wcb_tb.ring_in_core] = now;
      end
    end
    if (wcb_tb.ring_ack_valid) model.ack(int'(wcb_tb.ring_ack_core), now);
    if (wcb_tb.ring_snp_valid && wcb_tb.ring_snp_ready) begin
      snoop = new(wcb_tb.ring_snp_tag, wcb_tb.ring_snp_addr);
      model.snoop_accept(snoop, now);
    end
    if (wcb_tb.ring_snp_rsp_valid) model.snoop_response(wcb_tb.ring_snp_rsp_tag, wcb_tb.ring_snp_rsp_hit, now);
  endfunction

  // RING EGRESS
  function automatic void observe_ring_out(longint now);
    if (out_waiting) begin
      if (!wcb_tb.ring_out_valid)
        fail($sformatf("ring_out_valid fell before beat %0d of line %h was accepted", out_beat, out_line));
      else if (wcb_tb.ring_out_addr != out_line || wcb_tb.ring_out_dma_id != out_id ||
               wcb_tb.ring_out_beat != out_beat || wcb_tb.ring_out_strb != out_strb ||
               wcb_tb.ring_out_data != out_data)
        fail($sformatf("ring_out beat %0d of line %h changed while waiting for ring_out_ready", out_beat, out_line));
    end
    if (wcb_tb.ring_out_valid) begin
      if (!wcb_tb.ring_out_beat) begin
        if (out_beat1_due && !out_waiting)
          fail($sformatf("ring_out beat 0 of line %h presented while beat 1 of line %h is due",
                         wcb_tb.ring_out_addr, out_line));
        if (!out_waiting) note_presentation(Cores + int'(wcb_tb.ring_out_dma_id), wcb_tb.ring_out_addr, now);
      end else if (!out_beat1_due) begin
        fail($sformatf("ring_out beat 1 of line %h presented without its beat 0", wcb_tb.ring_out_addr));
      end else if (wcb_tb.ring_out_addr != out_line || wcb_tb.ring_out_dma_id != out_id) begin
        fail($sformatf("ring_out beat 1 of line %h ID %0d follows beat 0 of line %h ID %0d",
                       wcb_tb.ring_out_addr, wcb_tb.ring_out_dma_id, out_line, out_id));
      end
      out_line = wcb_tb.ring_out_addr;
      out_id = wcb_tb.ring_out_dma_id;
      out_beat = wcb_tb.ring_out_beat;
      out_strb = wcb_tb.ring_out_strb;
      out_data = wcb_tb.ring_out_data;
      if (wcb_tb.ring_out_ready) begin
        release_count++;
        ring_beat_cycles.push_back(now);
        write_memory(1, {wcb_tb.ring_out_addr, wcb_tb.ring_out_beat, 5'd0}, wcb_tb.ring_out_strb,
                     wcb_tb.ring_out_data);
        if (!wcb_tb.ring_out_beat) begin
          out_beat1_due = 1;
          out_strb0 = wcb_tb.ring_out_strb;
          out_data0 = wcb_tb.ring_out_data;
        end else if (out_beat1_due) begin
          out_beat1_due = 0;
          ring_lines++;
          line_done_cycle[wcb_tb.ring_out_addr] = now;
          model.ring_release(int'(wcb_tb.ring_out_dma_id), wcb_tb.ring_out_addr, out_strb0, out_data0,
                             wcb_tb.ring_out_strb, wcb_tb.ring_out_data, now);
        end
      end
    end
    out_waiting = wcb_tb.ring_out_valid && !wcb_tb.ring_out_ready;
  endfunction

  // AXI MASTER
  function automatic void observe_m_axi(longint now);
    mmio_write target;
    longint    done;

    if (aw_waiting && (!wcb_tb.m_axi_awvalid || wcb_tb.m_axi_awaddr != aw_addr_held ||
                       wcb_tb.m_axi_awlen != aw_len_held || wcb_tb.m_axi_awid != aw_id_held))
      fail($sformatf("m_axi AW of core %0d at %h changed or fell before it was accepted", aw_id_held, aw_addr_held));
    if (wcb_tb.m_axi_awvalid) begin
      if (aw_current == null) begin
        aw_current = new;
        aw_current.core = int'(wcb_tb.m_axi_awid);
        aw_current.addr = wcb_tb.m_axi_awaddr;
        aw_current.len = int'(wcb_tb.m_axi_awlen);
        aw_current.present_cycle = now;
        writes.push_back(aw_current);
        note_presentation(aw_current.core, wcb_tb.m_axi_awaddr[43:6], now);
        if (wcb_tb.m_axi_awsize != 3'd5 || wcb_tb.m_axi_awburst != 2'd1 || wcb_tb.m_axi_awcache != 4'd0 ||
            wcb_tb.m_axi_awprot != 3'd0)
          fail($sformatf("m_axi AW at %h: AWSIZE %0d AWBURST %0d AWCACHE %0d AWPROT %0d, expected 5, 1, 0, 0",
                         wcb_tb.m_axi_awaddr, wcb_tb.m_axi_awsize, wcb_tb.m_axi_awburst, wcb_tb.m_axi_awcache,
                         wcb_tb.m_axi_awprot));
      end
      aw_addr_held = wcb_tb.m_axi_awaddr;
      aw_len_held = wcb_tb.m_axi_awlen;
      aw_id_held = wcb_tb.m_axi_awid;
      if (wcb_tb.m_axi_awready) begin
        aw_current.aw_cycle = now;
        model.mmio_aw(aw_current.core, now);
        aw_current = null;
      end
    end
    aw_waiting = wcb_tb.m_axi_awvalid && !wcb_tb.m_axi_awready;

    if (w_waiting && (!wcb_tb.m_axi_wvalid || wcb_tb.m_axi_wdata != w_data_held ||
                      wcb_tb.m_axi_wstrb != w_strb_held || wcb_tb.m_axi_wlast != w_last_held))
      fail("m_axi W beat changed or fell before it was accepted");
    if (wcb_tb.m_axi_wvalid) begin
      target = null;
      foreach (writes[i])
        if (target == null && writes[i].strb.size() < writes[i].len + 1) target = writes[i];
      if (target == null) begin
        fail("m_axi W beat presented before the cycle in which its AW was first presented");
      end else if (wcb_tb.m_axi_wready) begin
        target.strb.push_back(wcb_tb.m_axi_wstrb);
        target.data.push_back(wcb_tb.m_axi_wdata);
        if (wcb_tb.m_axi_wlast != (target.strb.size() == target.len + 1))
          fail($sformatf("m_axi W beat %0d of core %0d burst at %h has WLAST %0d", target.strb.size() - 1,
                         target.core, target.addr, wcb_tb.m_axi_wlast));
        if (target.strb.size() == target.len + 1) target.w_cycle = now;
        release_count++;
        mmio_w_cycles.push_back(now);
      end
      w_data_held = wcb_tb.m_axi_wdata;
      w_strb_held = wcb_tb.m_axi_wstrb;
      w_last_held = wcb_tb.m_axi_wlast;
    end
    w_waiting = wcb_tb.m_axi_wvalid && !wcb_tb.m_axi_wready;

    // a line is released once its AW and its last W beat are both accepted
    while (writes.size() > 0 && writes[0].aw_cycle >= 0 && writes[0].w_cycle >= 0) begin
      target = writes.pop_front();
      done = (target.aw_cycle > target.w_cycle) ? target.aw_cycle : target.w_cycle;
      foreach (target.strb[k])
        write_memory(0, target.addr + 44'(32 * k), target.strb[k], target.data[k]);
      mmio_lines++;
      line_done_cycle[target.addr[43:6]] = done;
      model.mmio_release(target.core, target.addr, target.len, target.strb, target.data, done, done);
    end

    if (wcb_tb.m_axi_bvalid && wcb_tb.m_axi_bready) begin
      model.mmio_b(int'(wcb_tb.m_axi_bid), int'(wcb_tb.m_axi_bresp), now);
      last_mmio_b_cycle[wcb_tb.m_axi_bid] = now;
    end
    if (rst_high > 3 && !wcb_tb.m_axi_bready) fail("m_axi_bready low outside reset");
  endfunction

  // AXI SLAVE
  function automatic void observe_s_axi(longint now);
    wcb_burst burst;
    if (wcb_tb.s_axi_awvalid && wcb_tb.s_axi_awready) begin
      burst = new(int'(wcb_tb.s_axi_awid), wcb_tb.s_axi_awaddr, wcb_tb.s_axi_awlen, wcb_tb.s_axi_awsize,
                  wcb_tb.s_axi_awburst);
      model.dma_aw(burst, now);
      dma_w_queue.push_back(burst);
    end
    if (wcb_tb.s_axi_wvalid && wcb_tb.s_axi_wready) begin
      if (dma_w_queue.size() == 0) begin
        fail("s_axi W beat accepted with no accepted AW waiting for data");
      end else begin
        burst = dma_w_queue[0];
        model.dma_beat(burst, wcb_tb.s_axi_wstrb, wcb_tb.s_axi_wdata, now);
        if (burst.supported) begin
          merge_count++;
          last_store_cycle[Cores + burst.id] = now;
        end
        if (burst.beats_done == int'(burst.len) + 1) void'(dma_w_queue.pop_front());
      end
    end
    if (b_waiting && (!wcb_tb.s_axi_bvalid || wcb_tb.s_axi_bid != b_id_held || wcb_tb.s_axi_bresp != b_resp_held))
      fail($sformatf("s_axi B of ID %0d changed or fell before it was accepted", b_id_held));
    if (wcb_tb.s_axi_bvalid) begin
      if (!b_waiting) model.dma_b_present(int'(wcb_tb.s_axi_bid), int'(wcb_tb.s_axi_bresp), now);
      if (wcb_tb.s_axi_bready) model.dma_b_accept(int'(wcb_tb.s_axi_bid), int'(wcb_tb.s_axi_bresp), now);
      b_id_held = wcb_tb.s_axi_bid;
      b_resp_held = wcb_tb.s_axi_bresp;
    end
    b_waiting = wcb_tb.s_axi_bvalid && !wcb_tb.s_axi_bready;
  endfunction

  // EVERY CYCLE
  // A reset drops every buffered line, so the model starts again at the first
  // edge that sees rst_n low. The synchronizer takes up to three edges to
  // assert the reset and holds it for two edges after the pin rises.
  bit trace = $test$plusargs("trace");

  always @(posedge wcb_tb.clk) begin
    longint now;
    now = wcb_tb.cycle;
    if (trace && wcb_tb.rst_n) begin
      if (wcb_tb.ring_in_valid && wcb_tb.ring_in_ready[wcb_tb.ring_in_core])
        $display("%0d ring_in core %0d fence %0d addr %h strb %h", now, wcb_tb.ring_in_core, wcb_tb.ring_in_fence,
                 wcb_tb.ring_in_addr, wcb_tb.ring_in_strb);
      if (wcb_tb.s_axi_awvalid && wcb_tb.s_axi_awready)
        $display("%0d s_axi AW id %0d addr %h len %0d", now, wcb_tb.s_axi_awid, wcb_tb.s_axi_awaddr, wcb_tb.s_axi_awlen);
      if (wcb_tb.s_axi_awvalid && !wcb_tb.s_axi_awready)
        $display("%0d s_axi AW id %0d waits, %0d bursts of that ID without B", now, wcb_tb.s_axi_awid,
                 model.dma_open[wcb_tb.s_axi_awid].size());
      if (wcb_tb.s_axi_wvalid && wcb_tb.s_axi_wready)
        $display("%0d s_axi W strb %h last %0d", now, wcb_tb.s_axi_wstrb, wcb_tb.s_axi_wlast);
      if (wcb_tb.s_axi_bvalid && wcb_tb.s_axi_bready)
        $display("%0d s_axi B id %0d resp %0d", now, wcb_tb.s_axi_bid, wcb_tb.s_axi_bresp);
      if (wcb_tb.ring_out_valid && wcb_tb.ring_out_ready)
        $display("%0d ring_out id %0d line %h beat %0d strb %h", now, wcb_tb.ring_out_dma_id, wcb_tb.ring_out_addr,
                 wcb_tb.ring_out_beat, wcb_tb.ring_out_strb);
      if (wcb_tb.m_axi_awvalid && wcb_tb.m_axi_awready)
        $display("%0d m_axi AW id %0d addr %h len %0d", now, wcb_tb.m_axi_awid, wcb_tb.m_axi_awaddr, wcb_tb.m_axi_awlen);
      if (wcb_tb.m_axi_wvalid && wcb_tb.m_axi_wready)
        $display("%0d m_axi W strb %h last %0d", now, wcb_tb.m_axi_wstrb, wcb_tb.m_axi_wlast);
      if (wcb_tb.m_axi_bvalid && wcb_tb.m_axi_bready)
        $display("%0d m_axi B id %0d resp %0d", now, wcb_tb.m_axi_bid, wcb_tb.m_axi_bresp);
      if (wcb_tb.ring_snp_valid && wcb_tb.ring_snp_ready)
        $display("%0d snoop tag %0d line %h", now, wcb_tb.ring_snp_tag, wcb_tb.ring_snp_addr);
      if (wcb_tb.ring_snp_rsp_valid)
        $display("%0d snoop response tag %0d hit %0d", now, wcb_tb.ring_snp_rsp_tag, wcb_tb.ring_snp_rsp_hit);
      if (wcb_tb.ring_ack_valid) $display("%0d ack core %0d", now, wcb_tb.ring_ack_core);
    end
    if (!wcb_tb.rst_n) begin
      if (rst_low == 0 && checking) restart();
      rst_low++;
      rst_high = 0;
    end else begin
      rst_high++;
      rst_low = 0;
    end
    if (checking) begin
      if (rst_low >= 4 || (rst_high >= 1 && rst_high <= 2)) check_quiet();
      if (rst_low == 0) begin
        window.sample(last_edge_ns, now, wcb_tb.ring_in_ready, wcb_tb.s_axi_awready,
                      wcb_tb.ring_in_valid && wcb_tb.ring_in_ready[wcb_tb.ring_in_core] && !wcb_tb.ring_in_fence,
                      wcb_tb.s_axi_awvalid && wcb_tb.s_axi_awready);
        model.tick(now);
        observe_ring(now);
        observe_ring_out(now);
        observe_m_axi(now);
        observe_s_axi(now);
      end
    end
    last_edge_ns = $realtime;
  end

endmodule
