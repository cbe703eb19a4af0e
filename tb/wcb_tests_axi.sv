module wcb_tests_axi;
  import wcb_ref_pkg::*;

  int unsigned line_number[Sources];

  function automatic logic [43:6] fresh_line(int source);
    return {6'h0B, 8'(source), 24'(line_number[source]++ * 4)};
  endfunction

  function automatic wcb_burst last_queued();
    return wcb_tb.dma.aw_queue[wcb_tb.dma.aw_queue.size() - 1];
  endfunction

  // UNSUPPORTED BURSTS
  // Each ID gets supported and unsupported bursts in turn, so the model
  // checks that SLVERR responses keep their place in the ID's AW order.
  task automatic unsupported_bursts();
    logic [43:0] page;
    for (int id = 0; id < 8; id++) begin
      page = {fresh_line(Cores + id), 6'd0} & ~44'hFFF;
      page = page + 44'h1000 * id;
      wcb_tb.dma.push_burst(id, page + 44'h100, 1);
      case (id)
        0: wcb_tb.dma.push_burst(id, page + 44'h200, 1, 4, 1);              // 16-byte beats
        1: wcb_tb.dma.push_burst(id, page + 44'h200, 1, 5, 0);              // FIXED
        2: wcb_tb.dma.push_burst(id, page + 44'h200, 3, 5, 2);              // WRAP
        3: wcb_tb.dma.push_burst(id, page + 44'h210, 0);                    // unaligned
        4: wcb_tb.dma.push_burst(id, page + 44'h200, 16);                   // 17 beats
        5: wcb_tb.dma.push_burst(id, page + 44'h000, 31);                   // 32 beats
        6: wcb_tb.dma.push_burst(id, page + 44'hFC0, 3);                    // crosses 4 KB
        7: wcb_tb.dma.push_burst(id, page + 44'h204, 1, 6, 1);              // unaligned, 64-byte beats
      endcase
      wcb_tb.dma.push_burst(id, page + 44'h300, 0);
      wcb_tb.dma.push_burst(id, page + 44'hF80, 3);                          // ends on the 4 KB boundary
      wcb_tb.dma.push_burst(id, page + 44'h400, 2, 5, 3);                    // reserved burst type
    end
    wcb_tb.drain("unsupported bursts");
    if (wcb_tb.board.model.s_axi_err != 16)
      fail($sformatf("axi: %0d bursts answered SLVERR, expected 16", wcb_tb.board.model.s_axi_err));
  endtask

  // WLAST is not checked: the beat count comes from AWLEN.
  task automatic wrong_wlast();
    wcb_burst burst;
    wcb_tb.dma.push_burst(3, {fresh_line(Cores + 3), 6'd0}, 3);
    burst = last_queued();
    burst.wlast[3] = 0;
    burst.wlast[1] = 1;
    wcb_tb.dma.push_burst(3, {fresh_line(Cores + 3), 6'd0}, 1);
    burst = last_queued();
    burst.wlast[0] = 1;
    wcb_tb.drain("wrong WLAST");
  endtask

  // AXI MASTER RESPONSES
  task automatic master_errors_and_stray_b();
    wcb_tb.device.err_pct = 50;
    for (int k = 0; k < 40; k++)
      wcb_tb.ring.push_store(k % 16, {fresh_line(k % 16), 1'b0}, 32'hFFFF_FFFF, wcb_tb.next_data(k % 16));
    wcb_tb.ring.push_fence(5);
    wcb_tb.ring.push_store(5, {fresh_line(5), 1'b1}, 32'h0000_0001, wcb_tb.next_data(5));
    wcb_tb.drain("AXI master error responses");
    wcb_tb.device.err_pct = 0;
    if (wcb_tb.board.model.m_axi_err == 0) fail("axi: no error response was given on the AXI master");
    wcb_tb.device.inject_stray_b(11);
    wcb_tb.step(5);
    wcb_tb.device.inject_stray_b(12);
    wcb_tb.device.inject_stray_b(12);
    wcb_tb.drain("stray B");
    if (wcb_tb.board.model.stray_b != 3)
      fail($sformatf("axi: model counted %0d stray B responses, expected 3", wcb_tb.board.model.stray_b));
  endtask

  // DMA ID 0 writes the lower half of line A, ID 1 then writes all of it.
  // ID 0's B may come only after its line has left on the ring, so memory
  // ends with ID 1's data.
  task automatic later_write_on_another_id(int idle_time);
    logic [43:6] line;
    wcb_burst    second;
    longint      w_cycle;
    longint      b_cycle;
    int          earlier;
    logic [7:0]  expected;
    int          wrong;

    wcb_tb.apb.write(wcb_tb.RegIdleTime, idle_time);
    line = fresh_line(Cores);
    earlier = wcb_tb.dma.responses_for(0);
    wcb_tb.dma.push_burst(0, {line, 6'd0}, 0, 5, 1, idle_time == 0 ? 32'h0FF0_FFFF : 32'hFFFF_FFFF);
    while (wcb_tb.dma.bursts_queued() > 0) wcb_tb.step();
    w_cycle = wcb_tb.cycle;
    for (int t = 0; t < 400 && wcb_tb.dma.responses_for(0) == earlier; t++) wcb_tb.step();
    if (wcb_tb.dma.responses_for(0) == earlier) begin
      fail("axi: no B for DMA ID 0 within 400 cycles");
    end else begin
      b_cycle = wcb_tb.dma.responses[wcb_tb.dma.responses.size() - 1].cycle;
      $display("axi: IDLE_TIME %0d, partial DMA line written in cycle %0d, B accepted in cycle %0d", idle_time,
               w_cycle, b_cycle);
      if (b_cycle - w_cycle < 64 || b_cycle - w_cycle > 64 + 30)
        fail($sformatf("axi: with IDLE_TIME %0d the B of a lone DMA write came %0d cycles after it, expected the idle close after 64",
                       idle_time, b_cycle - w_cycle));
    end
    wcb_tb.dma.push_burst(1, {line, 6'd0}, 1);
    second = last_queued();
    wcb_tb.drain("write on another ID");
    wrong = 0;
    for (int i = 0; i < 64; i++) begin
      expected = second.data[i / 32][(i % 32) * 8 +: 8];
      if (!wcb_tb.board.ring_memory.exists({line, 6'(i)}) || wcb_tb.board.ring_memory[{line, 6'(i)}] != expected)
        wrong++;
    end
    if (wrong != 0) fail($sformatf("axi: ring memory holds %0d bytes of line %h that are not ID 1's data", wrong, line));
    wcb_tb.apb.write(wcb_tb.RegIdleTime, 32'd64);
  endtask

  // At most 8 bursts per ID without a response, and AW stops for every ID.
  task automatic response_limit();
    longint accepted;
    wcb_tb.dma.bready_pct = 0;
    accepted = wcb_tb.dma.aw_accepted;
    for (int k = 0; k < 12; k++) wcb_tb.dma.push_burst(5, {fresh_line(Cores + 5), 6'd0}, 1);
    wcb_tb.dma.push_burst(6, {fresh_line(Cores + 6), 6'd0}, 1);
    wcb_tb.step(300);
    if (wcb_tb.dma.aw_accepted - accepted != 8)
      fail($sformatf("axi: %0d bursts accepted with no B taken, expected 8", wcb_tb.dma.aw_accepted - accepted));
    wcb_tb.dma.bready_pct = 100;
    wcb_tb.drain("response limit");
  endtask

  task automatic random_bready();
    wcb_tb.dma.bready_pct = 30;
    wcb_tb.dma.aw_pct = 70;
    wcb_tb.dma.w_pct = 80;
    for (int k = 0; k < 60; k++) begin
      int id;
      id = $urandom_range(0, 7);
      wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, $urandom_range(0, 7), 5, 1, 32'hFFFF_FFFF, 1);
    end
    wcb_tb.drain("random bready", 6000);
    wcb_tb.dma.bready_pct = 100;
    wcb_tb.dma.aw_pct = 100;
    wcb_tb.dma.w_pct = 100;
  endtask


  // LAST BEAT WITHOUT STROBES
  // Such a beat stores nothing. Its B follows the ID's open line, or its last
  // closed line while that line is buffered (the model checks that it comes
  // only after that line has left), and is sent at once when the ID has
  // nothing buffered, unless the ID's next line opens first. The first task
  // below sends no further beat of the ID before the B is due. "At once" is
  // taken as within EmptyBeatBound cycles of the beat, which leaves the two
  // cycles to the merge stage and the registered B port some room.
  localparam int EmptyBeatBound = 8;

  task automatic wait_dma_accepted();
    for (int t = 0; t < 100 && !wcb_tb.dma.idle(); t++) wcb_tb.step();
  endtask

  task automatic expect_b(int id, int earlier, longint after, int bound, string label);
    int waited;
    for (waited = 0; waited < bound + 2 && wcb_tb.dma.responses_for(id) == earlier; waited++) wcb_tb.step();
    if (wcb_tb.dma.responses_for(id) == earlier)
      fail($sformatf("%s: no B for DMA ID %0d within %0d cycles of cycle %0d", label, id, bound, after));
    else if (wcb_tb.dma.responses[wcb_tb.dma.responses.size() - 1].cycle - after > bound)
      fail($sformatf("%s: B for DMA ID %0d in cycle %0d, more than %0d cycles after cycle %0d", label, id,
                     wcb_tb.dma.responses[wcb_tb.dma.responses.size() - 1].cycle, bound, after));
  endtask

  task automatic expect_no_b(int id, int earlier, int cycles, string label);
    wcb_tb.step(cycles);
    if (wcb_tb.dma.responses_for(id) != earlier)
      fail($sformatf("%s: %0d B responses for DMA ID %0d while its line was held", label,
                     wcb_tb.dma.responses_for(id) - earlier, id));
  endtask

  task automatic empty_last_beat(int id);
    logic [43:6] line;
    wcb_burst    burst;
    int          earlier;
    longint      beat_cycle;

    // nothing of the ID buffered: one beat, then two beats, without strobes
    for (int len = 0; len < 2; len++) begin
      earlier = wcb_tb.dma.responses_for(id);
      wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, len, 5, 1, 32'h0);
      wait_dma_accepted();
      beat_cycle = wcb_tb.cycle - 1;
      expect_b(id, earlier, beat_cycle, EmptyBeatBound, "empty burst with nothing buffered");
      wcb_tb.drain("empty burst with nothing buffered");
    end

    // an open line of the ID: the B waits for its idle close
    line = fresh_line(Cores + id);
    wcb_tb.dma.push_burst(id, {line, 6'd0}, 0, 5, 1, 32'h0000_F0F0);
    wcb_tb.dma.push_burst(id, {line, 6'd32}, 0, 5, 1, 32'h0);
    wait_dma_accepted();
    earlier = wcb_tb.dma.responses_for(id);
    expect_no_b(id, earlier, 40, "empty last beat behind an open line");
    wcb_tb.drain("empty last beat behind an open line");

    // the same burst shape, its first beat opening the line
    line = fresh_line(Cores + id);
    wcb_tb.dma.push_burst(id, {line, 6'd0}, 1, 5, 1, 32'h0F00_00F0);
    burst = last_queued();
    burst.strb[1] = 32'h0;
    wcb_tb.drain("burst ending in an empty beat");

    // only closed lines of the ID, held at the stalled ring egress
    wcb_tb.ring.out_hold = 1;
    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 1);
    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 0, 5, 1, 32'h0);
    wait_dma_accepted();
    earlier = wcb_tb.dma.responses_for(id);
    expect_no_b(id, earlier, 100, "empty last beat behind a closed line");
    wcb_tb.ring.out_hold = 0;
    wcb_tb.drain("empty last beat behind a closed line");
    if (wcb_tb.dma.responses_for(id) != earlier + 2)
      fail($sformatf("empty last beat behind a closed line: %0d B responses, expected 2",
                     wcb_tb.dma.responses_for(id) - earlier));
  endtask

  // Seven bursts of one ID end in an empty beat while the ID's only line is
  // closed and held at the stalled ring egress, so none of their responses
  // can leave. The seventh brings the ID to the response limit, and the
  // eighth, accepted in the next cycle, writes one store to a fresh line.
  task automatic empty_bursts_at_limit(int id);
    logic [43:6] line;
    wcb_burst    burst;
    int          earlier;
    longint      accepted;

    wcb_tb.ring.out_hold = 1;
    earlier = wcb_tb.dma.responses_for(id);
    accepted = wcb_tb.dma.aw_accepted;

    // two full beats close the line before the burst's empty last beat
    line = fresh_line(Cores + id);
    wcb_tb.dma.push_burst(id, {line, 6'd0}, 2);
    burst = last_queued();
    burst.strb[2] = 32'h0;
    for (int k = 0; k < 5; k++) wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 0, 5, 1, 32'h0);
    wait_dma_accepted();

    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 0, 5, 1, 32'h0);
    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd32}, 0, 5, 1, 32'h00FF_00FF);
    wait_dma_accepted();
    if (wcb_tb.dma.aw_accepted - accepted != 8)
      fail($sformatf("empty bursts at the limit: %0d of 8 bursts accepted", wcb_tb.dma.aw_accepted - accepted));
    expect_no_b(id, earlier, 100, "empty bursts at the limit");

    wcb_tb.ring.out_hold = 0;
    wcb_tb.drain("empty bursts at the limit");
    if (wcb_tb.dma.responses_for(id) != earlier + 8)
      fail($sformatf("empty bursts at the limit: %0d B responses for DMA ID %0d, expected 8",
                     wcb_tb.dma.responses_for(id) - earlier, id));
  endtask

  // A response owed to an open line is pending when rst_n alone falls. After
  // the reset the ID's next line is held at the ring egress, and no B may come
  // for it until the ring has taken the line.
  task automatic empty_last_beat_over_reset(int id);
    logic [43:6] line;
    int          earlier;
    line = fresh_line(Cores + id);
    wcb_tb.dma.push_burst(id, {line, 6'd0}, 0, 5, 1, 32'h0000_00FF);
    wcb_tb.dma.push_burst(id, {line, 6'd0}, 0, 5, 1, 32'h0);
    wait_dma_accepted();
    wcb_tb.step(4);
    wcb_tb.reset_clk_domain(64, 0.23);
    wcb_tb.wait_clk_run();
    wcb_tb.wait_cfg_done("empty last beat over rst_n");
    wcb_tb.ring.out_hold = 1;
    earlier = wcb_tb.dma.responses_for(id);
    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 1);
    wait_dma_accepted();
    expect_no_b(id, earlier, 100, "after rst_n with an owed response");
    wcb_tb.ring.out_hold = 0;
    wcb_tb.drain("empty last beat over rst_n");
    if (wcb_tb.dma.responses_for(id) != earlier + 1)
      fail($sformatf("after rst_n with an owed response: %0d B responses for DMA ID %0d, expected 1",
                     wcb_tb.dma.responses_for(id) - earlier, id));
  endtask

  // A response owed with no open line of the ID, behind its closed line held
  // at the stalled ring egress, is pending when rst_n alone falls. The reset
  // ends the line and the response, so no B may come for the ID after it
  // until the ID's next line, also held, has left the ring egress.
  task automatic empty_last_beat_behind_closed_line_over_reset(int id);
    int earlier;
    wcb_tb.ring.out_hold = 1;
    earlier = wcb_tb.dma.responses_for(id);
    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 1);
    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 0, 5, 1, 32'h0);
    wait_dma_accepted();
    expect_no_b(id, earlier, 20, "empty last beat behind a closed line before rst_n");
    wcb_tb.reset_clk_domain(64, 0.37);
    wcb_tb.wait_clk_run();
    wcb_tb.wait_cfg_done("empty last beat behind a closed line over rst_n");
    wcb_tb.dma.push_burst(id, {fresh_line(Cores + id), 6'd0}, 1);
    wait_dma_accepted();
    expect_no_b(id, earlier, 100, "after rst_n with a response owed behind a closed line");
    wcb_tb.ring.out_hold = 0;
    wcb_tb.drain("empty last beat behind a closed line over rst_n");
    if (wcb_tb.dma.responses_for(id) != earlier + 1)
      fail($sformatf("after rst_n with a response owed behind a closed line: %0d B responses for DMA ID %0d, expected 1",
                     wcb_tb.dma.responses_for(id) - earlier, id));
  endtask

  task automatic run_axi();
    unsupported_bursts();
    wrong_wlast();
    master_errors_and_stray_b();
    later_write_on_another_id(64);
    later_write_on_another_id(0);
    response_limit();
    random_bready();
    for (int id = 0; id < 8; id++) empty_last_beat(id);
    empty_bursts_at_limit(4);
    wcb_tb.check_counters("axi");
    empty_last_beat_over_reset(5);
    wcb_tb.check_counters("axi after rst_n");
    empty_last_beat_behind_closed_line_over_reset(6);
    wcb_tb.check_counters("axi after the second rst_n");
  endtask

endmodule
