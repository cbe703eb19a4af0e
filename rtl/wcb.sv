// Posted-write ordering and merge buffer for one I/O ring stop.
module wcb #(
  parameter int LINE_SLOTS = 48,
  parameter int SCAN_CHAINS = 16
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // RING INGRESS
  input  logic         ring_in_valid,
  input  logic [3:0]   ring_in_core,
  input  logic         ring_in_fence,
  input  logic [43:5]  ring_in_addr,
  input  logic [31:0]  ring_in_strb,
  input  logic [255:0] ring_in_data,
  output logic [15:0]  ring_in_ready,

  // RING SNOOP
  input  logic         ring_snp_valid,
  input  logic [7:0]   ring_snp_tag,
  input  logic [43:6]  ring_snp_addr,
  output logic         ring_snp_ready,
  output logic         ring_snp_rsp_valid,
  output logic [7:0]   ring_snp_rsp_tag,
  output logic         ring_snp_rsp_hit,

  // RING FENCE ACKNOWLEDGE
  input  logic         ring_ack_valid,
  input  logic [3:0]   ring_ack_core,

  // RING EGRESS
  output logic         ring_out_valid,
  output logic [43:6]  ring_out_addr,
  output logic [2:0]   ring_out_dma_id,
  output logic         ring_out_beat,
  output logic [31:0]  ring_out_strb,
  output logic [255:0] ring_out_data,
  input  logic         ring_out_ready,

  // AXI4 SLAVE, DMA WRITES IN
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [2:0]   s_axi_awid,
  input  logic [43:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [2:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  // AXI4 MASTER, MMIO WRITES OUT
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [43:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // APB3 SLAVE
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,   // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic rst;
  logic prst;

  wcb_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  wcb_reset_sync u_prst_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (prst)
  );

  // CONFIGURATION AND EVENTS
  logic        cfg_quiesce;
  logic        cfg_ports_closed;
  logic [15:0] cfg_idle_time;
  logic        flush_start;
  logic        flush_done;
  logic        status_idle;
  logic        event_stray_ack;
  logic        event_stray_b;
  logic        event_s_axi_err;
  logic        event_m_axi_err;
  logic        event_snoop_hit;

  // STORE STREAMS
  logic         ri_valid;
  logic         ri_ready;
  logic [3:0]   ri_core;
  logic         ri_fence;
  logic [43:5]  ri_addr;
  logic [31:0]  ri_strb;
  logic [255:0] ri_data;
  logic         ai_valid;
  logic         ai_ready;
  logic [2:0]   ai_id;
  logic [43:5]  ai_addr;
  logic [31:0]  ai_strb;
  logic [255:0] ai_data;
  logic         ai_last;

  // FENCES AND CREDITS
  logic [15:0]  fence_block;
  logic         fence_arm_valid;
  logic [3:0]   fence_arm_core;
  logic         fence_pass_valid;
  logic [3:0]   fence_pass_core;
  logic [15:0]  core_lines_zero;
  logic [15:0]  core_at_limit;
  logic         core_issue_valid;
  logic [3:0]   core_issue_core;
  logic         b_credit_valid;
  logic [2:0]   b_credit_id;
  logic [3:0]   b_credit_count;
  logic         owed_valid;
  logic [2:0]   owed_id;
  logic [3:0]   owed_count;
  logic         owed_grant;
  logic         axi_in_idle;
  logic         merge_idle;
  logic         tracker_idle;

  // MERGE STAGE WRITES
  logic         lb_write_valid;
  logic         lb_write_new;
  logic         lb_write_half;
  logic [5:0]   lb_write_slot;
  logic [31:0]  lb_write_strb;
  logic [255:0] lb_write_data;
  logic         cam_write_valid;
  logic [5:0]   cam_write_slot;
  logic [37:0]  cam_write_line;
  logic         push_valid;
  logic         push_dma;
  logic [5:0]   push_slot;
  logic [3:0]   push_source;
  logic [37:0]  push_line;
  logic [1:0]   push_half;
  logic [3:0]   push_owed;

  // SNOOP SEARCH
  logic [37:0]           search_line;
  logic [LINE_SLOTS-1:0] search_hit;
  logic                  search_any;
  logic [LINE_SLOTS-1:0] slot_valid;
  logic [LINE_SLOTS-1:0] snoop_close;
  logic                  hit_prio_mmio;
  logic                  hit_prio_dma;

  // RELEASE AND FREE
  logic                  read_valid;
  logic                  read_half;
  logic [5:0]            read_slot;
  logic [255:0]          read_data;
  logic [31:0]           read_strb;
  logic                  free_mmio_valid;
  logic [3:0]            free_mmio_core;
  logic                  free_dma_valid;
  logic [5:0]            free_dma_slot;
  logic [LINE_SLOTS-1:0] free_vec;

  // EGRESS BEATS
  logic         rb_valid;
  logic [43:6]  rb_addr;
  logic [2:0]   rb_dma_id;
  logic         rb_beat;
  logic         rb_last;
  logic [5:0]   rb_slot;
  logic [3:0]   rb_owed;
  logic         rb_credit;
  logic         ring_done_valid;
  logic [5:0]   ring_done_slot;
  logic [2:0]   ring_done_id;
  logic [3:0]   ring_done_owed;
  logic         mb_valid;
  logic         mb_first;
  logic         mb_last;
  logic [3:0]   mb_core;
  logic [43:5]  mb_addr;
  logic         mb_len;
  logic [5:0]   mb_slot;
  logic         mb_credit;
  logic         axi_done_valid;
  logic [5:0]   axi_done_slot;
  logic [3:0]   axi_done_core;
  logic         b_valid;
  logic [3:0]   b_core;
  logic [1:0]   b_resp;

  // INGRESS
  wcb_ring_ingress u_ring_ingress (
    .clk             (clk),
    .rst             (rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_core    (ring_in_core),
    .ring_in_fence   (ring_in_fence),
    .ring_in_addr    (ring_in_addr),
    .ring_in_strb    (ring_in_strb),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .fence_block     (fence_block),
    .quiesce         (cfg_ports_closed),
    .fence_arm_valid (fence_arm_valid),
    .fence_arm_core  (fence_arm_core),
    .ri_valid        (ri_valid),
    .ri_ready        (ri_ready),
    .ri_core         (ri_core),
    .ri_fence        (ri_fence),
    .ri_addr         (ri_addr),
    .ri_strb         (ri_strb),
    .ri_data         (ri_data)
  );

  wcb_axi_ingress u_axi_ingress (
    .clk             (clk),
    .rst             (rst),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awid      (s_axi_awid),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awlen     (s_axi_awlen),
    .s_axi_awsize    (s_axi_awsize),
    .s_axi_awburst   (s_axi_awburst),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wlast     (s_axi_wlast),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bid       (s_axi_bid),
    .s_axi_bresp     (s_axi_bresp),
    .quiesce         (cfg_ports_closed),
    .ai_valid        (ai_valid),
    .ai_ready        (ai_ready),
    .ai_id           (ai_id),
    .ai_addr         (ai_addr),
    .ai_strb         (ai_strb),
    .ai_data         (ai_data),
    .ai_last         (ai_last),
    .b_credit_valid  (b_credit_valid),
    .b_credit_id     (b_credit_id),
    .b_credit_count  (b_credit_count),
    .axi_in_idle     (axi_in_idle),
    .event_s_axi_err (event_s_axi_err)
  );

  // MERGE
  wcb_merge #(
    .LINE_SLOTS (LINE_SLOTS)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ri_valid         (ri_valid),
    .ri_ready         (ri_ready),
    .ri_core          (ri_core),
    .ri_fence         (ri_fence),
    .ri_addr          (ri_addr),
    .ri_strb          (ri_strb),
    .ri_data          (ri_data),
    .ai_valid         (ai_valid),
    .ai_ready         (ai_ready),
    .ai_id            (ai_id),
    .ai_addr          (ai_addr),
    .ai_strb          (ai_strb),
    .ai_data          (ai_data),
    .ai_last          (ai_last),
    .cfg_idle_time    (cfg_idle_time),
    .quiesce          (cfg_quiesce),
    .flush_start      (flush_start),
    .flush_done       (flush_done),
    .snoop_close      (snoop_close),
    .slot_valid       (slot_valid),
    .free_vec         (free_vec),
    .free_mmio_valid  (free_mmio_valid),
    .free_mmio_core   (free_mmio_core),
    .free_dma_valid   (free_dma_valid),
    .free_dma_slot    (free_dma_slot),
    .lb_write_valid   (lb_write_valid),
    .lb_write_new     (lb_write_new),
    .lb_write_half    (lb_write_half),
    .lb_write_slot    (lb_write_slot),
    .lb_write_strb    (lb_write_strb),
    .lb_write_data    (lb_write_data),
    .cam_write_valid  (cam_write_valid),
    .cam_write_slot   (cam_write_slot),
    .cam_write_line   (cam_write_line),
    .push_valid       (push_valid),
    .push_dma         (push_dma),
    .push_slot        (push_slot),
    .push_source      (push_source),
    .push_line        (push_line),
    .push_half        (push_half),
    .push_owed        (push_owed),
    .fence_pass_valid (fence_pass_valid),
    .fence_pass_core  (fence_pass_core),
    .core_lines_zero  (core_lines_zero),
    .owed_valid       (owed_valid),
    .owed_id          (owed_id),
    .owed_count       (owed_count),
    .owed_grant       (owed_grant),
    .merge_idle       (merge_idle)
  );

  wcb_cam #(
    .LINE_SLOTS (LINE_SLOTS)
  ) u_cam (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (cam_write_valid),
    .write_slot  (cam_write_slot),
    .write_line  (cam_write_line),
    .free_vec    (free_vec),
    .search_line (search_line),
    .search_hit  (search_hit),
    .search_any  (search_any),
    .slot_valid  (slot_valid)
  );

  wcb_line_buffer u_line_buffer (
    .clk         (clk),
    .write_valid (lb_write_valid),
    .write_new   (lb_write_new),
    .write_half  (lb_write_half),
    .write_slot  (lb_write_slot),
    .write_strb  (lb_write_strb),
    .write_data  (lb_write_data),
    .read_valid  (read_valid),
    .read_half   (read_half),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .read_strb   (read_strb)
  );

  // RELEASE
  wcb_release #(
    .LINE_SLOTS (LINE_SLOTS)
  ) u_release (
    .clk              (clk),
    .rst              (rst),
    .push_valid       (push_valid),
    .push_dma         (push_dma),
    .push_slot        (push_slot),
    .push_source      (push_source),
    .push_line        (push_line),
    .push_half        (push_half),
    .push_owed        (push_owed),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_slot        (read_slot),
    .rb_valid         (rb_valid),
    .rb_addr          (rb_addr),
    .rb_dma_id        (rb_dma_id),
    .rb_beat          (rb_beat),
    .rb_last          (rb_last),
    .rb_slot          (rb_slot),
    .rb_owed          (rb_owed),
    .rb_credit        (rb_credit),
    .ring_done_valid  (ring_done_valid),
    .ring_done_slot   (ring_done_slot),
    .ring_done_id     (ring_done_id),
    .ring_done_owed   (ring_done_owed),
    .mb_valid         (mb_valid),
    .mb_first         (mb_first),
    .mb_last          (mb_last),
    .mb_core          (mb_core),
    .mb_addr          (mb_addr),
    .mb_len           (mb_len),
    .mb_slot          (mb_slot),
    .mb_credit        (mb_credit),
    .axi_done_valid   (axi_done_valid),
    .axi_done_slot    (axi_done_slot),
    .axi_done_core    (axi_done_core),
    .core_at_limit    (core_at_limit),
    .hit_prio_mmio    (hit_prio_mmio),
    .hit_prio_dma     (hit_prio_dma),
    .core_issue_valid (core_issue_valid),
    .core_issue_core  (core_issue_core),
    .free_mmio_valid  (free_mmio_valid),
    .free_mmio_core   (free_mmio_core),
    .free_dma_valid   (free_dma_valid),
    .free_dma_slot    (free_dma_slot),
    .free_vec         (free_vec),
    .owed_valid       (owed_valid),
    .owed_id          (owed_id),
    .owed_count       (owed_count),
    .owed_grant       (owed_grant),
    .b_credit_valid   (b_credit_valid),
    .b_credit_id      (b_credit_id),
    .b_credit_count   (b_credit_count)
  );

  // EGRESS
  wcb_ring_egress u_ring_egress (
    .clk             (clk),
    .rst             (rst),
    .ring_out_valid  (ring_out_valid),
    .ring_out_addr   (ring_out_addr),
    .ring_out_dma_id (ring_out_dma_id),
    .ring_out_beat   (ring_out_beat),
    .ring_out_strb   (ring_out_strb),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .rb_valid        (rb_valid),
    .rb_addr         (rb_addr),
    .rb_dma_id       (rb_dma_id),
    .rb_beat         (rb_beat),
    .rb_strb         (read_strb),
    .rb_data         (read_data),
    .rb_last         (rb_last),
    .rb_slot         (rb_slot),
    .rb_owed         (rb_owed),
    .rb_credit       (rb_credit),
    .line_done_valid (ring_done_valid),
    .line_done_slot  (ring_done_slot),
    .line_done_id    (ring_done_id),
    .line_done_owed  (ring_done_owed)
  );

  wcb_axi_master u_axi_master (
    .clk             (clk),
    .rst             (rst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .mb_valid        (mb_valid),
    .mb_first        (mb_first),
    .mb_last         (mb_last),
    .mb_core         (mb_core),
    .mb_addr         (mb_addr),
    .mb_len          (mb_len),
    .mb_strb         (read_strb),
    .mb_data         (read_data),
    .mb_slot         (mb_slot),
    .mb_credit       (mb_credit),
    .line_done_valid (axi_done_valid),
    .line_done_slot  (axi_done_slot),
    .line_done_core  (axi_done_core),
    .b_valid         (b_valid),
    .b_core          (b_core),
    .b_resp          (b_resp)
  );

  // SNOOPS AND FENCES
  wcb_snoop_tracker #(
    .LINE_SLOTS (LINE_SLOTS)
  ) u_snoop_tracker (
    .clk                (clk),
    .rst                (rst),
    .ring_snp_valid     (ring_snp_valid),
    .ring_snp_tag       (ring_snp_tag),
    .ring_snp_addr      (ring_snp_addr),
    .ring_snp_ready     (ring_snp_ready),
    .ring_snp_rsp_valid (ring_snp_rsp_valid),
    .ring_snp_rsp_tag   (ring_snp_rsp_tag),
    .ring_snp_rsp_hit   (ring_snp_rsp_hit),
    .ring_ack_valid     (ring_ack_valid),
    .ring_ack_core      (ring_ack_core),
    .search_line        (search_line),
    .search_hit         (search_hit),
    .search_any         (search_any),
    .free_vec           (free_vec),
    .snoop_close        (snoop_close),
    .hit_prio_mmio      (hit_prio_mmio),
    .hit_prio_dma       (hit_prio_dma),
    .fence_arm_valid    (fence_arm_valid),
    .fence_arm_core     (fence_arm_core),
    .fence_pass_valid   (fence_pass_valid),
    .fence_pass_core    (fence_pass_core),
    .core_lines_zero    (core_lines_zero),
    .fence_block        (fence_block),
    .core_issue_valid   (core_issue_valid),
    .core_issue_core    (core_issue_core),
    .b_valid            (b_valid),
    .b_core             (b_core),
    .b_resp             (b_resp),
    .core_at_limit      (core_at_limit),
    .event_stray_ack    (event_stray_ack),
    .event_stray_b      (event_stray_b),
    .event_m_axi_err    (event_m_axi_err),
    .event_snoop_hit    (event_snoop_hit),
    .tracker_idle       (tracker_idle)
  );

  // APB REGISTERS
  wcb_apb_regs u_apb_regs (
    .clk             (clk),
    .rst             (rst),
    .pclk            (pclk),
    .prst            (prst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_quiesce     (cfg_quiesce),
    .cfg_ports_closed (cfg_ports_closed),
    .cfg_idle_time   (cfg_idle_time),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .status_idle     (status_idle),
    .event_stray_ack (event_stray_ack),
    .event_stray_b   (event_stray_b),
    .event_s_axi_err (event_s_axi_err),
    .event_m_axi_err (event_m_axi_err),
    .event_snoop_hit (event_snoop_hit)
  );

  // QUIESCE STATUS
  // Quiesce must have been seen for a cycle already, so that a flit, AW or snoop
  // accepted in the cycle it arrived has reached a unit's idle condition.
  logic quiesce_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiesce_seen_q <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      quiesce_seen_q <= cfg_quiesce;
      status_idle <= cfg_quiesce && quiesce_seen_q && merge_idle && tracker_idle && axi_in_idle
                     && !ri_valid && !ai_valid;
    end
  end

  // SCAN
  // Chains are stitched in the flow, so the RTL only ties the outputs.
  assign scan_out = '0;

endmodule
