// Four-state testbench that checks every control output of wcb for X or Z after reset.
`timescale 1ns/1ps

module wcb_four_state_tb;

  localparam realtime CLK_PERIOD = 0.9375;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_PHASE = 0.3719;    // keeps pclk edges off the clk grid
  localparam int      RST_CYCLES = 64;        // minimum reset lengths, Resets section of the interface specification
  localparam int      PRESET_CYCLES = 4;
  localparam int      CHECK_CYCLES = 600;
  localparam int      REPORT_LIMIT = 20;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_core = '0;
  logic         ring_in_fence = 1'b0;
  logic [43:5]  ring_in_addr = '0;
  logic [31:0]  ring_in_strb = '0;
  logic [255:0] ring_in_data = '0;
  logic [15:0]  ring_in_ready;
  logic         ring_snp_valid = 1'b0;
  logic [7:0]   ring_snp_tag = '0;
  logic [43:6]  ring_snp_addr = '0;
  logic         ring_snp_ready;
  logic         ring_snp_rsp_valid;
  logic [7:0]   ring_snp_rsp_tag;
  logic         ring_snp_rsp_hit;
  logic         ring_ack_valid = 1'b0;
  logic [3:0]   ring_ack_core = '0;
  logic         ring_out_valid;
  logic [43:6]  ring_out_addr;
  logic [2:0]   ring_out_dma_id;
  logic         ring_out_beat;
  logic [31:0]  ring_out_strb;
  logic [255:0] ring_out_data;
  logic         ring_out_ready = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [2:0]   s_axi_awid = '0;
  logic [43:0]  s_axi_awaddr = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic [2:0]   s_axi_awsize = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [255:0] s_axi_wdata = '0;
  logic [31:0]  s_axi_wstrb = '0;
  logic         s_axi_wlast = 1'b0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [2:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [3:0]   m_axi_awid;
  logic [43:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  wcb u_wcb (.*);

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // RESETS
  // Both pins fall at time zero and each rises after its own minimum length.
  int  clk_cycles = 0;
  int  pclk_cycles = 0;
  bit  clk_checking = 1'b0;
  bit  pclk_checking = 1'b0;

  always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles == RST_CYCLES) rst_n <= 1'b1;
    if (rst_n) clk_checking <= 1'b1;
  end

  always @(posedge pclk) begin
    pclk_cycles++;
    if (pclk_cycles == PRESET_CYCLES) presetn <= 1'b1;
    if (presetn) pclk_checking <= 1'b1;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Sampled in the middle of each cycle of the output's clock. Beat, last and
  // B response are payload of their valid, and are held in registers without
  // reset, so they are checked only while the valid is high.
  int unknowns = 0;
  int clk_checked = 0;
  int pclk_checked = 0;

  task automatic check(string name, logic [15:0] value, int width, string domain, int cycle);
    bit known = 1'b1;
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) known = 1'b0;
    end
    if (!known) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) $display("FAIL: %s is %b in %s cycle %0d after reset", name, value, domain, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checked++;
      check("ring_in_ready", ring_in_ready, 16, "clk", clk_checked);
      check("ring_snp_ready", ring_snp_ready, 1, "clk", clk_checked);
      check("ring_snp_rsp_valid", ring_snp_rsp_valid, 1, "clk", clk_checked);
      check("ring_snp_rsp_hit", ring_snp_rsp_hit, 1, "clk", clk_checked);
      check("ring_out_valid", ring_out_valid, 1, "clk", clk_checked);
      check("s_axi_awready", s_axi_awready, 1, "clk", clk_checked);
      check("s_axi_wready", s_axi_wready, 1, "clk", clk_checked);
      check("s_axi_bvalid", s_axi_bvalid, 1, "clk", clk_checked);
      check("m_axi_awvalid", m_axi_awvalid, 1, "clk", clk_checked);
      check("m_axi_wvalid", m_axi_wvalid, 1, "clk", clk_checked);
      check("m_axi_bready", m_axi_bready, 1, "clk", clk_checked);
      if (ring_out_valid === 1'b1) check("ring_out_beat", ring_out_beat, 1, "clk", clk_checked);
      if (s_axi_bvalid === 1'b1) check("s_axi_bresp", s_axi_bresp, 2, "clk", clk_checked);
      if (m_axi_wvalid === 1'b1) check("m_axi_wlast", m_axi_wlast, 1, "clk", clk_checked);
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_checked++;
      check("apb_pready", apb_pready, 1, "pclk", pclk_checked);
      check("apb_pslverr", apb_pslverr, 1, "pclk", pclk_checked);
    end
  end

  // AXI MASTER RESPONDER
  // Each accepted AW gets an OKAY response four cycles later, in order.
  logic [3:0] b_id [64];
  int         b_due [64];
  int         b_head = 0;
  int         b_tail = 0;
  int         b_sent = 0;

  always @(posedge clk) begin
    if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
      b_id[b_tail % 64] = m_axi_awid;
      b_due[b_tail % 64] = clk_cycles + 4;
      b_tail++;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      b_head++;
      b_sent++;
    end
  end

  always @(negedge clk) begin
    m_axi_bvalid = b_head != b_tail && clk_cycles >= b_due[b_head % 64];
    m_axi_bid = b_id[b_head % 64];
  end

  // TRANSFER COUNTS
  int stores = 0;
  int snoop_responses = 0;
  int dma_responses = 0;
  int ring_beats = 0;
  int apb_errors = 0;

  always @(posedge clk) begin
    if (ring_in_valid && ring_in_ready[ring_in_core] === 1'b1) stores++;
    if (ring_snp_rsp_valid === 1'b1) snoop_responses++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) dma_responses++;
    if (ring_out_valid === 1'b1 && ring_out_ready) ring_beats++;
  end

  // STIMULUS
  // Inputs change on falling edges. A handshake is held until the ready seen
  // before the rising edge is high.
  task automatic ring_flit(int core, bit fence, logic [43:5] addr, logic [31:0] strb);
    @(negedge clk);
    ring_in_valid = 1'b1;
    ring_in_core = core[3:0];
    ring_in_fence = fence;
    ring_in_addr = addr;
    ring_in_strb = strb;
    ring_in_data = {8{addr[36:5]}};
    while (ring_in_ready[core] !== 1'b1) @(negedge clk);
    @(negedge clk);
    ring_in_valid = 1'b0;
    ring_in_fence = 1'b0;
  endtask

  task automatic ring_ack(int core);
    @(negedge clk);
    ring_ack_valid = 1'b1;
    ring_ack_core = core[3:0];
    @(negedge clk);
    ring_ack_valid = 1'b0;
  endtask

  task automatic snoop(logic [7:0] tag, logic [43:6] line);
    @(negedge clk);
    ring_snp_valid = 1'b1;
    ring_snp_tag = tag;
    ring_snp_addr = line;
    while (ring_snp_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    ring_snp_valid = 1'b0;
  endtask

  task automatic dma_burst(logic [2:0] id, logic [43:0] addr, int beats);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awid = id;
    s_axi_awaddr = addr;
    s_axi_awlen = 8'(beats - 1);
    s_axi_awsize = 3'd5;
    s_axi_awburst = 2'd1;
    while (s_axi_awready !== 1'b1) @(negedge clk);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = {8{addr[31:0] + 32'(beat)}};
      s_axi_wstrb = '1;
      s_axi_wlast = beat == beats - 1;
      while (s_axi_wready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    s_axi_wvalid = 1'b0;
    s_axi_wlast = 1'b0;
  endtask

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge pclk);
    if (apb_pslverr === 1'b1) apb_errors++;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    wait (clk_checking && pclk_checking);

    // Idle close after 16 cycles, then an ID read and an access to no register.
    apb(1'b1, 12'h004, 32'd16);
    apb(1'b0, 12'h030, 32'd0);
    apb(1'b0, 12'h0fc, 32'd0);

    // Core 3 fills one line in two halves and fences; core 9 leaves a partial
    // line to the idle close; a snoop hits core 9's line.
    ring_flit(3, 1'b0, 39'h100, '1);
    ring_flit(3, 1'b0, 39'h101, '1);
    ring_flit(3, 1'b1, '0, '0);
    ring_ack(3);
    ring_flit(9, 1'b0, 39'h240, 32'h0000_ff00);
    snoop(8'h5a, 38'h120);
    snoop(8'h5b, 38'h7777);

    // A DMA burst of one full line and an unsupported one.
    dma_burst(3'd2, 44'h0000_0004_000, 2);
    dma_burst(3'd5, 44'h0000_0005_010, 1);
  end

  // END
  initial begin
    wait (clk_checked >= CHECK_CYCLES);
    $display("four-state: %0d clk and %0d pclk cycles checked; %0d stores and fences, %0d snoop responses,",
             clk_checked, pclk_checked, stores, snoop_responses);
    $display("four-state: %0d DMA responses, %0d ring beats, %0d AXI master responses, %0d APB errors",
             dma_responses, ring_beats, b_sent, apb_errors);
    if (stores != 4 || snoop_responses != 2 || dma_responses != 2 || ring_beats != 2 || b_sent != 2
        || apb_errors != 1 || ring_in_ready[3] !== 1'b1) begin
      $display("FAIL: the transfers did not all complete");
      unknowns++;
    end
    if (unknowns == 0) $display("FOUR STATE TESTBENCH PASS: no unknown control output");
    else $display("FOUR STATE TESTBENCH FAIL: %0d unknown control outputs or faults", unknowns);
    $finish;
  end

endmodule
