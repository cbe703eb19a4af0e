// Merge arbiter, open-line lookup and merge stage with the per-slot line state.
module wcb_merge #(
  parameter int LINE_SLOTS = 48
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // RING STORES
  input  logic                  ri_valid,
  output logic                  ri_ready,
  input  logic [3:0]            ri_core,
  input  logic                  ri_fence,
  input  logic [43:5]           ri_addr,
  input  logic [31:0]           ri_strb,
  input  logic [255:0]          ri_data,

  // DMA STORES
  input  logic                  ai_valid,
  output logic                  ai_ready,
  input  logic [2:0]            ai_id,
  input  logic [43:5]           ai_addr,
  input  logic [31:0]           ai_strb,
  input  logic [255:0]          ai_data,
  input  logic                  ai_last,

  // CONFIGURATION
  input  logic [15:0]           cfg_idle_time,
  input  logic                  quiesce,
  input  logic                  flush_start,
  output logic                  flush_done,

  // SNOOP CLOSES AND SLOT FREE
  input  logic [LINE_SLOTS-1:0] snoop_close,
  input  logic [LINE_SLOTS-1:0] slot_valid,
  input  logic [LINE_SLOTS-1:0] free_vec,
  input  logic                  free_mmio_valid,
  input  logic [3:0]            free_mmio_core,
  input  logic                  free_dma_valid,
  input  logic [5:0]            free_dma_slot,

  // LINE BUFFER WRITE
  output logic                  lb_write_valid,
  output logic                  lb_write_new,
  output logic                  lb_write_half,
  output logic [5:0]            lb_write_slot,
  output logic [31:0]           lb_write_strb,
  output logic [255:0]          lb_write_data,

  // CAM WRITE
  output logic                  cam_write_valid,
  output logic [5:0]            cam_write_slot,
  output logic [37:0]           cam_write_line,

  // CLOSE-ORDER PUSH
  output logic                  push_valid,
  output logic                  push_dma,
  output logic [5:0]            push_slot,
  output logic [3:0]            push_source,
  output logic [37:0]           push_line,
  output logic [1:0]            push_half,
  output logic [3:0]            push_owed,

  // FENCES
  output logic                  fence_pass_valid,
  output logic [3:0]            fence_pass_core,
  output logic [15:0]           core_lines_zero,

  // DEFERRED B CREDITS
  output logic                  owed_valid,
  output logic [2:0]            owed_id,
  output logic [3:0]            owed_count,
  input  logic                  owed_grant,

  output logic                  merge_idle
);

  localparam int POOL = LINE_SLOTS / 2;
  localparam int MMIO = 0;
  localparam int DMA = 1;

  // LOWEST SET BIT
  // Built as a balanced tree, so the slot choice stays at six mux levels.
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] any;
    logic [5:0]  index [64];
    for (int i = 0; i < 64; i++) begin
      any[i] = bits[i];
      index[i] = 6'(i);
    end
    for (int width = 1; width < 64; width = width * 2) begin
      for (int i = 0; i < 64; i = i + 2 * width) begin
        if (!any[i]) begin
          index[i] = index[i + width];
        end
        any[i] = any[i] || any[i + width];
      end
    end
    return index[0];
  endfunction

  function automatic logic two_set(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0] many;
    any = bits;
    many = '0;
    for (int width = 1; width < 64; width = width * 2) begin
      for (int i = 0; i < 64; i = i + 2 * width) begin
        many[i] = many[i] || many[i + width] || (any[i] && any[i + width]);
        any[i] = any[i] || any[i + width];
      end
    end
    return many[0];
  endfunction

  typedef struct packed {
    logic        valid;
    logic [5:0]  slot;
    logic [37:0] line;
    logic [1:0]  full;
    logic [1:0]  written;
    logic [3:0]  owed;
  } line_t;

  // OPEN-LINE TABLE
  logic [15:0] core_valid_q;
  logic [5:0]  core_slot_q [16];
  logic [37:0] core_line_q [16];
  logic [1:0]  core_full_q [16];
  logic [1:0]  core_written_q [16];
  logic [7:0]  dma_valid_q;
  logic [5:0]  dma_slot_q [8];
  logic [37:0] dma_line_q [8];
  logic [1:0]  dma_full_q [8];
  logic [1:0]  dma_written_q [8];
  logic [3:0]  dma_owed_q [8];
  logic [3:0]  pending_q [8];             // credits of bursts that ended with no open line
  logic [5:0]  last_slot_q [8];
  logic [7:0]  last_live_q;               // last closed DMA line not yet freed

  // MERGE STAGE REGISTERS
  logic         m_valid;
  logic [4:0]   m_source;
  logic         m_fence;
  logic         m_write;
  logic         m_open;
  logic         m_half;
  logic [37:0]  m_line;
  logic [31:0]  m_strb;
  logic [255:0] m_data;
  logic [5:0]   m_slot;
  logic         m_push;
  logic         m_push_new;
  logic [37:0]  m_push_line;
  logic [1:0]   m_push_half;
  logic [3:0]   m_push_owed;
  logic         m_table_valid;
  logic [1:0]   m_table_full;
  logic [1:0]   m_table_written;
  logic [3:0]   m_table_owed;
  logic         m_pending_inc;
  logic         m_pending_clear;

  // CLOSE LANE
  logic         lane_valid;               // close riding along with a store
  logic [4:0]   lane_source;
  logic [5:0]   lane_slot;
  logic [37:0]  lane_line;
  logic [1:0]   lane_half;
  logic [3:0]   lane_owed;

  // FREE SLOTS
  logic [5:0]  next_free_q [2];
  logic        any_free_q [2];
  logic        two_free_q [2];
  logic [5:0]  alloc_slot;
  logic        free_ok [2];

  assign alloc_slot = m_source[4] ? next_free_q[DMA] : next_free_q[MMIO];

  assign free_ok[MMIO] = (m_valid && m_open && !m_source[4]) ? two_free_q[MMIO] : any_free_q[MMIO];
  assign free_ok[DMA] = (m_valid && m_open && m_source[4]) ? two_free_q[DMA] : any_free_q[DMA];

  // CLOSE CANDIDATE
  logic       cand_valid_q;
  logic       cand_wait_q;                // candidate held back one cycle
  logic [5:0] cand_slot_q;
  logic [4:0] cand_source_q;

  // TABLE READS WITH MERGE STAGE BYPASS
  // The lookup sees the merge stage's own update, so back-to-back stores of one
  // source merge into the line that the previous store has just opened.
  line_t merge_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  line_t ring_entry;                      // core lines owe no write responses
  /* verilator lint_on UNUSEDSIGNAL */
  line_t dma_entry;
  line_t close_entry;

  assign merge_entry.valid = m_table_valid;
  assign merge_entry.slot = m_open ? alloc_slot : m_slot;
  assign merge_entry.line = m_line;
  assign merge_entry.full = m_table_full;
  assign merge_entry.written = m_table_written;
  assign merge_entry.owed = m_table_owed;

  // SAME-SOURCE FLAGS
  logic ring_same;
  logic dma_same;

  assign ring_same = m_valid && (m_source == {1'b0, ri_core});
  assign dma_same = m_valid && (m_source == {2'b10, ai_id});

  // A close in the lane ends its source's line at the end of this cycle. Its
  // source never equals the store's in the merge stage.
  logic ring_lane_same;
  logic dma_lane_same;
  logic cand_lane_same;

  assign ring_lane_same = lane_valid && (lane_source == {1'b0, ri_core});
  assign dma_lane_same = lane_valid && (lane_source == {2'b10, ai_id});
  assign cand_lane_same = lane_valid && (lane_source == cand_source_q);

  always_comb begin
    if (ring_same) begin
      ring_entry = merge_entry;
    end else begin
      ring_entry.valid = core_valid_q[ri_core] && !ring_lane_same;
      ring_entry.slot = core_slot_q[ri_core];
      ring_entry.line = core_line_q[ri_core];
      ring_entry.full = core_full_q[ri_core];
      ring_entry.written = core_written_q[ri_core];
      ring_entry.owed = 4'd0;
    end
  end

  always_comb begin
    if (dma_same) begin
      dma_entry = merge_entry;
    end else begin
      dma_entry.valid = dma_valid_q[ai_id] && !dma_lane_same;
      dma_entry.slot = dma_slot_q[ai_id];
      dma_entry.line = dma_line_q[ai_id];
      dma_entry.full = dma_full_q[ai_id];
      dma_entry.written = dma_written_q[ai_id];
      dma_entry.owed = dma_owed_q[ai_id];
    end
  end

  logic       cand_dma;
  logic [2:0] cand_id;
  logic [3:0] cand_core;

  assign cand_dma = cand_source_q[4];
  assign cand_id = cand_source_q[2:0];
  assign cand_core = cand_source_q[3:0];

  always_comb begin
    if (m_valid && (m_source == cand_source_q)) begin
      close_entry = merge_entry;
    end else if (cand_dma) begin
      close_entry.valid = dma_valid_q[cand_id] && !cand_lane_same;
      close_entry.slot = dma_slot_q[cand_id];
      close_entry.line = dma_line_q[cand_id];
      close_entry.full = dma_full_q[cand_id];
      close_entry.written = dma_written_q[cand_id];
      close_entry.owed = dma_owed_q[cand_id];
    end else begin
      close_entry.valid = core_valid_q[cand_core] && !cand_lane_same;
      close_entry.slot = core_slot_q[cand_core];
      close_entry.line = core_line_q[cand_core];
      close_entry.full = core_full_q[cand_core];
      close_entry.written = core_written_q[cand_core];
      close_entry.owed = 4'd0;
    end
  end

  // RING LOOKUP
  logic [37:0] r_line;
  logic        r_any;
  logic [1:0]  r_half_bit;
  logic [1:0]  r_full_bit;
  logic        r_hit;
  logic [1:0]  r_full;
  logic [1:0]  r_written;
  logic        r_close;
  logic        r_needs_slot;
  logic        r_eligible;

  assign r_line = ri_addr[43:6];
  assign r_any = |ri_strb;
  assign r_half_bit = ri_addr[5] ? 2'b10 : 2'b01;
  assign r_full_bit = (&ri_strb) ? r_half_bit : 2'b00;
  // Both candidate lines are compared at once and the same-source flag picks
  // a result, so the flag does not sit in front of the 38-bit compare.
  logic r_hit_table;
  logic r_hit_merge;

  assign r_hit_table = core_valid_q[ri_core] && !ring_lane_same && (core_line_q[ri_core] == r_line);
  assign r_hit_merge = m_table_valid && (m_line == r_line);
  assign r_hit = !ri_fence && (ring_same ? r_hit_merge : r_hit_table);
  assign r_full = (r_hit ? ring_entry.full : 2'b00) | r_full_bit;
  assign r_written = (r_hit ? ring_entry.written : 2'b00) | r_half_bit;
  assign r_close = r_hit && (r_full == 2'b11);
  assign r_needs_slot = !ri_fence && r_any && !r_hit;
  assign r_eligible = ri_valid && (ri_fence || !r_any || free_ok[MMIO]);

  // DMA LOOKUP
  logic [37:0] a_line;
  logic        a_any;
  logic [1:0]  a_half_bit;
  logic [1:0]  a_full_bit;
  logic        a_hit;
  logic        a_extend;
  logic        a_pending;
  logic        a_needs_slot;
  logic        a_eligible;
  logic        a_keep;
  logic [3:0]  a_pending_now;
  logic [3:0]  a_fresh_owed;
  logic [3:0]  a_owed;
  logic [1:0]  a_full;
  logic [1:0]  a_written;
  logic        a_close;
  logic        a_close_new;

  assign a_line = ai_addr[43:6];
  assign a_any = |ai_strb;
  assign a_half_bit = ai_addr[5] ? 2'b10 : 2'b01;
  assign a_full_bit = (&ai_strb) ? a_half_bit : 2'b00;
  logic a_hit_table;
  logic a_hit_merge;

  assign a_hit_table = dma_valid_q[ai_id] && !dma_lane_same && (dma_line_q[ai_id] == a_line);
  assign a_hit_merge = m_table_valid && (m_line == a_line);
  assign a_hit = a_any && (dma_same ? a_hit_merge : a_hit_table);
  assign a_extend = !a_any && ai_last && dma_entry.valid;
  assign a_pending = !a_any && ai_last && !dma_entry.valid;
  assign a_needs_slot = a_any && !a_hit;
  assign a_eligible = ai_valid && (!a_any || free_ok[DMA]);
  assign a_keep = a_hit || a_extend;

  always_comb begin
    a_pending_now = pending_q[ai_id];
    if (dma_same) begin
      if (m_pending_clear) begin
        a_pending_now = 4'd0;
      end else if (m_pending_inc) begin
        a_pending_now = pending_q[ai_id] + 4'd1;
      end
    end
  end

  assign a_fresh_owed = a_pending_now + {3'd0, ai_last};
  assign a_owed = a_keep ? (dma_entry.owed + {3'd0, ai_last}) : a_fresh_owed;
  assign a_full = (a_keep ? dma_entry.full : 2'b00) | a_full_bit;
  assign a_written = (a_keep ? dma_entry.written : 2'b00) | (a_any ? a_half_bit : 2'b00);
  assign a_close = a_keep && ((a_full == 2'b11) || (a_owed == 4'd8));
  // A new line can only reach eight owed bursts when its source had no open line.
  assign a_close_new = a_any && !dma_entry.valid && (a_fresh_owed == 4'd8);

  // CLOSE LOOKUP
  logic c_ok;

  assign c_ok = close_entry.valid && (close_entry.slot == cand_slot_q);

  // ARBITER
  // A close never waits for a slot. A store with strobes is passed over while its
  // pool has no free slot, even one that would merge, so that the grant does not
  // wait for the address compare. The other pool keeps merging.
  // A close shares the cycle with a store whose source has no open line, because
  // such a store pushes nothing onto the close-order list and cannot be of the
  // closing source. The check uses only the valid bit, not the compare. A close
  // that meets a store of another source which may push lets the store go and
  // waits one cycle, then takes a sharing store or the merge stage alone. A store
  // of the closing source never passes its close, and without a store the close
  // goes at once.
  logic ring_may_push;
  logic dma_may_push;
  logic close_due;
  logic ring_first;
  logic dma_first;
  logic ring_ok;
  logic dma_ok;
  logic grant_r;
  logic grant_a;
  logic lane_take;
  logic close_alone;
  logic cand_hold;
  logic turn_q;                           // prefer the DMA stream on a tie

  assign ring_may_push = ring_entry.valid;
  assign dma_may_push = dma_entry.valid || ai_last || (a_pending_now != 4'd0);
  assign close_due = cand_valid_q && cand_wait_q;
  assign ring_first = close_due || (cand_valid_q && (cand_source_q == {1'b0, ri_core}));
  assign dma_first = close_due || (cand_valid_q && (cand_source_q == {2'b10, ai_id}));

  assign ring_ok = r_eligible && !(ring_first && ring_may_push);
  assign dma_ok = a_eligible && !(dma_first && dma_may_push);

  assign grant_r = ring_ok && (!dma_ok || !turn_q);
  assign grant_a = dma_ok && (!ring_ok || turn_q);
  assign ri_ready = grant_r;
  assign ai_ready = grant_a;

  assign lane_take = cand_valid_q && ((grant_r && !ring_may_push) || (grant_a && !dma_may_push));
  assign close_alone = cand_valid_q && !grant_r && !grant_a;
  assign cand_hold = cand_valid_q && !lane_take && !close_alone;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= 1'b0;
    end else if (ring_ok && dma_ok) begin
      turn_q <= grant_r;
    end
  end

  // CLOSE LANE LOAD
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane_take && c_ok;
    end
  end

  always_ff @(posedge clk) begin
    lane_source <= cand_source_q;
    lane_slot <= close_entry.slot;
    lane_line <= close_entry.line;
    lane_half <= close_entry.written;
    lane_owed <= close_entry.owed;
  end

  // MERGE STAGE LOAD
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else if (close_alone) begin
      m_valid <= c_ok;
    end else if (grant_r) begin
      m_valid <= ri_fence || r_any;
    end else if (grant_a) begin
      m_valid <= a_any || ai_last;
    end else begin
      m_valid <= 1'b0;
    end
  end

  // Loaded in every cycle. Without an action m_valid is low and no output or
  // table write uses these fields, so they need no hold, and the ring store
  // is the default so that only grant_a selects.
  always_ff @(posedge clk) begin
    if (close_alone) begin
      m_source <= cand_source_q;
      m_fence <= 1'b0;
      m_write <= 1'b0;
      m_open <= 1'b0;
      m_line <= close_entry.line;
      m_slot <= close_entry.slot;
      m_push <= 1'b1;
      m_push_new <= 1'b0;
      m_push_line <= close_entry.line;
      m_push_half <= close_entry.written;
      m_push_owed <= close_entry.owed;
      m_table_valid <= 1'b0;
      m_table_full <= close_entry.full;
      m_table_written <= close_entry.written;
      m_table_owed <= close_entry.owed;
      m_pending_inc <= 1'b0;
      m_pending_clear <= 1'b0;
    end else if (grant_a) begin
      m_source <= {2'b10, ai_id};
      m_fence <= 1'b0;
      m_write <= a_any;
      m_open <= a_needs_slot;
      m_line <= a_any ? a_line : dma_entry.line;
      m_slot <= dma_entry.slot;
      m_push <= a_keep ? a_close : (a_needs_slot && (dma_entry.valid || a_close_new));
      m_push_new <= a_close_new;
      m_push_line <= a_close_new ? a_line : dma_entry.line;
      m_push_half <= (a_keep || a_close_new) ? a_written : dma_entry.written;
      m_push_owed <= (a_keep || a_close_new) ? a_owed : dma_entry.owed;
      m_table_valid <= a_keep ? !a_close : (a_needs_slot && !a_close_new);
      m_table_full <= a_full;
      m_table_written <= a_written;
      m_table_owed <= a_owed;
      m_pending_inc <= a_pending;
      m_pending_clear <= a_needs_slot;
    end else begin
      m_source <= {1'b0, ri_core};
      m_fence <= ri_fence;
      m_write <= !ri_fence && r_any;
      m_open <= r_needs_slot;
      m_line <= r_line;
      m_slot <= ring_entry.slot;
      m_push <= ri_fence ? ring_entry.valid : (r_hit ? r_close : ring_entry.valid);
      m_push_new <= 1'b0;
      m_push_line <= ring_entry.line;
      m_push_half <= r_hit ? r_written : ring_entry.written;
      m_push_owed <= 4'd0;
      m_table_valid <= !ri_fence && !r_close;
      m_table_full <= r_full;
      m_table_written <= r_written;
      m_table_owed <= 4'd0;
      m_pending_inc <= 1'b0;
      m_pending_clear <= 1'b0;
    end
  end

  // Loaded in every cycle. Only a granted store sets m_write, so the data
  // needs no hold and the grant drives a plain 2:1 select.
  always_ff @(posedge clk) begin
    m_half <= grant_a ? ai_addr[5] : ri_addr[5];
    m_strb <= grant_a ? ai_strb : ri_strb;
    m_data <= grant_a ? ai_data : ri_data;
  end

  // MERGE STAGE OUTPUTS
  assign lb_write_valid = m_valid && m_write;
  assign lb_write_new = m_open;
  assign lb_write_half = m_half;
  assign lb_write_slot = m_open ? alloc_slot : m_slot;
  assign lb_write_strb = m_strb;
  assign lb_write_data = m_data;

  assign cam_write_valid = m_valid && m_open;
  assign cam_write_slot = alloc_slot;
  assign cam_write_line = m_line;

  // The lane pushes only beside a store that pushes nothing.
  assign push_valid = (m_valid && m_push) || lane_valid;
  assign push_dma = lane_valid ? lane_source[4] : m_source[4];
  assign push_slot = lane_valid ? lane_slot : (m_push_new ? alloc_slot : m_slot);
  assign push_source = lane_valid ? lane_source[3:0] : m_source[3:0];
  assign push_line = lane_valid ? lane_line : m_push_line;
  assign push_half = lane_valid ? lane_half : m_push_half;
  assign push_owed = lane_valid ? lane_owed : m_push_owed;

  assign fence_pass_valid = m_valid && m_fence;
  assign fence_pass_core = m_source[3:0];

  // OPEN-LINE TABLE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      core_valid_q <= 16'd0;
      dma_valid_q <= 8'd0;
    end else begin
      if (m_valid && m_source[4]) begin
        dma_valid_q[m_source[2:0]] <= m_table_valid;
      end
      if (m_valid && !m_source[4]) begin
        core_valid_q[m_source[3:0]] <= m_table_valid;
      end
      if (lane_valid && lane_source[4]) begin
        dma_valid_q[lane_source[2:0]] <= 1'b0;
      end
      if (lane_valid && !lane_source[4]) begin
        core_valid_q[lane_source[3:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid && !m_source[4]) begin
      core_slot_q[m_source[3:0]] <= merge_entry.slot;
      core_line_q[m_source[3:0]] <= m_line;
      core_full_q[m_source[3:0]] <= m_table_full;
      core_written_q[m_source[3:0]] <= m_table_written;
    end
    if (m_valid && m_source[4]) begin
      dma_slot_q[m_source[2:0]] <= merge_entry.slot;
      dma_line_q[m_source[2:0]] <= m_line;
      dma_full_q[m_source[2:0]] <= m_table_full;
      dma_written_q[m_source[2:0]] <= m_table_written;
      dma_owed_q[m_source[2:0]] <= m_table_owed;
    end
  end

  // DMA CREDIT STATE
  logic [7:0] owed_candidate;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      owed_candidate[d] = (pending_q[d] != 4'd0) && !dma_valid_q[d] && !last_live_q[d]
                          && !(m_valid && (m_source == {2'b10, 3'(d)}))
                          && !(ai_valid && (ai_id == 3'(d)));
    end
  end

  always_comb begin
    owed_id = 3'd0;
    for (int d = 7; d >= 0; d--) begin
      if (owed_candidate[d]) begin
        owed_id = 3'(d);
      end
    end
  end

  assign owed_valid = |owed_candidate;
  assign owed_count = pending_q[owed_id];

  for (genvar d = 0; d < 8; d++) begin : g_dma_source
    logic merging;
    logic closing;

    assign merging = m_valid && (m_source == {2'b10, 3'(d)});
    assign closing = push_valid && push_dma && (push_source[2:0] == 3'(d));

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q[d] <= 4'd0;
        last_live_q[d] <= 1'b0;
      end else begin
        if (merging && m_pending_clear) begin
          pending_q[d] <= 4'd0;
        end else if (merging && m_pending_inc) begin
          pending_q[d] <= pending_q[d] + 4'd1;
        end else if (owed_grant && (owed_id == 3'(d))) begin
          pending_q[d] <= 4'd0;
        end
        if (closing) begin
          last_live_q[d] <= 1'b1;
        end else if (free_dma_valid && (free_dma_slot == last_slot_q[d])) begin
          last_live_q[d] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (closing) begin
        last_slot_q[d] <= push_slot;
      end
    end
  end

  // LINES IN FLIGHT PER CORE
  for (genvar c = 0; c < 16; c++) begin : g_core
    logic [5:0] lines_q;
    logic       opened;
    logic       freed;

    assign opened = m_valid && m_open && (m_source == {1'b0, 4'(c)});
    assign freed = free_mmio_valid && (free_mmio_core == 4'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        lines_q <= 6'd0;
      end else begin
        lines_q <= lines_q + {5'd0, opened} - {5'd0, freed};
      end
    end

    assign core_lines_zero[c] = lines_q == 6'd0;
  end

  // LINE STATE PER SLOT
  logic [15:0] now_q;
  logic [15:0] deadline_new;
  logic        timed_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      now_q <= 16'd0;
    end else begin
      now_q <= now_q + 16'd1;
    end
  end

  // A DMA line owes a write response, so it always has an idle close.
  assign deadline_new = now_q + ((m_source[4] && (cfg_idle_time == 16'd0)) ? 16'd64 : cfg_idle_time);

  assign timed_new = m_source[4] || (cfg_idle_time != 16'd0);

  logic [LINE_SLOTS-1:0] slot_open;
  logic [LINE_SLOTS-1:0] slot_timeout;
  logic [LINE_SLOTS-1:0] close_clear;
  logic [4:0]            slot_source [LINE_SLOTS];

  for (genvar i = 0; i < LINE_SLOTS; i++) begin : g_slot
    logic        allocate;
    logic        refresh;
    logic        close;
    logic        enable;
    logic        gated_clk;
    logic        open_q;
    logic        timed_q;
    logic [4:0]  source_q;
    logic [15:0] deadline_q;

    assign allocate = m_valid && m_open && (alloc_slot == 6'(i));
    assign refresh = m_valid && m_write && !m_open && (m_slot == 6'(i));
    assign close = (m_valid && m_push && !m_push_new && (m_slot == 6'(i))) || (lane_valid && (lane_slot == 6'(i)));
    assign enable = allocate || refresh || close || rst;

    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        open_q <= 1'b0;
        timed_q <= 1'b0;
        source_q <= 5'd0;
        deadline_q <= 16'd0;
      end else if (allocate) begin
        open_q <= !m_push_new;
        timed_q <= timed_new;
        source_q <= m_source;
        deadline_q <= deadline_new;
      end else begin
        if (close) begin
          open_q <= 1'b0;
        end
        if (refresh) begin
          timed_q <= timed_new;
          deadline_q <= deadline_new;
        end
      end
    end

    assign slot_open[i] = open_q;
    assign slot_source[i] = source_q;
    assign slot_timeout[i] = open_q && timed_q && (deadline_q == now_q) && !refresh;
    // A line opened and closed in one action never had a close request.
    assign close_clear[i] = close;
  end

  // CLOSE REQUESTS
  logic [LINE_SLOTS-1:0] close_req_q;
  logic [LINE_SLOTS-1:0] request;
  logic [LINE_SLOTS-1:0] cand_mask;
  logic [LINE_SLOTS-1:0] available;
  logic                  pick_valid;
  logic [5:0]            pick_slot;

  assign request = (snoop_close & slot_open) | slot_timeout | ((flush_start || quiesce) ? slot_open : '0);

  always_comb begin
    for (int i = 0; i < LINE_SLOTS; i++) begin
      cand_mask[i] = cand_valid_q && (cand_slot_q == 6'(i));
    end
  end

  assign available = close_req_q & ~cand_mask & ~close_clear;
  assign pick_valid = |available;

  // Round robin over the slots: the lowest requesting slot above the last one
  // picked, else the lowest. The candidate register holds the last pick (slot 63
  // after a cycle without one), so a requested close waits behind at most one
  // close of each other slot, whatever its pool.
  logic [LINE_SLOTS-1:0] above_last;
  logic [LINE_SLOTS-1:0] available_above;

  always_comb begin
    for (int i = 0; i < LINE_SLOTS; i++) begin
      above_last[i] = 6'(i) > cand_slot_q;
    end
  end

  assign available_above = available & above_last;
  assign pick_slot = (|available_above) ? lowest_set(64'(available_above)) : lowest_set(64'(available));

  // A held candidate keeps its place, and this cycle's pick is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_req_q <= '0;
      cand_valid_q <= 1'b0;
      cand_wait_q <= 1'b0;
    end else begin
      close_req_q <= (close_req_q | request) & ~close_clear;
      cand_valid_q <= cand_hold || pick_valid;
      cand_wait_q <= cand_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!cand_hold) begin
      cand_slot_q <= pick_slot;
      cand_source_q <= slot_source[pick_slot];
    end
  end

  // FLUSH
  logic                  flush_active_q;
  logic [LINE_SLOTS-1:0] flush_mask_q;

  assign flush_done = flush_active_q && (flush_mask_q == '0) && !flush_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active_q <= 1'b0;
      flush_mask_q <= '0;
    end else begin
      flush_active_q <= flush_start || (flush_active_q && !flush_done);
      flush_mask_q <= (flush_mask_q | (flush_start ? slot_open : '0)) & ~close_clear;
    end
  end

  // FREE SLOT CHOICE
  // Computed for the next cycle from the CAM valid bits after this cycle's free
  // and allocation, so the lookup's check counts the allocation in flight.
  logic [LINE_SLOTS-1:0] free_after;

  always_comb begin
    for (int i = 0; i < LINE_SLOTS; i++) begin
      free_after[i] = (!slot_valid[i] || free_vec[i]) && !(m_valid && m_open && (alloc_slot == 6'(i)));
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pool
    logic [LINE_SLOTS-1:0] pool_free;

    if (p == DMA) begin : g_dma
      assign pool_free = {free_after[LINE_SLOTS-1:POOL], {POOL{1'b0}}};
    end else begin : g_mmio
      assign pool_free = {{POOL{1'b0}}, free_after[POOL-1:0]};
    end

    always_ff @(posedge clk) begin
      next_free_q[p] <= lowest_set(64'(pool_free));
      any_free_q[p] <= |pool_free;
      two_free_q[p] <= two_set(64'(pool_free));
    end
  end

  assign merge_idle = !m_valid && !lane_valid && (slot_valid == '0);

endmodule
