diff -ruN a/rtl/regen.sv b/rtl/regen.sv
--- a/rtl/regen.sv	2026-12-26 14:38:00.901135627 +0000
+++ b/rtl/regen.sv	2026-12-26 14:38:00.908579388 +0000
@@ -154,6 +154,7 @@
   logic [5:0]                 ring_delay;
   logic [17:0]                lock_thresh;
   logic [15:0]                timeout;
+  logic [NUM_PAIRS-1:0]       ref_mute;
   logic [8:0]                 coef_row;
   logic [143:0]               coef_wdata;
   logic [143:0]               coef_rdata;
@@ -179,7 +180,7 @@
   logic [3:0]                 lat_value;
   logic                       lat_ack;
 
-  regen_regs u_regs (
+  regen_regs #(.NUM_PAIRS(NUM_PAIRS)) u_regs (
     .clk            (clk_cfg_g),
     .rst_n          (rst_cfg_sync_n),
     .hs_rst_n       (rst_hs_cfg_n),
@@ -211,6 +212,7 @@
     .ring_delay     (ring_delay),
     .lock_thresh    (lock_thresh),
     .timeout        (timeout),
+    .ref_mute       (ref_mute),
     .coef_row       (coef_row),
     .coef_wdata     (coef_wdata),
     .cmd_req        (cmd_req),
@@ -254,6 +256,7 @@
   logic [5:0]  ring_delay_core;
   logic [17:0] lock_thresh_core;
   logic [15:0] timeout_core;
+  logic [NUM_PAIRS-1:0] ref_mute_core;
   logic        copies_loaded;
 
   // The copies hold their reset values in the first cycle after a core
@@ -273,6 +276,7 @@
       ring_delay_core  <= 6'd32;
       lock_thresh_core <= 18'd1024;
       timeout_core     <= 16'd1000;
+      ref_mute_core    <= '0;
     end else begin
       copies_loaded    <= 1'b1;
       run_core         <= ctrl_run && copies_loaded;
@@ -285,6 +289,7 @@
       ring_delay_core  <= ring_delay;
       lock_thresh_core <= lock_thresh;
       timeout_core     <= timeout;
+      ref_mute_core    <= ref_mute;
     end
   end
 
@@ -337,6 +342,8 @@
   logic [NUM_PAIRS-1:0]      issue_select;
   logic [STAGES:1]           stage_valid;
   logic [STAGES:1][2:0]      stage_pair;
+  logic [STAGES-1:1]         stage_mute;
+  logic [NUM_PAIRS-1:0]      mute_fetch;
   logic [NUM_PAIRS-1:0]      advance;
   logic [8:0]                fetch_row;
   logic                      fetch_mirror;
@@ -357,6 +364,7 @@
     .run             (run_core),
     .res_latency     (res_latency_core),
     .timeout         (timeout_core),
+    .mute            (ref_mute_core),
     .fifo_ready      (ref_fifo_wr_rst_n),
     .fifo_level      (ref_fifo_level),
     .residual_accept (residual_accept),
@@ -369,6 +377,7 @@
     .issue_select    (issue_select),
     .stage_valid     (stage_valid),
     .stage_pair      (stage_pair),
+    .stage_mute      (stage_mute),
     .open_loop_clear (flags_clear[8 +: NUM_PAIRS]),
     .open_loop_flag  (open_loop_flag)
   );
@@ -443,6 +452,7 @@
     .rst_n    (rst_core_sync_n),
     .taps     (taps),
     .symbols  (symbols),
+    .mute     (stage_mute[STAGES-1]),
     .sample_i (sample_i),
     .sample_q (sample_q)
   );
@@ -541,6 +551,9 @@
     .rd_empty  (res_fifo_empty)
   );
 
+  // A muted fetch at S0 reloads its pair's hold count in the loop
+  assign mute_fetch = issue ? (ref_mute_core & issue_select) : '0;
+
   regen_loop #(.NUM_PAIRS(NUM_PAIRS)) u_loop (
     .clk             (clk_core_g),
     .rst_n           (rst_core_sync_n),
@@ -550,11 +563,13 @@
     .kp              (kp_core),
     .ki              (ki_core),
     .lock_thresh     (lock_thresh_core),
+    .res_latency     (res_latency_core),
     .fifo_empty      (res_fifo_empty),
     .fifo_data       (res_fifo_read_data),
     .fifo_read       (res_fifo_read),
     .grant_held      (grant_held),
     .window_done     (window_done),
+    .mute_fetch      (mute_fetch),
     .residual_accept (residual_accept),
     .residual_pair   (residual_pair),
     .update_write    (update_write),
diff -ruN a/rtl/regen_filter.sv b/rtl/regen_filter.sv
--- a/rtl/regen_filter.sv	2026-12-26 14:38:00.901571204 +0000
+++ b/rtl/regen_filter.sv	2026-12-26 14:38:00.907461702 +0000
@@ -7,6 +7,7 @@
   input  logic              rst_n,
   input  logic [11:0][11:0] taps,
   input  logic [11:0][11:0] symbols,
+  input  logic              mute,
   output logic [15:0]       sample_i,
   output logic [15:0]       sample_q
 );
@@ -65,8 +66,8 @@
       sample_i <= '0;
       sample_q <= '0;
     end else begin
-      sample_i <= round_saturate(total_i);
-      sample_q <= round_saturate(total_q);
+      sample_i <= mute ? '0 : round_saturate(total_i);
+      sample_q <= mute ? '0 : round_saturate(total_q);
     end
   end
 
diff -ruN a/rtl/regen_loop.sv b/rtl/regen_loop.sv
--- a/rtl/regen_loop.sv	2026-12-26 14:38:00.901684807 +0000
+++ b/rtl/regen_loop.sv	2026-12-26 14:38:00.907950809 +0000
@@ -13,6 +13,7 @@
   input  logic [3:0]                 kp,
   input  logic [3:0]                 ki,
   input  logic [17:0]                lock_thresh,
+  input  logic [3:0]                 res_latency,
 
   // Residual FIFO read side
   input  logic                       fifo_empty,
@@ -22,6 +23,7 @@
   // Scheduler and NCO
   input  logic [NUM_PAIRS-1:0]       grant_held,
   input  logic [NUM_PAIRS-1:0]       window_done,
+  input  logic [NUM_PAIRS-1:0]       mute_fetch,
   output logic                       residual_accept,
   output logic [2:0]                 residual_pair,
   output logic                       update_write,
@@ -39,6 +41,8 @@
   logic [NUM_PAIRS-1:0]        ready;
   logic [2:0]                  head_pair;
   logic                        head_ready;
+  logic [NUM_PAIRS-1:0][4:0]   mute_count;
+  (* keep *) logic             head_muted;
 
   logic                        valid1;
   logic [2:0]                  pair1;
@@ -124,6 +128,40 @@
   assign residual_accept = fifo_read && run;
   assign residual_pair   = head_pair;
 
+  // ---------------------------------------------------------------------------
+  // Mute hold counts
+  // ---------------------------------------------------------------------------
+
+  // A muted fetch reloads its pair's count, and every residual accepted while
+  // the count is above 0 lowers it and is held. An acceptance in the same
+  // cycle as the fetch (open loop) sees the count before the reload. A FIFO
+  // reset keeps the counts, because the sample history keeps the muted
+  // samples that the first residuals after it are matched against.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mute_count <= '0;
+    end else begin
+      for (int p = 0; p < NUM_PAIRS; p++) begin
+        if (!run) begin
+          mute_count[p] <= '0;
+        end else if (mute_fetch[p]) begin
+          mute_count[p] <= 5'(res_latency) + 5'd8;
+        end else if (residual_accept && head_pair == 3'(p) && mute_count[p] != 5'd0) begin
+          mute_count[p] <= mute_count[p] - 5'd1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    head_muted = 1'b0;
+    for (int p = 0; p < NUM_PAIRS; p++) begin
+      if (head_pair == 3'(p)) begin
+        head_muted = mute_count[p] != 5'd0;
+      end
+    end
+  end
+
   // The head word is taken in every cycle and used only with valid1
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -137,7 +175,7 @@
     end else begin
       valid1      <= residual_accept;
       pair1       <= head_pair;
-      hold1       <= loop_hold;
+      hold1       <= loop_hold || head_muted;
       residual_i1 <= fifo_data[33:18];
       residual_q1 <= fifo_data[17:2];
       sign_i1     <= fifo_data[1];
diff -ruN a/rtl/regen_regs.sv b/rtl/regen_regs.sv
--- a/rtl/regen_regs.sv	2026-12-26 14:38:00.901904960 +0000
+++ b/rtl/regen_regs.sv	2026-12-26 14:38:00.908075403 +0000
@@ -2,7 +2,9 @@
 //  regen_regs.sv : AXI4-Lite slave and register file
 // ============================================================================
 
-module regen_regs (
+module regen_regs #(
+  parameter int NUM_PAIRS = 6
+) (
   input  logic           clk,
   input  logic           rst_n,
   input  logic           hs_rst_n,
@@ -40,6 +42,7 @@
   output logic [5:0]     ring_delay,
   output logic [17:0]    lock_thresh,
   output logic [15:0]    timeout,
+  output logic [NUM_PAIRS-1:0] ref_mute,
   output logic [8:0]     coef_row,
   output logic [143:0]   coef_wdata,
 
@@ -76,6 +79,7 @@
   localparam logic [9:0] ADDR_RING_DELAY  = 10'h007;
   localparam logic [9:0] ADDR_LOCK_THRESH = 10'h008;
   localparam logic [9:0] ADDR_TIMEOUT     = 10'h009;
+  localparam logic [9:0] ADDR_REF_MUTE    = 10'h00A;
   localparam logic [9:0] ADDR_COEF_ROW    = 10'h010;
   localparam logic [9:0] ADDR_COEF_WDATA0 = 10'h011;
   localparam logic [9:0] ADDR_COEF_WDATA1 = 10'h012;
@@ -92,6 +96,7 @@
   localparam logic [9:0] ADDR_RATE        = 10'h028;
 
   localparam logic [31:0] ID_VALUE = 32'h5247_4E31;
+  localparam logic [31:0] ID_RELEASE = 32'h5247_4E32;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -129,6 +134,7 @@
   logic [5:0]     ring_delay_q;
   logic [17:0]    lock_thresh_q;
   logic [15:0]    timeout_q;
+  logic [NUM_PAIRS-1:0] ref_mute_q;
   logic [8:0]     coef_row_q;
   logic [143:0]   coef_wdata_q;
 
@@ -208,6 +214,7 @@
       ADDR_RING_DELAY,
       ADDR_LOCK_THRESH,
       ADDR_TIMEOUT,
+      ADDR_REF_MUTE,
       ADDR_COEF_ROW,
       ADDR_COEF_WDATA0,
       ADDR_COEF_WDATA1,
@@ -326,6 +333,7 @@
       ring_delay_q  <= 6'd32;
       lock_thresh_q <= 18'd1024;
       timeout_q     <= 16'd1000;
+      ref_mute_q    <= '0;
       coef_row_q    <= 9'd0;
       coef_wdata_q  <= 144'd0;
     end else if (write_exec) begin
@@ -340,6 +348,7 @@
         ADDR_RING_DELAY:  ring_delay_q           <= (ring_delay_q & ~write_mask[5:0]) | write_value[5:0];
         ADDR_LOCK_THRESH: lock_thresh_q          <= (lock_thresh_q & ~write_mask[17:0]) | write_value[17:0];
         ADDR_TIMEOUT:     timeout_q              <= (timeout_q & ~write_mask[15:0]) | write_value[15:0];
+        ADDR_REF_MUTE:    ref_mute_q             <= (ref_mute_q & ~write_mask[NUM_PAIRS-1:0]) | write_value[NUM_PAIRS-1:0];
         ADDR_COEF_ROW:    coef_row_q             <= (coef_row_q & ~write_mask[8:0]) | write_value[8:0];
         ADDR_COEF_WDATA0: coef_wdata_q[31:0]     <= (coef_wdata_q[31:0] & ~write_mask) | write_value;
         ADDR_COEF_WDATA1: coef_wdata_q[63:32]    <= (coef_wdata_q[63:32] & ~write_mask) | write_value;
@@ -361,6 +370,7 @@
   assign ring_delay     = ring_delay_q;
   assign lock_thresh    = lock_thresh_q;
   assign timeout        = timeout_q;
+  assign ref_mute       = ref_mute_q;
   assign coef_row       = coef_row_q;
   assign coef_wdata     = coef_wdata_q;
 
@@ -471,6 +481,23 @@
   // Read response
   // --------------------------------------------------------------------------
 
+  // Release 1.2 read changes stand apart from the release 1.1 read mux, so
+  // that each changed read data bit differs from its routed one by one gate.
+  (* keep *) logic                 ref_mute_read;
+  (* keep *) logic [NUM_PAIRS-1:0] read_change;
+
+  assign ref_mute_read = r_load & read_exec & (ar_addr_q == ADDR_REF_MUTE);
+
+  always_comb begin
+    read_change = '0;
+    if (r_load & read_exec & (ar_addr_q == ADDR_ID)) begin
+      read_change = NUM_PAIRS'(ID_VALUE ^ ID_RELEASE);
+    end
+    if (ref_mute_read) begin
+      read_change = ref_mute_q;
+    end
+  end
+
   // s_axi_rready is the load enable of the R register.
   assign r_load = s_axi_rready | ~rvalid_q;
 
@@ -482,8 +509,8 @@
     end else if (r_load) begin
       rvalid_q <= read_exec;
       if (read_exec) begin
-        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
-        rdata_q <= read_value;
+        rresp_q <= (read_mapped | ref_mute_read) ? RESP_OKAY : RESP_SLVERR;
+        rdata_q <= read_value ^ 32'(read_change);
       end
     end
   end
diff -ruN a/rtl/regen_sched.sv b/rtl/regen_sched.sv
--- a/rtl/regen_sched.sv	2026-12-26 14:38:00.902113612 +0000
+++ b/rtl/regen_sched.sv	2026-12-26 14:38:00.908248477 +0000
@@ -11,6 +11,7 @@
   input  logic                      run,
   input  logic [3:0]                res_latency,
   input  logic [15:0]               timeout,
+  input  logic [NUM_PAIRS-1:0]      mute,
 
   // Reference FIFO write side
   input  logic                      fifo_ready,
@@ -29,6 +30,7 @@
   output logic [NUM_PAIRS-1:0]      issue_select,
   output logic [STAGES:1]           stage_valid,
   output logic [STAGES:1][2:0]      stage_pair,
+  output logic [STAGES-1:1]         stage_mute,
 
   // Flags
   input  logic [NUM_PAIRS-1:0]      open_loop_clear,
@@ -187,6 +189,18 @@
       end
     end
   end
+
+  // The mute tag is needed only up to the filter's S6 output register
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_mute <= '0;
+    end else begin
+      stage_mute[1] <= |(mute & issue_select);
+      for (int s = 2; s < STAGES; s++) begin
+        stage_mute[s] <= stage_mute[s - 1];
+      end
+    end
+  end
 
   // ---------------------------------------------------------------------------
   // Open-loop flags
