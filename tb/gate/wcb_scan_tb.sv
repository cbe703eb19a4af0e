// Shift testbench that passes a pattern through every scan chain of the wcb netlist.
`timescale 1ns/1ps

module wcb_scan_tb;

  localparam int      CHAINS = 16;
  localparam int      PATTERN_BITS = 64;
  localparam int      MAX_EDGES = 8192;
  localparam realtime PERIOD = 10.0;
  localparam int      SETTLE_CYCLES = 10;     // tester rule for scan_en, Scan section of the interface specification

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
  logic         ring_out_ready = 1'b0;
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
  logic         s_axi_bready = 1'b0;
  logic [2:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [3:0]   m_axi_awid;
  logic [43:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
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

  // CHAINS UNDER TEST
  int                      length [CHAINS];
  bit                      invert [CHAINS];
  bit                      traced [CHAINS];
  bit [PATTERN_BITS-1:0]   pattern [CHAINS];
  bit                      seen [CHAINS][MAX_EDGES];
  int                      longest;
  int                      edges;

  initial begin
    longint unsigned state;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) != 0;
      invert[chain] = 1'b0;
      if ($test$plusargs($sformatf("invert%0d=1", chain))) invert[chain] = 1'b1;
      if (traced[chain] && length[chain] > longest) longest = length[chain];

      // Each chain gets its own pattern, so that a crossed pair of chains fails.
      state = 64'h9e37_79b9_7f4a_7c15 * longint'(chain + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        pattern[chain][bit_index] = state[40];
      end
    end
    edges = longest + PATTERN_BITS;
  end

  // SCAN ENABLE SETTLING
  // No clock edge may follow a scan_en edge by less than ten cycles, so the
  // stimulus changes scan_en only while both clocks are stopped.
  realtime scan_en_changed = -1.0e9;
  int      settle_violations = 0;

  // Written with both edges, because Verilator missed a plain @(scan_en) on
  // this port.
  always @(posedge scan_en or negedge scan_en) scan_en_changed = $realtime;

  always @(posedge clk or posedge pclk) begin
    if ($realtime - scan_en_changed < SETTLE_CYCLES * PERIOD) begin
      settle_violations++;
      $display("FAIL: clock edge at %0.1f ns, %0.1f ns after the scan_en edge", $realtime,
               $realtime - scan_en_changed);
    end
  end

  task automatic set_scan_en(input logic value);
    int wait_cycles = SETTLE_CYCLES;
    void'($value$plusargs("scan_en_wait=%d", wait_cycles));
    scan_en = value;
    #(wait_cycles * PERIOD);
  endtask

  // One cycle of both clocks in phase; scan_in changes in the low phase.
  task automatic clock_cycle();
    clk = 1'b1;
    pclk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    pclk = 1'b0;
    #(PERIOD / 2);
  endtask

  // SHIFT
  initial begin
    int failures;
    #(2 * PERIOD);
    if (edges > MAX_EDGES) $fatal(1, "FAIL: %0d shift cycles, more than the testbench holds", edges);

    set_scan_en(1'b1);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_index <= PATTERN_BITS) ? pattern[chain][edge_index-1] : 1'b0;
      end
      #(PERIOD / 2);
      clock_cycle();
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][edge_index] = scan_out[chain];
    end

    // Back to capture, after the settling time, for two edges in reset.
    set_scan_en(1'b0);
    repeat (2) clock_cycle();

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      if (!traced[chain]) begin
        $display("FAIL: chain %0d has no traced length", chain);
        failures++;
        continue;
      end
      wrong = 0;
      first_wrong = 0;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (seen[chain][length[chain] + bit_index] !== (pattern[chain][bit_index] ^ invert[chain])) begin
          if (wrong == 0) first_wrong = bit_index;
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d bits through %0d flops, inverted %0d", chain, PATTERN_BITS,
                 length[chain], invert[chain]);
      end else begin
        $display("FAIL: chain %0d: %0d of %0d bits wrong after %0d flops, first at bit %0d%s", chain,
                 wrong, PATTERN_BITS, length[chain], first_wrong, shift_found(chain));
        failures++;
      end
    end
    if (settle_violations != 0) begin
      $display("FAIL: %0d clock edges within %0d cycles of a scan_en edge", settle_violations, SETTLE_CYCLES);
      failures++;
    end
    if (failures == 0) $display("SCAN SHIFT TESTBENCH PASS: %0d chains, %0d shift cycles", CHAINS, edges);
    else $display("SCAN SHIFT TESTBENCH FAIL: %0d faults", failures);
    $finish;
  end

  // Length and parity with which the pattern did arrive, for the report.
  function automatic string shift_found(int chain);
    for (int delay = 1; delay + PATTERN_BITS <= edges; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
          if (seen[chain][delay + bit_index] !== (pattern[chain][bit_index] ^ parity[0])) match = 1'b0;
        end
        if (match) return $sformatf(" (it arrives after %0d flops, inverted %0d)", delay, parity);
      end
    end
    return " (the pattern never arrives)";
  endfunction

endmodule
