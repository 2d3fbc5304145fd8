diff -u a/tb/regen_tb.sv b/tb/regen_tb.sv
--- a/tb/regen_tb.sv
+++ b/tb/regen_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] REG_OCCUPANCY   = 12'h080;
   localparam logic [11:0] REG_RATE        = 12'h0A0;
 
-  localparam logic [31:0] ID_VALUE   = 32'h5247_4E33;
+  localparam logic [31:0] ID_VALUE   = 32'h5247_4E37;
   localparam logic [31:0] CTRL_RUN   = 32'h1;
   localparam logic [31:0] CTRL_ROLL  = 32'h2;
   localparam logic [31:0] CTRL_HOLD  = 32'h4;
@@ -59,6 +59,8 @@
   localparam int CMP_MUTE     = 4;
   localparam int CMP_MARK     = 5;
 
+  localparam logic [31:0] OWED_RESIDUAL = {16'sd2000, 16'sd0};
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -123,6 +125,8 @@
   string       case_root;
   string       then_test;
   string       then_case;
+  string       then2_test;
+  string       then2_case;
   int          seed;
   int          sample_limit;
   int          watchdog_us;
@@ -157,7 +161,18 @@
     return stray_state;
   endfunction
 
+  // A trial outside the specification prints what the checks found, and
+  // fails only if it ends the run.
+  bit observe;
+  int observed;
+
   task automatic fail(input string message);
+    if (observe) begin
+      observed++;
+      if (observed <= 12)
+        $display("bench %0.1f ns observed: %s", $realtime, message);
+      return;
+    end
     errors++;
     if (reported < 40)
       $display("BENCH FAIL %0.1f ns %s", $realtime, message);
@@ -165,6 +180,10 @@
   endtask
 
   task automatic finish_run();
+    if (observe) begin
+      observe = 1'b0;
+      fail("run ended inside an observed trial");
+    end
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -558,6 +577,12 @@
   int          pace_period;
   int          pace_phase;
 
+  // Residuals that the converter still owes from before a stop, sent as
+  // OWED_RESIDUAL after its first samples of each pair, and the first
+  // samples of a stream as taken
+  int          res_owed     [NUM_PAIRS];
+  logic [35:0] first_taken  [48];
+
   // Converter carried through a reset of one domain. Residuals follow each
   // pair's own count of consumed samples, which runs on across the reset.
   bit          carry_on;
@@ -724,7 +749,12 @@
     // residual for the sample taken at the edge just passed
     res_valid = 1'b0;
     if (take_q && res_on) begin
-      if (carry_on) begin
+      if (res_owed[int'(take_pair_q)] > 0) begin
+        res_valid = 1'b1;
+        res_pair  = take_pair_q;
+        {res_i, res_q} = OWED_RESIDUAL;
+        res_owed[int'(take_pair_q)]--;
+      end else if (carry_on) begin
         pair  = int'(take_pair_q);
         index = carry_count[pair] - 1 - res_latency;
         if (index >= 0 && index < CARRY_DEPTH) begin
@@ -825,6 +855,8 @@
       if (compare_mode == CMP_NONE && last_pair >= 0 && int'(ref_pair) != (last_pair + 1) % NUM_PAIRS)
         fail($sformatf("egress pair %0d follows pair %0d", ref_pair, last_pair));
       last_pair = int'(ref_pair);
+      if (taken < 48)
+        first_taken[taken] = sample;
       if (taken == window_low)
         window_first = $realtime;
       if (taken < window_high)
@@ -865,6 +897,7 @@
       exact_shift[pair] = 0;
       resync[pair]      = 1'b0;
       last_line[pair]   = pair - NUM_PAIRS;
+      res_owed[pair]    = 0;
     end
   endtask
 
@@ -1834,7 +1867,6 @@
     int          lock;
     int          quiet;
     int          base;
-    int          idle;
     int          fetched;
     int          magnitude;
     int          kind;
@@ -1946,12 +1978,12 @@
           reg_expect(REG_REF_MUTE, 32'h0, label);
         program_case(1'b0);
 
-        // old samples drained with RUN clear before the start
-        idle = 0;
-        while (idle < 40) begin
-          smp_cycles(1);
-          idle = ref_valid ? 0 : idle + 1;
-        end
+        // RUN cleared by the reset has emptied the reference FIFO, so the
+        // converter finds no sample of the old stream before the start
+        base = taken;
+        smp_cycles(40);
+        if (taken != base)
+          fail($sformatf("%s: %0d samples taken with RUN cleared by the reset", label, taken - base));
         last_pair = NUM_PAIRS - 1;
         for (int pair = 0; pair < NUM_PAIRS; pair++)
           carry_base[pair] = carry_count[pair];
@@ -2172,6 +2204,7 @@
 
     open_loop_edges();
     window_end_edges();
+    window_end_mute();
   endtask
 
   // With RES_LATENCY 1 the credit window is 30 fetches and pair 0's last
@@ -2227,6 +2260,45 @@
     note("RATE0 held until the end of pair 0's credit window in three starts");
   endtask
 
+  // Pair 0's last fetch of the credit window (fetch 24 at RES_LATENCY 1)
+  // is muted by a write whose copy changes at core edge 27 after the RUN
+  // handshake, no later than that fetch's S0. The loop takes residual 0 of
+  // pair 0 only after that fetch has issued, so the residual is held, and
+  // RATE0 stays at RATE_NOM although the residual's error is large.
+  task automatic window_end_mute();
+    logic [31:0] data;
+    int          start;
+
+    reg_write(REG_CTRL, 32'h0);
+    reset_pulse(1'b1, 1'b0, 1'b0, 110.0);
+    core_cycles(8);
+    converter_restart();
+    compare_mode  = CMP_NONE;
+    res_zero      = 1'b1;
+    res_zero_base = 0;
+    res_craft.delete();
+    res_craft[0]  = OWED_RESIDUAL;
+    res_on        = 1'b1;
+    ready_mode    = READY_HIGH;
+    conv_on       = 1'b1;
+    stop_at       = NUM_PAIRS * 8;
+    start         = cfg_edges + 4;
+    write_at_edge(REG_CTRL, CTRL_RUN, start);
+    write_at_edge(REG_REF_MUTE, 32'h1, start + 12);
+    wait_taken(stop_at, 100);
+    core_cycles(64);
+    reg_write(REG_REF_MUTE, 32'h0);
+    reg_read(REG_RATE, data);
+    note($sformatf("pair 0 muted from its last credit-window fetch: RATE0 %h after residual 0", data));
+    if (data != rate_nom)
+      fail($sformatf("RATE0 %h: residual 0 of pair 0 taken before its last credit-window fetch, which was muted",
+                     data));
+    res_zero = 1'b0;
+    res_craft.delete();
+    conv_on  = 1'b0;
+    res_on   = 1'b0;
+  endtask
+
   // One start with no residual and the converter stopped. Pairs 0, 1 and 2
   // are issued open loop once each, TIMEOUT + 1 cycles apart from the end of
   // the credit window, and then the credit is spent. The access to the flag
@@ -2527,12 +2599,13 @@
 
   // Start with RING_DELAY 1 and two symbols accepted exactly four edges
   // before the S0 of the fetch that needs them. The RUN copy changes at the
-  // third core edge after the write handshake and at most one fetch issues
-  // per cycle, so fetch n after the start has its S0 no earlier than that
-  // edge plus n. Pair 1 starts empty and its first symbol meets the start
-  // test of its first advance. Pair 0 holds the symbol taken after the
-  // release, so it consumes at its first advance and its second symbol
-  // meets the empty test of its second advance.
+  // third core edge after the write handshake, the reference FIFO's write
+  // side leaves reset one edge later (release 2.1) and at most one fetch
+  // issues per cycle, so fetch n after the start has its S0 no earlier
+  // than the fourth edge plus n. Pair 1 starts empty and its first symbol
+  // meets the start test of its first advance. Pair 0 holds the symbol
+  // taken after the release, so it consumes at its first advance and its
+  // second symbol meets the empty test of its second advance.
   task automatic boundary_start();
     longint  carries;
     int      counted;
@@ -2585,7 +2658,7 @@
       begin
         wait (cfg_edges == start);
         #1.0;
-        run_edge      = core_edges + 3;
+        run_edge      = core_edges + 4;
         dec_plan_edge = run_edge + NUM_PAIRS * first + 1 - 4;
         dec_plan_pair = 1;
         wait (dec_plan_pair < 0);
@@ -2601,7 +2674,7 @@
         dec_pair_cap[0] = NEVER;
       end
     join
-    note($sformatf("boundary start: RUN copy at core edge %0d, pair 1 symbol at %0d, pair 0 symbol at %0d", run_edge,
+    note($sformatf("boundary start: first issue at core edge %0d, pair 1 symbol at %0d, pair 0 symbol at %0d", run_edge,
                    run_edge + NUM_PAIRS * first - 3, run_edge + NUM_PAIRS * second - 4));
     compare_mode = CMP_EXACT;
     res_on       = 1'b1;
@@ -4070,6 +4143,9 @@
   int          open_count [NUM_PAIRS];
   real         resume_low;
   int          resume_windows;
+  bit          judge_restart;
+  real         restart_low;
+  int          restart_windows;
 
   // Rows of the fetches that the resume tests reach. Every pair steps its
   // phase from 0 at RATE_NOM, so fetch f reads the same row in each pair.
@@ -4177,15 +4253,21 @@
     note($sformatf("%0d residuals sent one at a time, each release marked by its parity", NUM_PAIRS * rounds));
   endtask
 
-  // RUN cleared at a standstill on a pair boundary and the reference FIFO
-  // drained, which gives the fetches of each pair beyond its samples taken.
+  // At a standstill on a pair boundary the reference FIFO is drained with
+  // RUN still set and residuals withheld, which gives the fetches of each
+  // pair beyond its samples taken. A stop would discard them (release 2.1),
+  // and TIMEOUT is raised first so that no open-loop fetch adds one. RUN is
+  // cleared after the drain.
   task automatic resume_drain(output int released [NUM_PAIRS]);
-    int start;
-    int idle;
-    int count;
+    logic [31:0] flags;
+    int          start;
+    int          idle;
+    int          count;
 
-    start = taken;
-    reg_write(REG_CTRL, resume_ctrl);
+    reg_write(REG_TIMEOUT, 32'h0000_ffff);
+    reg_write(REG_FLAGS, 32'h0000_ff00);
+    start      = taken;
+    res_on     = 1'b0;
     stop_at    = NEVER;
     ready_mode = READY_HIGH;
     idle       = 0;
@@ -4196,6 +4278,11 @@
     count = taken - start;
     for (int pair = 0; pair < NUM_PAIRS; pair++)
       released[pair] = count / NUM_PAIRS + (pair < count % NUM_PAIRS ? 1 : 0);
+    reg_read(REG_FLAGS, flags);
+    if (flags[15:8] != 8'h00)
+      fail($sformatf("FLAGS %h, open loop during the drain", flags));
+    reg_write(REG_CTRL, resume_ctrl);
+    reg_write(REG_TIMEOUT, 32'(timeout_cycles));
   endtask
 
   // Egress from 72 samples after base to the stop at 63 residuals per
@@ -4243,9 +4330,15 @@
     if (pace == 0) begin
       if (msps < 99.5)
         fail($sformatf("%s: egress %0.3f MS/s after the resume is below 99.5", label, msps));
-      if (resume_windows == 0 || msps < resume_low)
-        resume_low = msps;
-      resume_windows++;
+      if (judge_restart) begin
+        if (restart_windows == 0 || msps < restart_low)
+          restart_low = msps;
+        restart_windows++;
+      end else begin
+        if (resume_windows == 0 || msps < resume_low)
+          resume_low = msps;
+        resume_windows++;
+      end
     end
 
     // lock bits from 63 residuals per pair on
@@ -4355,9 +4448,10 @@
   // of a pause of seven open-loop fetches and the others owe none. After
   // the core reset with RUN left set the scheduler starts from its start
   // values, so no pair owes a residual. The register reset clears RUN,
-  // which clears the grants and owed counts and stops issue. The reference
-  // FIFO keeps its samples, which the converter drains (5 of pair 0, 4 of
-  // every other pair), and the next start begins with no pair ahead.
+  // which clears the grants and owed counts, stops issue and discards the
+  // samples in the reference FIFO (5 of pair 0, 4 of every other pair up to
+  // release 2.0), so the converter finds none. The next start begins with
+  // no pair ahead.
   task automatic run_resume_resets();
     logic [31:0] data;
     int          released [NUM_PAIRS];
@@ -4394,9 +4488,9 @@
         text = "";
         for (int pair = 0; pair < NUM_PAIRS; pair++) begin
           text = {text, $sformatf(" %0d", released[pair])};
-          if (released[pair] != GRANT_LEAD + (pair == 0 ? 1 : 0))
-            fail($sformatf("register reset in the resume: pair %0d drained %0d samples, expected %0d", pair,
-                           released[pair], GRANT_LEAD + (pair == 0 ? 1 : 0)));
+          if (released[pair] != 0)
+            fail($sformatf("register reset in the resume: pair %0d drained %0d samples with RUN cleared", pair,
+                           released[pair]));
         end
         note($sformatf("register reset in the resume: drained per pair%s", text));
         program_case(1'b0);
@@ -4544,6 +4638,275 @@
   endtask
 
   // ==========================================================================
+  // Start without a drain
+  // ==========================================================================
+
+  // Every trial runs the hold case as the resume tests do, with the loop
+  // running, every residual zero and RING_DELAY 1. The old stream is given
+  // RESTART_SYMBOLS symbols per pair, which its rings use up about ten
+  // fetches before the stop, so its last samples are the decay of the
+  // window and differ from the new stream's. RUN is cleared with samples in
+  // the reference FIFO, and the decoder starts again from symbol 0 at the
+  // core edge after the RUN copy has fallen, into empty rings that keep
+  // their read position. The new stream must then be the case from sample
+  // 0, in step and at the converter's rate. The residuals around the stop
+  // and the ones that the converter owes after it are OWED_RESIDUAL, whose
+  // error is above LOCK_THRESH, so any of them taken into the new stream
+  // moves a rate and clears a lock count.
+  localparam int RESTART_SYMBOLS = 36;
+  localparam int RESTART_STOP    = 78;
+
+  localparam int KEEP_RUN   = 0;
+  localparam int CORE_RESET = 1;
+  localparam int CFG_RESET  = 2;
+
+  // Counts of the new stream from the handshake that sets RUN. The
+  // converter owes RES_LATENCY residuals of every pair.
+  task automatic stream_restart();
+    taken         = 0;
+    take_q        = 1'b0;
+    last_pair     = -1;
+    stop_at       = NEVER;
+    res_zero_base = 0;
+    res_craft.delete();
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      res_owed[pair]   = res_latency;
+      open_first[pair] = 0;
+      open_count[pair] = 0;
+    end
+    compare_mode = CMP_MARK;
+    ready_mode   = READY_HIGH;
+    conv_on      = 1'b1;
+  endtask
+
+  // RUN set by a write offered from the cfg edge before edge_number and
+  // held until the slave takes it
+  task automatic restart_set(input int edge_number, output int handshake);
+    bit b_done;
+
+    if (cfg_edges >= edge_number)
+      fail($sformatf("RUN set planned for cfg edge %0d at edge %0d", edge_number, cfg_edges));
+    while (cfg_edges < edge_number - 1)
+      cfg_tick();
+    s_axi_awaddr  = REG_CTRL;
+    s_axi_wdata   = resume_ctrl | CTRL_RUN;
+    s_axi_wstrb   = 4'hf;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid  = 1'b1;
+    s_axi_bready  = 1'b1;
+    handshake     = NEVER;
+    for (int cycle = 0; cycle < 8 && handshake == NEVER; cycle++) begin
+      if (s_axi_awready && s_axi_wready)
+        handshake = cfg_edges + 1;
+      cfg_tick();
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    stream_restart();
+    b_done = 1'b0;
+    for (int cycle = 0; cycle < 20 && !b_done; cycle++) begin
+      b_done = s_axi_bvalid;
+      cfg_tick();
+    end
+    if (handshake == NEVER || !b_done)
+      fail("write setting RUN never taken or never answered");
+  endtask
+
+  // Number of samples before the new stream's first, found as the shift
+  // at which the first samples taken match the case
+  function automatic int restart_leaked();
+    bit same;
+    for (int shift = 0; shift <= 36; shift++) begin
+      same = 1'b1;
+      for (int index = 0; index < 12; index++)
+        if (first_taken[shift + index] != exp_mem[index])
+          same = 1'b0;
+      if (same)
+        return shift;
+    end
+    return -1;
+  endfunction
+
+  // One stop and start. The converter runs at full rate through the clear,
+  // or stands with a sample presented and every grant used. In the gap RUN
+  // stays 0 for exactly gap cfg cycles, or a core or register reset falls
+  // in it. The new stream is judged at full rate or paced, with the muted
+  // pair (or none) cleared at the stop after 63 residuals.
+  task automatic restart_trial(input int kind, input int gap, input bit running, input bit hold, input int pace,
+                               input int muted);
+    string       label;
+    string       text;
+    int          stop;
+    int          clear_edge;
+    int          handshake;
+    int          clear_core;
+    int          settled;
+    int          leaked;
+
+    case (kind)
+      CORE_RESET: label = "core reset in the gap";
+      CFG_RESET:  label = "register reset in the gap";
+      default:    label = $sformatf("RUN low %0d cfg cycles", gap);
+    endcase
+    label = {label, running ? ", converter running" : ", converter stopped"};
+    label = {label, pace > 0 ? ", paced" : ", full rate"};
+    if (muted >= 0)
+      label = {label, $sformatf(", pair %0d muted", muted)};
+    if (hold)
+      label = {label, ", LOOP_HOLD"};
+    note(label);
+
+    // old stream
+    mark_expect.delete();
+    reg_write(REG_RING_DELAY, 32'd1);
+    dec_cap = RESTART_SYMBOLS;
+    restart_case(READY_LOW, CMP_NONE);
+    resume_ctrl = (case_ctrl & CTRL_ROLL) | (hold ? CTRL_HOLD : 32'h0);
+    reg_write(REG_CTRL, resume_ctrl | CTRL_RUN);
+    reg_write(REG_REF_MUTE, muted >= 0 ? 32'h1 << muted : 32'h0);
+    res_zero      = 1'b1;
+    res_zero_base = 0;
+    res_craft.delete();
+    stop = NUM_PAIRS * RESTART_STOP + random_range(0, NUM_PAIRS - 1);
+    for (int index = stop - NUM_PAIRS * (res_latency + 6); index < stop + NUM_PAIRS * 4; index++)
+      res_craft[index] = OWED_RESIDUAL;
+    ready_mode = READY_HIGH;
+    if (running) begin
+      wait_taken(stop, 100);
+    end else begin
+      stop_at = stop;
+      wait_taken(stop, 100);
+      core_cycles(64);
+      if (!ref_valid)
+        fail($sformatf("%s: no sample presented at the stop", label));
+    end
+
+    // RUN cleared, decoder from symbol 0 once the core has seen it
+    clear_edge = cfg_edges + 3;
+    observe    = (kind == KEEP_RUN && gap < 3);
+    observed   = 0;
+    fork
+      write_at_edge(REG_CTRL, resume_ctrl, clear_edge);
+      begin
+        wait (cfg_edges == clear_edge);
+        #1.0;
+        clear_core = core_edges;
+        while (core_edges < clear_core + 3)
+          @(posedge clk_core);
+        #1.0;
+        dec_cap     = NEVER;
+        dec_restart = 1'b1;
+      end
+      begin
+        wait (cfg_edges == clear_edge + 1);
+        repeat (3) @(posedge clk_smp);
+        @(negedge clk_smp);
+        if (ref_valid)
+          fail($sformatf("%s: ref_valid high three clk_smp edges after RUN was cleared", label));
+      end
+      begin
+        if (kind == KEEP_RUN)
+          restart_set(clear_edge + gap, handshake);
+      end
+    join
+    settled = taken;
+
+    // reset in the gap, then RUN set again
+    if (kind == CORE_RESET) begin
+      rst_core_n = 1'b0;
+      core_cycles(4);
+      dec_restart = 1'b1;
+      #(110.0 + random_range(0, 16));
+      rst_core_n = 1'b1;
+      core_cycles(4);
+    end else if (kind == CFG_RESET) begin
+      rst_cfg_n = 1'b0;
+      #(110.0 + random_range(0, 16));
+      rst_cfg_n = 1'b1;
+      core_cycles(4);
+      program_case(1'b0);
+      reg_write(REG_RING_DELAY, 32'd1);
+      reg_write(REG_CTRL, resume_ctrl);
+    end
+    if (kind != KEEP_RUN) begin
+      if (ref_valid || taken != settled)
+        fail($sformatf("%s: %0d samples taken in the gap, ref_valid %b before the start", label, taken - settled,
+                       ref_valid));
+      restart_set(cfg_edges + 2, handshake);
+      note($sformatf("%s: RUN set %0d cfg cycles after it was cleared", label, handshake - clear_edge));
+    end else if (handshake != clear_edge + gap) begin
+      text = $sformatf("%s: RUN set %0d cfg cycles after it was cleared, offered at %0d", label,
+                       handshake - clear_edge, gap);
+      if (observe)
+        note(text);
+      else
+        fail(text);
+    end
+
+    // new stream
+    judge_restart = 1'b1;
+    resume_judge(label, 0, pace, muted);
+    judge_restart = 1'b0;
+    if (hold)
+      for (int pair = 0; pair < NUM_PAIRS; pair++)
+        reg_expect(REG_RATE + 12'(4 * pair), rate_nom, $sformatf("%s: RATE%0d", label, pair));
+
+    // what a gap below the minimum did
+    if (observe) begin
+      observe = 1'b0;
+      leaked  = restart_leaked();
+      text    = leaked < 0 ? "more than 36" : $sformatf("%0d", leaked);
+      if (leaked > 0)
+        text = {text, " (pairs"};
+      for (int index = 0; index < leaked; index++)
+        text = {text, $sformatf(" %0d", first_taken[index][34:32])};
+      if (leaked > 0)
+        text = {text, ")"};
+      if (observed == 0)
+        text = {text, ", every check passed, pairs in step"};
+      else
+        text = {text, $sformatf(", %0d checks failed (observed lines)", observed)};
+      note($sformatf("%s: RUN low %0d cfg cycles, samples of the old stream at the converter %s", label,
+                     handshake - clear_edge, text));
+    end
+  endtask
+
+  // Converter at full rate through the stop with the minimum gap, then
+  // stopped with a sample presented, and the new stream paced.
+  task automatic run_restart_free();
+    program_case(1'b0);
+    resume_rows();
+    restart_trial(KEEP_RUN, 3, 1'b1, 1'b0, 0, -1);
+    restart_trial(KEEP_RUN, 3, 1'b0, 1'b0, 100, -1);
+  endtask
+
+  // The minimum gap at three stop points, then one cycle less, which the
+  // bench only reports
+  task automatic run_restart_gap();
+    program_case(1'b0);
+    resume_rows();
+    for (int trial = 0; trial < 3; trial++)
+      restart_trial(KEEP_RUN, 3, 1'b1, 1'b0, 0, -1);
+    restart_trial(KEEP_RUN, 2, 1'b0, 1'b0, 0, -1);
+  endtask
+
+  // A pair muted through the stop and the start, then LOOP_HOLD
+  task automatic run_restart_mute();
+    program_case(1'b0);
+    resume_rows();
+    restart_trial(KEEP_RUN, 3, 1'b1, 1'b0, 0, random_range(0, NUM_PAIRS - 1));
+    restart_trial(KEEP_RUN, 3, 1'b0, 1'b1, 0, -1);
+  endtask
+
+  // A core reset and a register reset while RUN is 0
+  task automatic run_restart_resets();
+    program_case(1'b0);
+    resume_rows();
+    restart_trial(CORE_RESET, 0, 1'b1, 1'b0, 0, -1);
+    restart_trial(CFG_RESET, 0, 1'b0, 1'b0, 0, -1);
+  endtask
+
+  // ==========================================================================
   // Run dispatch
   // ==========================================================================
 
@@ -4579,6 +4942,14 @@
   initial begin wait (then_go); if (test_name == "resume_paced") begin run_resume_paced(); run_done = 1'b1; end end
   initial begin wait (then_go); if (test_name == "resume_race")  begin run_resume_race();  run_done = 1'b1; end end
 
+  // third test of a run, from +then2
+  bit then2_go;
+
+  initial begin wait (then2_go); if (test_name == "restart_free")   begin run_restart_free();   run_done = 1'b1; end end
+  initial begin wait (then2_go); if (test_name == "restart_gap")    begin run_restart_gap();    run_done = 1'b1; end end
+  initial begin wait (then2_go); if (test_name == "restart_mute")   begin run_restart_mute();   run_done = 1'b1; end end
+  initial begin wait (then2_go); if (test_name == "restart_resets") begin run_restart_resets(); run_done = 1'b1; end end
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -4598,6 +4969,10 @@
       then_test = "";
     if (!$value$plusargs("then_case=%s", then_case))
       then_case = "";
+    if (!$value$plusargs("then2=%s", then2_test))
+      then2_test = "";
+    if (!$value$plusargs("then2_case=%s", then2_case))
+      then2_case = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("samples=%d", sample_limit))
@@ -4706,6 +5081,12 @@
     run_go             = 1'b0;
     run_done           = 1'b0;
     then_go            = 1'b0;
+    then2_go           = 1'b0;
+    observe            = 1'b0;
+    observed           = 0;
+    judge_restart      = 1'b0;
+    restart_windows    = 0;
+    restart_low        = 0.0;
     num_events         = 0;
     mute_switches      = 0;
     for (int pair = 0; pair < NUM_PAIRS; pair++) begin
@@ -4714,6 +5095,7 @@
       mute_pending[pair] = 1'b0;
       mute_single[pair]  = NEVER;
       carry_held[pair]   = 0;
+      res_owed[pair]     = 0;
     end
     mark_expect.delete();
     pace_period        = 1;
@@ -4754,16 +5136,24 @@
     if (!(test_name inside {"workload", "pauses", "coef", "underrun", "reset_core", "reset_cfg", "reset_smp",
                             "reset_all", "axi", "latency", "scan", "backlog"})
         || !(then_test inside {"", "mute", "mute_traffic", "mute_resets", "mute_smp_reset", "resume_free",
-                               "resume_steps", "resume_mute", "resume_resets", "resume_paced", "resume_race"})) begin
-      fail({"unknown test ", test_name, " ", then_test});
+                               "resume_steps", "resume_mute", "resume_resets", "resume_paced", "resume_race"})
+        || !(then2_test inside {"", "restart_free", "restart_gap", "restart_mute", "restart_resets"})
+        || (then2_test != "" && then_test == "")) begin
+      fail({"unknown test ", test_name, " ", then_test, " ", then2_test});
       finish_run();
     end
     run_go = 1'b1;
     wait (run_done);
 
-    // The second test starts with the converter stopped and the first
+    // Each further test starts with the converter stopped and the earlier
     // test's residual drops and compare limits cleared.
-    if (then_test != "") begin
+    for (int stage = 1; stage <= 2; stage++) begin
+      string next_test;
+      string next_case;
+      next_test = stage == 1 ? then_test : then2_test;
+      next_case = stage == 1 ? then_case : then2_case;
+      if (next_test == "")
+        break;
       note($sformatf("%s done, %0d samples compared, %0d mismatches", test_name, taken, mismatches));
       conv_on      = 1'b0;
       ready_mode   = READY_LOW;
@@ -4776,20 +5166,25 @@
         res_drop[pair]    = NEVER;
         exact_until[pair] = NEVER;
       end
-      test_name = then_test;
-      if (then_case != "") begin
-        case_name    = then_case;
+      test_name = next_test;
+      if (next_case != "") begin
+        case_name    = next_case;
         sample_limit = 0;
         load_case();
       end
       run_done = 1'b0;
-      then_go  = 1'b1;
+      if (stage == 1)
+        then_go = 1'b1;
+      else
+        then2_go = 1'b1;
       wait (run_done);
     end
 
     note($sformatf("%0d samples compared, %0d mismatches", taken, mismatches));
     if (resume_windows > 0)
       $display("FIGURE resume_egress_msps %0.1f", resume_low);
+    if (restart_windows > 0)
+      $display("FIGURE restart_egress_msps %0.1f", restart_low);
     finish_run();
   end
 
diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,17 +71,17 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +case=workload +then=resume_free +then_case=hold",
-      "+test=pauses +case=workload +seed=2 +samples=300 +then=resume_free +then_case=hold",
-      "+test=coef +case=hold +then=mute_traffic",
-      "+test=underrun +case=underrun +then=resume_steps +then_case=hold",
-      "+test=reset_core +case=workload +seed=3 +samples=120 +then=mute_resets",
-      "+test=reset_cfg +case=clamp +seed=4 +samples=120 +then=resume_resets +then_case=hold",
+      "+test=workload +case=workload +then=resume_free +then_case=hold +then2=restart_free +then2_case=hold",
+      "+test=pauses +case=workload +seed=2 +samples=300 +then=resume_free +then_case=hold +then2=restart_free +then2_case=hold",
+      "+test=coef +case=hold +then=mute_traffic +then2=restart_mute +then2_case=hold",
+      "+test=underrun +case=underrun +then=resume_steps +then_case=hold +then2=restart_gap +then2_case=hold",
+      "+test=reset_core +case=workload +seed=3 +samples=120 +then=mute_resets +then2=restart_resets +then2_case=hold",
+      "+test=reset_cfg +case=clamp +seed=4 +samples=120 +then=resume_resets +then_case=hold +then2=restart_resets +then2_case=hold",
       "+test=reset_smp +case=rowedge +seed=5 +samples=120 +loop_case=latency4 +then=mute_smp_reset",
-      "+test=reset_all +case=saturate +seed=6 +samples=120 +then=resume_mute +then_case=hold",
+      "+test=reset_all +case=saturate +seed=6 +samples=120 +then=resume_mute +then_case=hold +then2=restart_mute +then2_case=hold",
       "+test=axi +seed=7",
-      "+test=latency +case=latency14 +seed=8 +smp_drift_ppm=2000 +then=resume_paced +then_case=hold",
-      "+test=scan +case=workload +seed=9 +samples=120 +then=resume_race +then_case=hold",
+      "+test=latency +case=latency14 +seed=8 +smp_drift_ppm=2000 +then=resume_paced +then_case=hold +then2=restart_free +then2_case=hold",
+      "+test=scan +case=workload +seed=9 +samples=120 +then=resume_race +then_case=hold +then2=restart_gap +then2_case=hold",
       "+test=backlog +case=rolloff1 +seed=10 +samples=200 +then=mute +then_case=mute"
     ]
   },
