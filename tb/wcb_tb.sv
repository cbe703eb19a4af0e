module wcb_tb;
  import wcb_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  real    period_ns = 0.9375;
  real    pclk_period_ns = 10.0;
  real    pclk_phase_ns = 0.3719;         // keeps pclk edges off the clk grid
  logic   clk = 1'b0;
  bit     clk_stopped = 0;                // holds clk low from its next falling edge
  logic   pclk = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;

  initial begin : clk_source
    longint edges;
    void'($value$plusargs("period_ns=%f", period_ns));
    edges = 0;
    #(period_ns);
    forever begin
      edges++;
      #(period_ns + edges * period_ns / 2.0 - $realtime);
      if (clk || !clk_stopped) clk = ~clk;
    end
  end

  initial begin : pclk_source
    longint edges;
    edges = 0;
    #(pclk_phase_ns);
    forever begin
      edges++;
      #(pclk_phase_ns + edges * pclk_period_ns / 2.0 - $realtime);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    now_cycle = cycle + 1;
  end

  always @(posedge pclk) pcycle <= pcycle + 1;

  // RESETS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // DUT PORTS
  logic         ring_in_valid;
  logic [3:0]   ring_in_core;
  logic         ring_in_fence;
  logic [43:5]  ring_in_addr;
  logic [31:0]  ring_in_strb;
  logic [255:0] ring_in_data;
  logic [15:0]  ring_in_ready;
  logic         ring_snp_valid;
  logic [7:0]   ring_snp_tag;
  logic [43:6]  ring_snp_addr;
  logic         ring_snp_ready;
  logic         ring_snp_rsp_valid;
  logic [7:0]   ring_snp_rsp_tag;
  logic         ring_snp_rsp_hit;
  logic         ring_ack_valid;
  logic [3:0]   ring_ack_core;
  logic         ring_out_valid;
  logic [43:6]  ring_out_addr;
  logic [2:0]   ring_out_dma_id;
  logic         ring_out_beat;
  logic [31:0]  ring_out_strb;
  logic [255:0] ring_out_data;
  logic         ring_out_ready;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [2:0]   s_axi_awid;
  logic [43:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [255:0] s_axi_wdata;
  logic [31:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [2:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [43:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  wcb dut (.*);

  // AGENTS AND CHECKERS
  wcb_ring_agent ring (
    .clk, .rst_n, .ring_in_valid, .ring_in_core, .ring_in_fence, .ring_in_addr, .ring_in_strb,
    .ring_in_data, .ring_in_ready, .ring_snp_valid, .ring_snp_tag, .ring_snp_addr, .ring_snp_ready,
    .ring_snp_rsp_valid, .ring_snp_rsp_tag, .ring_ack_valid, .ring_ack_core, .ring_out_valid,
    .ring_out_ready
  );

  wcb_axi_slave_agent dma (
    .clk, .rst_n, .s_axi_awvalid, .s_axi_awready, .s_axi_awid, .s_axi_awaddr, .s_axi_awlen,
    .s_axi_awsize, .s_axi_awburst, .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_wlast, .s_axi_bvalid, .s_axi_bready
  );

  wcb_axi_device device (
    .clk, .rst_n, .m_axi_awvalid, .m_axi_awready, .m_axi_awid, .m_axi_awlen, .m_axi_wvalid,
    .m_axi_wready, .m_axi_wlast, .m_axi_bvalid, .m_axi_bready, .m_axi_bid, .m_axi_bresp
  );

  wcb_apb_agent apb (
    .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata,
    .apb_pready, .apb_pslverr
  );

  wcb_scoreboard board ();

  wcb_tests_traffic traffic ();
  wcb_tests_protocol protocol ();
  wcb_tests_axi axi ();
  wcb_tests_control control ();
  wcb_tests_resets resets ();

  // REGISTER MAP
  localparam logic [11:0] RegCtrl = 12'h000;
  localparam logic [11:0] RegIdleTime = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegStrayAck = 12'h010;
  localparam logic [11:0] RegStrayB = 12'h014;
  localparam logic [11:0] RegSAxiErr = 12'h018;
  localparam logic [11:0] RegMAxiErr = 12'h01C;
  localparam logic [11:0] RegSnoopHits = 12'h020;
  localparam logic [11:0] RegId = 12'h030;

  // COMMON STEPS
  // Tests act a quarter period after the rising edge: the monitors have seen
  // the edge and the drivers, which act on the falling edge, have not yet run.
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic pstep(int count = 1);
    repeat (count) @(posedge pclk);
    #(pclk_period_ns / 4.0);
  endtask

  function automatic bit ports_idle();
    return !ring_out_valid && !m_axi_awvalid && !m_axi_wvalid && !s_axi_bvalid && !ring_snp_rsp_valid &&
           ring.idle() && dma.idle() && device.idle();
  endfunction

  // Waits until every accepted request has left and been answered.
  task automatic drain(string label, int limit = 4000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8 && waited < limit) begin
      step();
      waited++;
      if (ports_idle() && board.model.drained()) quiet++;
      else quiet = 0;
    end
    if (quiet < 8)
      fail($sformatf("%s: not drained after %0d cycles: %s; ring agent %s, DMA agent %s, device %s",
                     label, limit, board.model.state_text(), ring.state_text(), dma.state_text(),
                     device.state_text()));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(pclk_period_ns * 4 + 0.13);
    presetn = 1'b1;
    #(period_ns * 64 - pclk_period_ns * 4 + 0.21);
    rst_n = 1'b1;
    step(4);
    board.restart();
  endtask

  // The pin changes off either clock's edge, as an asynchronous reset does.
  task automatic reset_clk_domain(int cycles = 64, real offset_ns = 0.29);
    #(offset_ns);
    rst_n = 1'b0;
    #(period_ns * cycles + 0.05);
    rst_n = 1'b1;
  endtask

  task automatic reset_apb_domain(int cycles = 4, real offset_ns = 1.7);
    #(offset_ns);
    presetn = 1'b0;
    #(pclk_period_ns * cycles + 0.05);
    presetn = 1'b1;
  endtask

  task automatic wait_clk_run();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      apb.read(RegStatus, value);
      tries++;
    end while (!value[2] && tries < 50);
    if (!value[2]) fail("STATUS.CLK_RUN did not rise after the reset");
  endtask

  task automatic wait_cfg_done(string label);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      apb.read(RegStatus, value);
      tries++;
    end while (value[1] && tries < 50);
    if (value[1]) fail($sformatf("%s: STATUS.CFG_PENDING still high after %0d reads", label, tries));
  endtask

  // Counters reach APB through a snapshot at most 16 pclk cycles old.
  task automatic check_counters(string label);
    pstep(40);
    apb.expect_reg(RegStrayAck, board.model.stray_ack, 32'hFFFF, {label, ": STRAY_ACK"});
    apb.expect_reg(RegStrayB, board.model.stray_b, 32'hFFFF, {label, ": STRAY_B"});
    apb.expect_reg(RegSAxiErr, board.model.s_axi_err, 32'hFFFF, {label, ": S_AXI_ERR"});
    apb.expect_reg(RegMAxiErr, board.model.m_axi_err, 32'hFFFF, {label, ": M_AXI_ERR"});
    apb.expect_reg(RegSnoopHits, board.model.snoop_hits, 32'hFFFF, {label, ": SNOOP_HITS"});
  endtask

  task automatic finish_run(string name);
    board.model.check_hit_pending();
    $display("%s: %0d cycles of clk, %0d of pclk, %0d mismatches", name, cycle, pcycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", name, errors);
    end
    $finish;
  endtask

  // STORE DATA
  // Each store of a source differs from that source's earlier stores in every
  // byte, so the model can tell which stores a released line holds.
  int unsigned data_sequence[Sources];

  function automatic logic [255:0] next_data(int source);
    logic [255:0] data;
    int unsigned  number;
    number = data_sequence[source]++;
    for (int i = 0; i < 32; i++) data[i * 8 +: 8] = 8'(number * 29 + i * 7 + source * 13);
    return data;
  endfunction

  function automatic logic [31:0] random_strobes();
    case ($urandom_range(0, 5))
      0, 1:    return 32'hFFFF_FFFF;
      2:       return 32'h0000_FFFF << (8 * $urandom_range(0, 2));
      3:       return 32'h1 << $urandom_range(0, 31);
      default: return $urandom() | 32'h1;
    endcase
  endfunction

  // WATCHDOG
  longint watchdog_cycles = 200000;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end

  // RUN SELECTION
  string       test_name;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    if (test_name != "resets") reset_both();

    case (test_name)
      "workload":  traffic.run_workload();
      "latency":   traffic.run_latency();
      "closes":    traffic.run_closes();
      "order":     traffic.run_order();
      "fences":    protocol.run_fences();
      "snoops":    protocol.run_snoops();
      "axi":       axi.run_axi();
      "apb":       control.run_apb();
      "resets":    resets.run_resets();
      "crossings": resets.run_crossings();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run(test_name);
  end

endmodule
