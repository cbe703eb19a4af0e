// APB register file with its crossings into and out of the clk domain.
module wcb_apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        prst,

  // APB PINS
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,       // bits 1:0 ignored
  input  logic [31:0] apb_pwdata,      // bits 31:16 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CLK DOMAIN CONFIGURATION
  output logic        cfg_quiesce,
  output logic        cfg_ports_closed,
  output logic [15:0] cfg_idle_time,
  output logic        flush_start,
  input  logic        flush_done,

  // CLK DOMAIN STATUS AND EVENTS
  input  logic        status_idle,
  input  logic        event_stray_ack,
  input  logic        event_stray_b,
  input  logic        event_s_axi_err,
  input  logic        event_m_axi_err,
  input  logic        event_snoop_hit
);

  localparam logic [15:0] IDLE_TIME_RESET = 16'd64;
  localparam logic [31:0] BLOCK_ID        = 32'h5743_4231;
  localparam int          CFG_BITS        = 18;
  localparam int          SNAP_BITS       = 82;

  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_IDLE_TIME  = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_STRAY_ACK  = 10'h004;
  localparam logic [9:0] WORD_STRAY_B    = 10'h005;
  localparam logic [9:0] WORD_S_AXI_ERR  = 10'h006;
  localparam logic [9:0] WORD_M_AXI_ERR  = 10'h007;
  localparam logic [9:0] WORD_SNOOP_HITS = 10'h008;
  localparam logic [9:0] WORD_ID         = 10'h00C;

  localparam logic [1:0] FLUSH_IDLE  = 2'd0;
  localparam logic [1:0] FLUSH_SENT  = 2'd1;
  localparam logic [1:0] FLUSH_ACKED = 2'd2;
  localparam logic [1:0] FLUSH_CHECK = 2'd3;

  // CROSSING SIGNALS
  logic                 cfg_req_toggle;        // pclk
  logic [CFG_BITS-1:0]  cfg_word_held;         // pclk, held while in flight
  logic                 cfg_req_synced;        // clk
  logic [CFG_BITS-1:0]  cfg_word_synced;       // clk
  logic                 cfg_ack_toggle;        // clk
  logic                 cfg_ack_synced;        // pclk

  logic                 snap_req_toggle;       // pclk
  logic                 snap_req_synced;       // clk
  logic                 snap_ack_toggle;       // clk
  logic [SNAP_BITS-1:0] snap_word_held;        // clk, held until the next request
  logic                 snap_ack_synced;       // pclk
  logic [SNAP_BITS-1:0] snap_word_synced;      // pclk

  logic                 clk_run_q;             // clk
  logic                 clk_run_synced;        // pclk

  // ===================================================================
  // PCLK DOMAIN
  // ===================================================================

  // APB ACCESS
  logic        pready_q;
  logic        access;
  logic        setup;
  logic [9:0]  word_index;
  logic        write_ctrl;
  logic        write_idle_time;
  logic        address_listed;
  logic [31:0] read_value;

  assign word_index = apb_paddr[11:2];
  assign access     = apb_psel && apb_penable && pready_q;
  assign setup      = apb_psel && !(apb_penable && pready_q);

  assign write_ctrl      = access && apb_pwrite && (word_index == WORD_CTRL);
  assign write_idle_time = access && apb_pwrite && (word_index == WORD_IDLE_TIME);

  always_ff @(posedge pclk) begin
    pready_q <= !prst;
  end

  assign apb_pready = pready_q;

  // CONTROL REGISTERS
  logic        quiesce_reg;
  logic [15:0] idle_time_reg;
  logic        flush_pending;
  logic        flush_to_send;
  logic [1:0]  flush_state;
  logic        flush_write;
  logic        flush_finished;

  logic        clk_run_seen;
  logic        clk_run_rise;

  logic        cfg_dirty;
  logic        cfg_in_flight;
  logic        cfg_start;
  logic        cfg_pending;

  logic        snap_settle;
  logic        snap_load;
  logic        snap_idle;
  logic        idle_armed;
  logic        idle_fresh;
  logic [15:0] snap_stray_ack;
  logic [15:0] snap_stray_b;
  logic [15:0] snap_s_axi_err;
  logic [15:0] snap_m_axi_err;
  logic [15:0] snap_snoop_hits;

  // A flush needs a running clk domain. While that domain is in reset it
  // holds no line, so a flush is complete at once.
  assign flush_write = write_ctrl && apb_pwdata[1] && clk_run_synced;

  always_ff @(posedge pclk) begin
    if (prst) begin
      quiesce_reg   <= 1'b0;
      idle_time_reg <= IDLE_TIME_RESET;
    end else begin
      if (write_ctrl) begin
        quiesce_reg <= apb_pwdata[0];
      end
      if (write_idle_time) begin
        idle_time_reg <= apb_pwdata[15:0];
      end
    end
  end

  // CONFIGURATION SENDER
  // The whole word is sent after presetn, after every CLK_RUN rise and
  // after any write to CTRL or IDLE_TIME. The held word changes only while
  // no transfer is in flight.
  wcb_sync #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk (pclk),
    .d   (cfg_ack_toggle),
    .q   (cfg_ack_synced)
  );

  wcb_sync #(
    .WIDTH (1)
  ) u_clk_run_sync (
    .clk (pclk),
    .d   (clk_run_q),
    .q   (clk_run_synced)
  );

  assign clk_run_rise  = clk_run_synced && !clk_run_seen;
  assign cfg_in_flight = (cfg_req_toggle != cfg_ack_synced);
  assign cfg_start     = cfg_dirty && !cfg_in_flight;
  assign cfg_pending   = cfg_dirty || cfg_in_flight;

  always_ff @(posedge pclk) begin
    if (prst) begin
      clk_run_seen   <= clk_run_synced;
      cfg_dirty      <= 1'b1;
      cfg_req_toggle <= 1'b0;
    end else begin
      clk_run_seen <= clk_run_synced;
      cfg_dirty    <= (cfg_dirty && !cfg_start) || write_ctrl || write_idle_time || clk_run_rise;
      if (cfg_start) begin
        cfg_req_toggle <= !cfg_req_toggle;
      end
    end
  end

  // presetn restarts the request toggle, so the clk domain can load the held
  // word once more. Its FLUSH bit is cleared on the same edge, so that the
  // replay never starts a flush.
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_word_held <= {flush_to_send && !prst, quiesce_reg, idle_time_reg};
    end else if (prst) begin
      cfg_word_held[17] <= 1'b0;
    end
  end

  // FLUSH TRACKING
  // FLUSH clears once a snapshot requested after the flush word arrived
  // shows no flush in progress. Bit 81 of the snapshot is the busy flag.
  assign flush_finished = (flush_state == FLUSH_CHECK) && snap_load && !snap_word_synced[81] && !flush_to_send;

  always_ff @(posedge pclk) begin
    if (prst || !clk_run_synced) begin
      flush_pending <= 1'b0;
      flush_to_send <= 1'b0;
      flush_state   <= FLUSH_IDLE;
    end else begin
      flush_to_send <= (flush_to_send && !cfg_start) || flush_write;
      if (flush_write) begin
        flush_pending <= 1'b1;
      end else if (flush_finished) begin
        flush_pending <= 1'b0;
      end
      case (flush_state)
        FLUSH_SENT: begin
          if (!cfg_in_flight) begin
            flush_state <= FLUSH_ACKED;
          end
        end
        FLUSH_ACKED: begin
          if (snap_load) begin
            flush_state <= FLUSH_CHECK;
          end
        end
        FLUSH_CHECK: begin
          if (flush_finished) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (cfg_start && flush_to_send) begin
        flush_state <= FLUSH_SENT;
      end
    end
  end

  // SNAPSHOT RECEIVER
  // The word is loaded one cycle after the acknowledge toggle first matches,
  // so that every data bit has settled, and the next request leaves at once.
  wcb_sync #(
    .WIDTH (1)
  ) u_snap_ack_sync (
    .clk (pclk),
    .d   (snap_ack_toggle),
    .q   (snap_ack_synced)
  );

  wcb_sync #(
    .WIDTH (SNAP_BITS)
  ) u_snap_word_sync (
    .clk (pclk),
    .d   (snap_word_held),
    .q   (snap_word_synced)
  );

  assign snap_load = snap_settle;

  always_ff @(posedge pclk) begin
    if (prst) begin
      snap_req_toggle <= 1'b0;
      snap_settle     <= 1'b0;
    end else begin
      snap_settle <= !snap_settle && (snap_ack_synced == snap_req_toggle);
      if (snap_load) begin
        snap_req_toggle <= !snap_req_toggle;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      snap_idle       <= 1'b0;
      snap_stray_ack  <= '0;
      snap_stray_b    <= '0;
      snap_s_axi_err  <= '0;
      snap_m_axi_err  <= '0;
      snap_snoop_hits <= '0;
    end else if (snap_load) begin
      {snap_idle, snap_stray_ack, snap_stray_b, snap_s_axi_err,
       snap_m_axi_err, snap_snoop_hits} <= snap_word_synced[80:0];
    end
  end

  // IDLE SNAPSHOT AGE
  // IDLE is shown only from the second snapshot after the last configuration
  // word was acknowledged, the first whose request left after it. An older
  // snapshot can show the drain of an earlier quiesce.
  always_ff @(posedge pclk) begin
    if (prst || cfg_pending) begin
      idle_armed <= 1'b0;
      idle_fresh <= 1'b0;
    end else if (snap_load) begin
      idle_armed <= 1'b1;
      idle_fresh <= idle_armed;
    end
  end

  // READ DATA
  // Decoded from the pins in the setup phase into the output registers,
  // since the port has no wait state. The APB input budget allows it.
  always_comb begin
    address_listed = 1'b1;
    read_value     = 32'd0;
    case (word_index)
      WORD_CTRL:       read_value = {30'd0, flush_pending, quiesce_reg};
      WORD_IDLE_TIME:  read_value = {16'd0, idle_time_reg};
      WORD_STATUS:     read_value = {29'd0, clk_run_synced, cfg_pending || clk_run_rise,
                                     snap_idle && idle_fresh && quiesce_reg && !cfg_pending};
      WORD_STRAY_ACK:  read_value = {16'd0, snap_stray_ack};
      WORD_STRAY_B:    read_value = {16'd0, snap_stray_b};
      WORD_S_AXI_ERR:  read_value = {16'd0, snap_s_axi_err};
      WORD_M_AXI_ERR:  read_value = {16'd0, snap_m_axi_err};
      WORD_SNOOP_HITS: read_value = {16'd0, snap_snoop_hits};
      WORD_ID:         read_value = BLOCK_ID;
      default:         address_listed = 1'b0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= !address_listed;
    end
  end

  // ===================================================================
  // CLK DOMAIN
  // ===================================================================

  always_ff @(posedge clk) begin
    clk_run_q <= !rst;
  end

  // CONFIGURATION RECEIVER
  // The word is loaded one cycle after the request toggle is first seen, so
  // that every data bit has settled. In reset the acknowledge follows the
  // request without a load; the sender repeats the word once CLK_RUN rises.
  // The ports stay closed from reset until a word has been loaded, so that
  // a QUIESCE still set on the APB side holds them closed after rst_n alone.
  logic cfg_settle;
  logic flush_request;
  logic flush_busy;
  logic flush_again;
  logic flush_launch;

  wcb_sync #(
    .WIDTH (1)
  ) u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req_toggle),
    .q   (cfg_req_synced)
  );

  wcb_sync #(
    .WIDTH (CFG_BITS)
  ) u_cfg_word_sync (
    .clk (clk),
    .d   (cfg_word_held),
    .q   (cfg_word_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_toggle <= cfg_req_synced;
      cfg_settle       <= 1'b0;
      cfg_quiesce      <= 1'b0;
      cfg_ports_closed <= 1'b1;
      cfg_idle_time    <= IDLE_TIME_RESET;
    end else if (cfg_settle) begin
      cfg_ack_toggle   <= cfg_req_synced;
      cfg_settle       <= 1'b0;
      cfg_quiesce      <= cfg_word_synced[16];
      cfg_ports_closed <= cfg_word_synced[16];
      cfg_idle_time    <= cfg_word_synced[15:0];
    end else begin
      cfg_settle <= (cfg_req_synced != cfg_ack_toggle);
    end
  end

  // FLUSH LAUNCH
  // A flush requested while one is running starts when that one is done,
  // so every flush_done answers the latest flush_start.
  assign flush_request = cfg_settle && cfg_word_synced[17];
  assign flush_launch  = flush_busy ? (flush_done && (flush_again || flush_request)) : flush_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start <= 1'b0;
      flush_busy  <= 1'b0;
      flush_again <= 1'b0;
    end else begin
      flush_start <= flush_launch;
      flush_busy  <= flush_launch || (flush_busy && !flush_done);
      flush_again <= flush_busy && !flush_done && (flush_again || flush_request);
    end
  end

  // EVENT COUNTERS
  logic [15:0] count_stray_ack;
  logic [15:0] count_stray_b;
  logic [15:0] count_s_axi_err;
  logic [15:0] count_m_axi_err;
  logic [15:0] count_snoop_hits;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_stray_ack  <= '0;
      count_stray_b    <= '0;
      count_s_axi_err  <= '0;
      count_m_axi_err  <= '0;
      count_snoop_hits <= '0;
    end else begin
      if (event_stray_ack && (count_stray_ack != 16'hFFFF)) begin
        count_stray_ack <= count_stray_ack + 1'b1;
      end
      if (event_stray_b && (count_stray_b != 16'hFFFF)) begin
        count_stray_b <= count_stray_b + 1'b1;
      end
      if (event_s_axi_err && (count_s_axi_err != 16'hFFFF)) begin
        count_s_axi_err <= count_s_axi_err + 1'b1;
      end
      if (event_m_axi_err && (count_m_axi_err != 16'hFFFF)) begin
        count_m_axi_err <= count_m_axi_err + 1'b1;
      end
      if (event_snoop_hit && (count_snoop_hits != 16'hFFFF)) begin
        count_snoop_hits <= count_snoop_hits + 1'b1;
      end
    end
  end

  // SNAPSHOT SENDER
  // Sampled when a new request is seen and held until the next one. In
  // reset the acknowledge follows the request and the word reads zero.
  wcb_sync #(
    .WIDTH (1)
  ) u_snap_req_sync (
    .clk (clk),
    .d   (snap_req_toggle),
    .q   (snap_req_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack_toggle <= snap_req_synced;
      snap_word_held  <= '0;
    end else if (snap_req_synced != snap_ack_toggle) begin
      snap_ack_toggle <= snap_req_synced;
      snap_word_held  <= {flush_busy, status_idle, count_stray_ack, count_stray_b,
                          count_s_axi_err, count_m_axi_err, count_snoop_hits};
    end
  end

endmodule
