diff -ruN a/tb/regen_tb.sv b/tb/regen_tb.sv
--- a/tb/regen_tb.sv	2026-12-26 03:36:05.903484240 +0000
+++ b/tb/regen_tb.sv	2026-12-26 03:52:34.033985911 +0000
@@ -15,6 +15,8 @@
   localparam int GRANT_LEAD   = 4;
   localparam int MAX_LINES    = 16384;
   localparam int MAX_PER_PAIR = 2048;
+  localparam int MAX_EVENTS   = 64;
+  localparam int HOLD_MARGIN  = 8;
   localparam int CARRY_DEPTH  = 256;
   localparam int NEVER        = 32'h7fff_ffff;
 
@@ -28,6 +30,7 @@
   localparam logic [11:0] REG_RING_DELAY  = 12'h01C;
   localparam logic [11:0] REG_LOCK_THRESH = 12'h020;
   localparam logic [11:0] REG_TIMEOUT     = 12'h024;
+  localparam logic [11:0] REG_REF_MUTE    = 12'h028;
   localparam logic [11:0] REG_COEF_ROW    = 12'h040;
   localparam logic [11:0] REG_COEF_WDATA  = 12'h044;
   localparam logic [11:0] REG_COEF_CMD    = 12'h058;
@@ -35,7 +38,7 @@
   localparam logic [11:0] REG_OCCUPANCY   = 12'h080;
   localparam logic [11:0] REG_RATE        = 12'h0A0;
 
-  localparam logic [31:0] ID_VALUE   = 32'h5247_4E31;
+  localparam logic [31:0] ID_VALUE   = 32'h5247_4E32;
   localparam logic [31:0] CTRL_RUN   = 32'h1;
   localparam logic [31:0] CTRL_ROLL  = 32'h2;
   localparam logic [31:0] CTRL_HOLD  = 32'h4;
@@ -52,6 +55,7 @@
   localparam int CMP_EXACT    = 1;
   localparam int CMP_SWITCH   = 2;
   localparam int CMP_ROWS     = 3;
+  localparam int CMP_MUTE     = 4;
 
   // ==========================================================================
   // Design under test
@@ -114,6 +118,9 @@
 
   string       test_name;
   string       case_name;
+  string       case_root;
+  string       then_test;
+  string       then_case;
   int          seed;
   int          sample_limit;
   int          watchdog_us;
@@ -266,6 +273,7 @@
   logic [31:0]  rel_mem   [0:MAX_LINES-1];
   logic [11:0]  row_mem   [0:1023];
   logic [31:0]  final_mem [0:1];
+  logic [39:0]  mute_mem  [0:MAX_EVENTS-1];
 
   logic [31:0]  case_ctrl;
   logic [31:0]  rate_nom;
@@ -282,6 +290,13 @@
   bit           has_alt;
   bit           has_release;
   bit           has_final;
+  bit           has_mute;
+
+  // REF_MUTE and CTRL without RUN from a global fetch index on
+  int           num_events;
+  int           event_index [MAX_EVENTS];
+  logic [7:0]   event_ctrl  [MAX_EVENTS];
+  logic [7:0]   event_mute  [MAX_EVENTS];
 
   logic [11:0]  pair_symbol  [NUM_PAIRS][MAX_PER_PAIR];
   int           pair_release [NUM_PAIRS][MAX_PER_PAIR];
@@ -298,7 +313,7 @@
 
   task automatic read_case_file(input string name, input bit required, output bit found);
     string path;
-    path  = {"tests/cases/", case_name, "/", name};
+    path  = {case_root, "/", case_name, "/", name};
     found = file_exists(path);
     if (!found && required) begin
       fail({"missing case file ", path});
@@ -312,7 +327,7 @@
     int    count[NUM_PAIRS];
     int    pair;
 
-    base = {"tests/cases/", case_name, "/"};
+    base = {case_root, "/", case_name, "/"};
 
     // sentinels mark lines that the files leave out
     for (int index = 0; index < 16; index++)
@@ -326,6 +341,8 @@
     end
     for (int index = 0; index < 1024; index++)
       row_mem[index] = 12'hfff;
+    for (int index = 0; index < MAX_EVENTS; index++)
+      mute_mem[index] = {40{1'b1}};
 
     read_case_file("regs.hex", 1'b1, found);
     $readmemh({base, "regs.hex"}, regs_mem);
@@ -350,6 +367,9 @@
     read_case_file("rows.hex", 1'b0, found);
     if (found)
       $readmemh({base, "rows.hex"}, row_mem);
+    read_case_file("mute.hex", 1'b0, has_mute);
+    if (has_mute)
+      $readmemh({base, "mute.hex"}, mute_mem);
 
     // register words
     case_ctrl      = regs_mem[0];
@@ -403,6 +423,20 @@
     for (int index = 0; index < NUM_PAIRS; index++)
       pair_total[index] = count[index];
 
+    // mute events in fetch order, changing only LOOP_HOLD and REF_MUTE
+    num_events = 0;
+    while (has_mute && num_events < MAX_EVENTS && mute_mem[num_events][39:36] != 4'hf) begin
+      event_index[num_events] = int'(mute_mem[num_events][39:16]);
+      event_ctrl[num_events]  = mute_mem[num_events][15:8];
+      event_mute[num_events]  = mute_mem[num_events][7:0];
+      if ((event_ctrl[num_events] ^ case_ctrl[7:0]) & ~CTRL_HOLD[7:0] || (event_mute[num_events] & ~PAIR_MASK)
+          || (num_events > 0 && event_index[num_events] <= event_index[num_events - 1]))
+        fail($sformatf("mute.hex line %0d out of order or out of range", num_events));
+      num_events++;
+    end
+    if (has_mute && num_events == 0)
+      fail("mute.hex holds no event");
+
     // rows the run loads before RUN
     row_count = 0;
     if (row_mem[0] != 12'hfff) begin
@@ -487,6 +521,7 @@
   int          either_count;
   int          alt_count;
   int          res_zero_base;
+  logic [31:0] res_craft [int];
   bit          res_stray;
   int          res_last_pair;
   int          res_strays;
@@ -500,6 +535,16 @@
   bit          inject_pending;
   logic [35:0] inject_line;
 
+  // Mute written in free traffic: each pair turns from mute_now to
+  // mute_next once, at a sample from mute_low to mute_high.
+  bit          mute_now     [NUM_PAIRS];
+  bit          mute_next    [NUM_PAIRS];
+  bit          mute_pending [NUM_PAIRS];
+  int          mute_low;
+  int          mute_high;
+  int          mute_switches;
+  int          mute_single  [NUM_PAIRS];
+
   // Converter carried through a reset of one domain. Residuals follow each
   // pair's own count of consumed samples, which runs on across the reset.
   bit          carry_on;
@@ -508,6 +553,7 @@
   int          carry_count  [NUM_PAIRS];
   int          carry_base   [NUM_PAIRS];
   int          carry_loud   [NUM_PAIRS];
+  int          carry_held   [NUM_PAIRS];
   logic [31:0] carry_value  [NUM_PAIRS][CARRY_DEPTH];
   logic [31:0] carry_sample [NUM_PAIRS][CARRY_DEPTH];
 
@@ -596,6 +642,43 @@
         if (is_new && !is_old)
           either_count++;
       end
+
+      // muted pairs send 0, the others the unmuted case
+      CMP_MUTE: begin
+        pair   = index % NUM_PAIRS;
+        other  = {1'b0, 3'(pair), 32'h0};
+        is_old = (sample == (mute_now[pair] ? other : expected));
+        is_new = (sample == (mute_next[pair] ? other : expected));
+        if (index == mute_single[pair]) begin
+          if (sample != other) begin
+            mismatches++;
+            fail($sformatf("sample %0d (pair %0d) not muted: got %h", index, pair, sample));
+          end
+          mute_single[pair] = NEVER;
+        end else if (!mute_pending[pair] && !is_old) begin
+          mismatches++;
+          fail($sformatf("sample %0d (pair %0d, mute %0d): got %h expected %h", index, pair, mute_now[pair],
+                         sample, mute_now[pair] ? other : expected));
+        end else if (mute_pending[pair] && !is_old && !is_new) begin
+          mismatches++;
+          fail($sformatf("sample %0d (pair %0d) is neither muted nor the case: got %h expected %h", index, pair,
+                         sample, expected));
+        end else if (mute_pending[pair] && !is_old) begin
+          if (index < mute_low || index > mute_high) begin
+            mismatches++;
+            fail($sformatf("pair %0d switches to mute %0d at sample %0d, outside %0d to %0d", pair,
+                           mute_next[pair], index, mute_low, mute_high));
+          end
+          mute_now[pair]     = mute_next[pair];
+          mute_pending[pair] = 1'b0;
+          mute_switches++;
+        end else if (mute_pending[pair] && !is_new && index > mute_high) begin
+          mismatches++;
+          fail($sformatf("pair %0d still at mute %0d at sample %0d, after %0d", pair, mute_now[pair], index,
+                         mute_high));
+          mute_pending[pair] = 1'b0;
+        end
+      end
       default: ;
     endcase
   endtask
@@ -635,6 +718,8 @@
         res_pair  = take_pair_q;
         res_i     = 16'h0;
         res_q     = 16'h0;
+        if (res_craft.exists(take_index_q - NUM_PAIRS * res_latency))
+          {res_i, res_q} = res_craft[take_index_q - NUM_PAIRS * res_latency];
       end else if (take_index_q >= NUM_PAIRS * res_latency
                    && take_index_q - NUM_PAIRS * res_latency < NUM_PAIRS * num_residuals) begin
         line      = res_mem[take_index_q - NUM_PAIRS * res_latency];
@@ -1414,6 +1499,28 @@
     return sum < 0 ? 32'h0 : (sum > 64'sh0_ffff_ffff ? 32'hffff_ffff : sum[31:0]);
   endfunction
 
+  // REF_MUTE bit and LOOP_HOLD of one pair's fetch, from the mute events
+  function automatic bit muted_at(input int pair, input int fetch);
+    bit muted;
+    muted = 1'b0;
+    for (int number = 0; number < num_events; number++)
+      if (event_index[number] <= NUM_PAIRS * fetch + pair)
+        muted = event_mute[number][pair];
+    return muted;
+  endfunction
+
+  function automatic bit held_at(input int pair, input int fetch);
+    bit held;
+    held = case_ctrl[2];
+    for (int number = 0; number < num_events; number++)
+      if (event_index[number] <= NUM_PAIRS * fetch + pair)
+        held = event_ctrl[number][2];
+    return held;
+  endfunction
+
+  // lock count after each residual of the last loop_expect call
+  int lock_trace [MAX_PER_PAIR];
+
   function automatic void loop_expect(input int pair, input int count, output logic [31:0] rate,
                                       output int lock, output longint integ);
     longint error;
@@ -1423,11 +1530,24 @@
     int     now_q;
     int     old_i;
     int     old_q;
-
-    integ = 0;
-    rate  = rate_nom;
-    lock  = 0;
+    int     fetch;
+    int     hold_count;
+    bit     held;
+
+    integ      = 0;
+    rate       = rate_nom;
+    lock       = 0;
+    fetch      = 0;
+    hold_count = 0;
     for (int index = 0; index < count; index++) begin
+      // Residual r is taken just before the fetch r + RES_LATENCY + 4 that
+      // it releases, so it sees the hold count of the fetches before that.
+      for (; fetch < index + res_latency + GRANT_LEAD; fetch++)
+        if (num_events > 0 && muted_at(pair, fetch))
+          hold_count = res_latency + HOLD_MARGIN;
+      held = (num_events > 0 ? held_at(pair, fetch) : case_ctrl[2]) || hold_count > 0;
+      if (hold_count > 0)
+        hold_count--;
       now_i  = int'($signed(exp_mem[NUM_PAIRS * (index + 1) + pair][31:16]));
       now_q  = int'($signed(exp_mem[NUM_PAIRS * (index + 1) + pair][15:0]));
       old_i  = index >= 1 ? int'($signed(exp_mem[NUM_PAIRS * (index - 1) + pair][31:16])) : 0;
@@ -1438,12 +1558,14 @@
                        : longint'($signed(res_mem[NUM_PAIRS * index + pair][31:16])))
              + (sign_q ? -longint'($signed(res_mem[NUM_PAIRS * index + pair][15:0]))
                        : longint'($signed(res_mem[NUM_PAIRS * index + pair][15:0])));
-      if (!case_ctrl[2])
+      if (!held)
         rate = loop_update(integ, error);
       if ((error < 0 ? -error : error) < longint'(lock_thresh))
         lock = lock < 64 ? lock + 1 : 64;
       else
         lock = 0;
+      if (index < MAX_PER_PAIR)
+        lock_trace[index] = lock;
     end
   endfunction
 
@@ -1615,7 +1737,8 @@
       residual = carry_value[pair][carry_base[pair] + index];
       error    = (sign_i ? -longint'($signed(residual[31:16])) : longint'($signed(residual[31:16])))
                + (sign_q ? -longint'($signed(residual[15:0])) : longint'($signed(residual[15:0])));
-      rate     = loop_update(integ, error);
+      if (index >= carry_held[pair])
+        rate = loop_update(integ, error);
       if ((error < 0 ? -error : error) < longint'(lock_thresh))
         lock = lock < 64 ? lock + 1 : 64;
       else
@@ -1628,6 +1751,21 @@
   // The converter still returns the residuals of the last RES_LATENCY samples
   // of each pair taken before the reset, one after each of its first
   // RES_LATENCY new samples, and the block must drop them.
+  //
+  // Domains 3 to 5 repeat the three resets with pairs muted in the last
+  // rounds before the reset, so that their hold counts are full. A cfg
+  // reset clears REF_MUTE and the start clears the counts. Before the
+  // converter-side reset every pair is muted, late enough that no residual
+  // of the case is held, until the converter stops. The mute is cleared
+  // while the scheduler stands, so each pair's last fetch was muted and no
+  // residual has been taken since. The counts are then exactly
+  // RES_LATENCY + 8 and survive the reset of the crossing FIFOs, so the
+  // first RES_LATENCY + 8 residuals of the new stream are held. Through the
+  // core reset pairs 0 and 1 stay muted and pair 2 is cleared. Pair 0 is
+  // cleared again by a write whose copy changes at core edge 7 after the
+  // release, between its first fetch (edge 4 if the copy reloads at edge 3
+  // and RUN at edge 4) and its second (edge 10), so only its first fetch is
+  // muted and only its first RES_LATENCY + 8 residuals are held.
   task automatic reset_with_converter(input int domain);
     logic [31:0] data;
     logic [31:0] rate;
@@ -1640,13 +1778,24 @@
     int          idle;
     int          fetched;
     int          magnitude;
+    int          kind;
+    int          release_edge;
+    int          nonzero;
+    bit          muted;
     string       label;
 
+    muted = domain >= 3;
+    kind  = muted ? domain - 3 : domain;
     case (domain)
       0:       label = "core reset with the converter running";
       1:       label = "cfg reset with the converter running";
-      default: label = "smp reset with the converter running";
+      2:       label = "smp reset with the converter running";
+      3:       label = "core reset with pairs 0 to 2 muted";
+      4:       label = "cfg reset with every pair muted";
+      default: label = "smp reset after every pair was muted";
     endcase
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      carry_held[pair] = 0;
     note(label);
     if (case_ctrl[2]) begin
       fail($sformatf("%s: needs a closed-loop case", label));
@@ -1676,16 +1825,29 @@
     // however many of these the reset cuts off.
     wait_taken(quiet, 100);
     compare_mode = CMP_NONE;
+    if (muted && kind == 2) begin
+      wait_taken(quiet + NUM_PAIRS * (res_latency + GRANT_LEAD), 100);
+      reg_write(REG_REF_MUTE, 32'h3f);
+      stop_at = taken + NUM_PAIRS * GRANT_LEAD;
+      wait_taken(stop_at, 100);
+      core_cycles(80);
+      reg_write(REG_REF_MUTE, 32'h0);
+      core_cycles(4);
+      for (int pair = 0; pair < NUM_PAIRS; pair++)
+        carry_held[pair] = res_latency + HOLD_MARGIN;
+    end else if (muted) begin
+      reg_write(REG_REF_MUTE, kind == 0 ? 32'h07 : 32'h3f);
+    end
     wait_taken(quiet + NUM_PAIRS * 4, 100);
 
-    case (domain)
+    case (kind)
       0, 2: begin
-        if (domain == 0)
+        if (kind == 0)
           rst_core_n = 1'b0;
         else
           rst_smp_n = 1'b0;
         smp_cycles(4);
-        if (domain == 0)
+        if (kind == 0)
           dec_restart = 1'b1;
         last_pair = NUM_PAIRS - 1;
         for (int pair = 0; pair < NUM_PAIRS; pair++)
@@ -1696,18 +1858,32 @@
         // The sample history survives a converter-side reset, so the sign
         // matched with new residual 0 depends on a sample that was flushed.
         // That residual is sent as zero.
-        if (domain == 2)
+        if (kind == 2)
           for (int pair = 0; pair < NUM_PAIRS; pair++)
             carry_value[pair][carry_base[pair]] = 32'h0;
-        #(110.0 + random_range(0, 16));
-        rst_core_n = 1'b1;
-        rst_smp_n  = 1'b1;
+        if (muted && kind == 0) begin
+          reg_write(REG_REF_MUTE, 32'h03);
+          #(110.0);
+          @(posedge clk_cfg);
+          #1.0;
+          release_edge = cfg_edges;
+          rst_core_n   = 1'b1;
+          write_at_edge(REG_REF_MUTE, 32'h02, release_edge + 2);
+          carry_held[0] = res_latency + HOLD_MARGIN;
+          carry_held[1] = NEVER;
+        end else begin
+          #(110.0 + random_range(0, 16));
+          rst_core_n = 1'b1;
+          rst_smp_n  = 1'b1;
+        end
       end
       default: begin
         rst_cfg_n = 1'b0;
         #(110.0 + random_range(0, 16));
         rst_cfg_n = 1'b1;
         core_cycles(4);
+        if (muted)
+          reg_expect(REG_REF_MUTE, 32'h0, label);
         program_case(1'b0);
 
         // old samples drained with RUN clear before the start
@@ -1729,12 +1905,12 @@
     // integrator at the restart
     for (int pair = 0; pair < NUM_PAIRS; pair++) begin
       integ[pair] = 0;
-      if (domain == 2)
+      if (kind == 2)
         loop_expect(pair, carry_loud[pair], rate, lock, integ[pair]);
     end
 
     // new stream to a known residual count, egress measured over it
-    fetched        = res_latency + 36;
+    fetched        = res_latency + (muted ? 60 : 36);
     window_low     = base + NUM_PAIRS * (res_latency + 12);
     window_high    = base + NUM_PAIRS * fetched;
     window_first   = 0.0;
@@ -1759,7 +1935,7 @@
 
     // Lock counts restart with the core or with RUN. They run on through a
     // converter-side reset from a count that the bench does not know.
-    if (domain != 2) begin
+    if (kind != 2) begin
       reg_read(REG_STATUS, data);
       if (data[7:0] != lock_bits)
         fail($sformatf("%s: STATUS lock %h after %0d new residuals, expected %h", label, data[7:0],
@@ -1769,6 +1945,21 @@
                    fetched - res_latency));
     measure_egress(label, 1'b0);
 
+    // pair 1 muted throughout, every other pair heard
+    if (muted) begin
+      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+        nonzero = 0;
+        for (int index = 0; index < fetched && index < CARRY_DEPTH; index++)
+          if (carry_sample[pair][index] != 32'h0)
+            nonzero++;
+        if (kind == 0 && pair == 1 && nonzero != 0)
+          fail($sformatf("%s: pair 1 sent %0d nonzero samples while muted", label, nonzero));
+        if (!(kind == 0 && pair == 1) && nonzero == 0)
+          fail($sformatf("%s: pair %0d sent only zeros after the reset", label, pair));
+      end
+      reg_write(REG_REF_MUTE, 32'h0);
+    end
+
     conv_on  = 1'b0;
     res_on   = 1'b0;
     carry_on = 1'b0;
@@ -2963,6 +3154,7 @@
     reg_expect(REG_RING_DELAY, 32'd32, "RING_DELAY reset");
     reg_expect(REG_LOCK_THRESH, 32'd1024, "LOCK_THRESH reset");
     reg_expect(REG_TIMEOUT, 32'd1000, "TIMEOUT reset");
+    reg_expect(REG_REF_MUTE, 32'h0, "REF_MUTE reset");
     reg_expect(REG_COEF_ROW, 32'h0, "COEF_ROW reset");
     for (int pair = 0; pair < NUM_PAIRS; pair++) begin
       reg_expect(REG_OCCUPANCY + 12'(4 * pair), 32'h0, "OCCUPANCY reset");
@@ -2984,6 +3176,10 @@
     reg_expect(REG_LOCK_THRESH, 32'h0003_ffff, "LOCK_THRESH fields");
     reg_write(REG_TIMEOUT, 32'hffff_ffff);
     reg_expect(REG_TIMEOUT, 32'h0000_ffff, "TIMEOUT fields");
+    reg_write(REG_REF_MUTE, 32'hffff_ffff);
+    reg_expect(REG_REF_MUTE, 32'h0000_003f, "REF_MUTE fields");
+    reg_write(REG_REF_MUTE, 32'h0000_00c0);
+    reg_expect(REG_REF_MUTE, 32'h0000_0000, "REF_MUTE bits of absent pairs");
     reg_write(REG_COEF_ROW, 32'hffff_ffff);
     reg_expect(REG_COEF_ROW, 32'h0000_01ff, "COEF_ROW fields");
     for (int word = 0; word < 4; word++) begin
@@ -3020,6 +3216,11 @@
     reg_expect(REG_RATE_NOM, 32'haa22_ccdd, "RATE_NOM without strobes");
     axi_write(REG_LOOP_GAIN, 32'h0000_0505, 4'b0010, response);
     reg_expect(REG_LOOP_GAIN, 32'h0000_050f, "LOOP_GAIN byte 1");
+    axi_write(REG_REF_MUTE, 32'hffff_ff2a, 4'b0001, response);
+    reg_expect(REG_REF_MUTE, 32'h0000_002a, "REF_MUTE byte 0");
+    axi_write(REG_REF_MUTE, 32'h0000_0000, 4'b1110, response);
+    reg_expect(REG_REF_MUTE, 32'h0000_002a, "REF_MUTE without byte 0");
+    reg_write(REG_REF_MUTE, 32'h0);
 
     // channel order, and address bits 1:0 ignored
     axi_write(REG_TIMEOUT, 32'd111, 4'hf, response, 1);
@@ -3031,7 +3232,7 @@
     reg_expect(REG_ID | 12'd1, ID_VALUE, "ID at byte 1");
 
     // unmapped addresses
-    unmapped = '{12'h028, 12'h03c, 12'h05c, 12'h074, 12'h0c0, 12'hffc};
+    unmapped = '{12'h02c, 12'h03c, 12'h05c, 12'h074, 12'h0c0, 12'hffc};
     foreach (unmapped[index]) begin
       axi_write(unmapped[index], 32'hffff_ffff, 4'hf, response);
       if (response != SLVERR)
@@ -3388,6 +3589,391 @@
   endtask
 
   // ==========================================================================
+  // Reference mute
+  // ==========================================================================
+
+  // Samples per pair taken and residuals per pair taken by the loop once the
+  // scheduler has used every grant with the converter stopped at count.
+  function automatic int taken_by_pair(input int count, input int pair);
+    return count > pair ? (count - 1 - pair) / NUM_PAIRS + 1 : 0;
+  endfunction
+
+  // STATUS lock bits and every RATE against the case's loop with the mute.
+  task automatic expect_loop_frozen(input string label);
+    logic [31:0] status;
+    logic [31:0] rate;
+    logic [31:0] rates [NUM_PAIRS];
+    logic [7:0]  lock_bits;
+    longint      integ;
+    int          lock;
+    int          count;
+
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      count = taken_by_pair(taken, pair) - res_latency;
+      loop_expect(pair, count > 0 ? count : 0, rates[pair], lock, integ);
+      lock_bits[pair] = (lock == 64);
+    end
+    reg_read(REG_STATUS, status);
+    if (status[7:0] != {2'b00, lock_bits[5:0]})
+      fail($sformatf("%s: STATUS lock %h, expected %h", label, status[7:0], lock_bits[5:0]));
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      reg_read(REG_RATE + 12'(4 * pair), rate);
+      if (rate != rates[pair])
+        fail($sformatf("%s: RATE%0d %h, expected %h", label, pair, rate, rates[pair]));
+    end
+  endtask
+
+  // Mute case. Each event is written with the scheduler stopped at exactly
+  // its fetch index: the converter stops 24 samples below it, or for index
+  // 33 at the start, and every grant is used before the write. Between the
+  // events the converter also stops one residual before and at each change
+  // of a lock bit, where STATUS and the rates are judged.
+  int lock_after [NUM_PAIRS][MAX_PER_PAIR];
+
+  task automatic run_mute();
+    int          plan [int];
+    int          stop;
+    int          number;
+    int          last;
+    int          lock;
+    logic [7:0]  lock_bits;
+    logic [7:0]  earlier;
+    logic [31:0] rate;
+    logic [31:0] written;
+    logic [31:0] ctrl;
+    longint      integ;
+    string       label;
+
+    if (num_events == 0 || event_index[0] != 0) begin
+      fail("mute run needs mute.hex starting at fetch 0");
+      finish_run();
+    end
+
+    // stop points of the events
+    for (number = 1; number < num_events; number++) begin
+      if (event_index[number] == 33)
+        stop = 0;
+      else if (event_index[number] >= NUM_PAIRS * (res_latency + GRANT_LEAD) + NUM_PAIRS * GRANT_LEAD)
+        stop = event_index[number] - NUM_PAIRS * GRANT_LEAD;
+      else begin
+        fail($sformatf("mute event at fetch %0d cannot be placed", event_index[number]));
+        finish_run();
+      end
+      plan[stop] = number;
+    end
+
+    // stop points around every change of a lock bit
+    last = sample_limit - GRANT_LEAD - res_latency;
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      loop_expect(pair, last, rate, lock, integ);
+      for (int count = 1; count <= last; count++)
+        lock_after[pair][count] = lock_trace[count - 1];
+    end
+    earlier = 8'h00;
+    for (int count = 1; count <= last; count++) begin
+      lock_bits = 8'h00;
+      for (int pair = 0; pair < NUM_PAIRS; pair++)
+        lock_bits[pair] = (lock_after[pair][count] == 64);
+      if (lock_bits != earlier && count > 1)
+        for (int back = 1; back >= 0; back--) begin
+          stop = NUM_PAIRS * (count - back + res_latency);
+          if (stop < freeze_point() - NUM_PAIRS && !plan.exists(stop))
+            plan[stop] = -1;
+        end
+      earlier = lock_bits;
+    end
+    note($sformatf("mute case: %0d events, %0d stops", num_events, plan.num()));
+
+    // stream from the first event on, converter held for index 33
+    conv_on      = 1'b0;
+    ready_mode   = READY_LOW;
+    res_on       = 1'b0;
+    compare_mode = CMP_NONE;
+    smp_cycles(4);
+    reg_write(REG_CTRL, 32'h0);
+    program_case(1'b0);
+    load_rows(1'b0);
+    reg_write(REG_REF_MUTE, {24'h0, event_mute[0]});
+    reg_expect(REG_REF_MUTE, {24'h0, event_mute[0]}, "REF_MUTE earlier RUN");
+    restart_case(READY_LOW, CMP_EXACT);
+    stop_at    = 0;
+    ready_mode = READY_HIGH;
+
+    ctrl = {24'h0, event_ctrl[0]};
+    foreach (plan[point]) begin
+      number  = plan[point];
+      stop_at = point;
+      wait_taken(point, 200);
+      core_cycles(80);
+      label = number >= 0 ? $sformatf("mute event %0d at fetch %0d", number, event_index[number])
+                          : $sformatf("stop at sample %0d", point);
+      expect_loop_frozen(label);
+      if (number >= 0) begin
+        // odd events also write the bits of the absent pairs
+        written = {24'h0, event_mute[number]} | (number % 2 == 1 ? 32'hc0 : 32'h0);
+        reg_write(REG_REF_MUTE, written);
+        if ({24'h0, event_ctrl[number]} != ctrl) begin
+          ctrl = {24'h0, event_ctrl[number]};
+          reg_write(REG_CTRL, ctrl | CTRL_RUN);
+        end
+        reg_expect(REG_REF_MUTE, {24'h0, event_mute[number]}, label);
+        core_cycles(4);
+      end
+      stop_at = NEVER;
+    end
+    finish_case(1'b1);
+    note($sformatf("mute case compared through %0d events", num_events));
+  endtask
+
+  // Mute written in free traffic on a case with LOOP_HOLD, where a muted
+  // pair sends 0 and every other sample is the unmuted case. Each write is
+  // taken at or after the sample count earlier it, and by the time its
+  // response is back the copy has changed, while at most 33 samples are
+  // fetched beyond those taken. Each pair must switch once, at a sample
+  // from the count earlier the write to 38 beyond the count after it.
+  task automatic mute_write_traffic(input logic [31:0] value);
+    int earlier;
+    int pairs;
+
+    earlier    = taken;
+    mute_low  = earlier;
+    mute_high = NEVER;
+    pairs     = 0;
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      mute_next[pair]    = value[pair];
+      mute_pending[pair] = (value[pair] != mute_now[pair]);
+      pairs += int'(mute_pending[pair]);
+    end
+    reg_write(REG_REF_MUTE, value);
+    mute_high = taken + 33 + NUM_PAIRS - 1;
+    reg_expect(REG_REF_MUTE, value & {24'h0, PAIR_MASK}, "REF_MUTE in traffic");
+    wait_taken(mute_high + NUM_PAIRS * random_range(4, 12), 100);
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      if (mute_pending[pair])
+        fail($sformatf("pair %0d never switched after REF_MUTE %h", pair, value));
+    note($sformatf("REF_MUTE %h written at sample %0d, %0d pairs switched by %0d", value, earlier, pairs, mute_high));
+  endtask
+
+  task automatic run_mute_traffic();
+    int pair;
+
+    if (!case_ctrl[2]) begin
+      fail("mute traffic run needs a LOOP_HOLD case");
+      finish_run();
+    end
+    reg_write(REG_CTRL, case_ctrl & (CTRL_ROLL | CTRL_HOLD));
+    program_case(1'b0);
+    for (pair = 0; pair < NUM_PAIRS; pair++) begin
+      mute_now[pair]     = 1'b0;
+      mute_next[pair]    = 1'b0;
+      mute_pending[pair] = 1'b0;
+    end
+    mute_switches = 0;
+    restart_case(READY_HIGH, CMP_MUTE);
+    wait_taken(NUM_PAIRS * 30, 100);
+
+    // one pair, every pair, absent pairs alone, then every pair by halves
+    pair = random_range(0, NUM_PAIRS - 1);
+    mute_write_traffic(32'h1 << pair);
+    mute_write_traffic(32'h0);
+    mute_write_traffic(32'hff);
+    reg_expect(REG_RATE + 12'(4 * pair), rate_nom, "RATE with LOOP_HOLD and the pair muted");
+    mute_write_traffic(32'hc0 | 32'h3f);
+    mute_write_traffic(32'h0);
+    mute_write_traffic(32'hc0);
+    mute_write_traffic(32'h15);
+    mute_write_traffic(32'h2a);
+    mute_write_traffic(32'h0);
+    if (mute_switches != 1 + 1 + 6 + 6 + 3 + 6 + 3)
+      fail($sformatf("%0d pair switches in traffic, expected 26", mute_switches));
+    finish_case(1'b0);
+    mute_sign();
+    mute_open_loop();
+  endtask
+
+  // Residual r is matched with the signs of d(r + 1) = y(r + 1) - y(r - 1).
+  // With fetch j muted, d(j) takes y(j) as 0. Residual j - 1 is sent as
+  // (700, -700), so its error is 0 where the I and Q signs agree and 1400,
+  // above LOCK_THRESH, where they differ. Every other residual is 0 and
+  // every lock count is at 64 before. Returns 1 when the muted 0 makes the
+  // lock bit fall and the unmuted y(j) would not, 0 for the reverse, and -1
+  // when both agree.
+  function automatic int mute_sign_outcome(input int pair, input int fetch);
+    logic [35:0] now;
+    logic [35:0] old;
+    bit          muted_i;
+    bit          muted_q;
+    bit          plain_i;
+    bit          plain_q;
+
+    now     = exp_mem[NUM_PAIRS * fetch + pair];
+    old     = exp_mem[NUM_PAIRS * (fetch - 2) + pair];
+    muted_i = -int'($signed(old[31:16])) < 0;
+    muted_q = -int'($signed(old[15:0])) < 0;
+    plain_i = int'($signed(now[31:16])) - int'($signed(old[31:16])) < 0;
+    plain_q = int'($signed(now[15:0])) - int'($signed(old[15:0])) < 0;
+    if ((muted_i != muted_q) == (plain_i != plain_q))
+      return -1;
+    return int'(muted_i != muted_q);
+  endfunction
+
+  // One fetch muted, placed exactly with the converter stopped, then the
+  // lock bits once the loop has taken residual j - 1.
+  task automatic mute_sign_trial(input int pair, input int fetch, input bit falls);
+    logic [31:0] status;
+    logic [7:0]  expected;
+    int          index;
+
+    index = NUM_PAIRS * fetch + pair;
+    for (int step = 0; step < 2; step++) begin
+      stop_at = index + NUM_PAIRS * (step - GRANT_LEAD);
+      wait_taken(stop_at, 100);
+      core_cycles(80);
+      if (step == 0)
+        mute_single[pair] = index;
+      reg_write(REG_REF_MUTE, step == 0 ? 32'h1 << pair : 32'h0);
+      core_cycles(4);
+      res_craft.delete();
+      res_craft[index - NUM_PAIRS] = {16'd700, -16'sd700};
+      stop_at = NEVER;
+    end
+    stop_at = NUM_PAIRS * (fetch + res_latency + 1);
+    wait_taken(stop_at, 100);
+    core_cycles(80);
+    expected = PAIR_MASK & ~(8'(falls) << pair);
+    reg_read(REG_STATUS, status);
+    note($sformatf("pair %0d muted at fetch %0d alone, STATUS %h", pair, fetch, status));
+    if (status[7:0] != expected)
+      fail($sformatf("pair %0d muted at fetch %0d: STATUS lock %h, expected %h", pair, fetch, status[7:0],
+                     expected));
+    if (mute_single[pair] != NEVER)
+      fail($sformatf("pair %0d muted at fetch %0d: that sample was never taken", pair, fetch));
+    stop_at = NEVER;
+  endtask
+
+  task automatic mute_sign();
+    int found [2];
+    int outcome;
+
+    found = '{NEVER, NEVER};
+    for (int fetch = 100; fetch < sample_limit - 40; fetch++) begin
+      outcome = mute_sign_outcome(1, fetch);
+      if (outcome == 0 && found[0] == NEVER)
+        found[0] = fetch;
+      outcome = mute_sign_outcome(4, fetch);
+      if (outcome == 1 && found[1] == NEVER && found[0] != NEVER && fetch > found[0] + 4)
+        found[1] = fetch;
+    end
+    if (found[1] == NEVER) begin
+      fail("no fetch found for the carried sign of a muted sample");
+      return;
+    end
+
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      mute_now[pair]     = 1'b0;
+      mute_pending[pair] = 1'b0;
+    end
+    restart_case(READY_LOW, CMP_MUTE);
+    res_zero      = 1'b1;
+    res_zero_base = 0;
+    ready_mode    = READY_HIGH;
+    mute_sign_trial(1, found[0], 1'b0);
+    mute_sign_trial(4, found[1], 1'b1);
+    res_craft.delete();
+    res_zero = 1'b0;
+    conv_on  = 1'b0;
+  endtask
+
+  // Pair 0 is put one sample ahead of its residuals by an open-loop fetch
+  // and then muted at fetch j alone, so fetch j is released by residual
+  // j - RES_LATENCY - 5 and its count holds residuals j - RES_LATENCY - 4 to
+  // j + 3. Every other residual is 0 and the loop runs free, so RATE0 stays
+  // at RATE_NOM unless a residual of that range moves it. Each is sent as
+  // (700, 0), and residual j + 4 must move it. The converter stops after
+  // each of them, so that the loop has taken it before the next arrives.
+  task automatic mute_open_loop();
+    logic [31:0] flags;
+    logic [31:0] expected;
+    longint      integ;
+    int          count;
+    int          fetch;
+    bit          sign_i;
+
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      mute_now[pair]     = 1'b0;
+      mute_pending[pair] = 1'b0;
+    end
+    restart_case(READY_LOW, CMP_MUTE);
+    reg_write(REG_CTRL, (case_ctrl & CTRL_ROLL) | CTRL_RUN);
+    reg_write(REG_TIMEOUT, 32'd300);
+    res_zero      = 1'b1;
+    res_zero_base = 0;
+    res_craft.delete();
+    ready_mode    = READY_HIGH;
+
+    // one open-loop fetch of pair 0 with the converter stopped
+    count   = NUM_PAIRS * 20;
+    stop_at = count;
+    wait_taken(stop_at, 100);
+    core_cycles(400);
+    reg_write(REG_TIMEOUT, 32'(timeout_cycles));
+    reg_read(REG_FLAGS, flags);
+    if (flags[15:8] != 8'h01)
+      fail($sformatf("FLAGS %h after a stop of 400 cycles at TIMEOUT 300, expected pair 0 alone open loop",
+                     flags));
+
+    // pair 0 muted at its next fetch alone
+    fetch          = count / NUM_PAIRS + GRANT_LEAD + 1;
+    mute_single[0] = NUM_PAIRS * fetch;
+    reg_write(REG_REF_MUTE, 32'h1);
+    stop_at = count + NUM_PAIRS;
+    wait_taken(stop_at, 100);
+    core_cycles(80);
+    reg_write(REG_REF_MUTE, 32'h0);
+    core_cycles(4);
+
+    // each residual of the range, then the first after it
+    for (int index = fetch - res_latency - GRANT_LEAD; index <= fetch + 4; index++) begin
+      res_craft[NUM_PAIRS * index] = {16'd700, 16'd0};
+      stop_at = NUM_PAIRS * (index + res_latency) + 1;
+      wait_taken(stop_at, 100);
+      core_cycles(80);
+      if (index <= fetch + 3) begin
+        reg_expect(REG_RATE, rate_nom, $sformatf("RATE0 after residual %0d of a pair one sample ahead, muted at %0d",
+                                                 index, fetch));
+      end else begin
+        compare_mode = CMP_NONE;
+        sign_i   = int'($signed(exp_mem[NUM_PAIRS * (index + 1)][31:16]))
+                 - int'($signed(exp_mem[NUM_PAIRS * (index - 1)][31:16])) < 0;
+        integ    = 0;
+        expected = loop_update(integ, sign_i ? -64'sd700 : 64'sd700);
+        reg_expect(REG_RATE, expected, $sformatf("RATE0 after residual %0d, the first after the hold", index));
+      end
+    end
+    reg_read(REG_FLAGS, flags);
+    if (flags[15:8] != 8'h01)
+      fail($sformatf("FLAGS %h, another open-loop flag during the mute", flags));
+    if (mute_single[0] != NEVER)
+      fail($sformatf("pair 0 fetch %0d after the open-loop fetch was never taken", fetch));
+    note($sformatf("pair 0 one sample ahead, muted at fetch %0d: residuals %0d to %0d held", fetch,
+                   fetch - res_latency - GRANT_LEAD, fetch + 3));
+    res_craft.delete();
+    res_zero = 1'b0;
+    conv_on  = 1'b0;
+    stop_at  = NEVER;
+  endtask
+
+  // Resets with pairs muted, on a closed-loop case
+  task automatic run_mute_resets();
+    reset_with_converter(3);
+    reset_with_converter(4);
+  endtask
+
+  task automatic run_mute_smp_reset();
+    reset_with_converter(5);
+  endtask
+
+  // ==========================================================================
   // Run dispatch
   // ==========================================================================
 
@@ -3409,6 +3995,14 @@
   initial begin wait (run_go); if (test_name == "scan")       begin run_scan();       run_done = 1'b1; end end
   initial begin wait (run_go); if (test_name == "backlog")    begin run_backlog();    run_done = 1'b1; end end
 
+  // second test of a run, from +then
+  bit then_go;
+
+  initial begin wait (then_go); if (test_name == "mute")         begin run_mute();         run_done = 1'b1; end end
+  initial begin wait (then_go); if (test_name == "mute_traffic") begin run_mute_traffic(); run_done = 1'b1; end end
+  initial begin wait (then_go); if (test_name == "mute_resets")  begin run_mute_resets();  run_done = 1'b1; end end
+  initial begin wait (then_go); if (test_name == "mute_smp_reset") begin run_mute_smp_reset(); run_done = 1'b1; end end
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3422,6 +4016,12 @@
       test_name = "workload";
     if (!$value$plusargs("case=%s", case_name))
       case_name = "workload";
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    if (!$value$plusargs("then=%s", then_test))
+      then_test = "";
+    if (!$value$plusargs("then_case=%s", then_case))
+      then_case = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("samples=%d", sample_limit))
@@ -3510,6 +4110,7 @@
     carry_new      = 1'b0;
     carry_quiet_from = NEVER;
     res_zero_base  = 0;
+    res_craft.delete();
     res_dropped    = 0;
     for (int pair = 0; pair < NUM_PAIRS; pair++) begin
       res_drop[pair]    = NEVER;
@@ -3528,6 +4129,16 @@
     read_request       = 1'b0;
     run_go             = 1'b0;
     run_done           = 1'b0;
+    then_go            = 1'b0;
+    num_events         = 0;
+    mute_switches      = 0;
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      mute_now[pair]     = 1'b0;
+      mute_next[pair]    = 1'b0;
+      mute_pending[pair] = 1'b0;
+      mute_single[pair]  = NEVER;
+      carry_held[pair]   = 0;
+    end
 
     if (test_name != "axi")
       load_case();
@@ -3560,13 +4171,40 @@
     core_cycles(6);
 
     if (!(test_name inside {"workload", "pauses", "coef", "underrun", "reset_core", "reset_cfg", "reset_smp",
-                            "reset_all", "axi", "latency", "scan", "backlog"})) begin
-      fail({"unknown test ", test_name});
+                            "reset_all", "axi", "latency", "scan", "backlog"})
+        || !(then_test inside {"", "mute", "mute_traffic", "mute_resets", "mute_smp_reset"})) begin
+      fail({"unknown test ", test_name, " ", then_test});
       finish_run();
     end
     run_go = 1'b1;
     wait (run_done);
 
+    // The second test starts with the converter stopped and the first
+    // test's residual drops and compare limits cleared.
+    if (then_test != "") begin
+      note($sformatf("%s done, %0d samples compared, %0d mismatches", test_name, taken, mismatches));
+      conv_on      = 1'b0;
+      ready_mode   = READY_LOW;
+      res_on       = 1'b0;
+      compare_mode = CMP_NONE;
+      dec_stray    = 1'b0;
+      res_stray    = 1'b0;
+      smp_cycles(4);
+      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+        res_drop[pair]    = NEVER;
+        exact_until[pair] = NEVER;
+      end
+      test_name = then_test;
+      if (then_case != "") begin
+        case_name    = then_case;
+        sample_limit = 0;
+        load_case();
+      end
+      run_done = 1'b0;
+      then_go  = 1'b1;
+      wait (run_done);
+    end
+
     note($sformatf("%0d samples compared, %0d mismatches", taken, mismatches));
     finish_run();
   end
--- a/design.json	2026-12-26 03:36:05.903636265 +0000
+++ b/design.json	2026-12-26 03:36:05.911453075 +0000
@@ -73,16 +73,16 @@
     "plusargs": [
       "+test=workload +case=workload",
       "+test=pauses +case=workload +seed=2 +samples=300",
-      "+test=coef +case=hold",
+      "+test=coef +case=hold +then=mute_traffic",
       "+test=underrun +case=underrun",
-      "+test=reset_core +case=workload +seed=3 +samples=120",
+      "+test=reset_core +case=workload +seed=3 +samples=120 +then=mute_resets",
       "+test=reset_cfg +case=clamp +seed=4 +samples=120",
-      "+test=reset_smp +case=rowedge +seed=5 +samples=120 +loop_case=latency4",
+      "+test=reset_smp +case=rowedge +seed=5 +samples=120 +loop_case=latency4 +then=mute_smp_reset",
       "+test=reset_all +case=saturate +seed=6 +samples=120",
       "+test=axi +seed=7",
       "+test=latency +case=latency14 +seed=8 +smp_drift_ppm=2000",
       "+test=scan +case=workload +seed=9 +samples=120",
-      "+test=backlog +case=rolloff1 +seed=10 +samples=200"
+      "+test=backlog +case=rolloff1 +seed=10 +samples=200 +then=mute +then_case=mute"
     ]
   },
   "spec": "doc/specification.rst",
