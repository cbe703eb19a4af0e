diff -ruN a/rtl/wcb.sv b/rtl/wcb.sv
--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -114,6 +114,7 @@
 
   // CONFIGURATION AND EVENTS
   logic        cfg_quiesce;
+  logic        cfg_ports_closed;
   logic [15:0] cfg_idle_time;
   logic        flush_start;
   logic        flush_done;
@@ -240,7 +241,7 @@
     .ring_in_data    (ring_in_data),
     .ring_in_ready   (ring_in_ready),
     .fence_block     (fence_block),
-    .quiesce         (cfg_quiesce),
+    .quiesce         (cfg_ports_closed),
     .fence_arm_valid (fence_arm_valid),
     .fence_arm_core  (fence_arm_core),
     .ri_valid        (ri_valid),
@@ -271,7 +272,7 @@
     .s_axi_bready    (s_axi_bready),
     .s_axi_bid       (s_axi_bid),
     .s_axi_bresp     (s_axi_bresp),
-    .quiesce         (cfg_quiesce),
+    .quiesce         (cfg_ports_closed),
     .ai_valid        (ai_valid),
     .ai_ready        (ai_ready),
     .ai_id           (ai_id),
@@ -555,6 +556,7 @@
     .apb_pready      (apb_pready),
     .apb_pslverr     (apb_pslverr),
     .cfg_quiesce     (cfg_quiesce),
+    .cfg_ports_closed (cfg_ports_closed),
     .cfg_idle_time   (cfg_idle_time),
     .flush_start     (flush_start),
     .flush_done      (flush_done),
diff -ruN a/rtl/wcb_apb_regs.sv b/rtl/wcb_apb_regs.sv
--- a/rtl/wcb_apb_regs.sv
+++ b/rtl/wcb_apb_regs.sv
@@ -19,6 +19,7 @@
 
   // CLK DOMAIN CONFIGURATION
   output logic        cfg_quiesce,
+  output logic        cfg_ports_closed,
   output logic [15:0] cfg_idle_time,
   output logic        flush_start,
   input  logic        flush_done,
@@ -117,6 +118,8 @@
   logic        snap_settle;
   logic        snap_load;
   logic        snap_idle;
+  logic        idle_armed;
+  logic        idle_fresh;
   logic [15:0] snap_stray_ack;
   logic [15:0] snap_stray_b;
   logic [15:0] snap_s_axi_err;
@@ -168,7 +171,7 @@
 
   always_ff @(posedge pclk) begin
     if (prst) begin
-      clk_run_seen   <= 1'b0;
+      clk_run_seen   <= clk_run_synced;
       cfg_dirty      <= 1'b1;
       cfg_req_toggle <= 1'b0;
     end else begin
@@ -180,9 +183,14 @@
     end
   end
 
+  // presetn restarts the request toggle, so the clk domain can load the held
+  // word once more. Its FLUSH bit is cleared on the same edge, so that the
+  // replay never starts a flush.
   always_ff @(posedge pclk) begin
     if (cfg_start) begin
-      cfg_word_held <= {flush_to_send, quiesce_reg, idle_time_reg};
+      cfg_word_held <= {flush_to_send && !prst, quiesce_reg, idle_time_reg};
+    end else if (prst) begin
+      cfg_word_held[17] <= 1'b0;
     end
   end
 
@@ -275,6 +283,20 @@
     end
   end
 
+  // IDLE SNAPSHOT AGE
+  // IDLE is shown only from the second snapshot after the last configuration
+  // word was acknowledged, the first whose request left after it. An older
+  // snapshot can show the drain of an earlier quiesce.
+  always_ff @(posedge pclk) begin
+    if (prst || cfg_pending) begin
+      idle_armed <= 1'b0;
+      idle_fresh <= 1'b0;
+    end else if (snap_load) begin
+      idle_armed <= 1'b1;
+      idle_fresh <= idle_armed;
+    end
+  end
+
   // READ DATA
   // Decoded from the pins in the setup phase into the output registers,
   // since the port has no wait state. The APB input budget allows it.
@@ -284,7 +306,8 @@
     case (word_index)
       WORD_CTRL:       read_value = {30'd0, flush_pending, quiesce_reg};
       WORD_IDLE_TIME:  read_value = {16'd0, idle_time_reg};
-      WORD_STATUS:     read_value = {29'd0, clk_run_synced, cfg_pending, snap_idle && quiesce_reg};
+      WORD_STATUS:     read_value = {29'd0, clk_run_synced, cfg_pending || clk_run_rise,
+                                     snap_idle && idle_fresh && quiesce_reg && !cfg_pending};
       WORD_STRAY_ACK:  read_value = {16'd0, snap_stray_ack};
       WORD_STRAY_B:    read_value = {16'd0, snap_stray_b};
       WORD_S_AXI_ERR:  read_value = {16'd0, snap_s_axi_err};
@@ -317,6 +340,8 @@
   // The word is loaded one cycle after the request toggle is first seen, so
   // that every data bit has settled. In reset the acknowledge follows the
   // request without a load; the sender repeats the word once CLK_RUN rises.
+  // The ports stay closed from reset until a word has been loaded, so that
+  // a QUIESCE still set on the APB side holds them closed after rst_n alone.
   logic cfg_settle;
   logic flush_request;
   logic flush_busy;
@@ -342,14 +367,16 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_ack_toggle <= cfg_req_synced;
-      cfg_settle     <= 1'b0;
-      cfg_quiesce    <= 1'b0;
-      cfg_idle_time  <= IDLE_TIME_RESET;
+      cfg_settle       <= 1'b0;
+      cfg_quiesce      <= 1'b0;
+      cfg_ports_closed <= 1'b1;
+      cfg_idle_time    <= IDLE_TIME_RESET;
     end else if (cfg_settle) begin
-      cfg_ack_toggle <= cfg_req_synced;
-      cfg_settle     <= 1'b0;
-      cfg_quiesce    <= cfg_word_synced[16];
-      cfg_idle_time  <= cfg_word_synced[15:0];
+      cfg_ack_toggle   <= cfg_req_synced;
+      cfg_settle       <= 1'b0;
+      cfg_quiesce      <= cfg_word_synced[16];
+      cfg_ports_closed <= cfg_word_synced[16];
+      cfg_idle_time    <= cfg_word_synced[15:0];
     end else begin
       cfg_settle <= (cfg_req_synced != cfg_ack_toggle);
     end
