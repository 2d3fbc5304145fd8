// ============================================================================
//  regen_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module regen_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int NUM_PAIRS    = 6;
  localparam int PAIR_INDICES = 8;
  localparam int GRANT_LEAD   = 4;
  localparam int MAX_LINES    = 16384;
  localparam int MAX_PER_PAIR = 2048;
  localparam int MAX_EVENTS   = 64;
  localparam int HOLD_MARGIN  = 8;
  localparam int CARRY_DEPTH  = 256;
  localparam int NEVER        = 32'h7fff_ffff;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_FLAGS       = 12'h00C;
  localparam logic [11:0] REG_RATE_NOM    = 12'h010;
  localparam logic [11:0] REG_LOOP_GAIN   = 12'h014;
  localparam logic [11:0] REG_RES_LATENCY = 12'h018;
  localparam logic [11:0] REG_RING_DELAY  = 12'h01C;
  localparam logic [11:0] REG_LOCK_THRESH = 12'h020;
  localparam logic [11:0] REG_TIMEOUT     = 12'h024;
  localparam logic [11:0] REG_REF_MUTE    = 12'h028;
  localparam logic [11:0] REG_COEF_ROW    = 12'h040;
  localparam logic [11:0] REG_COEF_WDATA  = 12'h044;
  localparam logic [11:0] REG_COEF_CMD    = 12'h058;
  localparam logic [11:0] REG_COEF_RDATA  = 12'h060;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h080;
  localparam logic [11:0] REG_RATE        = 12'h0A0;

  localparam logic [31:0] ID_VALUE   = 32'h5247_4E38;
  localparam logic [31:0] CTRL_RUN   = 32'h1;
  localparam logic [31:0] CTRL_ROLL  = 32'h2;
  localparam logic [31:0] CTRL_HOLD  = 32'h4;
  localparam logic [7:0]  PAIR_MASK  = 8'(2 ** NUM_PAIRS - 1);
  localparam logic [1:0]  OKAY       = 2'd0;
  localparam logic [1:0]  SLVERR     = 2'd2;
  localparam logic [1:0]  ABORTED    = 2'd3;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PACED  = 3;

  localparam int CMP_NONE     = 0;
  localparam int CMP_EXACT    = 1;
  localparam int CMP_SWITCH   = 2;
  localparam int CMP_ROWS     = 3;
  localparam int CMP_MUTE     = 4;
  localparam int CMP_MARK     = 5;
  localparam int CMP_DEADLINE = 6;

  localparam logic [31:0] OWED_RESIDUAL = {16'sd2000, 16'sd0};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_cfg;
  logic        clk_smp;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_smp_n;
  logic        scan_mode;
  logic        scan_en;
  logic        scan_cap_core;
  logic        scan_cap_smp;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        sym_valid;
  logic        sym_ready;
  logic [2:0]  sym_pair;
  logic [5:0]  sym_i;
  logic [5:0]  sym_q;

  logic        res_valid;
  logic [2:0]  res_pair;
  logic [15:0] res_i;
  logic [15:0] res_q;

  logic        ref_valid;
  logic        ref_ready;
  logic [2:0]  ref_pair;
  logic [15:0] ref_i;
  logic [15:0] ref_q;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  regen dut (.*);

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  string       case_name;
  string       case_root;
  string       then_test;
  string       then_case;
  string       then2_test;
  string       then2_case;
  int          seed;
  int          sample_limit;
  int          watchdog_us;
  real         period_core;
  real         smp_offset;
  real         smp_drift_ppm;
  bit          configured;
  int          errors;
  int          reported;

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Symbols and residuals for unused pairs draw on their own sequence, so
  // that the other random choices of a run stay as they were.
  int unsigned stray_state;

  function automatic int unsigned stray_next();
    stray_state ^= stray_state << 13;
    stray_state ^= stray_state >> 17;
    stray_state ^= stray_state << 5;
    return stray_state;
  endfunction

  // A trial outside the specification prints what the checks found, and
  // fails only if it ends the run.
  bit observe;
  int observed;

  task automatic fail(input string message);
    if (observe) begin
      observed++;
      if (observed <= 12)
        $display("bench %0.1f ns observed: %s", $realtime, message);
      return;
    end
    errors++;
    if (reported < 40)
      $display("BENCH FAIL %0.1f ns %s", $realtime, message);
    reported++;
  endtask

  task automatic finish_run();
    if (observe) begin
      observe = 1'b0;
      fail("run ended inside an observed trial");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;

    // nothing more from this process while the time step ends
    wait (1'b0);
  endtask

  task automatic note(input string message);
    $display("bench %0.1f ns %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_cfg toggles in the same statement group as each clk_core rise, so
  // both rising edges fall in one time step and one scheduling region.
  initial begin
    real   half;
    real   start;
    longint edge_number;

    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    wait (configured);
    half        = period_core / 2.0;
    start       = $realtime;
    edge_number = 0;
    forever begin
      edge_number++;
      #(start + half * edge_number - $realtime);
      if (edge_number % 2 == 1) begin
        clk_core = 1'b1;
        clk_cfg  = ~clk_cfg;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  initial begin
    real    half;
    real    start;
    longint edge_number;

    clk_smp = 1'b0;
    wait (configured);
    #(smp_offset);
    half        = 5.0 * (1.0 + smp_drift_ppm * 1.0e-6);
    start       = $realtime;
    edge_number = 0;
    forever begin
      edge_number++;
      #(start + half * edge_number - $realtime);
      clk_smp = ~clk_smp;
    end
  end

  bit scan_clk_run;

  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_clk_run);
      #20.0 scan_clk = 1'b1;
      #20.0 scan_clk = 1'b0;
    end
  end

  // rising clk_core edges since time 0, and the time of the last one
  int      core_edges;
  realtime core_rise;

  always @(posedge clk_core) begin
    core_edges++;
    core_rise = $realtime;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(negedge clk_smp);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (configured);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us", watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Test case files
  // ==========================================================================

  logic [31:0]  regs_mem  [0:15];
  logic [143:0] coef_mem  [0:511];
  logic [15:0]  sym_mem   [0:MAX_LINES-1];
  logic [35:0]  res_mem   [0:MAX_LINES-1];
  logic [35:0]  exp_mem   [0:MAX_LINES-1];
  logic [35:0]  alt_mem   [0:MAX_LINES-1];
  logic [31:0]  rel_mem   [0:MAX_LINES-1];
  logic [11:0]  row_mem   [0:1023];
  logic [31:0]  final_mem [0:1];
  logic [39:0]  mute_mem  [0:MAX_EVENTS-1];

  logic [31:0]  case_ctrl;
  logic [31:0]  rate_nom;
  logic [31:0]  loop_gain;
  int           res_latency;
  int           ring_delay;
  int           lock_thresh;
  int           timeout_cycles;
  int           num_symbols;
  int           num_residuals;
  int           num_samples;
  int           row_count;
  logic [9:0]   row_list  [0:1023];
  bit           set_rows_loaded;
  bit           has_alt;
  bit           has_release;
  bit           has_final;
  bit           has_mute;

  // REF_MUTE and CTRL without RUN from a global fetch index on
  int           num_events;
  int           event_index [MAX_EVENTS];
  logic [7:0]   event_ctrl  [MAX_EVENTS];
  logic [7:0]   event_mute  [MAX_EVENTS];

  logic [11:0]  pair_symbol  [NUM_PAIRS][MAX_PER_PAIR];
  int           pair_release [NUM_PAIRS][MAX_PER_PAIR];
  int           pair_total   [NUM_PAIRS];

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case_file(input string name, input bit required, output bit found);
    string path;
    path  = {case_root, "/", case_name, "/", name};
    found = file_exists(path);
    if (!found && required) begin
      fail({"missing case file ", path});
      finish_run();
    end
  endtask

  task automatic load_case();
    string base;
    bit    found;
    int    count[NUM_PAIRS];
    int    pair;

    base = {case_root, "/", case_name, "/"};

    // sentinels mark lines that the files leave out
    for (int index = 0; index < 16; index++)
      regs_mem[index] = 32'hffff_ffff;
    for (int index = 0; index < MAX_LINES; index++) begin
      sym_mem[index] = 16'hffff;
      res_mem[index] = {36{1'b1}};
      exp_mem[index] = {36{1'b1}};
      alt_mem[index] = {36{1'b1}};
      rel_mem[index] = 32'h0;
    end
    for (int index = 0; index < 1024; index++)
      row_mem[index] = 12'hfff;
    for (int index = 0; index < MAX_EVENTS; index++)
      mute_mem[index] = {40{1'b1}};

    read_case_file("regs.hex", 1'b1, found);
    $readmemh({base, "regs.hex"}, regs_mem);
    read_case_file("coef.hex", 1'b1, found);
    $readmemh({base, "coef.hex"}, coef_mem);
    read_case_file("symbols.hex", 1'b1, found);
    $readmemh({base, "symbols.hex"}, sym_mem);
    read_case_file("residuals.hex", 1'b1, found);
    $readmemh({base, "residuals.hex"}, res_mem);
    read_case_file("expected.hex", 1'b1, found);
    $readmemh({base, "expected.hex"}, exp_mem);

    read_case_file("expected_alt.hex", 1'b0, has_alt);
    if (has_alt)
      $readmemh({base, "expected_alt.hex"}, alt_mem);
    read_case_file("release.hex", 1'b0, has_release);
    if (has_release)
      $readmemh({base, "release.hex"}, rel_mem);
    read_case_file("final.hex", 1'b0, has_final);
    if (has_final)
      $readmemh({base, "final.hex"}, final_mem);
    read_case_file("rows.hex", 1'b0, found);
    if (found)
      $readmemh({base, "rows.hex"}, row_mem);
    read_case_file("mute.hex", 1'b0, has_mute);
    if (has_mute)
      $readmemh({base, "mute.hex"}, mute_mem);

    // register words
    case_ctrl      = regs_mem[0];
    rate_nom       = regs_mem[1];
    loop_gain      = regs_mem[2];
    res_latency    = int'(regs_mem[3]);
    ring_delay     = int'(regs_mem[4]);
    lock_thresh    = int'(regs_mem[5]);
    timeout_cycles = int'(regs_mem[6]);
    num_symbols    = int'(regs_mem[7]);
    num_residuals  = int'(regs_mem[8]);
    num_samples    = int'(regs_mem[9]);
    if (regs_mem[9] == 32'hffff_ffff || num_samples <= 0 || num_samples * NUM_PAIRS > MAX_LINES
        || num_symbols <= 0 || num_symbols > MAX_PER_PAIR || num_residuals * NUM_PAIRS > MAX_LINES
        || res_latency > 15 || ring_delay < 1 || ring_delay > 63) begin
      fail($sformatf("regs.hex of case %s unreadable or out of range", case_name));
      finish_run();
    end
    if (sample_limit <= 0 || sample_limit > num_samples)
      sample_limit = num_samples;
    if (sample_limit < res_latency + 12) begin
      fail("sample limit shorter than the credit window");
      finish_run();
    end

    // every line that a run reads must be present
    for (int index = 0; index < num_samples * NUM_PAIRS; index++)
      if (exp_mem[index][35] || exp_mem[index][34:32] != 3'(index % NUM_PAIRS))
        fail($sformatf("expected.hex line %0d missing or out of pair order", index));
    for (int index = 0; index < num_residuals * NUM_PAIRS; index++)
      if (res_mem[index][35] || res_mem[index][34:32] != 3'(index % NUM_PAIRS))
        fail($sformatf("residuals.hex line %0d missing or out of pair order", index));
    if (has_alt)
      for (int index = 0; index < num_samples * NUM_PAIRS; index++)
        if (alt_mem[index][35] || alt_mem[index][34:32] != 3'(index % NUM_PAIRS))
          fail($sformatf("expected_alt.hex line %0d missing or out of pair order", index));

    // symbols split by pair, delivery order kept inside each pair
    for (int index = 0; index < NUM_PAIRS; index++)
      count[index] = 0;
    for (int index = 0; index < num_symbols * NUM_PAIRS; index++) begin
      if (sym_mem[index][15]) begin
        fail($sformatf("symbols.hex line %0d missing", index));
        break;
      end
      pair = int'(sym_mem[index][14:12]);
      pair_symbol[pair][count[pair]]  = sym_mem[index][11:0];
      pair_release[pair][count[pair]] = has_release ? int'(rel_mem[index]) : 0;
      count[pair]++;
    end
    for (int index = 0; index < NUM_PAIRS; index++)
      pair_total[index] = count[index];

    // mute events in fetch order, changing only LOOP_HOLD and REF_MUTE
    num_events = 0;
    while (has_mute && num_events < MAX_EVENTS && mute_mem[num_events][39:36] != 4'hf) begin
      event_index[num_events] = int'(mute_mem[num_events][39:16]);
      event_ctrl[num_events]  = mute_mem[num_events][15:8];
      event_mute[num_events]  = mute_mem[num_events][7:0];
      if ((event_ctrl[num_events] ^ case_ctrl[7:0]) & ~CTRL_HOLD[7:0] || (event_mute[num_events] & ~PAIR_MASK)
          || (num_events > 0 && event_index[num_events] <= event_index[num_events - 1]))
        fail($sformatf("mute.hex line %0d out of order or out of range", num_events));
      num_events++;
    end
    if (has_mute && num_events == 0)
      fail("mute.hex holds no event");

    // rows the run loads before RUN
    row_count       = 0;
    set_rows_loaded = 1'b0;
    if (row_mem[0] != 12'hfff) begin
      for (int index = 0; index < 1024 && row_mem[index] != 12'hfff; index++) begin
        row_list[row_count] = row_mem[index][9:0];
        row_count++;
      end
    end else begin
      for (int index = 0; index < 256; index++) begin
        row_list[row_count] = 10'({case_ctrl[1], 8'(index)});
        row_count++;
      end
    end

    note($sformatf("case %s: %0d samples per pair (%0d run), RES_LATENCY %0d, RING_DELAY %0d, CTRL %h, %0d rows",
                   case_name, num_samples, sample_limit, res_latency, ring_delay, case_ctrl, row_count));
    if (errors != 0)
      finish_run();
  endtask

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // A raw reset acts after two synchronizer edges of each clock that it
  // reaches; ports are judged from the third edge on.
  int core_rst_core_edges;
  int core_rst_smp_edges;
  int smp_rst_smp_edges;
  int cfg_rst_cfg_edges;
  bit port_checks;

  always @(posedge clk_core)
    core_rst_core_edges <= rst_core_n ? 0 : (core_rst_core_edges < 1000 ? core_rst_core_edges + 1 : 1000);

  always @(posedge clk_smp) begin
    core_rst_smp_edges <= rst_core_n ? 0 : (core_rst_smp_edges < 1000 ? core_rst_smp_edges + 1 : 1000);
    smp_rst_smp_edges  <= rst_smp_n ? 0 : (smp_rst_smp_edges < 1000 ? smp_rst_smp_edges + 1 : 1000);
  end

  always @(posedge clk_cfg)
    cfg_rst_cfg_edges <= rst_cfg_n ? 0 : (cfg_rst_cfg_edges < 1000 ? cfg_rst_cfg_edges + 1 : 1000);

  always @(negedge clk_core)
    if (port_checks && core_rst_core_edges >= 3 && sym_ready)
      fail("sym_ready high while the core domain is in reset");

  always @(negedge clk_smp)
    if (port_checks && (core_rst_smp_edges >= 3 || smp_rst_smp_edges >= 3) && ref_valid)
      fail("ref_valid high while the reference FIFO is in reset");

  always @(negedge clk_cfg)
    if (port_checks && cfg_rst_cfg_edges >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready high while the register domain is in reset");

  // ==========================================================================
  // Converter: reference egress and residual return
  // ==========================================================================

  bit          conv_on;
  int          ready_mode;
  int          stop_at;
  int          compare_mode;
  bit          res_on;
  bit          res_zero;
  int          taken;
  int          pause_left;
  bit          take_q;
  int          take_index_q;
  logic [2:0]  take_pair_q;
  int          mismatches;
  int          last_pair;
  int          window_low;
  int          window_high;
  realtime     window_first;
  realtime     window_last;
  int          window_bubbles;
  int          switch_new_from;
  bit          switch_seen_new;
  int          commit_start [0:511];
  int          commit_done  [0:511];
  int          either_count;
  int          alt_count;
  int          res_zero_base;
  logic [31:0] res_craft [int];
  bit          res_stray;
  int          res_last_pair;
  int          res_strays;
  int          res_drop     [NUM_PAIRS];
  int          res_dropped;
  int          exact_until  [NUM_PAIRS];
  int          exact_shift  [NUM_PAIRS];
  bit          resync       [NUM_PAIRS];
  int          last_line    [NUM_PAIRS];
  int          saturated;
  bit          inject_pending;
  logic [35:0] inject_line;

  // Mute written in free traffic: each pair turns from mute_now to
  // mute_next once, at a sample from mute_low to mute_high.
  bit          mute_now     [NUM_PAIRS];
  bit          mute_next    [NUM_PAIRS];
  bit          mute_pending [NUM_PAIRS];
  int          mute_low;
  int          mute_high;
  int          mute_switches;
  int          mute_single  [NUM_PAIRS];

  // Resume tests: egress indices whose samples must come out muted, and a
  // converter that skips one clk_smp cycle in every pace_period
  bit          mark_expect  [int];
  int          pace_period;
  int          pace_phase;

  // Residuals that the converter still owes from before a stop, sent as
  // OWED_RESIDUAL after its first samples of each pair, and the first
  // samples of a stream as taken
  int          res_owed     [NUM_PAIRS];
  logic [35:0] first_taken  [48];

  // Converter carried through a reset of one domain. Residuals follow each
  // pair's own count of consumed samples, which runs on across the reset.
  bit          carry_on;
  bit          carry_new;
  int          carry_quiet_from;
  int          carry_count  [NUM_PAIRS];
  int          carry_base   [NUM_PAIRS];
  int          carry_loud   [NUM_PAIRS];
  int          carry_held   [NUM_PAIRS];
  logic [31:0] carry_value  [NUM_PAIRS][CARRY_DEPTH];
  logic [31:0] carry_sample [NUM_PAIRS][CARRY_DEPTH];

  // Symbols timed against the earliest S0 of the fetch that uses them
  // (section Symbols at their deadline), and each symbol's acceptance edge
  bit          deadline_on;
  int          deadline_edge;
  int          deadline_last;
  int          deadline_trials;
  int          deadline_lead  [NUM_PAIRS];
  int          deadline_extra [NUM_PAIRS];
  int          deadline_band  [NUM_PAIRS];
  int          deadline_from  [NUM_PAIRS][3];
  int          deadline_to    [NUM_PAIRS][3];
  int          advance_fetch  [MAX_PER_PAIR];
  int          symbol_edge    [NUM_PAIRS][MAX_PER_PAIR];
  bit          symbol_late    [NUM_PAIRS][MAX_PER_PAIR];

  function automatic logic [7:0] row_index(input int fetch);
    logic [31:0] phase;
    phase = 32'(longint'(fetch + 1) * longint'(rate_nom));
    return phase[31] ? ~phase[30:23] : phase[30:23];
  endfunction

  task automatic check_sample(input int index, input logic [35:0] sample);
    logic [35:0] expected;
    logic [35:0] other;
    int          line;
    int          row;
    int          pair;
    bit          is_new;
    bit          is_old;

    expected = exp_mem[index];
    other    = alt_mem[index];
    case (compare_mode)

      // a flushed stream resumes at each pair's next fetch of the case
      CMP_EXACT: begin
        pair = index % NUM_PAIRS;
        if (resync[pair]) begin
          line = last_line[pair] + NUM_PAIRS;
          while (line < NUM_PAIRS * num_samples && line <= last_line[pair] + NUM_PAIRS * 48
                 && sample != exp_mem[line])
            line += NUM_PAIRS;
          exact_shift[pair] = (line - index) / NUM_PAIRS;
          resync[pair]      = 1'b0;
        end
        line = index + NUM_PAIRS * exact_shift[pair];
        last_line[pair] = line;
        if (index / NUM_PAIRS >= exact_until[index % NUM_PAIRS]) begin
          if (sample[34:32] != 3'(index % NUM_PAIRS)) begin
            mismatches++;
            fail($sformatf("sample %0d from pair %0d out of pair order", index, sample[34:32]));
          end
        end else if (line >= NUM_PAIRS * num_samples) begin
          fail($sformatf("sample %0d of pair %0d lies beyond the case", line / NUM_PAIRS, index % NUM_PAIRS));
        end else if (sample != exp_mem[line]) begin
          mismatches++;
          fail($sformatf("sample %0d (pair %0d, index %0d): got %h expected %h",
                         index, index % NUM_PAIRS, line / NUM_PAIRS, sample, exp_mem[line]));
        end else if (sample[31:16] inside {16'h7fff, 16'h8000} || sample[15:0] inside {16'h7fff, 16'h8000}) begin
          saturated++;
        end
      end

      // roll-off switch: expected (set 0) turns into alt (set 1) once
      CMP_SWITCH: begin
        is_old = (sample == expected);
        is_new = (sample == other);
        if (!is_old && !is_new) begin
          mismatches++;
          fail($sformatf("sample %0d matches neither roll-off set: got %h, set 0 %h, set 1 %h",
                         index, sample, expected, other));
        end else if (is_old && !is_new && (switch_seen_new || index >= switch_new_from)) begin
          mismatches++;
          fail($sformatf("sample %0d uses roll-off set 0 after the switch", index));
        end
        if (is_new && !is_old)
          switch_seen_new = 1'b1;
        if (is_new)
          alt_count++;
      end

      // set 1 selected, set-1 rows being rewritten with set-0 contents
      CMP_ROWS: begin
        row    = 256 + int'(row_index(index / NUM_PAIRS));
        is_old = (sample == other);
        is_new = (sample == expected);
        if (!is_old && !is_new) begin
          mismatches++;
          fail($sformatf("sample %0d row %0d mixes old and new taps: got %h, old %h, new %h",
                         index, row, sample, other, expected));
        end else if (commit_start[row] == NEVER && !is_old) begin
          mismatches++;
          fail($sformatf("sample %0d row %0d shows new contents before its commit", index, row));
        end else if (commit_done[row] != NEVER && index >= commit_done[row] + 40 && !is_new) begin
          mismatches++;
          fail($sformatf("sample %0d row %0d shows old contents after its commit", index, row));
        end
        if (is_new && !is_old)
          either_count++;
      end

      // muted pairs send 0, the others the unmuted case
      CMP_MUTE: begin
        pair   = index % NUM_PAIRS;
        other  = {1'b0, 3'(pair), 32'h0};
        is_old = (sample == (mute_now[pair] ? other : expected));
        is_new = (sample == (mute_next[pair] ? other : expected));
        if (index / NUM_PAIRS >= exact_until[pair] && index != mute_single[pair]) begin
          if (sample[34:32] != 3'(pair)) begin
            mismatches++;
            fail($sformatf("sample %0d from pair %0d out of pair order", index, sample[34:32]));
          end
        end else if (index == mute_single[pair]) begin
          if (sample != other) begin
            mismatches++;
            fail($sformatf("sample %0d (pair %0d) not muted: got %h", index, pair, sample));
          end
          mute_single[pair] = NEVER;
        end else if (!mute_pending[pair] && !is_old) begin
          mismatches++;
          fail($sformatf("sample %0d (pair %0d, mute %0d): got %h expected %h", index, pair, mute_now[pair],
                         sample, mute_now[pair] ? other : expected));
        end else if (mute_pending[pair] && !is_old && !is_new) begin
          mismatches++;
          fail($sformatf("sample %0d (pair %0d) is neither muted nor the case: got %h expected %h", index, pair,
                         sample, expected));
        end else if (mute_pending[pair] && !is_old) begin
          if (index < mute_low || index > mute_high) begin
            mismatches++;
            fail($sformatf("pair %0d switches to mute %0d at sample %0d, outside %0d to %0d", pair,
                           mute_next[pair], index, mute_low, mute_high));
          end
          mute_now[pair]     = mute_next[pair];
          mute_pending[pair] = 1'b0;
          mute_switches++;
        end else if (mute_pending[pair] && !is_new && index > mute_high) begin
          mismatches++;
          fail($sformatf("pair %0d still at mute %0d at sample %0d, after %0d", pair, mute_now[pair], index,
                         mute_high));
          mute_pending[pair] = 1'b0;
        end
      end

      // muted exactly where the resume test expects, the case elsewhere
      CMP_MARK: begin
        pair  = index % NUM_PAIRS;
        other = {1'b0, 3'(pair), 32'h0};
        is_new = mark_expect.exists(index);
        if (is_new ? sample != other : sample != expected) begin
          mismatches++;
          fail($sformatf("sample %0d (pair %0d, fetch %0d) %s: got %h, case %h", index, pair, index / NUM_PAIRS,
                         is_new ? "not muted" : (sample == other ? "muted" : "differs"), sample, expected));
        end
      end

      // window from the symbols that met their deadline
      CMP_DEADLINE: begin
        expected = window_sample(index % NUM_PAIRS, index / NUM_PAIRS, rate_nom, 1'b1);
        if (sample != expected) begin
          mismatches++;
          fail($sformatf("trial %0d: sample %0d (pair %0d, fetch %0d): got %h expected %h", deadline_trials, index,
                         index % NUM_PAIRS, index / NUM_PAIRS, sample, expected));
        end
      end
      default: ;
    endcase
  endtask

  always @(negedge clk_smp) begin
    logic [35:0] line;
    logic [35:0] sample;
    bit          ready;
    bit          take;
    int          pair;
    int          index;

    // residual for the sample taken at the edge just passed
    res_valid = 1'b0;
    if (take_q && res_on) begin
      if (res_owed[int'(take_pair_q)] > 0) begin
        res_valid = 1'b1;
        res_pair  = take_pair_q;
        {res_i, res_q} = OWED_RESIDUAL;
        res_owed[int'(take_pair_q)]--;
      end else if (carry_on) begin
        pair  = int'(take_pair_q);
        index = carry_count[pair] - 1 - res_latency;
        if (index >= 0 && index < CARRY_DEPTH) begin
          res_valid = 1'b1;
          res_pair  = take_pair_q;
          if (carry_new) begin
            res_i = carry_value[pair][index][31:16];
            res_q = carry_value[pair][index][15:0];
          end else if (take_index_q >= carry_quiet_from) begin
            res_i = 16'h0;
            res_q = 16'h0;
          end else begin
            line  = res_mem[NUM_PAIRS * index + pair];
            res_i = line[31:16];
            res_q = line[15:0];
            carry_loud[pair]++;
          end
        end
      end else if (res_zero) begin
        res_valid = (take_index_q - res_zero_base >= NUM_PAIRS * res_latency);
        res_pair  = take_pair_q;
        res_i     = 16'h0;
        res_q     = 16'h0;
        if (res_craft.exists(take_index_q - NUM_PAIRS * res_latency))
          {res_i, res_q} = res_craft[take_index_q - NUM_PAIRS * res_latency];
      end else if (take_index_q >= NUM_PAIRS * res_latency
                   && take_index_q - NUM_PAIRS * res_latency < NUM_PAIRS * num_residuals) begin
        line      = res_mem[take_index_q - NUM_PAIRS * res_latency];
        res_valid = 1'b1;
        res_pair  = line[34:32];
        res_i     = line[31:16];
        res_q     = line[15:0];
        if ((take_index_q - NUM_PAIRS * res_latency) / NUM_PAIRS == res_drop[int'(res_pair)]) begin
          res_valid = 1'b0;
          res_dropped++;
        end
      end
    end
    if (res_valid)
      res_last_pair = int'(res_pair);

    // residuals for unused pairs go in idle cycles after the last pair's
    if (!res_valid && res_on && res_stray && res_last_pair >= NUM_PAIRS - 1
        && res_last_pair < PAIR_INDICES - 1 && stray_next() % 2 == 0) begin
      res_valid     = 1'b1;
      res_pair      = 3'(res_last_pair + 1);
      res_i         = 16'(stray_next());
      res_q         = 16'(stray_next());
      res_last_pair = int'(res_pair);
      res_strays++;
    end

    // one residual placed by the test itself
    if (!res_valid && inject_pending) begin
      res_valid      = 1'b1;
      res_pair       = inject_line[34:32];
      res_i          = inject_line[31:16];
      res_q          = inject_line[15:0];
      inject_pending = 1'b0;
    end

    // ready for the coming edge
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_PACED: begin
        pace_phase = (pace_phase + 1) % pace_period;
        ready      = (pace_phase != 0);
      end
      READY_RANDOM: begin
        if (pause_left > 0) begin
          ready = 1'b0;
          pause_left--;
        end else if (random_next() % 6 == 0) begin
          ready      = 1'b0;
          pause_left = random_range(0, 20);
        end else begin
          ready = 1'b1;
        end
      end
      default: ready = 1'b0;
    endcase
    if (conv_on && taken >= stop_at)
      ready = 1'b0;

    // A converter that is off takes nothing. With ready left high it would
    // take samples whose residuals it never returns, a protocol error that
    // leaves each such pair one sample short (specification 3.6).
    if (!conv_on)
      ready = 1'b0;

    take = conv_on && ready && ref_valid;
    if (conv_on && ready && !ref_valid && taken >= window_low && taken < window_high)
      window_bubbles++;
    if (take) begin
      sample = {1'b0, ref_pair, ref_i, ref_q};
      if (compare_mode != CMP_NONE && taken < NUM_PAIRS * num_samples)
        check_sample(taken, sample);
      if (compare_mode == CMP_NONE && last_pair >= 0 && int'(ref_pair) != (last_pair + 1) % NUM_PAIRS)
        fail($sformatf("egress pair %0d follows pair %0d", ref_pair, last_pair));
      last_pair = int'(ref_pair);
      if (taken < 48)
        first_taken[taken] = sample;
      if (taken == window_low)
        window_first = $realtime;
      if (taken < window_high)
        window_last = $realtime;
      take_index_q = taken;
      take_pair_q  = ref_pair;
      taken++;

      // per-pair count, and the samples of the stream after the reset
      pair = int'(ref_pair);
      if (carry_on && pair < NUM_PAIRS) begin
        index = carry_count[pair] - carry_base[pair];
        if (carry_new && index < CARRY_DEPTH)
          carry_sample[pair][index] = {ref_i, ref_q};
        carry_count[pair]++;
      end
    end
    take_q    = take;
    ref_ready = ready;
  end

  task automatic converter_restart();
    conv_on         = 1'b0;
    ready_mode      = READY_LOW;
    taken           = 0;
    stop_at         = NEVER;
    take_q          = 1'b0;
    last_pair       = -1;
    pause_left      = 0;
    res_zero        = 1'b0;
    switch_seen_new = 1'b0;
    switch_new_from = NEVER;
    carry_new       = 1'b0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      carry_count[pair] = 0;
      carry_base[pair]  = 0;
      carry_loud[pair]  = 0;
      exact_shift[pair] = 0;
      resync[pair]      = 1'b0;
      last_line[pair]   = pair - NUM_PAIRS;
      res_owed[pair]    = 0;
    end
  endtask

  task automatic wait_taken(input int count, input int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (taken < count) begin
      @(negedge clk_smp);
      if ($realtime > deadline) begin
        fail($sformatf("egress stalled at sample %0d of %0d (ref_valid %b)", taken, count, ref_valid));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Decoder: symbol delivery
  // ==========================================================================

  bit dec_on;
  bit dec_hold;
  int dec_cap;
  int dec_only;
  bit dec_restart;
  bit dec_stray;
  int dec_next [NUM_PAIRS];
  int dec_limit;
  int dec_turn;
  bit dec_take_q;
  int dec_pair_q;
  int dec_blocked;
  int dec_blocked_max;
  int dec_strays;
  int dec_pair_cap [NUM_PAIRS];
  int dec_plan_pair;
  int dec_plan_edge;

  // Rings counted by the bench, valid from empty rings with RUN clear
  bit ring_watch;
  int ring_fullest;

  function automatic int dec_eligible();
    int pair;
    for (int step = 0; step < NUM_PAIRS; step++) begin
      pair = (dec_turn + step) % NUM_PAIRS;
      if (dec_next[pair] < pair_total[pair] && dec_next[pair] < dec_cap && dec_next[pair] < dec_pair_cap[pair]
          && (dec_only < 0 || pair == dec_only)
          && pair_release[pair][dec_next[pair]] <= dec_limit)
        return pair;
    end
    return -1;
  endfunction

  always @(negedge clk_core) begin
    int pair;

    if (dec_restart) begin
      for (int index = 0; index < NUM_PAIRS; index++)
        dec_next[index] = 0;
      dec_take_q  = 1'b0;
      dec_turn    = 0;
      sym_valid   = 1'b0;
      dec_restart = 1'b0;
    end

    // symbol accepted at the edge just passed
    if (dec_take_q) begin
      if (dec_pair_q < NUM_PAIRS) begin
        if (dec_next[dec_pair_q] < MAX_PER_PAIR)
          symbol_edge[dec_pair_q][dec_next[dec_pair_q]] = core_edges;
        dec_next[dec_pair_q]++;
      end else begin
        dec_strays++;
      end
      sym_valid = 1'b0;
    end

    // ready limits
    if (ring_watch && core_rst_core_edges == 0) begin
      ring_fullest = 0;
      for (int index = 0; index < NUM_PAIRS; index++)
        if (dec_next[index] > ring_fullest)
          ring_fullest = dec_next[index];
      if (ring_fullest >= 63 && sym_ready)
        fail($sformatf("sym_ready high with a ring holding %0d symbols", ring_fullest));
      if (ring_fullest <= 61 && !sym_ready)
        fail($sformatf("sym_ready low with every ring at %0d symbols or fewer", ring_fullest));
    end

    // planned symbol, accepted at exactly the planned edge
    if (dec_plan_pair >= 0 && core_edges + 1 >= dec_plan_edge) begin
      if (sym_valid || !sym_ready || core_edges + 1 > dec_plan_edge)
        fail($sformatf("symbol of pair %0d not accepted at core edge %0d", dec_plan_pair, dec_plan_edge));
      sym_valid     = 1'b1;
      sym_pair      = 3'(dec_plan_pair);
      sym_i         = pair_symbol[dec_plan_pair][dec_next[dec_plan_pair]][11:6];
      sym_q         = pair_symbol[dec_plan_pair][dec_next[dec_plan_pair]][5:0];
      dec_plan_pair = -1;
    end

    // a symbol that is shown stays until it is taken
    if (!sym_valid && dec_on && !dec_hold && dec_stray && stray_next() % 8 == 0) begin
      sym_valid = 1'b1;
      sym_pair  = 3'(NUM_PAIRS + int'(stray_next() % (PAIR_INDICES - NUM_PAIRS)));
      sym_i     = 6'(stray_next());
      sym_q     = 6'(stray_next());
    end
    if (!sym_valid && dec_on && !dec_hold) begin
      pair = deadline_on ? deadline_pick() : dec_eligible();
      if (pair >= 0) begin
        sym_valid = 1'b1;
        sym_pair  = 3'(pair);
        sym_i     = pair_symbol[pair][dec_next[pair]][11:6];
        sym_q     = pair_symbol[pair][dec_next[pair]][5:0];
        dec_turn  = (pair + 1) % NUM_PAIRS;
      end
    end
    if (!dec_on)
      sym_valid = 1'b0;

    dec_take_q = sym_valid && sym_ready;
    dec_pair_q = int'(sym_pair);
    dec_blocked = (sym_valid && !sym_ready) ? dec_blocked + 1 : 0;
    if (dec_blocked > dec_blocked_max)
      dec_blocked_max = dec_blocked;
  end

  function automatic int dec_pending(input int limit);
    int count;
    count = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      for (int index = dec_next[pair]; index < pair_total[pair]; index++)
        if (pair_release[pair][index] <= limit)
          count++;
    return count;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit axi_random_ready;
  bit axi_abort_on_reset;

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #2.0;
  endtask

  function automatic bit axi_ready_choice();
    return axi_random_ready ? (random_next() % 3 != 0) : 1'b1;
  endfunction

  // Each channel pair is served by its own process, so that the many
  // register accesses below stay small when the simulator inlines them.
  bit          write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_order;
  logic [1:0]  write_response;
  bit          read_request;
  logic [11:0] read_address;
  logic [31:0] read_result;
  logic [1:0]  read_response_q;

  // order: 0 address and data together, 1 address first, 2 data first
  always begin : write_server
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_shake;
    bit w_shake;
    bit b_shake;
    int cycles;

    wait (write_request);
    aw_done        = 1'b0;
    w_done         = 1'b0;
    b_done         = 1'b0;
    cycles         = 0;
    write_response = ABORTED;
    s_axi_awaddr   = write_address;
    s_axi_wdata    = write_data;
    s_axi_wstrb    = write_strobe;
    s_axi_awvalid  = (write_order != 2);
    s_axi_wvalid   = (write_order != 1);
    s_axi_bready   = axi_ready_choice();
    while (!b_done) begin
      if (s_axi_bvalid && !(aw_done && w_done))
        fail($sformatf("write response at %h before address and data were taken", write_address));
      aw_shake = s_axi_awvalid && s_axi_awready;
      w_shake  = s_axi_wvalid && s_axi_wready;
      b_shake  = s_axi_bvalid && s_axi_bready;
      if (b_shake)
        write_response = s_axi_bresp;
      cfg_tick();
      if (aw_shake) begin
        aw_done       = 1'b1;
        s_axi_awvalid = 1'b0;
        if (write_order == 1 && !w_done)
          s_axi_wvalid = 1'b1;
      end
      if (w_shake) begin
        w_done       = 1'b1;
        s_axi_wvalid = 1'b0;
        if (write_order == 2 && !aw_done)
          s_axi_awvalid = 1'b1;
      end
      b_done       = b_shake;
      s_axi_bready = b_done ? 1'b1 : axi_ready_choice();
      cycles++;
      if (axi_abort_on_reset && cfg_rst_cfg_edges >= 1) begin
        s_axi_awvalid  = 1'b0;
        s_axi_wvalid   = 1'b0;
        write_response = ABORTED;
        break;
      end
      if (cycles > 3000) begin
        fail($sformatf("write to %h never completed", write_address));
        finish_run();
      end
    end
    if (b_done && s_axi_bvalid)
      fail($sformatf("write response at %h presented again after it was taken", write_address));
    write_request = 1'b0;
  end

  always begin : read_server
    bit ar_done;
    bit r_done;
    bit ar_shake;
    bit r_shake;
    int cycles;

    wait (read_request);
    ar_done         = 1'b0;
    r_done          = 1'b0;
    cycles          = 0;
    read_result     = 32'h0;
    read_response_q = ABORTED;
    s_axi_araddr    = read_address;
    s_axi_arvalid   = 1'b1;
    s_axi_rready    = axi_ready_choice();
    while (!r_done) begin
      if (s_axi_rvalid && !ar_done)
        fail($sformatf("read data at %h before the address was taken", read_address));
      ar_shake = s_axi_arvalid && s_axi_arready;
      r_shake  = s_axi_rvalid && s_axi_rready;
      if (r_shake) begin
        read_result     = s_axi_rdata;
        read_response_q = s_axi_rresp;
      end
      cfg_tick();
      if (ar_shake) begin
        ar_done       = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      r_done       = r_shake;
      s_axi_rready = r_done ? 1'b1 : axi_ready_choice();
      cycles++;
      if (axi_abort_on_reset && cfg_rst_cfg_edges >= 1) begin
        s_axi_arvalid   = 1'b0;
        read_response_q = ABORTED;
        break;
      end
      if (cycles > 3000) begin
        fail($sformatf("read of %h never completed", read_address));
        finish_run();
      end
    end
    if (r_done && s_axi_rvalid)
      fail($sformatf("read data of %h presented again after it was taken", read_address));
    read_request = 1'b0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_order   = order;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data     = read_result;
    response = read_response_q;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response != OKAY)
      fail($sformatf("write %h to %h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", label, address, data, expected));
  endtask

  // Accesses whose handshake falls on a chosen clk_cfg edge, counted from
  // the start of the run. The slave must be idle one cycle ahead.
  int cfg_edges;

  always @(posedge clk_cfg)
    cfg_edges++;

  task automatic write_at_edge(input logic [11:0] address, input logic [31:0] data, input int edge_number);
    bit b_done;

    if (cfg_edges >= edge_number)
      fail($sformatf("write to %h planned for cfg edge %0d at edge %0d", address, edge_number, cfg_edges));
    while (cfg_edges < edge_number - 1)
      cfg_tick();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    if (!s_axi_awready || !s_axi_wready)
      fail($sformatf("write to %h not taken at cfg edge %0d", address, edge_number));
    cfg_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    b_done        = 1'b0;
    for (int cycle = 0; cycle < 20 && !b_done; cycle++) begin
      b_done = s_axi_bvalid;
      if (b_done && s_axi_bresp != OKAY)
        fail($sformatf("write to %h at cfg edge %0d answered %0d", address, edge_number, s_axi_bresp));
      cfg_tick();
    end
    if (!b_done)
      fail($sformatf("write to %h at cfg edge %0d never answered", address, edge_number));
  endtask

  int read_valid_edge;

  task automatic read_at_edge(input logic [11:0] address, input int edge_number, output logic [31:0] data);
    bit r_done;

    if (cfg_edges >= edge_number)
      fail($sformatf("read of %h planned for cfg edge %0d at edge %0d", address, edge_number, cfg_edges));
    while (cfg_edges < edge_number - 1)
      cfg_tick();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    if (!s_axi_arready)
      fail($sformatf("read of %h not taken at cfg edge %0d", address, edge_number));
    cfg_tick();
    s_axi_arvalid = 1'b0;
    r_done        = 1'b0;
    data          = 32'h0;
    for (int cycle = 0; cycle < 20 && !r_done; cycle++) begin
      r_done          = s_axi_rvalid;
      data            = s_axi_rdata;
      read_valid_edge = cfg_edges;
      cfg_tick();
    end
    if (!r_done)
      fail($sformatf("read of %h at cfg edge %0d never answered", address, edge_number));
  endtask

  // Pair indices NUM_PAIRS and above exist in the map and read as 0.
  task automatic check_unused_pairs(input logic [31:0] value, input string label);
    logic [7:0] unused;
    unused = ~PAIR_MASK;
    if ((value[7:0] & unused) != 8'h00 || (value[15:8] & unused) != 8'h00)
      fail($sformatf("%s %h has bits set for an unused pair", label, value));
  endtask

  task automatic expect_unused_registers(input string label);
    for (int pair = NUM_PAIRS; pair < PAIR_INDICES; pair++) begin
      reg_expect(REG_RATE + 12'(4 * pair), 32'h0, $sformatf("%s, RATE%0d of an unused pair", label, pair));
      reg_expect(REG_OCCUPANCY + 12'(4 * pair), 32'h0,
                 $sformatf("%s, OCCUPANCY%0d of an unused pair", label, pair));
    end
  endtask

  // ==========================================================================
  // Coefficient access
  // ==========================================================================

  task automatic coef_stage(input int row, input logic [143:0] data);
    reg_write(REG_COEF_ROW, 32'(row));
    for (int word = 0; word < 4; word++)
      reg_write(REG_COEF_WDATA + 12'(4 * word), data[32 * word +: 32]);
    reg_write(REG_COEF_WDATA + 12'd16, {16'h0, data[143:128]});
  endtask

  task automatic coef_write(input int row, input logic [143:0] data);
    logic [1:0] response;
    coef_stage(row, data);
    axi_write(REG_COEF_CMD, 32'd1, 4'hf, response);
    if (response != OKAY)
      fail($sformatf("row %0d write command answered %0d", row, response));
  endtask

  task automatic coef_fetch(output logic [143:0] data);
    logic [31:0] word;
    for (int index = 0; index < 5; index++) begin
      reg_read(REG_COEF_RDATA + 12'(4 * index), word);
      if (index < 4)
        data[32 * index +: 32] = word;
      else begin
        data[143:128] = word[15:0];
        if (word[31:16] != 16'h0)
          fail($sformatf("COEF_RDATA4 upper bits read %h", word[31:16]));
      end
    end
  endtask

  // A command with STATUS read back to back from the cycle after its
  // acceptance. Busy counts the reads that saw bit 16 while the command was
  // open. A read taken after the write response must see it low.
  task automatic coef_command_watched(input logic [31:0] command, output logic [1:0] response,
                                      inout int busy);
    int accept_edge;
    int response_edge;
    bit aw_shake;
    bit w_shake;
    bit ar_shake;
    bit r_shake;
    bit b_shake;
    int read_edge;
    int late_reads;

    accept_edge   = NEVER;
    response_edge = NEVER;
    read_edge     = NEVER;
    late_reads    = 0;
    response      = ABORTED;
    cfg_tick();
    s_axi_awaddr  = REG_COEF_CMD;
    s_axi_wdata   = command;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = REG_STATUS;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    for (int edge_number = 0; edge_number < 400 && late_reads < 2; edge_number++) begin
      aw_shake = s_axi_awvalid && s_axi_awready;
      w_shake  = s_axi_wvalid && s_axi_wready;
      ar_shake = s_axi_arvalid && s_axi_arready;
      r_shake  = s_axi_rvalid && s_axi_rready;
      b_shake  = s_axi_bvalid && s_axi_bready;
      if (r_shake && read_edge != NEVER) begin
        if (read_edge > response_edge && s_axi_rdata[16])
          fail($sformatf("STATUS %h read %0d cycles after the COEF_CMD response still shows busy",
                         s_axi_rdata, read_edge - response_edge));
        if (read_edge > accept_edge && read_edge <= response_edge && s_axi_rdata[16])
          busy++;
        if (read_edge > response_edge)
          late_reads++;
        read_edge = NEVER;
      end
      if (b_shake) begin
        response      = s_axi_bresp;
        response_edge = edge_number;
      end
      if (ar_shake)
        read_edge = edge_number;
      cfg_tick();
      if (aw_shake)
        s_axi_awvalid = 1'b0;
      if (w_shake)
        s_axi_wvalid = 1'b0;
      if ((aw_shake || w_shake) && !s_axi_awvalid && !s_axi_wvalid)
        accept_edge = edge_number;
      if (ar_shake)
        s_axi_arvalid = 1'b0;
      if (accept_edge != NEVER && read_edge == NEVER && !s_axi_arvalid)
        s_axi_arvalid = 1'b1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    if (response == ABORTED || late_reads < 2)
      fail($sformatf("COEF_CMD %0d with STATUS reads did not complete", command));
  endtask

  task automatic coef_read(input int row, output logic [143:0] data);
    logic [1:0] response;
    reg_write(REG_COEF_ROW, 32'(row));
    axi_write(REG_COEF_CMD, 32'd2, 4'hf, response);
    if (response != OKAY)
      fail($sformatf("row %0d read command answered %0d", row, response));
    coef_fetch(data);
  endtask

  task automatic coef_expect(input int row, input logic [143:0] expected, input string label);
    logic [143:0] data;
    coef_read(row, data);
    if (data !== expected)
      fail($sformatf("%s: row %0d reads %h, expected %h", label, row, data, expected));
  endtask

  function automatic logic [143:0] random_row();
    logic [143:0] data;
    for (int word = 0; word < 5; word++)
      data[32 * word +: 32] = random_next();
    return data;
  endfunction

  // ==========================================================================
  // Case sequencing
  // ==========================================================================

  task automatic reset_pulse(input bit core, input bit cfg, input bit smp, input real length);
    if (core) rst_core_n = 1'b0;
    if (cfg)  rst_cfg_n  = 1'b0;
    if (smp)  rst_smp_n  = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_smp_n  = 1'b1;
  endtask

  task automatic program_case(input bit run);
    reg_write(REG_RATE_NOM, rate_nom);
    reg_write(REG_LOOP_GAIN, loop_gain);
    reg_write(REG_RES_LATENCY, 32'(res_latency));
    reg_write(REG_RING_DELAY, 32'(ring_delay));
    reg_write(REG_LOCK_THRESH, 32'(lock_thresh));
    reg_write(REG_TIMEOUT, 32'(timeout_cycles));
    reg_write(REG_CTRL, (case_ctrl & (CTRL_ROLL | CTRL_HOLD)) | (run ? CTRL_RUN : 32'h0));
  endtask

  // With both sets asked for, each listed row's partner in the other set is
  // loaded as well unless the list already names rows of both sets.
  task automatic load_rows(input bit both_sets);
    int row;
    bit mixed;
    mixed = 1'b0;
    for (int index = 0; index < row_count; index++)
      if (row_list[index][8] != row_list[0][8])
        mixed = 1'b1;
    for (int index = 0; index < row_count; index++) begin
      row = int'(row_list[index]);
      coef_write(row, coef_mem[row]);
      if (both_sets && !mixed)
        coef_write(row ^ 256, coef_mem[row ^ 256]);
    end
  endtask

  // Symbols with release 0 go in before RUN. The rings must hold more than
  // RING_DELAY so that every pair consumes from its first advance on.
  task automatic preload();
    realtime deadline;
    bit      ready;
    int      pending;

    dec_limit = 0;
    dec_on    = 1'b1;
    deadline  = $realtime + 20000.0;
    forever begin
      core_cycles(8);
      ready = 1'b1;
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        if (dec_next[pair] < ring_delay + 2 && dec_next[pair] < pair_total[pair]
            && pair_release[pair][dec_next[pair]] == 0)
          ready = 1'b0;
      pending = dec_pending(0);
      if (has_release ? (pending == 0 || dec_blocked > 16) : ready)
        break;
      if ($realtime > deadline) begin
        fail("preload of symbols did not finish");
        finish_run();
      end
    end
  endtask

  task automatic start_case(input int mode, input int compare);
    converter_restart();
    preload();
    reg_write(REG_CTRL, (case_ctrl & (CTRL_ROLL | CTRL_HOLD)) | CTRL_RUN);
    compare_mode = compare;
    res_on       = 1'b1;
    ready_mode   = mode;
    conv_on      = 1'b1;
  endtask

  // Run a few symbols per pair at the nominal rate with the loop held until
  // every ring runs dry, so that each pair underruns with its last outputs
  // still nonzero. Then clear RUN with the FIFOs empty, program the case and
  // start again from symbol 0, which must match a start from reset (no stale
  // sample history, phase, rate or window).
  task automatic start_after_drain(input int given);
    int fetches;

    fetches = 2 * given + 6;
    dec_cap = given;
    reg_write(REG_RATE_NOM, 32'h8000_0000);
    converter_restart();
    preload();
    reg_write(REG_CTRL, (case_ctrl & CTRL_ROLL) | CTRL_HOLD | CTRL_RUN);
    compare_mode = CMP_NONE;
    res_on       = 1'b1;
    ready_mode   = READY_HIGH;
    conv_on      = 1'b1;
    stop_at      = NUM_PAIRS * (fetches - GRANT_LEAD);
    wait_taken(stop_at, 100);
    core_cycles(64);
    res_on  = 1'b0;
    stop_at = NUM_PAIRS * fetches;
    wait_taken(stop_at, 100);
    reg_write(REG_CTRL, (case_ctrl & CTRL_ROLL) | CTRL_HOLD);
    core_cycles(8);

    for (int pair = 0; pair < NUM_PAIRS; pair++)
      reg_expect(REG_OCCUPANCY + 12'(4 * pair), 32'h0, $sformatf("OCCUPANCY%0d after the rings ran dry", pair));
    reg_expect(REG_FLAGS, {24'h0, PAIR_MASK}, "FLAGS after the rings ran dry");
    reg_expect(REG_STATUS, 32'h0, "STATUS with RUN cleared");
    if (ref_valid)
      fail("reference FIFO not empty after every fetched sample was taken");
    reg_write(REG_FLAGS, 32'h0000_ffff);
    note($sformatf("%0d symbols per pair run dry after %0d fetches, RUN cleared", given, fetches));

    dec_cap = NEVER;
    dec_restart = 1'b1;
    program_case(1'b0);
    res_on = 1'b1;
    start_case(READY_HIGH, CMP_EXACT);
  endtask

  // Stop the converter, clear RUN and flush rings and FIFOs with a core reset.
  task automatic restart_case(input int mode, input int compare);
    ready_mode = READY_LOW;
    conv_on    = 1'b0;
    smp_cycles(2);
    reg_write(REG_CTRL, case_ctrl & (CTRL_ROLL | CTRL_HOLD));
    rst_core_n = 1'b0;
    core_cycles(4);
    dec_restart = 1'b1;
    #(110.0);
    rst_core_n = 1'b1;
    start_case(mode, compare);
  endtask

  // Expected loop state after the first count residuals of one pair. The
  // slope at sample r is the sign carried by sample r + 1.
  function automatic logic [31:0] loop_update(inout longint integ, input longint error);
    longint correction;
    longint sum;
    int     kp;
    int     ki;

    kp         = int'(loop_gain[3:0]);
    ki         = int'(loop_gain[11:8]);
    integ      = integ + (error <<< ki);
    integ      = integ > 64'sh7fff_ffff ? 64'sh7fff_ffff : (integ < -64'sh8000_0000 ? -64'sh8000_0000 : integ);
    correction = integ + (error <<< kp);
    correction = correction > 64'sh7fff_ffff ? 64'sh7fff_ffff
               : (correction < -64'sh8000_0000 ? -64'sh8000_0000 : correction);
    sum        = longint'(rate_nom) + correction;
    return sum < 0 ? 32'h0 : (sum > 64'sh0_ffff_ffff ? 32'hffff_ffff : sum[31:0]);
  endfunction

  // REF_MUTE bit and LOOP_HOLD of one pair's fetch, from the mute events
  function automatic bit muted_at(input int pair, input int fetch);
    bit muted;
    muted = 1'b0;
    for (int number = 0; number < num_events; number++)
      if (event_index[number] <= NUM_PAIRS * fetch + pair)
        muted = event_mute[number][pair];
    return muted;
  endfunction

  function automatic bit held_at(input int pair, input int fetch);
    bit held;
    held = case_ctrl[2];
    for (int number = 0; number < num_events; number++)
      if (event_index[number] <= NUM_PAIRS * fetch + pair)
        held = event_ctrl[number][2];
    return held;
  endfunction

  // lock count after each residual of the last loop_expect call
  int lock_trace [MAX_PER_PAIR];

  function automatic void loop_expect(input int pair, input int count, output logic [31:0] rate,
                                      output int lock, output longint integ);
    longint error;
    int     sign_i;
    int     sign_q;
    int     now_i;
    int     now_q;
    int     old_i;
    int     old_q;
    int     fetch;
    int     hold_count;
    bit     held;

    integ      = 0;
    rate       = rate_nom;
    lock       = 0;
    fetch      = 0;
    hold_count = 0;
    for (int index = 0; index < count; index++) begin
      // Residual r is taken just before the fetch r + RES_LATENCY + 4 that
      // it releases, so it sees the hold count of the fetches before that.
      for (; fetch < index + res_latency + GRANT_LEAD; fetch++)
        if (num_events > 0 && muted_at(pair, fetch))
          hold_count = res_latency + HOLD_MARGIN;
      held = (num_events > 0 ? held_at(pair, fetch) : case_ctrl[2]) || hold_count > 0;
      if (hold_count > 0)
        hold_count--;
      now_i  = int'($signed(exp_mem[NUM_PAIRS * (index + 1) + pair][31:16]));
      now_q  = int'($signed(exp_mem[NUM_PAIRS * (index + 1) + pair][15:0]));
      old_i  = index >= 1 ? int'($signed(exp_mem[NUM_PAIRS * (index - 1) + pair][31:16])) : 0;
      old_q  = index >= 1 ? int'($signed(exp_mem[NUM_PAIRS * (index - 1) + pair][15:0])) : 0;
      sign_i = (now_i - old_i) < 0;
      sign_q = (now_q - old_q) < 0;
      error  = (sign_i ? -longint'($signed(res_mem[NUM_PAIRS * index + pair][31:16]))
                       : longint'($signed(res_mem[NUM_PAIRS * index + pair][31:16])))
             + (sign_q ? -longint'($signed(res_mem[NUM_PAIRS * index + pair][15:0]))
                       : longint'($signed(res_mem[NUM_PAIRS * index + pair][15:0])));
      if (!held)
        rate = loop_update(integ, error);
      if ((error < 0 ? -error : error) < longint'(lock_thresh))
        lock = lock < 64 ? lock + 1 : 64;
      else
        lock = 0;
      if (index < MAX_PER_PAIR)
        lock_trace[index] = lock;
    end
  endfunction

  // Egress stops GRANT_LEAD samples per pair before the end. The grants then
  // allow exactly sample_limit fetches per pair, because fetch j of a pair
  // needs the residual that follows its sample j - GRANT_LEAD.
  function automatic int freeze_point();
    return NUM_PAIRS * (sample_limit - GRANT_LEAD);
  endfunction

  longint frozen_integ [NUM_PAIRS];

  // End of a case: freeze, judge the frozen state, then drain.
  task automatic finish_case(input bit check_loop);
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] rate;
    logic [31:0] occupancy;
    logic [7:0]  lock_bits;
    logic [7:0]  underrun_bits;
    logic [7:0]  consuming_bits;
    logic [31:0] rates [NUM_PAIRS];
    longint      integ;
    int          lock;
    int          consumed;
    bit          final_known;

    stop_at = freeze_point();
    wait_taken(stop_at, 200);
    core_cycles(64);

    consumed  = sample_limit - GRANT_LEAD;
    lock_bits = 8'h00;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      loop_expect(pair, consumed - res_latency, rates[pair], lock, integ);
      frozen_integ[pair] = integ;
      lock_bits[pair] = (lock == 64);
    end

    // underrun and consuming as the model leaves them
    final_known = 1'b1;
    if (has_final && sample_limit == num_samples) begin
      underrun_bits  = final_mem[0][7:0];
      consuming_bits = final_mem[1][7:0];
    end else if (!has_release) begin
      underrun_bits  = 8'h00;
      consuming_bits = PAIR_MASK;
    end else begin
      final_known = 1'b0;
      fail("final.hex missing or run shortened: underrun and consuming state not judged");
    end

    reg_read(REG_STATUS, status);
    reg_read(REG_FLAGS, flags);
    if (check_loop && status[7:0] != lock_bits)
      fail($sformatf("STATUS lock %h, expected %h", status[7:0], lock_bits));
    if (final_known && status[15:8] != consuming_bits)
      fail($sformatf("STATUS consuming %h, expected %h", status[15:8], consuming_bits));
    if (status[31:16] != 16'h0)
      fail($sformatf("STATUS upper bits %h with no command open", status[31:16]));
    check_unused_pairs(status, "STATUS");
    check_unused_pairs(flags, "FLAGS");
    if (final_known && flags[7:0] != underrun_bits)
      fail($sformatf("FLAGS underrun %h, expected %h", flags[7:0], underrun_bits));
    if (flags[31:8] != 24'h0)
      fail($sformatf("FLAGS open loop %h, expected 00", flags[15:8]));
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      reg_read(REG_RATE + 12'(4 * pair), rate);
      if ((check_loop || case_ctrl[2]) && rate != rates[pair])
        fail($sformatf("RATE%0d %h, expected %h", pair, rate, rates[pair]));
      reg_read(REG_OCCUPANCY + 12'(4 * pair), occupancy);
      if (occupancy > 64)
        fail($sformatf("OCCUPANCY%0d reads %0d", pair, occupancy));
    end
    expect_unused_registers("frozen state");
    note($sformatf("frozen after %0d samples: STATUS %h FLAGS %h, lock expected %h", stop_at, status, flags,
                   lock_bits));

    // remaining samples, without residuals
    res_on  = 1'b0;
    stop_at = NUM_PAIRS * sample_limit;
    wait_taken(stop_at, 100);
  endtask

  // Pause egress at a release count, let the scheduler use every grant,
  // then deliver the symbols released there.
  task automatic freeze_and_release(input int count);
    logic [31:0] flags;
    logic [31:0] earlier [NUM_PAIRS];
    logic [31:0] later;
    int          given [NUM_PAIRS];
    realtime     deadline;

    stop_at = count;
    wait_taken(count, 200);
    core_cycles(64);

    reg_read(REG_FLAGS, flags);
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      reg_read(REG_OCCUPANCY + 12'(4 * pair), earlier[pair]);
      given[pair] = dec_next[pair];
    end

    dec_limit = count;
    deadline  = $realtime + 10000.0;
    while (dec_pending(count) != 0 && dec_blocked < 32) begin
      core_cycles(1);
      if ($realtime > deadline) begin
        fail($sformatf("symbols released at %0d not delivered", count));
        finish_run();
      end
    end
    core_cycles(8);

    // occupancy grows by the delivered symbols for pairs that never underran
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      given[pair] = dec_next[pair] - given[pair];
      reg_read(REG_OCCUPANCY + 12'(4 * pair), later);
      if (!flags[pair] && later != earlier[pair] + 32'(given[pair]))
        fail($sformatf("OCCUPANCY%0d %0d after %0d symbols, was %0d", pair, later, given[pair], earlier[pair]));
      if (flags[pair] && later > earlier[pair] + 32'(given[pair]))
        fail($sformatf("OCCUPANCY%0d %0d grew by more than the %0d symbols given", pair, later, given[pair]));
    end
    if (dec_blocked >= 32)
      note($sformatf("release at %0d: ring full, %0d symbols left for later", count, dec_pending(count)));
    stop_at = NEVER;
  endtask

  task automatic measure_egress(input string label, input bit figure);
    real msps;
    int  count;
    count = window_high - window_low - 1;
    if (count < 64 || window_last <= window_first) begin
      fail($sformatf("egress window of %s not reached", label));
      return;
    end
    msps = 1000.0 * count / (window_last - window_first);
    if (figure)
      $display("FIGURE egress_msps %0.3f", msps);
    note($sformatf("%s egress %0.3f MS/s over %0d samples, %0d empty cycles", label, msps, count + 1,
                   window_bubbles));
    if (msps < 99.5)
      fail($sformatf("%s egress %0.3f MS/s is below 99.5", label, msps));
  endtask

  // Rate and lock count of one pair after count residuals of the stream that
  // followed a reset, from the given integrator and a lock count of 0. Each
  // sign comes from the samples that the converter received, with y(-1)
  // taken as 0.
  function automatic logic [31:0] carry_expect(input int pair, input int count, input longint start,
                                               output int lock);
    logic [31:0] now;
    logic [31:0] old;
    logic [31:0] residual;
    logic [31:0] rate;
    longint      integ;
    longint      error;
    bit          sign_i;
    bit          sign_q;

    integ = start;
    rate  = rate_nom;
    lock  = 0;
    for (int index = 0; index < count; index++) begin
      now      = carry_sample[pair][index + 1];
      old      = index >= 1 ? carry_sample[pair][index - 1] : 32'h0;
      sign_i   = (int'($signed(now[31:16])) - int'($signed(old[31:16]))) < 0;
      sign_q   = (int'($signed(now[15:0])) - int'($signed(old[15:0]))) < 0;
      residual = carry_value[pair][carry_base[pair] + index];
      error    = (sign_i ? -longint'($signed(residual[31:16])) : longint'($signed(residual[31:16])))
               + (sign_q ? -longint'($signed(residual[15:0])) : longint'($signed(residual[15:0])));
      if (index >= carry_held[pair])
        rate = loop_update(integ, error);
      if ((error < 0 ? -error : error) < longint'(lock_thresh))
        lock = lock < 64 ? lock + 1 : 64;
      else
        lock = 0;
    end
    return rate;
  endfunction

  // Reset one domain (0 core, 1 cfg, 2 smp) with the converter running on.
  // The converter still returns the residuals of the last RES_LATENCY samples
  // of each pair taken before the reset, one after each of its first
  // RES_LATENCY new samples, and the block must drop them.
  //
  // Domains 3 to 5 repeat the three resets with pairs muted in the last
  // rounds before the reset, so that their hold counts are full. A cfg
  // reset clears REF_MUTE and the start clears the counts. Before the
  // converter-side reset every pair is muted, late enough that no residual
  // of the case is held, until the converter stops. The mute is cleared
  // while the scheduler stands, so each pair's last fetch was muted and no
  // residual has been taken since. The counts are then exactly
  // RES_LATENCY + 8 and survive the reset of the crossing FIFOs, so the
  // first RES_LATENCY + 8 residuals of the new stream are held. Through the
  // core reset pairs 0 and 1 stay muted and pair 2 is cleared. Pair 0 is
  // cleared again by a write whose copy changes at core edge 7 after the
  // release, between its first fetch (edge 4 if the copy reloads at edge 3
  // and RUN at edge 4) and its second (edge 10), so only its first fetch is
  // muted and only its first RES_LATENCY + 8 residuals are held.
  // The case lists only the rows that its model reaches. After a reset the
  // bench sends random residuals, whose rates it does not predict, so every
  // other row of the set is loaded once beforehand. An unwritten row would
  // give a pair 0 at its output whatever the mute.
  task automatic load_set_rows();
    bit listed [int];
    int row;
    if (set_rows_loaded)
      return;
    for (int index = 0; index < row_count; index++)
      listed[int'(row_list[index])] = 1'b1;
    for (int index = 0; index < 256; index++) begin
      row = int'({case_ctrl[1], 8'(index)});
      if (!listed.exists(row))
        coef_write(row, coef_mem[row]);
    end
    set_rows_loaded = 1'b1;
  endtask

  task automatic reset_with_converter(input int domain);
    logic [31:0] data;
    logic [31:0] rate;
    logic [31:0] expected;
    longint      integ [NUM_PAIRS];
    logic [7:0]  lock_bits;
    int          lock;
    int          quiet;
    int          base;
    int          fetched;
    int          magnitude;
    int          kind;
    int          release_edge;
    int          nonzero;
    bit          muted;
    string       label;

    muted = domain >= 3;
    kind  = muted ? domain - 3 : domain;
    case (domain)
      0:       label = "core reset with the converter running";
      1:       label = "cfg reset with the converter running";
      2:       label = "smp reset with the converter running";
      3:       label = "core reset with pairs 0 to 2 muted";
      4:       label = "cfg reset with every pair muted";
      default: label = "smp reset after every pair was muted";
    endcase
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      carry_held[pair] = 0;
    note(label);
    load_set_rows();
    if (case_ctrl[2]) begin
      fail($sformatf("%s: needs a closed-loop case", label));
      return;
    end

    // small residuals after the reset keep every rate near RATE_NOM
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      for (int index = 0; index < CARRY_DEPTH; index++) begin
        magnitude = random_range(16, 255);
        data[31:16] = 16'(random_next() % 2 == 0 ? magnitude : -magnitude);
        magnitude = random_range(16, 255);
        data[15:0]  = 16'(random_next() % 2 == 0 ? magnitude : -magnitude);
        carry_value[pair][index] = data;
      end

    // fresh case stream, residuals from the case
    dec_hold         = 1'b0;
    dec_limit        = 0;
    carry_on         = 1'b1;
    quiet            = NUM_PAIRS * (res_latency + 24);
    carry_quiet_from = quiet;
    restart_case(READY_HIGH, CMP_EXACT);

    // Zero residuals for four rounds before the reset. A zero error leaves
    // the integrator as it is, so the integrator at the reset is known
    // however many of these the reset cuts off.
    wait_taken(quiet, 100);
    compare_mode = CMP_NONE;
    if (muted && kind == 2) begin
      wait_taken(quiet + NUM_PAIRS * (res_latency + GRANT_LEAD), 100);
      reg_write(REG_REF_MUTE, 32'h3f);
      stop_at = taken + NUM_PAIRS * GRANT_LEAD;
      wait_taken(stop_at, 100);
      core_cycles(80);
      reg_write(REG_REF_MUTE, 32'h0);
      core_cycles(4);
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        carry_held[pair] = res_latency + HOLD_MARGIN;
    end else if (muted) begin
      reg_write(REG_REF_MUTE, kind == 0 ? 32'h07 : 32'h3f);
    end
    wait_taken(quiet + NUM_PAIRS * 4, 100);

    case (kind)
      0, 2: begin
        if (kind == 0)
          rst_core_n = 1'b0;
        else
          rst_smp_n = 1'b0;
        smp_cycles(4);
        if (kind == 0)
          dec_restart = 1'b1;
        last_pair = NUM_PAIRS - 1;
        for (int pair = 0; pair < NUM_PAIRS; pair++)
          carry_base[pair] = carry_count[pair];
        carry_new = 1'b1;
        base      = taken;

        // The sample history survives a converter-side reset, so the sign
        // matched with new residual 0 depends on a sample that was flushed.
        // That residual is sent as zero.
        if (kind == 2)
          for (int pair = 0; pair < NUM_PAIRS; pair++)
            carry_value[pair][carry_base[pair]] = 32'h0;
        if (muted && kind == 0) begin
          reg_write(REG_REF_MUTE, 32'h03);
          #(110.0);
          @(posedge clk_cfg);
          #1.0;
          release_edge = cfg_edges;
          rst_core_n   = 1'b1;
          write_at_edge(REG_REF_MUTE, 32'h02, release_edge + 2);
          carry_held[0] = res_latency + HOLD_MARGIN;
          carry_held[1] = NEVER;
        end else begin
          #(110.0 + random_range(0, 16));
          rst_core_n = 1'b1;
          rst_smp_n  = 1'b1;
        end
      end
      default: begin
        rst_cfg_n = 1'b0;
        #(110.0 + random_range(0, 16));
        rst_cfg_n = 1'b1;
        core_cycles(4);
        if (muted)
          reg_expect(REG_REF_MUTE, 32'h0, label);
        program_case(1'b0);

        // RUN cleared by the reset has emptied the reference FIFO, so the
        // converter finds no sample of the old stream before the start
        base = taken;
        smp_cycles(40);
        if (taken != base)
          fail($sformatf("%s: %0d samples taken with RUN cleared by the reset", label, taken - base));
        last_pair = NUM_PAIRS - 1;
        for (int pair = 0; pair < NUM_PAIRS; pair++)
          carry_base[pair] = carry_count[pair];
        carry_new = 1'b1;
        base      = taken;
        reg_write(REG_CTRL, (case_ctrl & (CTRL_ROLL | CTRL_HOLD)) | CTRL_RUN);
      end
    endcase
    note($sformatf("%s: %0d samples of pair 0 taken before, first new sample at %0d", label, carry_base[0], base));

    // integrator at the restart
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      integ[pair] = 0;
      if (kind == 2)
        loop_expect(pair, carry_loud[pair], rate, lock, integ[pair]);
    end

    // new stream to a known residual count, egress measured over it
    fetched        = res_latency + (muted ? 60 : 36);
    window_low     = base + NUM_PAIRS * (res_latency + 12);
    window_high    = base + NUM_PAIRS * fetched;
    window_first   = 0.0;
    window_last    = 0.0;
    window_bubbles = 0;
    stop_at        = window_high;
    wait_taken(stop_at, 100);
    core_cycles(64);

    reg_read(REG_FLAGS, data);
    if (data[15:8] != 8'h00)
      fail($sformatf("%s: FLAGS %h, open loop after the restart", label, data));
    lock_bits = 8'h00;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      expected = carry_expect(pair, fetched - res_latency, integ[pair], lock);
      lock_bits[pair] = (lock == 64);
      reg_read(REG_RATE + 12'(4 * pair), rate);
      if (rate != expected)
        fail($sformatf("%s: RATE%0d %h after %0d new residuals, expected %h", label, pair, rate,
                       fetched - res_latency, expected));
    end

    // Lock counts restart with the core or with RUN. They run on through a
    // converter-side reset from a count that the bench does not know.
    if (kind != 2) begin
      reg_read(REG_STATUS, data);
      if (data[7:0] != lock_bits)
        fail($sformatf("%s: STATUS lock %h after %0d new residuals, expected %h", label, data[7:0],
                       fetched - res_latency, lock_bits));
    end
    note($sformatf("%s: FLAGS %h, RATE%0d %h after %0d new residuals", label, data, NUM_PAIRS - 1, rate,
                   fetched - res_latency));
    measure_egress(label, 1'b0);

    // pair 1 muted throughout, every other pair heard
    if (muted) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        nonzero = 0;
        for (int index = 0; index < fetched && index < CARRY_DEPTH; index++)
          if (carry_sample[pair][index] != 32'h0)
            nonzero++;
        if (kind == 0 && pair == 1 && nonzero != 0)
          fail($sformatf("%s: pair 1 sent %0d nonzero samples while muted", label, nonzero));
        if (!(kind == 0 && pair == 1) && nonzero == 0)
          fail($sformatf("%s: pair %0d sent only zeros after the reset", label, pair));
      end
      reg_write(REG_REF_MUTE, 32'h0);
    end

    conv_on  = 1'b0;
    res_on   = 1'b0;
    carry_on = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // 1. sustained workload at full egress
  task automatic run_workload();
    logic [31:0] occupancy;
    logic [31:0] status;
    logic [31:0] flags;

    program_case(1'b0);
    load_rows(1'b0);

    // Rings filled before RUN, so the bench's own count is the occupancy and
    // sym_ready is judged against it at every edge. Each ring is first filled
    // alone and emptied again by a core reset.
    converter_restart();
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      reg_expect(REG_OCCUPANCY + 12'(4 * pair), 32'h0, "OCCUPANCY before any symbol");
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      ring_watch = 1'b1;
      dec_only   = pair;
      dec_on     = 1'b1;
      while (dec_blocked < 16)
        core_cycles(1);
      ring_watch = 1'b0;
      dec_on     = 1'b0;
      if (dec_next[pair] < 62)
        fail($sformatf("ring of pair %0d alone held back at %0d symbols", pair, dec_next[pair]));

      // a ring filled alone reaches RING_DELAY 63 and its pair consumes
      reg_write(REG_RING_DELAY, 32'd63);
      reg_write(REG_CTRL, (case_ctrl & CTRL_ROLL) | CTRL_RUN);
      core_cycles(120);
      reg_read(REG_STATUS, status);
      reg_read(REG_FLAGS, flags);
      if (status[15:8] != 8'(1 << pair) || flags != 32'h0)
        fail($sformatf("ring of pair %0d at %0d symbols, RING_DELAY 63: STATUS %h FLAGS %h", pair, dec_next[pair],
                       status, flags));
      reg_write(REG_CTRL, case_ctrl & CTRL_ROLL);
      reg_write(REG_RING_DELAY, 32'(ring_delay));
      reset_pulse(1'b1, 1'b0, 1'b0, 110.0);
      dec_restart = 1'b1;
      core_cycles(8);
    end
    dec_only   = -1;
    ring_watch = 1'b1;
    preload();
    while (dec_blocked < 16)
      core_cycles(1);
    dec_hold = 1'b1;
    core_cycles(8);
    ring_watch = 1'b0;
    note($sformatf("rings filled before RUN, fullest %0d symbols", ring_fullest));
    if (ring_fullest < 62)
      fail($sformatf("sym_ready held symbols back with the fullest ring at %0d", ring_fullest));
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      reg_read(REG_OCCUPANCY + 12'(4 * pair), occupancy);
      if (occupancy != 32'(dec_next[pair]))
        fail($sformatf("OCCUPANCY%0d reads %0d after %0d symbols", pair, occupancy, dec_next[pair]));
    end
    dec_hold = 1'b0;

    window_low  = NUM_PAIRS * (res_latency + 12);
    window_high = freeze_point();
    reg_write(REG_CTRL, (case_ctrl & (CTRL_ROLL | CTRL_HOLD)) | CTRL_RUN);
    compare_mode = CMP_EXACT;
    res_on       = 1'b1;
    ready_mode   = READY_HIGH;
    conv_on      = 1'b1;
    finish_case(1'b1);
    measure_egress("workload", 1'b1);

    // rings full with the converter stopped: sym_ready low means a ring above 61
    ready_mode = READY_LOW;
    core_cycles(600);
    if (dec_blocked_max < 4)
      fail("sym_ready never held a symbol back, ring full not reached");
    if (dec_blocked > 16) begin
      int highest;
      highest = 0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        reg_read(REG_OCCUPANCY + 12'(4 * pair), occupancy);
        if (int'(occupancy) > highest)
          highest = int'(occupancy);
      end
      if (highest < 62 || highest > 64)
        fail($sformatf("sym_ready low with the fullest ring at %0d symbols", highest));
    end
  endtask

  // 2. random ref_ready pauses, random AXI ready, unused pairs, open-loop timeout
  task automatic run_pauses();
    logic [31:0] data;
    int          stop;
    int          pair;

    program_case(1'b0);
    load_rows(1'b0);
    axi_random_ready = 1'b1;
    dec_stray        = 1'b1;
    res_stray        = 1'b1;
    start_case(READY_RANDOM, CMP_EXACT);

    // register reads with random ready during traffic
    stop = NUM_PAIRS * sample_limit / 2;
    while (taken < stop) begin
      reg_expect(REG_ID, ID_VALUE, "ID during traffic");
      reg_read(REG_STATUS, data);
      check_unused_pairs(data, "STATUS during traffic");
      pair = random_range(0, PAIR_INDICES - 1);
      reg_read(REG_OCCUPANCY + 12'(4 * pair), data);
      if (data > 64 || (pair >= NUM_PAIRS && data != 0))
        fail($sformatf("OCCUPANCY%0d reads %0d during traffic", pair, data));
      core_cycles(random_range(0, 40));
    end

    // one pause of 0.6 TIMEOUT: no open-loop fetch, the stream stays exact
    wait_taken(taken + NUM_PAIRS * 8, 100);
    pause_left = int'(0.6 * timeout_cycles * period_core / 10.0);
    note($sformatf("ref_ready low for %0d clk_smp cycles, TIMEOUT %0d", pause_left, timeout_cycles));
    finish_case(1'b1);

    // unused pairs were presented
    dec_stray = 1'b0;
    res_stray = 1'b0;
    note($sformatf("%0d symbols and %0d residuals for unused pairs", dec_strays, res_strays));
    if (dec_strays == 0 || res_strays == 0)
      fail("no symbol or no residual for an unused pair was presented");

    // with no residual after the drain, pair 0 is issued open loop after TIMEOUT
    ready_mode = READY_HIGH;
    stop_at    = NEVER;
    compare_mode = CMP_NONE;
    core_cycles(timeout_cycles + 200);
    reg_read(REG_FLAGS, data);
    check_unused_pairs(data, "FLAGS after TIMEOUT");
    if (!data[8])
      fail($sformatf("FLAGS %h: no open-loop flag for pair 0 after TIMEOUT without residuals", data));
    reg_write(REG_FLAGS, 32'h0000_0100);
    reg_read(REG_FLAGS, data);
    if (data[8])
      fail($sformatf("FLAGS %h: open-loop flag of pair 0 not cleared by W1C", data));
    axi_random_ready = 1'b0;

    open_loop_edges();
    window_end_edges();
    window_end_mute();
  endtask

  // With RES_LATENCY 1 the credit window is 30 fetches and pair 0's last
  // one is fetch 24. Its S0 starts no earlier than the third core edge after
  // the RUN handshake plus 24, the loop takes the residual no earlier than
  // the end of that S0 and the update takes five cycles, so RATE0 cannot
  // change before that edge plus 29. A read whose R beat is valid at that
  // edge must still return RATE_NOM. Three starts one cfg cycle apart put
  // clk_smp at three phases against the window.
  task automatic window_end_edges();
    logic [31:0] data;
    int          start;
    int          handshake_edge;
    int          limit;

    reg_write(REG_TIMEOUT, 32'(timeout_cycles));
    res_latency = 1;
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(REG_CTRL, 32'h0);
      reset_pulse(1'b1, 1'b0, 1'b0, 110.0);
      core_cycles(8 + 2 * trial);
      converter_restart();
      compare_mode = CMP_NONE;
      res_on       = 1'b1;
      ready_mode   = READY_HIGH;
      conv_on      = 1'b1;

      start = cfg_edges + 4;
      fork
        write_at_edge(REG_CTRL, CTRL_RUN, start);
        begin
          wait (cfg_edges == start);
          #1.0;
          handshake_edge = core_edges;
        end
      join
      limit = handshake_edge + 3 + NUM_PAIRS * 4 + 5;
      read_at_edge(REG_RATE, start + (limit - handshake_edge) / 2 - 1, data);
      if (handshake_edge + 2 * (read_valid_edge - start) > limit)
        fail($sformatf("RATE0 read answered at core edge %0d, after edge %0d under test",
                       handshake_edge + 2 * (read_valid_edge - start), limit));
      if (data != rate_nom)
        fail($sformatf("RATE0 %h at core edge %0d, %0d edges after the RUN copy: updated too early for the end of the credit window",
                       data, limit, limit - handshake_edge - 3));
      core_cycles(100);
      reg_read(REG_RATE, data);
      if (data == rate_nom)
        fail("RATE0 not updated by the first residual");
      stop_at = taken;
      conv_on = 1'b0;
      res_on  = 1'b0;
    end
    note("RATE0 held until the end of pair 0's credit window in three starts");
  endtask

  // Pair 0's last fetch of the credit window (fetch 24 at RES_LATENCY 1)
  // is muted by a write whose copy changes at core edge 27 after the RUN
  // handshake, no later than that fetch's S0. The loop takes residual 0 of
  // pair 0 only after that fetch has issued, so the residual is held, and
  // RATE0 stays at RATE_NOM although the residual's error is large.
  task automatic window_end_mute();
    logic [31:0] data;
    int          start;

    reg_write(REG_CTRL, 32'h0);
    reset_pulse(1'b1, 1'b0, 1'b0, 110.0);
    core_cycles(8);
    converter_restart();
    compare_mode  = CMP_NONE;
    res_zero      = 1'b1;
    res_zero_base = 0;
    res_craft.delete();
    res_craft[0]  = OWED_RESIDUAL;
    res_on        = 1'b1;
    ready_mode    = READY_HIGH;
    conv_on       = 1'b1;
    stop_at       = NUM_PAIRS * 8;
    start         = cfg_edges + 4;
    write_at_edge(REG_CTRL, CTRL_RUN, start);
    write_at_edge(REG_REF_MUTE, 32'h1, start + 12);
    wait_taken(stop_at, 100);
    core_cycles(64);
    reg_write(REG_REF_MUTE, 32'h0);
    reg_read(REG_RATE, data);
    note($sformatf("pair 0 muted from its last credit-window fetch: RATE0 %h after residual 0", data));
    if (data != rate_nom)
      fail($sformatf("RATE0 %h: residual 0 of pair 0 taken before its last credit-window fetch, which was muted",
                     data));
    res_zero = 1'b0;
    res_craft.delete();
    conv_on  = 1'b0;
    res_on   = 1'b0;
  endtask

  // One start with no residual and the converter stopped. Pairs 0, 1 and 2
  // are issued open loop once each, TIMEOUT + 1 cycles apart from the end of
  // the credit window, and then the credit is spent. The access to the flag
  // of the given pair falls offset cfg cycles after the RUN write. A clear is
  // judged by a read long after the event.
  task automatic open_loop_trial(input int pair, input int timeout, input int offset, input bit clear,
                                 output bit seen);
    logic [31:0] data;
    int          start;

    reg_write(REG_CTRL, 32'h0);
    reset_pulse(1'b1, 1'b0, 1'b0, 110.0);
    core_cycles(8);
    reg_write(REG_TIMEOUT, 32'(timeout));
    start = cfg_edges + 4;
    write_at_edge(REG_CTRL, CTRL_RUN, start);
    if (clear) begin
      write_at_edge(REG_FLAGS, 32'h100 << pair, start + offset);
      core_cycles(3 * timeout + 100);
      reg_read(REG_FLAGS, data);
    end else begin
      read_at_edge(REG_FLAGS, start + offset, data);
    end
    seen = data[8 + pair];
  endtask

  // Open-loop events against the FLAGS read and clear, at TIMEOUT T and
  // T + 1, which moves the event of pair p by p + 1 core cycles. A read
  // samples at a clk_cfg edge, so it sees an event at that edge and one at
  // the next core edge from the same read on. The clear acts at the first
  // core edge of a clk_cfg cycle, and an event at that edge or the next one
  // is kept, so the clear pairs the core edges the other way. For an odd
  // move the first read that sees the event and the last clear that keeps
  // it therefore move by amounts that differ by exactly one cfg cycle.
  task automatic open_loop_edges();
    int  base;
    int  first_read [2];
    int  last_clear [2];
    int  timeout;
    int  moved_read;
    int  moved_clear;
    bit  seen;

    conv_on    = 1'b0;
    ready_mode = READY_LOW;
    res_on     = 1'b0;
    dec_on     = 1'b0;
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_RES_LATENCY, 32'd1);
    for (int pair = 0; pair <= 2; pair += 2) begin
      for (int step = 0; step < 2; step++) begin
        timeout = 40 + step;

        // credit window of 30 fetches from the fourth core edge after RUN
        base = (34 + timeout + pair * (timeout + 1)) / 2;
        first_read[step] = NEVER;
        for (int offset = base - 4; offset <= base + 6 && first_read[step] == NEVER; offset++) begin
          open_loop_trial(pair, timeout, offset, 1'b0, seen);
          if (seen && offset == base - 4)
            fail($sformatf("TIMEOUT %0d: open-loop flag of pair %0d already set at %0d", timeout, pair, offset));
          if (seen)
            first_read[step] = offset;
        end
        last_clear[step] = NEVER;
        if (first_read[step] == NEVER) begin
          fail($sformatf("TIMEOUT %0d: no open-loop flag of pair %0d within %0d cfg cycles of RUN", timeout,
                         pair, base + 6));
          return;
        end

        for (int offset = first_read[step] - 6; offset <= first_read[step] + 1; offset++) begin
          open_loop_trial(pair, timeout, offset, 1'b1, seen);
          if (!seen && offset == first_read[step] - 6)
            fail($sformatf("TIMEOUT %0d: a clear at %0d removed a later open-loop event of pair %0d", timeout,
                           offset, pair));
          if (seen)
            last_clear[step] = offset;
        end
        if (last_clear[step] >= first_read[step])
          fail($sformatf("TIMEOUT %0d: a clear after the first read of pair %0d's flag left it set", timeout,
                         pair));
        note($sformatf("TIMEOUT %0d, pair %0d: flag first read at %0d, last kept by a clear at %0d", timeout, pair,
                       first_read[step], last_clear[step]));
      end

      moved_read  = first_read[1] - first_read[0];
      moved_clear = last_clear[1] - last_clear[0];
      if (moved_read + moved_clear != pair + 1 || moved_read - moved_clear > 1 || moved_clear - moved_read > 1
          || moved_read == moved_clear)
        fail($sformatf("pair %0d event %0d cycles later: first read moved %0d, last kept clear %0d", pair,
                       pair + 1, moved_read, moved_clear));
    end
  endtask

  // 3. coefficient access during traffic
  task automatic run_coef();
    logic [143:0] data;
    logic [143:0] saved;
    logic [1:0]   response;
    int           row;
    int           fetch;
    int           mark;
    int           rewritten;
    int           busy;

    if (!has_alt || !case_ctrl[2] || case_ctrl[1]) begin
      fail("coefficient run needs a LOOP_HOLD case on set 0 with expected_alt.hex");
      finish_run();
    end
    for (int index = 0; index < 512; index++) begin
      commit_start[index] = NEVER;
      commit_done[index]  = NEVER;
    end

    // both sets through the staging registers, read back
    program_case(1'b0);
    load_rows(1'b1);
    for (int index = 0; index < 6; index++) begin
      row = int'(row_list[random_range(0, row_count - 1)]);
      coef_expect(row, coef_mem[row], "set 0 after loading");
      coef_expect(row ^ 256, coef_mem[row ^ 256], "set 1 after loading");
    end

    start_case(READY_HIGH, CMP_EXACT);

    // back-to-back read commands at every gap, STATUS busy while open
    busy = 0;
    for (int gap = 0; gap < 12; gap++) begin
      row = int'(row_list[random_range(0, row_count - 1)]) ^ (gap % 2 == 1 ? 256 : 0);
      reg_write(REG_COEF_ROW, 32'(row));
      coef_command_watched(32'd2, response, busy);
      if (response != OKAY)
        fail($sformatf("read command of row %0d answered %0d", row, response));
      coef_fetch(data);
      if (data !== coef_mem[row])
        fail($sformatf("row %0d read back %h during traffic, expected %h", row, data, coef_mem[row]));
      core_cycles(gap);
    end

    // Fetches take most core cycles in traffic, so some command must still
    // be waiting when STATUS is read in the cycle after its acceptance.
    note($sformatf("STATUS busy seen in %0d reads during 12 read commands", busy));
    if (busy == 0)
      fail("STATUS bit 16 never seen high while a command was open");

    // selected set rewritten with its own contents ahead of the fetches
    fetch = taken / NUM_PAIRS + 6;
    for (int index = 0; index < 12; index++) begin
      row = int'(row_index(fetch + index));
      coef_write(row, coef_mem[row]);
    end

    // two commands back to back: the second waits for the first
    row  = int'(row_index(fetch + 20)) ^ 256;
    data = random_row();
    coef_stage(row, data);
    axi_write(REG_COEF_CMD, 32'd1, 4'hf, response);
    axi_write(REG_COEF_CMD, 32'd2, 4'hf, response);
    coef_fetch(saved);
    if (saved !== data)
      fail($sformatf("row %0d written and read back to back gives %h, expected %h", row, saved, data));
    coef_write(row, coef_mem[row]);
    coef_expect(row, coef_mem[row], "unselected row restored");

    // roll-off switch during traffic
    mark = NUM_PAIRS * (sample_limit / 3);
    wait_taken(mark, 100);
    switch_new_from = NEVER;
    compare_mode    = CMP_SWITCH;
    alt_count       = 0;
    reg_write(REG_CTRL, CTRL_HOLD | CTRL_ROLL | CTRL_RUN);
    switch_new_from = taken + 40;
    wait_taken(switch_new_from + NUM_PAIRS * 40, 100);
    if (alt_count == 0)
      fail("roll-off switch never showed set 1");

    // Selected set 1 rewritten with set-0 rows. Each row is aimed 16 fetches
    // past the converter, because one row write takes about 8 fetches of a
    // pair and the block already runs GRANT_LEAD fetches ahead.
    either_count = 0;
    compare_mode = CMP_ROWS;
    rewritten    = 0;
    for (int index = 0; index < 24; index++) begin
      fetch = taken / NUM_PAIRS + 16;
      row   = 256 + int'(row_index(fetch));
      while (commit_start[row] != NEVER) begin
        fetch++;
        row = 256 + int'(row_index(fetch));
      end
      if (fetch >= sample_limit - 2 * GRANT_LEAD)
        break;
      commit_start[row] = taken;
      coef_write(row, coef_mem[row - 256]);
      commit_done[row] = taken;
      rewritten++;
    end
    wait_taken(taken + NUM_PAIRS * 24, 100);
    note($sformatf("%0d selected rows rewritten during traffic, %0d samples showed new rows", rewritten,
                   either_count));
    if (either_count == 0)
      fail("no sample showed a row rewritten during traffic");

    finish_case(1'b0);
    for (int index = 0; index < 512; index++)
      if (commit_done[index] != NEVER)
        coef_expect(index, coef_mem[index - 256], "rewritten row");
  endtask

  // 4. decoder stall, burst and ring full
  task automatic run_underrun();
    logic [31:0] flags;
    int          counts [$];
    int          value;
    int          place;

    if (!has_release) begin
      fail("underrun run needs release.hex");
      finish_run();
    end
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      for (int index = 0; index < pair_total[pair]; index++) begin
        value = pair_release[pair][index];
        if (value <= 0 || value >= freeze_point())
          continue;
        place = 0;
        while (place < counts.size() && counts[place] < value)
          place++;
        if (place == counts.size() || counts[place] != value)
          counts.insert(place, value);
      end
    foreach (counts[index])
      if (counts[index] < NUM_PAIRS * (res_latency + 4)) begin
        fail($sformatf("release count %0d inside the credit window", counts[index]));
        finish_run();
      end

    program_case(1'b0);
    load_rows(1'b0);
    dec_stray = 1'b1;
    start_case(READY_HIGH, CMP_EXACT);
    foreach (counts[index])
      freeze_and_release(counts[index]);
    dec_limit = NEVER;
    finish_case(1'b1);
    dec_stray = 1'b0;
    note($sformatf("%0d symbols for unused pairs", dec_strays));
    if (dec_strays == 0)
      fail("no symbol for an unused pair was presented");

    // W1C of one bit, then of all
    reg_read(REG_FLAGS, flags);
    if (flags[7:0] == 8'h00)
      fail("no underrun flag to clear");
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      if (flags[pair]) begin
        reg_write(REG_FLAGS, 32'(1) << pair);
        reg_expect(REG_FLAGS, flags & ~(32'(1) << pair), "FLAGS after clearing one underrun bit");
        break;
      end
    reg_write(REG_FLAGS, 32'h0000_ffff);
    reg_read(REG_FLAGS, flags);
    if (flags[7:0] != 8'h00)
      fail($sformatf("FLAGS %h after clearing every bit", flags));
  endtask

  // Bring the FIFOs to a level: 0 empty, 1 half (steady traffic), 2 full.
  // In traffic the grants keep the reference FIFO at most GRANT_LEAD samples
  // per pair ahead (24 of 32), so level 2 restarts with the converter
  // stopped and lets the credit window fill all 32 entries.
  task automatic fifo_level(input int level);
    case (level)
      0: begin
        res_on = 1'b0;
        smp_cycles(80);
        if (ref_valid)
          fail("reference FIFO did not drain with residuals withheld");
      end
      1: smp_cycles(40);
      default: begin
        if (NUM_PAIRS * (res_latency + GRANT_LEAD) < 32)
          fail("credit window shorter than the reference FIFO, level 2 not full");
        restart_case(READY_LOW, CMP_NONE);
        core_cycles(80);
      end
    endcase
  endtask

  // Read back every register that a reset of another domain must keep.
  task automatic expect_registers(input string label);
    reg_expect(REG_CTRL, (case_ctrl & (CTRL_ROLL | CTRL_HOLD)) | CTRL_RUN, label);
    reg_expect(REG_RATE_NOM, rate_nom, label);
    reg_expect(REG_LOOP_GAIN, loop_gain & 32'h0f0f, label);
    reg_expect(REG_RES_LATENCY, 32'(res_latency), label);
    reg_expect(REG_RING_DELAY, 32'(ring_delay), label);
    reg_expect(REG_LOCK_THRESH, 32'(lock_thresh), label);
    reg_expect(REG_TIMEOUT, 32'(timeout_cycles), label);
  endtask

  // Start with RING_DELAY 1 and two symbols accepted exactly four edges
  // before the S0 of the fetch that needs them. The RUN copy changes at the
  // third core edge after the write handshake, the reference FIFO's write
  // side leaves reset one edge later (release 2.1) and at most one fetch
  // issues per cycle, so fetch n after the start has its S0 no earlier
  // than the fourth edge plus n. Pair 1 starts empty and its first symbol
  // meets the start test of its first advance. Pair 0 holds the symbol
  // taken after the release, so it consumes at its first advance and its
  // second symbol meets the empty test of its second advance.
  task automatic boundary_start();
    longint  carries;
    int      counted;
    int      first;
    int      second;
    int      start;
    int      run_edge;
    realtime deadline;

    first   = -1;
    second  = -1;
    counted = 0;
    for (int fetch = 0; fetch < 64 && second < 0; fetch++) begin
      carries = (longint'(fetch + 1) * longint'(rate_nom)) >>> 32;
      if (carries > longint'(counted)) begin
        counted = int'(carries);
        if (first < 0)
          first = fetch;
        else
          second = fetch;
      end
    end
    if (second < 0 || dec_next[0] != 1 || dec_next[1] != 0) begin
      fail("boundary start: no second advance within 64 fetches, or rings not as expected");
      return;
    end

    converter_restart();
    reg_write(REG_RING_DELAY, 32'd1);
    dec_pair_cap[0] = 1;
    dec_pair_cap[1] = 0;
    for (int pair = 2; pair < NUM_PAIRS; pair++)
      dec_pair_cap[pair] = 40;
    dec_limit = 0;
    dec_hold  = 1'b0;
    dec_on    = 1'b1;
    deadline  = $realtime + 20000.0;
    while (dec_next[NUM_PAIRS - 1] < 40 || dec_next[2] < 40) begin
      core_cycles(8);
      if ($realtime > deadline) begin
        fail("boundary start: rings not filled");
        finish_run();
      end
    end
    core_cycles(8);

    start = cfg_edges + 4;
    fork
      write_at_edge(REG_CTRL, (case_ctrl & (CTRL_ROLL | CTRL_HOLD)) | CTRL_RUN, start);
      begin
        wait (cfg_edges == start);
        #1.0;
        run_edge      = core_edges + 4;
        dec_plan_edge = run_edge + NUM_PAIRS * first + 1 - 4;
        dec_plan_pair = 1;
        wait (dec_plan_pair < 0);
        @(posedge clk_core);
        #1.0;
        for (int pair = 1; pair < NUM_PAIRS; pair++)
          dec_pair_cap[pair] = NEVER;
        dec_plan_edge = run_edge + NUM_PAIRS * second - 4;
        dec_plan_pair = 0;
        wait (dec_plan_pair < 0);
        @(posedge clk_core);
        #1.0;
        dec_pair_cap[0] = NEVER;
      end
    join
    note($sformatf("boundary start: first issue at core edge %0d, pair 1 symbol at %0d, pair 0 symbol at %0d", run_edge,
                   run_edge + NUM_PAIRS * first - 3, run_edge + NUM_PAIRS * second - 4));
    compare_mode = CMP_EXACT;
    res_on       = 1'b1;
    ready_mode   = READY_HIGH;
    conv_on      = 1'b1;
  endtask

  // One short closed-loop start from a core reset, then a second core reset
  // asserted 1 ns after a clk_cfg edge (phase 0) or after the core edge
  // between two (phase 1), with one read whose handshake falls offset cfg
  // edges after the edge before the assertion.
  task automatic reset_read_trial(input logic [11:0] address, input int phase, input int offset,
                                  output logic [31:0] prior, output logic [31:0] during);
    int mark;

    reg_write(REG_CTRL, case_ctrl & CTRL_ROLL);
    reset_pulse(1'b1, 1'b0, 1'b0, 110.0);
    dec_restart = 1'b1;
    core_cycles(8);

    // five symbols for pair 0, which keeps them while it waits
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      dec_pair_cap[pair] = pair == 0 ? 5 : 0;
    dec_limit = 0;
    dec_hold  = 1'b0;
    dec_on    = 1'b1;
    while (dec_next[0] < 5)
      core_cycles(1);

    converter_restart();
    reg_write(REG_CTRL, (case_ctrl & CTRL_ROLL) | CTRL_RUN);
    compare_mode = CMP_NONE;
    res_on       = 1'b1;
    ready_mode   = READY_HIGH;
    conv_on      = 1'b1;
    stop_at      = NUM_PAIRS * 12;
    wait_taken(stop_at, 100);
    core_cycles(64);
    reg_read(address, prior);

    mark = cfg_edges + 4;
    fork
      read_at_edge(address, mark + offset, during);
      begin
        wait (cfg_edges == mark);
        #(phase == 0 ? 1.0 : period_core + 1.0);
        rst_core_n = 1'b0;
        #(110.0);
        rst_core_n = 1'b1;
      end
    join
    conv_on = 1'b0;
    res_on  = 1'b0;
  endtask

  // A core reset clears the core domain at one synchronized edge, so a
  // read that sees OCCUPANCY0 cleared must not see RATE0 as it was before
  // the reset. Each read position is tried with both registers at both
  // phases of clk_cfg.
  task automatic reset_clear_edges();
    logic [31:0] prior;
    logic [31:0] during;
    int          cleared_occupancy;
    int          cleared_rate;

    reg_write(REG_CTRL, case_ctrl & CTRL_ROLL);
    reg_write(REG_RING_DELAY, 32'(ring_delay));
    for (int phase = 0; phase < 2; phase++) begin
      cleared_occupancy = NEVER;
      cleared_rate      = NEVER;
      for (int offset = 0; offset < 3; offset++) begin
        reset_read_trial(REG_OCCUPANCY, phase, offset, prior, during);
        if (prior != 32'd5)
          fail($sformatf("OCCUPANCY0 %0d before the reset, expected 5", prior));
        if (during == 32'h0 && cleared_occupancy == NEVER)
          cleared_occupancy = offset;
        if (during != 32'h0 && (during != prior || cleared_occupancy != NEVER))
          fail($sformatf("OCCUPANCY0 %0d at read %0d of phase %0d", during, offset, phase));
        reset_read_trial(REG_RATE, phase, offset, prior, during);
        if (prior == rate_nom)
          fail("RATE0 still at RATE_NOM before the reset");
        if (during != prior && cleared_rate == NEVER)
          cleared_rate = offset;
        if (during == prior && cleared_rate != NEVER)
          fail($sformatf("RATE0 %h from before the reset at read %0d of phase %0d", during, offset, phase));
      end
      note($sformatf("core reset at phase %0d: OCCUPANCY0 first cleared at read %0d, RATE0 at read %0d", phase,
                     cleared_occupancy, cleared_rate));
      if (cleared_occupancy == NEVER || cleared_rate != cleared_occupancy)
        fail($sformatf("core reset at phase %0d: OCCUPANCY0 cleared at read %0d but RATE0 at read %0d", phase,
                       cleared_occupancy, cleared_rate));
    end
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      dec_pair_cap[pair] = NEVER;
    dec_restart = 1'b1;
  endtask

  // 5. core reset alone at each FIFO level
  task automatic run_reset_core();
    logic [1:0]   response;
    logic [31:0]  data;
    int           row;
    string        label;

    program_case(1'b0);
    load_rows(1'b0);
    start_case(READY_HIGH, CMP_EXACT);
    for (int level = 0; level < 3; level++) begin
      label = $sformatf("core reset at FIFO level %0d", level);
      note(label);
      wait_taken(taken + NUM_PAIRS * 24, 100);
      compare_mode = CMP_NONE;
      fifo_level(level);

      rst_core_n = 1'b0;
      core_cycles(4);
      dec_limit   = 0;
      dec_restart = 1'b1;
      core_cycles(3);
      dec_hold    = 1'b1;
      conv_on     = 1'b0;
      ready_mode  = READY_HIGH;

      // the register domain keeps working while the core is in reset
      reg_expect(REG_ID, ID_VALUE, label);
      expect_registers(label);
      row = int'(row_list[level]);
      coef_stage(row, random_row());
      axi_write(REG_COEF_CMD, 32'd1, 4'hf, response);
      if (response != SLVERR)
        fail($sformatf("%s: COEF_CMD during the reset answered %0d, expected SLVERR", label, response));
      reg_write(REG_CTRL, case_ctrl & (CTRL_ROLL | CTRL_HOLD));
      while (core_rst_core_edges < 13)
        core_cycles(1);

      // symbol waiting at the first edge after release is taken once
      if (!sym_valid)
        fail($sformatf("%s: no symbol waiting at the release", label));
      @(negedge clk_core);
      rst_core_n = 1'b1;
      core_cycles(20);
      reg_read(REG_OCCUPANCY, data);
      if (data != 32'h1 || dec_next[0] != 1)
        fail($sformatf("%s: OCCUPANCY0 %0d after %0d symbols", label, data, dec_next[0]));
      if (level == 2) begin
        dec_pair_cap[0] = 1;
        dec_pair_cap[1] = 0;
      end
      dec_hold = 1'b0;
      reg_expect(REG_FLAGS, 32'h0, label);
      reg_expect(REG_STATUS, 32'h0, label);
      reg_expect(REG_RATE, rate_nom, label);
      coef_expect(row, coef_mem[row], {label, ", row after refused command"});
      res_on = 1'b1;
      if (level == 2)
        boundary_start();
      else
        start_case(READY_HIGH, CMP_EXACT);
    end
    finish_case(1'b1);

    // Core reset with RUN left set and the converter stopped. The scheduler
    // restarts from its start values and no residual can update a rate.
    // RATE_NOM is moved off its reset value first, so that a rate left at
    // the reset value shows.
    dec_hold = 1'b1;
    reg_write(REG_RATE_NOM, 32'h7fff_c000);
    reset_pulse(1'b1, 1'b0, 1'b0, 110.0);
    core_cycles(40);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      reg_expect(REG_RATE + 12'(4 * pair), 32'h7fff_c000,
                 $sformatf("RATE%0d after a core reset with RUN set", pair));
    reg_write(REG_RATE_NOM, rate_nom);
    reg_read(REG_STATUS, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("STATUS %h: lock kept through a core reset", data));

    reset_clear_edges();
    reset_with_converter(0);
  endtask

  // 6. register reset alone at each FIFO level
  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [1:0]  response;
    string       label;

    program_case(1'b0);
    load_rows(1'b0);
    start_after_drain(40);
    for (int level = 0; level < 3; level++) begin
      label = $sformatf("cfg reset at FIFO level %0d", level);
      note(label);
      wait_taken(taken + NUM_PAIRS * 24, 100);
      compare_mode = CMP_NONE;
      fifo_level(level);

      // read presented across the reset, taken after release
      rst_cfg_n = 1'b0;
      #(110.0 + random_range(0, 16));
      fork
        begin
          axi_read(REG_ID, data, response);
        end
        begin
          #(5.0);
          rst_cfg_n = 1'b1;
        end
      join
      if (response != OKAY || data != ID_VALUE)
        fail($sformatf("%s: first read after release gives %h (%0d)", label, data, response));

      // reset values, and the core stopped by RUN = 0
      reg_expect(REG_CTRL, 32'h0, label);
      reg_expect(REG_RATE_NOM, 32'h8000_0000, label);
      reg_expect(REG_RES_LATENCY, 32'd2, label);
      ready_mode = READY_HIGH;
      smp_cycles(80);
      if (ref_valid)
        fail($sformatf("%s: reference FIFO still holds samples with RUN cleared", label));
      reg_expect(REG_STATUS, 32'h0, label);

      program_case(1'b0);
      res_on = 1'b1;
      restart_case(READY_HIGH, CMP_EXACT);
    end
    finish_case(1'b1);

    reset_with_converter(1);
  endtask

  // Converter stopped at a pair boundary until the grants run out, so that
  // every pair has fetched GRANT_LEAD samples beyond those taken.
  task automatic stop_at_boundary();
    stop_at = NUM_PAIRS * (taken / NUM_PAIRS + 2);
    wait_taken(stop_at, 100);
    core_cycles(64);
  endtask

  // Resets at the minimum length across the FIFO crossings in traffic: the
  // converter-side reset alone, the core reset alone and all three together,
  // each asserted in each of six clk_smp cycles after a sample is taken, at
  // a random point of the cycle. After a converter-side reset each pair must
  // resume at a later fetch of the case and run on exactly. After the others
  // a start from RUN compares the stream from sample 0, so a stale entry or
  // a stuck pointer shows.
  task automatic crossing_resets();
    string   label;
    realtime asserted;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 6; offset++) begin
        label = $sformatf("%s reset in clk_smp cycle %0d of a crossing",
                          kind == 0 ? "smp" : (kind == 1 ? "core" : "all"), offset);
        wait_taken(taken + NUM_PAIRS * 6, 100);
        @(posedge clk_smp);
        #(offset * 10.0 + random_range(0, 9999) / 1000.0);
        asserted = $realtime;
        if (kind != 0)
          rst_core_n = 1'b0;
        if (kind != 1)
          rst_smp_n = 1'b0;
        if (kind == 2)
          rst_cfg_n = 1'b0;

        // RUN is cleared while the core alone is in reset, so that it comes
        // out idle and the start below is the first one after the reset
        fork
          begin
            if (kind == 1)
              reg_write(REG_CTRL, case_ctrl & (CTRL_ROLL | CTRL_HOLD));
          end
          smp_cycles(4);
        join
        if ($realtime > asserted + 100.0)
          fail($sformatf("%s: held longer than 100 ns", label));

        // no sample is taken from here to the release
        if (kind == 0) begin
          taken         = (taken + NUM_PAIRS - 1) / NUM_PAIRS * NUM_PAIRS;
          res_zero_base = taken;
          for (int pair = 0; pair < NUM_PAIRS; pair++)
            resync[pair] = 1'b1;
        end else begin
          conv_on     = 1'b0;
          dec_restart = 1'b1;
        end
        last_pair = NUM_PAIRS - 1;
        #(asserted + 100.0 - $realtime);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        rst_smp_n  = 1'b1;

        if (kind != 0) begin
          core_cycles(4);
          if (kind == 2)
            program_case(1'b0);
          res_zero = 1'b1;
          start_case(READY_HIGH, CMP_EXACT);
          res_zero_base = 0;
        end
        wait_taken(taken + NUM_PAIRS * 8, 100);
        if (mismatches != 0) begin
          fail($sformatf("%s: stream not resumed exactly", label));
          return;
        end
      end
    end
    note("stream compared after 18 resets across the crossings");
  endtask

  // 7. converter-side reset alone at each FIFO level, then RES_LATENCY
  //
  // The levels run on a case with the loops held, so that the stream after
  // each reset goes on exactly as the case does. A reset flushes each
  // pair's fetched samples that were not yet taken, and the pair resumes at
  // its next fetch. The order is half full, empty, then full.
  task automatic run_reset_smp();
    logic [31:0] data;
    logic [31:0] previous_rate;
    logic [31:0] rate;
    logic [31:0] flags;
    string       label;
    string       loop_case;
    int          resumed;
    int          held;
    int          level;
    int          flushed;

    if (!$value$plusargs("loop_case=%s", loop_case) || !case_ctrl[2]) begin
      fail("reset_smp needs a LOOP_HOLD case and a closed-loop +loop_case");
      finish_run();
    end
    program_case(1'b0);
    load_rows(1'b0);
    start_case(READY_HIGH, CMP_EXACT);
    for (int step = 0; step < 3; step++) begin
      level = step == 0 ? 1 : (step == 1 ? 0 : 2);
      label = $sformatf("smp reset at FIFO level %0d", level);
      note(label);
      wait_taken(taken + NUM_PAIRS * 24, 100);

      // every fetched sample taken, or GRANT_LEAD per pair held, or 33 held
      case (level)
        0: begin
          stop_at_boundary();
          res_on  = 1'b0;
          stop_at = NEVER;
          wait_taken(taken + NUM_PAIRS * GRANT_LEAD, 100);
          smp_cycles(40);
          if (ref_valid || taken % NUM_PAIRS != 0)
            fail($sformatf("%s: reference FIFO did not drain at a pair boundary (%0d taken)", label, taken));
        end
        1: begin
          stop_at_boundary();
          for (int pair = 0; pair < NUM_PAIRS; pair++)
            exact_shift[pair] += GRANT_LEAD;
        end
        default: begin
          restart_case(READY_LOW, CMP_EXACT);
          core_cycles(80);

          // 32 in the FIFO and one in the egress register, which the clk_smp
          // side has read
          flushed = 33;
          if (NUM_PAIRS * (res_latency + GRANT_LEAD) < flushed)
            fail($sformatf("%s: credit window shorter than %0d fetches", label, flushed));
          for (int pair = 0; pair < NUM_PAIRS; pair++)
            exact_shift[pair] = (flushed + NUM_PAIRS - 1 - pair) / NUM_PAIRS;
        end
      endcase

      // converter held through the reset, residuals during it ignored
      stop_at       = taken;
      ready_mode    = READY_HIGH;
      res_on        = 1'b1;
      res_zero      = 1'b1;
      res_zero_base = NEVER;
      rst_smp_n     = 1'b0;
      smp_cycles(4);
      last_pair     = NUM_PAIRS - 1;
      res_zero_base = taken;
      #(110.0 + random_range(0, 16));
      rst_smp_n     = 1'b1;
      stop_at       = NEVER;

      // core state kept, a new credit window from pair 0
      expect_registers(label);
      resumed = taken;
      wait_taken(resumed + NUM_PAIRS * 8, 100);
      reg_read(REG_STATUS, data);
      if (data[15:8] != PAIR_MASK)
        fail($sformatf("%s: pairs left the consuming state (STATUS %h)", label, data));
    end

    crossing_resets();

    // held loops: no flag, every rate at RATE_NOM
    wait_taken(taken + NUM_PAIRS * 24, 100);
    stop_at_boundary();
    reg_read(REG_FLAGS, flags);
    if (flags != 32'h0)
      fail($sformatf("FLAGS %h after the converter-side resets", flags));
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      reg_expect(REG_RATE + 12'(4 * pair), rate_nom, $sformatf("RATE%0d with the loops held", pair));
    note($sformatf("stream compared across three converter-side resets, %0d mismatches", mismatches));

    // closed-loop case for the residuals owed across a reset
    conv_on      = 1'b0;
    ready_mode   = READY_LOW;
    compare_mode = CMP_NONE;
    res_zero     = 1'b0;
    smp_cycles(4);
    case_name = loop_case;
    load_case();
    program_case(1'b0);
    load_rows(1'b0);
    restart_case(READY_HIGH, CMP_EXACT);
    finish_case(1'b1);

    // A residual of pair 4 that arrives while the pair has delivered no more
    // than RES_LATENCY samples since the reset is one the converter owed from
    // before it, so it is dropped and never moves the rate. The first is
    // presented at the first clk_smp edge after the release. The converter
    // then stops short of pair 4's last window fetch by one sample, or by two
    // if the output register counts as a 33rd credit.
    compare_mode = CMP_NONE;
    reg_read(REG_RATE + 12'd16, previous_rate);
    rst_smp_n    = 1'b0;
    smp_cycles(4);
    last_pair    = NUM_PAIRS - 1;
    #(110.0);
    @(posedge clk_smp);
    #1.0;
    rst_smp_n      = 1'b1;
    inject_line    = {1'b0, 3'd4, 16'd2048, 16'd1024};
    inject_pending = 1'b1;
    core_cycles(100);
    reg_expect(REG_RATE + 12'd16, previous_rate, "RATE4 after a residual at the release of rst_smp_n");
    held = NUM_PAIRS * (res_latency + 3) + 4;
    if (held < 33) begin
      fail("RES_LATENCY too short to hold a residual in the credit window");
      return;
    end
    stop_at = taken + held - 33;
    wait_taken(stop_at, 100);
    core_cycles(64);
    reg_read(REG_RATE + 12'd16, previous_rate);
    inject_line    = {1'b0, 3'd4, 16'd1024, 16'd512};
    inject_pending = 1'b1;
    smp_cycles(2);
    core_cycles(40);
    reg_read(REG_RATE + 12'd16, data);
    if (data != previous_rate)
      fail($sformatf("RATE4 %h, was %h: residual taken before the pair's last credit-window fetch", data,
                     previous_rate));

    // Two more samples let that fetch issue, and the rate must still be the
    // one from before the dropped residual.
    rate    = previous_rate;
    stop_at = taken + 2;
    wait_taken(stop_at, 100);
    core_cycles(64);
    reg_read(REG_RATE + 12'd16, data);
    note($sformatf("owed residual: RATE4 %h before, %h after the window, expected %h", previous_rate, data, rate));
    if (data != rate)
      fail($sformatf("RATE4 %h after the credit window, expected %h", data, rate));

    reset_with_converter(2);
  endtask

  // 8. resets together and resets during coefficient commands
  task automatic run_reset_all();
    logic [143:0] old_row;
    logic [143:0] new_row;
    logic [143:0] data;
    logic [143:0] neighbour;
    logic [1:0]   response;
    int           row;
    int           offset;
    bit           core;
    bit           cfg;
    string        label;
    realtime      asserted;
    int           outcome [4];

    program_case(1'b0);
    load_rows(1'b0);
    axi_abort_on_reset = 1'b1;

    // one reset at each cycle of a command's crossing
    outcome = '{0, 0, 0, 0};
    for (int trial = 0; trial < 18; trial++) begin
      core   = (trial % 3 != 1);
      cfg    = (trial % 3 != 0);
      offset = trial / 3 * 2 + random_range(0, 1);
      label  = $sformatf("%s%s reset %0d core cycles into a command", core ? "core " : "", cfg ? "cfg " : "",
                         offset);
      row       = 400 + trial;
      old_row   = random_row();
      new_row   = random_row();
      coef_write(row, old_row);
      coef_write(row + 1, coef_mem[0]);
      coef_stage(row, new_row);
      fork
        begin
          axi_write(REG_COEF_CMD, 32'd1, 4'hf, response);
        end
        begin
          @(posedge clk_cfg);
          repeat (offset) @(posedge clk_core);
          #(random_range(0, 8000) / 1000.0);
          reset_pulse(core, cfg, 1'b0, 100.0);
        end
      join
      core_cycles(8);
      if (cfg)
        program_case(1'b0);
      coef_read(row, data);
      coef_read(row + 1, neighbour);
      if (response == OKAY && data !== new_row)
        fail($sformatf("%s: command completed but row %0d reads %h", label, row, data));
      if (data !== new_row && data !== old_row)
        fail($sformatf("%s: row %0d reads %h, neither old nor new", label, row, data));
      if (neighbour !== coef_mem[0])
        fail($sformatf("%s: neighbouring row %0d changed", label, row + 1));
      if (response == ABORTED && !cfg)
        fail($sformatf("%s: no write response", label));
      outcome[response]++;
    end
    note($sformatf("commands under reset: %0d completed, %0d SLVERR, %0d cut by the cfg reset", outcome[OKAY],
                   outcome[SLVERR], outcome[ABORTED]));

    // staging words half rewritten, then a reset of one domain: no command
    for (int domain = 0; domain < 2; domain++) begin
      label   = domain == 0 ? "core reset with half-staged row" : "cfg reset with half-staged row";
      row     = 300 + domain;
      old_row = random_row();
      coef_write(row, old_row);
      coef_write(0, coef_mem[0]);
      reg_write(REG_COEF_WDATA, random_next());
      reg_write(REG_COEF_WDATA + 12'd4, random_next());
      reset_pulse(domain == 0, domain == 1, 1'b0, 100.0);
      core_cycles(16);
      if (domain == 1)
        program_case(1'b0);
      coef_expect(row, old_row, label);
      coef_expect(0, coef_mem[0], label);
    end
    axi_abort_on_reset = 1'b0;

    // all resets together at the minimum length during traffic
    start_case(READY_HIGH, CMP_EXACT);
    for (int trial = 0; trial < 3; trial++) begin
      wait_taken(taken + NUM_PAIRS * random_range(12, 30), 100);
      compare_mode = CMP_NONE;
      conv_on      = 1'b0;
      dec_on       = 1'b0;
      #(random_range(0, 16667) / 1000.0);
      asserted   = $realtime;
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_smp_n  = 1'b0;
      core_cycles(4);
      dec_restart = 1'b1;
      #(asserted + 100.0 - $realtime);
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      rst_smp_n  = 1'b1;
      reg_expect(REG_CTRL, 32'h0, "after resets together");
      reg_expect(REG_STATUS, 32'h0, "after resets together");
      reg_expect(REG_FLAGS, 32'h0, "after resets together");
      program_case(1'b0);
      start_case(READY_HIGH, CMP_EXACT);
    end
    finish_case(1'b1);
    note($sformatf("%0d compared samples saturated", saturated));
    if (saturated == 0)
      fail("no saturated output compared");
  endtask

  // 9. register slave
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [11:0] unmapped [6];
    logic [1:0]  read_response;
    logic [31:0] read_data;
    logic [143:0] written;
    logic [143:0] data_row;
    int          aw_edge;
    int          write_edge;
    int          read_edge;
    int          accepted;
    int          responses;
    bit          b_seen;
    bit          r_seen;
    bit          aw_shake;
    bit          w_shake;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset");
    reg_expect(REG_FLAGS, 32'h0, "FLAGS reset");
    reg_expect(REG_RATE_NOM, 32'h8000_0000, "RATE_NOM reset");
    reg_expect(REG_LOOP_GAIN, 32'h0000_0208, "LOOP_GAIN reset");
    reg_expect(REG_RES_LATENCY, 32'd2, "RES_LATENCY reset");
    reg_expect(REG_RING_DELAY, 32'd32, "RING_DELAY reset");
    reg_expect(REG_LOCK_THRESH, 32'd1024, "LOCK_THRESH reset");
    reg_expect(REG_TIMEOUT, 32'd1000, "TIMEOUT reset");
    reg_expect(REG_REF_MUTE, 32'h0, "REF_MUTE reset");
    reg_expect(REG_COEF_ROW, 32'h0, "COEF_ROW reset");
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      reg_expect(REG_OCCUPANCY + 12'(4 * pair), 32'h0, "OCCUPANCY reset");
      reg_expect(REG_RATE + 12'(4 * pair), 32'h8000_0000, "RATE while stopped");
    end
    expect_unused_registers("reset");

    // writable fields only
    reg_write(REG_CTRL, 32'hffff_fff6);
    reg_expect(REG_CTRL, 32'h6, "CTRL fields");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_LOOP_GAIN, 32'hffff_ffff);
    reg_expect(REG_LOOP_GAIN, 32'h0000_0f0f, "LOOP_GAIN fields");
    reg_write(REG_RES_LATENCY, 32'hffff_ffff);
    reg_expect(REG_RES_LATENCY, 32'h0000_000f, "RES_LATENCY fields");
    reg_write(REG_RING_DELAY, 32'hffff_ffff);
    reg_expect(REG_RING_DELAY, 32'h0000_003f, "RING_DELAY fields");
    reg_write(REG_LOCK_THRESH, 32'hffff_ffff);
    reg_expect(REG_LOCK_THRESH, 32'h0003_ffff, "LOCK_THRESH fields");
    reg_write(REG_TIMEOUT, 32'hffff_ffff);
    reg_expect(REG_TIMEOUT, 32'h0000_ffff, "TIMEOUT fields");
    reg_write(REG_REF_MUTE, 32'hffff_ffff);
    reg_expect(REG_REF_MUTE, 32'h0000_003f, "REF_MUTE fields");
    reg_write(REG_REF_MUTE, 32'h0000_00c0);
    reg_expect(REG_REF_MUTE, 32'h0000_0000, "REF_MUTE bits of absent pairs");
    reg_write(REG_COEF_ROW, 32'hffff_ffff);
    reg_expect(REG_COEF_ROW, 32'h0000_01ff, "COEF_ROW fields");
    for (int word = 0; word < 4; word++) begin
      reg_write(REG_COEF_WDATA + 12'(4 * word), 32'ha5c3_0f00 ^ 32'(word));
      reg_expect(REG_COEF_WDATA + 12'(4 * word), 32'ha5c3_0f00 ^ 32'(word), "COEF_WDATA fields");
    end
    reg_write(REG_COEF_WDATA + 12'd16, 32'hffff_ffff);
    reg_expect(REG_COEF_WDATA + 12'd16, 32'h0000_ffff, "COEF_WDATA4 fields");

    // read-only registers ignore writes
    axi_write(REG_ID, 32'h0, 4'hf, response);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    axi_write(REG_STATUS, 32'hffff_ffff, 4'hf, response);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    axi_write(REG_OCCUPANCY, 32'hffff_ffff, 4'hf, response);
    reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY0 after a write");
    axi_write(REG_RATE + 12'd4, 32'h1234_5678, 4'hf, response);
    reg_expect(REG_RATE + 12'd4, 32'h8000_0000, "RATE1 after a write");
    axi_write(REG_FLAGS, 32'hffff_ffff, 4'hf, response);
    reg_expect(REG_FLAGS, 32'h0, "FLAGS after clearing nothing");
    for (int pair = NUM_PAIRS; pair < PAIR_INDICES; pair++) begin
      axi_write(REG_RATE + 12'(4 * pair), 32'hffff_ffff, 4'hf, response);
      axi_write(REG_OCCUPANCY + 12'(4 * pair), 32'hffff_ffff, 4'hf, response);
    end
    expect_unused_registers("after writes");

    // byte strobes
    reg_write(REG_RATE_NOM, 32'h1122_3344);
    axi_write(REG_RATE_NOM, 32'haabb_ccdd, 4'b0001, response);
    reg_expect(REG_RATE_NOM, 32'h1122_33dd, "RATE_NOM byte 0");
    axi_write(REG_RATE_NOM, 32'haabb_ccdd, 4'b1010, response);
    reg_expect(REG_RATE_NOM, 32'haa22_ccdd, "RATE_NOM bytes 1 and 3");
    axi_write(REG_RATE_NOM, 32'h0000_0000, 4'b0000, response);
    reg_expect(REG_RATE_NOM, 32'haa22_ccdd, "RATE_NOM without strobes");
    axi_write(REG_LOOP_GAIN, 32'h0000_0505, 4'b0010, response);
    reg_expect(REG_LOOP_GAIN, 32'h0000_050f, "LOOP_GAIN byte 1");
    axi_write(REG_REF_MUTE, 32'hffff_ff2a, 4'b0001, response);
    reg_expect(REG_REF_MUTE, 32'h0000_002a, "REF_MUTE byte 0");
    axi_write(REG_REF_MUTE, 32'h0000_0000, 4'b1110, response);
    reg_expect(REG_REF_MUTE, 32'h0000_002a, "REF_MUTE without byte 0");
    reg_write(REG_REF_MUTE, 32'h0);

    // channel order, and address bits 1:0 ignored
    axi_write(REG_TIMEOUT, 32'd111, 4'hf, response, 1);
    reg_expect(REG_TIMEOUT, 32'd111, "address before data");
    axi_write(REG_TIMEOUT, 32'd222, 4'hf, response, 2);
    reg_expect(REG_TIMEOUT, 32'd222, "data before address");
    axi_write(REG_TIMEOUT | 12'd3, 32'd333, 4'hf, response, 0);
    reg_expect(REG_TIMEOUT | 12'd2, 32'd333, "address bits 1:0");
    reg_expect(REG_ID | 12'd1, ID_VALUE, "ID at byte 1");

    // unmapped addresses
    unmapped = '{12'h02c, 12'h03c, 12'h05c, 12'h074, 12'h0c0, 12'hffc};
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hffff_ffff, 4'hf, response);
      if (response != SLVERR)
        fail($sformatf("write to unmapped %h answered %0d", unmapped[index], response));
      axi_read(unmapped[index], data, response);
      if (response != SLVERR || data != 32'h0)
        fail($sformatf("read of unmapped %h gives %h (%0d)", unmapped[index], data, response));
    end

    // COEF_CMD: other values ignored, reads as zero
    axi_write(REG_COEF_CMD, 32'd3, 4'hf, response);
    if (response != OKAY)
      fail($sformatf("COEF_CMD 3 answered %0d", response));
    axi_read(REG_COEF_CMD, data, response);
    if (response != OKAY || data != 32'h0)
      fail($sformatf("COEF_CMD reads %h (%0d)", data, response));

    // write and read of one register offered in the same cycle
    reg_write(REG_LOCK_THRESH, 32'd500);
    cfg_tick();
    s_axi_awaddr  = REG_LOCK_THRESH;
    s_axi_wdata   = 32'd600;
    s_axi_wstrb   = 4'hf;
    s_axi_araddr  = REG_LOCK_THRESH;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    aw_edge       = -1;
    write_edge    = -1;
    read_edge     = -1;
    read_data     = 32'hdead_beef;
    b_seen        = 1'b0;
    r_seen        = 1'b0;
    for (int cycle = 0; cycle < 40 && !(b_seen && r_seen); cycle++) begin
      if (s_axi_bvalid) begin
        b_seen   = 1'b1;
        response = s_axi_bresp;
      end
      if (s_axi_rvalid) begin
        r_seen        = 1'b1;
        read_data     = s_axi_rdata;
        read_response = s_axi_rresp;
      end
      if (s_axi_awvalid && s_axi_awready)
        aw_edge = cycle;
      if (s_axi_wvalid && s_axi_wready)
        write_edge = cycle;
      if (s_axi_arvalid && s_axi_arready)
        read_edge = cycle;
      cfg_tick();
      if (aw_edge == cycle)
        s_axi_awvalid = 1'b0;
      if (write_edge == cycle)
        s_axi_wvalid = 1'b0;
      if (read_edge == cycle)
        s_axi_arvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    if (!b_seen || !r_seen)
      fail("write and read offered together did not both complete");
    else if (read_edge > write_edge)
      fail($sformatf("read taken %0d cycles after the write, the two never met", read_edge - write_edge));
    else if (read_data != 32'd500 || read_response != OKAY)
      fail($sformatf("read meeting a write returns %0d, expected the old value 500", read_data));
    reg_expect(REG_LOCK_THRESH, 32'd600, "write meeting a read");

    // a second COEF_CMD is offered while the first is open
    written = random_row();
    coef_stage(17, written);
    cfg_tick();
    s_axi_awaddr  = REG_COEF_CMD;
    s_axi_wdata   = 32'd1;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    accepted      = 0;
    responses     = 0;
    for (int cycle = 0; cycle < 200 && responses < 2; cycle++) begin
      aw_shake = s_axi_awvalid && s_axi_awready;
      w_shake  = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid) begin
        responses++;
        if (s_axi_bresp != OKAY)
          fail($sformatf("COEF_CMD %0d answered %0d", responses, s_axi_bresp));
      end
      if (accepted == 1 && responses == 0 && (aw_shake || w_shake))
        fail("second COEF_CMD taken while the first is open");
      cfg_tick();
      if (aw_shake)
        s_axi_awvalid = 1'b0;
      if (w_shake)
        s_axi_wvalid = 1'b0;
      if (aw_shake || w_shake)
        write_edge = cycle;
      if (!s_axi_awvalid && !s_axi_wvalid && accepted == 0) begin
        // offer the read command at once
        accepted      = 1;
        s_axi_wdata   = 32'd2;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
      end else if (!s_axi_awvalid && !s_axi_wvalid && accepted == 1) begin
        accepted = 2;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (responses != 2)
      fail($sformatf("%0d of two back-to-back COEF_CMD writes answered", responses));
    coef_fetch(data_row);
    if (data_row !== written)
      fail($sformatf("row 17 written and read back to back gives %h, expected %h", data_row, written));
    reg_expect(REG_STATUS, 32'h0, "STATUS after commands");
  endtask

  // 10. long RES_LATENCY at full rate, smp phase drifting against clk_core
  task automatic run_latency();
    program_case(1'b0);
    load_rows(1'b0);
    window_low  = NUM_PAIRS * (res_latency + 12);
    window_high = freeze_point();
    start_case(READY_HIGH, CMP_EXACT);
    finish_case(1'b1);
    measure_egress($sformatf("RES_LATENCY %0d", res_latency), 1'b0);
  endtask

  // 11. scan shift and capture windows, then back to func
  task automatic scan_shift(input int pulses);
    scan_en = 1'b1;
    #(30.0);
    scan_in      = 8'(random_next());
    scan_clk_run = 1'b1;
    repeat (pulses) begin
      @(posedge scan_clk);
      #(5.0);
      scan_in = 8'(random_next());
    end
    scan_clk_run = 1'b0;
    @(negedge scan_clk);
    #(30.0);
  endtask

  task automatic scan_capture(input bit core, input bit smp);
    scan_cap_core = core;
    scan_cap_smp  = smp;
    #(20.0);
    scan_en = 1'b0;
    #(120.0);
    scan_en = 1'b1;
    #(40.0);
    scan_cap_core = 1'b0;
    scan_cap_smp  = 1'b0;
  endtask

  // One AXI write with the register domain on scan_clk, pulsed here. The
  // pulse count at the write response is NEVER if none came.
  task automatic scan_axi_write(input logic [11:0] address, input logic [31:0] data, input int pulses,
                                output int answered, output logic [1:0] response);
    bit aw_shake;
    bit w_shake;
    bit b_shake;

    answered      = NEVER;
    response      = ABORTED;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    for (int pulse = 0; pulse < pulses && answered == NEVER; pulse++) begin
      #(20.0);
      aw_shake = s_axi_awvalid && s_axi_awready;
      w_shake  = s_axi_wvalid && s_axi_wready;
      b_shake  = s_axi_bvalid;
      if (b_shake) begin
        answered = pulse;
        response = s_axi_bresp;
      end
      scan_clk = 1'b1;
      #(2.0);
      if (aw_shake)
        s_axi_awvalid = 1'b0;
      if (w_shake)
        s_axi_wvalid = 1'b0;
      #(18.0);
      scan_clk = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
  endtask

  task automatic run_scan();
    logic [143:0] old_row;
    logic [143:0] new_row;
    logic [1:0]   response;
    int           answered;
    int           row;

    program_case(1'b0);
    load_rows(1'b0);
    start_case(READY_HIGH, CMP_EXACT);
    wait_taken(NUM_PAIRS * 24, 100);
    conv_on    = 1'b0;
    ready_mode = READY_LOW;
    dec_on     = 1'b0;
    port_checks = 1'b0;

    // scan_mode changes in reset with scan_clk stopped low
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_smp_n  = 1'b0;
    core_cycles(12);
    @(negedge clk_cfg);
    #(1.0);
    scan_mode = 1'b1;
    core_cycles(4);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_smp_n  = 1'b1;
    core_cycles(8);
    scan_shift(24);
    scan_capture(1'b1, 1'b0);
    scan_shift(24);
    scan_capture(1'b0, 1'b1);
    scan_shift(24);
    scan_capture(1'b1, 1'b1);
    scan_shift(24);
    scan_capture(1'b0, 1'b0);
    scan_shift(8);

    // back to func in reset
    scan_en = 1'b0;
    #(40.0);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_smp_n  = 1'b0;
    #(40.0);
    @(negedge clk_cfg);
    #(1.0);
    scan_mode = 1'b0;
    core_cycles(4);
    dec_restart = 1'b1;
    #(110.0);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_smp_n  = 1'b1;
    port_checks = 1'b1;
    core_cycles(4);
    reg_expect(REG_ID, ID_VALUE, "ID after test mode");
    program_case(1'b0);
    load_rows(1'b0);
    start_case(READY_HIGH, CMP_EXACT);
    finish_case(1'b1);

    // Command in capture mode with scan_en held low and neither capture
    // enable. The core clock stays stopped, so the command must not complete
    // and the reset that ends test mode must leave the row as it was.
    row     = 500;
    old_row = random_row();
    new_row = ~old_row;
    coef_write(row, old_row);
    conv_on     = 1'b0;
    ready_mode  = READY_LOW;
    dec_on      = 1'b0;
    res_on      = 1'b0;
    port_checks = 1'b0;
    rst_core_n  = 1'b0;
    rst_cfg_n   = 1'b0;
    rst_smp_n   = 1'b0;
    core_cycles(12);
    @(negedge clk_cfg);
    #(1.0);
    scan_mode = 1'b1;
    core_cycles(4);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_smp_n  = 1'b1;
    core_cycles(8);

    scan_axi_write(REG_COEF_ROW, 32'(row), 16, answered, response);
    if (answered == NEVER || response != OKAY)
      fail($sformatf("COEF_ROW write on scan_clk answered %0d after %0d pulses", response, answered));
    for (int word = 0; word < 5; word++) begin
      scan_axi_write(REG_COEF_WDATA + 12'(4 * word), word < 4 ? new_row[32 * word +: 32] : {16'h0, new_row[143:128]},
                     16, answered, response);
      if (answered == NEVER || response != OKAY)
        fail($sformatf("COEF_WDATA%0d write on scan_clk answered %0d after %0d pulses", word, response,
                       answered));
    end
    scan_axi_write(REG_COEF_CMD, 32'd1, 40, answered, response);
    if (answered != NEVER)
      fail($sformatf("COEF_CMD answered %0d after %0d scan_clk pulses with the core clock stopped", response,
                     answered));

    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_smp_n  = 1'b0;
    #(40.0);
    scan_mode = 1'b0;
    core_cycles(4);
    #(110.0);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_smp_n  = 1'b1;
    port_checks = 1'b1;
    core_cycles(4);
    coef_expect(row, old_row, "row after a command in capture mode");
  endtask

  // 12. lost residuals and the residual FIFO backlog behind them
  //
  // A lost residual holds its pair's next fetch and every later pair waits
  // behind it, so their next residuals queue and then drain one per core
  // cycle. The lossy pair stays one sample short, so only its pair order is
  // checked. The other pairs are compared exactly through the updates of the
  // first two backlogged rounds. Later rounds can back up further and lose
  // residuals to a full FIFO, which the specification allows after a loss.
  task automatic run_backlog();
    logic [31:0] data;
    int          lost;
    int          lossy;

    program_case(1'b0);
    load_rows(1'b0);
    lost = sample_limit / 4;
    for (int event_number = 0; event_number < 2; event_number++) begin
      lossy = event_number == 0 ? 0 : NUM_PAIRS / 2;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        res_drop[pair]    = pair == lossy ? lost : NEVER;
        exact_until[pair] = lost + res_latency + GRANT_LEAD + (pair == lossy ? 0 : 3);
      end
      if (event_number == 0)
        start_case(READY_HIGH, CMP_EXACT);
      else
        restart_case(READY_HIGH, CMP_EXACT);
      wait_taken(NUM_PAIRS * (lost + res_latency + 12), 100);
      compare_mode = CMP_NONE;
      note($sformatf("residual %0d of pair %0d lost, %0d samples compared", lost, lossy, taken));

      reg_read(REG_FLAGS, data);
      if (data != 32'h0)
        fail($sformatf("FLAGS %h after a lost residual, expected no underrun and no open loop", data));
      reg_read(REG_STATUS, data);
      check_unused_pairs(data, "STATUS after a lost residual");
    end
    if (res_dropped != 2)
      fail($sformatf("%0d residuals dropped, expected 2", res_dropped));
    expect_unused_registers("after lost residuals");
  endtask

  // ==========================================================================
  // Reference mute
  // ==========================================================================

  // Samples per pair taken and residuals per pair taken by the loop once the
  // scheduler has used every grant with the converter stopped at count.
  function automatic int taken_by_pair(input int count, input int pair);
    return count > pair ? (count - 1 - pair) / NUM_PAIRS + 1 : 0;
  endfunction

  // STATUS lock bits and every RATE against the case's loop with the mute.
  task automatic expect_loop_frozen(input string label);
    logic [31:0] status;
    logic [31:0] rate;
    logic [31:0] rates [NUM_PAIRS];
    logic [7:0]  lock_bits;
    longint      integ;
    int          lock;
    int          count;

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      count = taken_by_pair(taken, pair) - res_latency;
      loop_expect(pair, count > 0 ? count : 0, rates[pair], lock, integ);
      lock_bits[pair] = (lock == 64);
    end
    reg_read(REG_STATUS, status);
    if (status[7:0] != {2'b00, lock_bits[5:0]})
      fail($sformatf("%s: STATUS lock %h, expected %h", label, status[7:0], lock_bits[5:0]));
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      reg_read(REG_RATE + 12'(4 * pair), rate);
      if (rate != rates[pair])
        fail($sformatf("%s: RATE%0d %h, expected %h", label, pair, rate, rates[pair]));
    end
  endtask

  // Mute case. Each event is written with the scheduler stopped at exactly
  // its fetch index: the converter stops 24 samples below it, or for index
  // 33 at the start, and every grant is used before the write. Between the
  // events the converter also stops one residual before and at each change
  // of a lock bit, where STATUS and the rates are judged.
  int lock_after [NUM_PAIRS][MAX_PER_PAIR];

  task automatic run_mute();
    int          plan [int];
    int          stop;
    int          number;
    int          last;
    int          lock;
    logic [7:0]  lock_bits;
    logic [7:0]  earlier;
    logic [31:0] rate;
    logic [31:0] written;
    logic [31:0] ctrl;
    longint      integ;
    string       label;

    if (num_events == 0 || event_index[0] != 0) begin
      fail("mute run needs mute.hex starting at fetch 0");
      finish_run();
    end

    // stop points of the events
    for (number = 1; number < num_events; number++) begin
      if (event_index[number] == 33)
        stop = 0;
      else if (event_index[number] >= NUM_PAIRS * (res_latency + GRANT_LEAD) + NUM_PAIRS * GRANT_LEAD)
        stop = event_index[number] - NUM_PAIRS * GRANT_LEAD;
      else begin
        fail($sformatf("mute event at fetch %0d cannot be placed", event_index[number]));
        finish_run();
      end
      plan[stop] = number;
    end

    // stop points around every change of a lock bit
    last = sample_limit - GRANT_LEAD - res_latency;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      loop_expect(pair, last, rate, lock, integ);
      for (int count = 1; count <= last; count++)
        lock_after[pair][count] = lock_trace[count - 1];
    end
    earlier = 8'h00;
    for (int count = 1; count <= last; count++) begin
      lock_bits = 8'h00;
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        lock_bits[pair] = (lock_after[pair][count] == 64);
      if (lock_bits != earlier && count > 1)
        for (int back = 1; back >= 0; back--) begin
          stop = NUM_PAIRS * (count - back + res_latency);
          if (stop < freeze_point() - NUM_PAIRS && !plan.exists(stop))
            plan[stop] = -1;
        end
      earlier = lock_bits;
    end
    note($sformatf("mute case: %0d events, %0d stops", num_events, plan.num()));

    // stream from the first event on, converter held for index 33
    conv_on      = 1'b0;
    ready_mode   = READY_LOW;
    res_on       = 1'b0;
    compare_mode = CMP_NONE;
    smp_cycles(4);
    reg_write(REG_CTRL, 32'h0);
    program_case(1'b0);
    load_rows(1'b0);
    reg_write(REG_REF_MUTE, {24'h0, event_mute[0]});
    reg_expect(REG_REF_MUTE, {24'h0, event_mute[0]}, "REF_MUTE earlier RUN");
    restart_case(READY_LOW, CMP_EXACT);
    stop_at    = 0;
    ready_mode = READY_HIGH;

    ctrl = {24'h0, event_ctrl[0]};
    foreach (plan[point]) begin
      number  = plan[point];
      stop_at = point;
      wait_taken(point, 200);
      core_cycles(80);
      label = number >= 0 ? $sformatf("mute event %0d at fetch %0d", number, event_index[number])
                          : $sformatf("stop at sample %0d", point);
      expect_loop_frozen(label);
      if (number >= 0) begin
        // odd events also write the bits of the absent pairs
        written = {24'h0, event_mute[number]} | (number % 2 == 1 ? 32'hc0 : 32'h0);
        reg_write(REG_REF_MUTE, written);
        if ({24'h0, event_ctrl[number]} != ctrl) begin
          ctrl = {24'h0, event_ctrl[number]};
          reg_write(REG_CTRL, ctrl | CTRL_RUN);
        end
        reg_expect(REG_REF_MUTE, {24'h0, event_mute[number]}, label);
        core_cycles(4);
      end
      stop_at = NEVER;
    end
    finish_case(1'b1);
    note($sformatf("mute case compared through %0d events", num_events));
  endtask

  // Mute written in free traffic on a case with LOOP_HOLD, where a muted
  // pair sends 0 and every other sample is the unmuted case. Each write is
  // taken at or after the sample count earlier it, and by the time its
  // response is back the copy has changed, while at most 33 samples are
  // fetched beyond those taken. Each pair must switch once, at a sample
  // from the count earlier the write to 38 beyond the count after it.
  task automatic mute_write_traffic(input logic [31:0] value);
    int earlier;
    int pairs;

    earlier    = taken;
    mute_low  = earlier;
    mute_high = NEVER;
    pairs     = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      mute_next[pair]    = value[pair];
      mute_pending[pair] = (value[pair] != mute_now[pair]);
      pairs += int'(mute_pending[pair]);
    end
    reg_write(REG_REF_MUTE, value);
    mute_high = taken + 33 + NUM_PAIRS - 1;
    reg_expect(REG_REF_MUTE, value & {24'h0, PAIR_MASK}, "REF_MUTE in traffic");
    wait_taken(mute_high + NUM_PAIRS * random_range(4, 12), 100);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      if (mute_pending[pair])
        fail($sformatf("pair %0d never switched after REF_MUTE %h", pair, value));
    note($sformatf("REF_MUTE %h written at sample %0d, %0d pairs switched by %0d", value, earlier, pairs, mute_high));
  endtask

  task automatic run_mute_traffic();
    int pair;

    if (!case_ctrl[2]) begin
      fail("mute traffic run needs a LOOP_HOLD case");
      finish_run();
    end
    reg_write(REG_CTRL, case_ctrl & (CTRL_ROLL | CTRL_HOLD));
    program_case(1'b0);
    for (pair = 0; pair < NUM_PAIRS; pair++) begin
      mute_now[pair]     = 1'b0;
      mute_next[pair]    = 1'b0;
      mute_pending[pair] = 1'b0;
    end
    mute_switches = 0;
    restart_case(READY_HIGH, CMP_MUTE);
    wait_taken(NUM_PAIRS * 30, 100);

    // one pair, every pair, absent pairs alone, then every pair by halves
    pair = random_range(0, NUM_PAIRS - 1);
    mute_write_traffic(32'h1 << pair);
    mute_write_traffic(32'h0);
    mute_write_traffic(32'hff);
    reg_expect(REG_RATE + 12'(4 * pair), rate_nom, "RATE with LOOP_HOLD and the pair muted");
    mute_write_traffic(32'hc0 | 32'h3f);
    mute_write_traffic(32'h0);
    mute_write_traffic(32'hc0);
    mute_write_traffic(32'h15);
    mute_write_traffic(32'h2a);
    mute_write_traffic(32'h0);
    if (mute_switches != 1 + 1 + 6 + 6 + 3 + 6 + 3)
      fail($sformatf("%0d pair switches in traffic, expected 26", mute_switches));
    finish_case(1'b0);
    mute_sign();
    mute_open_loop();
  endtask

  // Residual r is matched with the signs of d(r + 1) = y(r + 1) - y(r - 1).
  // With fetch j muted, d(j) takes y(j) as 0. Residual j - 1 is sent as
  // (700, -700), so its error is 0 where the I and Q signs agree and 1400,
  // above LOCK_THRESH, where they differ. Every other residual is 0 and
  // every lock count is at 64 before. Returns 1 when the muted 0 makes the
  // lock bit fall and the unmuted y(j) would not, 0 for the reverse, and -1
  // when both agree.
  function automatic int mute_sign_outcome(input int pair, input int fetch);
    logic [35:0] now;
    logic [35:0] old;
    bit          muted_i;
    bit          muted_q;
    bit          plain_i;
    bit          plain_q;

    now     = exp_mem[NUM_PAIRS * fetch + pair];
    old     = exp_mem[NUM_PAIRS * (fetch - 2) + pair];
    muted_i = -int'($signed(old[31:16])) < 0;
    muted_q = -int'($signed(old[15:0])) < 0;
    plain_i = int'($signed(now[31:16])) - int'($signed(old[31:16])) < 0;
    plain_q = int'($signed(now[15:0])) - int'($signed(old[15:0])) < 0;
    if ((muted_i != muted_q) == (plain_i != plain_q))
      return -1;
    return int'(muted_i != muted_q);
  endfunction

  // One fetch muted, placed exactly with the converter stopped, then the
  // lock bits once the loop has taken residual j - 1.
  task automatic mute_sign_trial(input int pair, input int fetch, input bit falls);
    logic [31:0] status;
    logic [7:0]  expected;
    int          index;

    index = NUM_PAIRS * fetch + pair;
    for (int step = 0; step < 2; step++) begin
      stop_at = index + NUM_PAIRS * (step - GRANT_LEAD);
      wait_taken(stop_at, 100);
      core_cycles(80);
      if (step == 0)
        mute_single[pair] = index;
      reg_write(REG_REF_MUTE, step == 0 ? 32'h1 << pair : 32'h0);
      core_cycles(4);
      res_craft.delete();
      res_craft[index - NUM_PAIRS] = {16'd700, -16'sd700};
      stop_at = NEVER;
    end
    stop_at = NUM_PAIRS * (fetch + res_latency + 1);
    wait_taken(stop_at, 100);
    core_cycles(80);
    expected = PAIR_MASK & ~(8'(falls) << pair);
    reg_read(REG_STATUS, status);
    note($sformatf("pair %0d muted at fetch %0d alone, STATUS %h", pair, fetch, status));
    if (status[7:0] != expected)
      fail($sformatf("pair %0d muted at fetch %0d: STATUS lock %h, expected %h", pair, fetch, status[7:0],
                     expected));
    if (mute_single[pair] != NEVER)
      fail($sformatf("pair %0d muted at fetch %0d: that sample was never taken", pair, fetch));
    stop_at = NEVER;
  endtask

  task automatic mute_sign();
    int found [2];
    int outcome;

    found = '{NEVER, NEVER};
    for (int fetch = 100; fetch < sample_limit - 40; fetch++) begin
      outcome = mute_sign_outcome(1, fetch);
      if (outcome == 0 && found[0] == NEVER)
        found[0] = fetch;
      outcome = mute_sign_outcome(4, fetch);
      if (outcome == 1 && found[1] == NEVER && found[0] != NEVER && fetch > found[0] + 4)
        found[1] = fetch;
    end
    if (found[1] == NEVER) begin
      fail("no fetch found for the carried sign of a muted sample");
      return;
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      mute_now[pair]     = 1'b0;
      mute_pending[pair] = 1'b0;
    end
    restart_case(READY_LOW, CMP_MUTE);
    res_zero      = 1'b1;
    res_zero_base = 0;
    ready_mode    = READY_HIGH;
    mute_sign_trial(1, found[0], 1'b0);
    mute_sign_trial(4, found[1], 1'b1);
    res_craft.delete();
    res_zero = 1'b0;
    conv_on  = 1'b0;
  endtask

  // Pair 0 is issued open loop once, at fetch j = 24, with every residual
  // zero and the loop running. That fetch takes residual j - RL - 4 in
  // advance, so the residual updates the loop but releases nothing, and
  // fetch j + 1 follows residual j - RL - 3. One fetch m of pair 0 is then
  // muted: the open-loop fetch itself (offset 0) or fetch j + 1 (offset 1).
  // For fetch j + 1 the mute is written after residual j - RL - 4 has been
  // taken, so the fetch is muted only if that residual released nothing.
  // The count set at S0 of fetch m holds the next RL + 8 residuals that the
  // loop takes: m - RL - 4 to m + 3 for the open-loop fetch, which no
  // residual released, and m - RL - 3 to m + 4 for fetch j + 1. Residuals
  // of pair 0 from j - RL - 4 on are sent as (700, 0) one at a time, and
  // RATE0 is compared with the bench's own loop after each.
  task automatic mute_owed_trial(input int offset);
    logic [31:0] flags;
    logic [31:0] expected;
    longint      integ;
    realtime     stopped;
    int          count;
    int          open_fetch;
    int          muted;
    int          owed;
    int          first_held;
    int          last_held;
    bit          sign_i;

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      mute_now[pair]     = 1'b0;
      mute_pending[pair] = 1'b0;
    end
    restart_case(READY_LOW, CMP_MUTE);
    reg_write(REG_CTRL, (case_ctrl & CTRL_ROLL) | CTRL_RUN);
    reg_write(REG_TIMEOUT, 32'd300);
    res_zero      = 1'b1;
    res_zero_base = 0;
    res_craft.delete();
    ready_mode    = READY_HIGH;

    // one open-loop fetch of pair 0 with the converter stopped
    count      = NUM_PAIRS * 20;
    open_fetch = count / NUM_PAIRS + GRANT_LEAD;
    muted      = open_fetch + offset;
    owed       = open_fetch - res_latency - GRANT_LEAD;
    first_held = offset == 0 ? owed : muted - res_latency - 3;
    last_held  = first_held + res_latency + HOLD_MARGIN - 1;
    stop_at    = count;
    wait_taken(stop_at, 100);
    stopped = $realtime;
    core_cycles(40);
    if (offset == 0)
      reg_write(REG_REF_MUTE, 32'h1);
    #(stopped + 400 * period_core - $realtime);
    reg_write(REG_TIMEOUT, 32'(timeout_cycles));
    reg_write(REG_REF_MUTE, 32'h0);
    reg_read(REG_FLAGS, flags);
    if (flags[15:8] != 8'h01)
      fail($sformatf("FLAGS %h after a stop of 400 cycles at TIMEOUT 300, expected pair 0 alone open loop",
                     flags));

    // Pair 0 is compared up to the first fetch that uses a moved rate.
    mute_single[0] = NUM_PAIRS * muted;
    exact_until[0] = offset == 0 ? last_held + 1 + res_latency + GRANT_LEAD : owed + res_latency + GRANT_LEAD + 1;

    // each residual from the owed one to the first after the hold
    integ    = 0;
    expected = rate_nom;
    for (int index = owed; index <= last_held + 1; index++) begin
      if (offset == 1 && index == owed + 1)
        reg_write(REG_REF_MUTE, 32'h1);
      res_craft[NUM_PAIRS * index] = {16'd700, 16'd0};
      stop_at = NUM_PAIRS * (index + res_latency) + 1;
      wait_taken(stop_at, 100);
      core_cycles(80);
      if (offset == 1 && index == owed + 1)
        reg_write(REG_REF_MUTE, 32'h0);
      if (index < first_held || index > last_held) begin
        sign_i   = int'($signed(exp_mem[NUM_PAIRS * (index + 1)][31:16]))
                 - int'($signed(exp_mem[NUM_PAIRS * (index - 1)][31:16])) < 0;
        expected = loop_update(integ, sign_i ? -64'sd700 : 64'sd700);
      end
      reg_expect(REG_RATE, expected, $sformatf("RATE0 after residual %0d, open loop at %0d, fetch %0d muted", index,
                                               open_fetch, muted));
    end
    reg_read(REG_FLAGS, flags);
    if (flags[15:8] != 8'h01)
      fail($sformatf("FLAGS %h, another open-loop flag during the mute", flags));
    if (mute_single[0] != NEVER)
      fail($sformatf("pair 0 fetch %0d was never taken muted", muted));
    note($sformatf("pair 0 open loop at fetch %0d, fetch %0d muted: residuals %0d to %0d held", open_fetch, muted,
                   first_held, last_held));
    res_craft.delete();
    res_zero       = 1'b0;
    conv_on        = 1'b0;
    stop_at        = NEVER;
    exact_until[0] = NEVER;
  endtask

  task automatic mute_open_loop();
    mute_owed_trial(1);
    mute_owed_trial(0);
  endtask

  // Resets with pairs muted, on a closed-loop case
  task automatic run_mute_resets();
    reset_with_converter(3);
    reset_with_converter(4);
  endtask

  task automatic run_mute_smp_reset();
    reset_with_converter(5);
  endtask

  // ==========================================================================
  // Open-loop resume
  // ==========================================================================

  // Every resume test runs the hold case with the loop running and every
  // residual zero, so the rates stay at RATE_NOM and each sample is the
  // case's own, however the fetches are timed. The converter stops at
  // sample 120 until the scheduler stands, REF_MUTE marks the open-loop
  // fetches of the pause, and the converter then resumes.
  logic [31:0] resume_ctrl;
  int          resume_base;
  int          open_first [NUM_PAIRS];
  int          open_count [NUM_PAIRS];
  real         resume_low;
  int          resume_windows;
  bit          judge_restart;
  real         restart_low;
  int          restart_windows;

  // Rows of the fetches that the resume tests reach. Every pair steps its
  // phase from 0 at RATE_NOM, so fetch f reads the same row in each pair.
  task automatic resume_rows();
    bit loaded [int];
    int row;
    for (int fetch = 0; fetch < 96; fetch++) begin
      row = int'(row_index(fetch)) | (case_ctrl[1] ? 256 : 0);
      if (!loaded.exists(row)) begin
        coef_write(row, coef_mem[row]);
        loaded[row] = 1'b1;
      end
    end
  endtask

  task automatic resume_begin(input bit hold, input int timeout);
    mark_expect.delete();
    restart_case(READY_LOW, CMP_MARK);
    resume_ctrl = (case_ctrl & CTRL_ROLL) | (hold ? CTRL_HOLD : 32'h0);
    reg_write(REG_CTRL, resume_ctrl | CTRL_RUN);
    reg_write(REG_TIMEOUT, 32'(timeout));
    res_zero      = 1'b1;
    res_zero_base = 0;
    res_craft.delete();
    ready_mode    = READY_HIGH;
  endtask

  // Pause of length core cycles from the last sample taken. With TIMEOUT T
  // the n-th open-loop fetch issues about n * (T + 1) cycles after the
  // scheduler stands, which is about 20 cycles after the stop, in pair
  // order from pair 0, so a pause of n * (T + 1) + T / 2 + 20 gives
  // exactly n in all. Every fetch of the pause is muted, and mute_after is
  // written once TIMEOUT is back at the case's value.
  function automatic int pause_for(input int open_loop, input int timeout);
    return open_loop * (timeout + 1) + timeout / 2 + 20;
  endfunction

  task automatic resume_pause(input int open_loop, input int length, input logic [7:0] mute_after);
    logic [31:0] flags;
    logic [7:0]  open_bits;
    realtime     stopped;

    resume_base = NUM_PAIRS * 20;
    stop_at     = resume_base;
    wait_taken(stop_at, 100);
    stopped = $realtime;
    core_cycles(40);
    reg_write(REG_REF_MUTE, {24'h0, PAIR_MASK});
    #(stopped + length * period_core - $realtime);
    reg_write(REG_TIMEOUT, 32'(timeout_cycles));
    reg_write(REG_REF_MUTE, {24'h0, mute_after});

    // The scheduler stood with each pair GRANT_LEAD fetches ahead.
    open_bits = 8'h00;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      open_first[pair] = resume_base / NUM_PAIRS + GRANT_LEAD;
      open_count[pair] = open_loop / NUM_PAIRS + (pair < open_loop % NUM_PAIRS ? 1 : 0);
      open_bits[pair]  = open_count[pair] > 0;
      for (int fetch = open_first[pair]; fetch < open_first[pair] + open_count[pair]; fetch++)
        mark_expect[NUM_PAIRS * fetch + pair] = 1'b1;
    end
    reg_read(REG_FLAGS, flags);
    if (flags[15:8] != open_bits)
      fail($sformatf("FLAGS %h after a pause of %0d cycles, expected open loop %h", flags, length, open_bits));
    reg_write(REG_FLAGS, 32'h0000_ff00);
    note($sformatf("pause of %0d cycles at sample %0d: %0d open-loop fetches, FLAGS %h", length, resume_base,
                   open_loop, flags));
  endtask

  // One sample at a time after the pause. Before residual r of pair p is
  // sent, bit p of REF_MUTE is set to r mod 2, and each step waits out the
  // loop latency, so every fetch shows the parity of its pair's last
  // residual before it issued. Residual r must release fetch r + RL + 4,
  // or nothing when that fetch was issued open loop in the pause.
  task automatic resume_steps(input int rounds);
    logic [7:0] bits;
    int         sample;
    int         pair;
    int         residual;
    int         fetch;

    for (pair = 0; pair < NUM_PAIRS; pair++)
      for (residual = resume_base / NUM_PAIRS - res_latency;
           residual < resume_base / NUM_PAIRS - res_latency + rounds; residual++) begin
        fetch = residual + res_latency + GRANT_LEAD;
        if (residual % 2 == 1 && fetch >= open_first[pair] + open_count[pair])
          mark_expect[NUM_PAIRS * fetch + pair] = 1'b1;
      end

    // A fetch that waits for its turn behind another pair shows up in that
    // pair's step, under the parity of its own pair's previous residual.
    bits = 8'h00;
    for (int step = 0; step < NUM_PAIRS * rounds; step++) begin
      sample   = resume_base + step;
      pair     = sample % NUM_PAIRS;
      residual = sample / NUM_PAIRS - res_latency;
      bits[pair] = residual[0];
      reg_write(REG_REF_MUTE, {24'h0, bits});
      stop_at = sample + 1;
      wait_taken(stop_at, 100);
      core_cycles(16);
    end
    core_cycles(48);
    reg_write(REG_REF_MUTE, 32'h0);
    note($sformatf("%0d residuals sent one at a time, each release marked by its parity", NUM_PAIRS * rounds));
  endtask

  // At a standstill on a pair boundary the reference FIFO is drained with
  // RUN still set and residuals withheld, which gives the fetches of each
  // pair beyond its samples taken. A stop would discard them (release 2.1),
  // and TIMEOUT is raised first so that no open-loop fetch adds one. RUN is
  // cleared after the drain.
  task automatic resume_drain(output int released [NUM_PAIRS]);
    logic [31:0] flags;
    int          start;
    int          idle;
    int          count;

    reg_write(REG_TIMEOUT, 32'h0000_ffff);
    reg_write(REG_FLAGS, 32'h0000_ff00);
    start      = taken;
    res_on     = 1'b0;
    stop_at    = NEVER;
    ready_mode = READY_HIGH;
    idle       = 0;
    while (idle < 40) begin
      smp_cycles(1);
      idle = ref_valid ? 0 : idle + 1;
    end
    count = taken - start;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      released[pair] = count / NUM_PAIRS + (pair < count % NUM_PAIRS ? 1 : 0);
    reg_read(REG_FLAGS, flags);
    if (flags[15:8] != 8'h00)
      fail($sformatf("FLAGS %h, open loop during the drain", flags));
    reg_write(REG_CTRL, resume_ctrl);
    reg_write(REG_TIMEOUT, 32'(timeout_cycles));
  endtask

  // Egress from 72 samples after base to the stop at 63 residuals per
  // pair, then the lock bits and the drain. With every residual zero the
  // lock count is the number of residuals that the loop has taken since the
  // start, so the lock bits rise at the stop of residual 64 unless one was
  // lost, and each lost residual moves that by one stop. A pace of 0 is
  // full rate, which gives the figure.
  task automatic resume_judge(input string label, input int base, input int pace, input int unmute);
    logic [31:0] data;
    logic [7:0]  lock_bits;
    int          first_lock [NUM_PAIRS];
    int          released   [NUM_PAIRS];
    int          lost;
    int          stop;
    int          samples;
    bit          all_locked;
    real         msps;
    string       text;

    if (unmute >= 0)
      for (int fetch = open_first[unmute]; fetch < 63 + res_latency + GRANT_LEAD; fetch++)
        mark_expect[NUM_PAIRS * fetch + unmute] = 1'b1;
    window_low     = base + NUM_PAIRS * 12;
    window_high    = NUM_PAIRS * (63 + res_latency);
    window_first   = 0.0;
    window_last    = 0.0;
    window_bubbles = 0;
    if (pace > 0) begin
      pace_period = pace;
      ready_mode  = READY_PACED;
    end else begin
      ready_mode = READY_HIGH;
    end
    stop_at = window_high;
    wait_taken(stop_at, 200);

    samples = window_high - window_low - 1;
    msps    = 1000.0 * samples / (window_last - window_first);
    note($sformatf("%s: egress %0.3f MS/s over %0d samples, %0d empty cycles", label, msps, samples + 1,
                   window_bubbles));
    if (pace > 0 && window_bubbles != 0)
      fail($sformatf("%s: %0d empty cycles with the converter paced at %0d of %0d cycles", label, window_bubbles,
                     pace - 1, pace));
    if (pace == 0) begin
      if (msps < 99.5)
        fail($sformatf("%s: egress %0.3f MS/s after the resume is below 99.5", label, msps));
      if (judge_restart) begin
        if (restart_windows == 0 || msps < restart_low)
          restart_low = msps;
        restart_windows++;
      end else begin
        if (resume_windows == 0 || msps < resume_low)
          resume_low = msps;
        resume_windows++;
      end
    end

    // lock bits from 63 residuals per pair on
    lock_bits = 8'h00;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      first_lock[pair] = NEVER;
    for (int residuals = 63; residuals < 68; residuals++) begin
      stop = NUM_PAIRS * (residuals + res_latency);
      if (stop > taken) begin
        stop_at = stop;
        wait_taken(stop_at, 100);
      end
      core_cycles(64);
      if (residuals == 63 && unmute >= 0)
        reg_write(REG_REF_MUTE, 32'h0);
      reg_read(REG_STATUS, data);
      if (residuals == 63 && data[7:0] != 8'h00)
        fail($sformatf("%s: STATUS lock %h after 63 residuals per pair", label, data[7:0]));
      if (residuals == 64)
        lock_bits = data[7:0];
      all_locked = 1'b1;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (data[pair] && first_lock[pair] == NEVER)
          first_lock[pair] = residuals;
        all_locked &= (first_lock[pair] != NEVER);
      end
      if (all_locked)
        break;
    end
    lost = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      lost += first_lock[pair] == NEVER ? 4 : first_lock[pair] - 64;

    reg_read(REG_FLAGS, data);
    if (data[15:8] != 8'h00)
      fail($sformatf("%s: FLAGS %h, open loop after the resume", label, data));

    resume_drain(released);
    text = "";
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      text = {text, $sformatf(" %0d", released[pair])};
      if (released[pair] != GRANT_LEAD)
        fail($sformatf("%s: pair %0d had fetched %0d samples beyond those taken, expected %0d", label, pair,
                       released[pair], GRANT_LEAD));
    end
    note($sformatf("%s: released per pair%s, %0d residuals lost", label, text, lost));
    if (lost != 0)
      fail($sformatf("%s: %0d residuals lost after the resume (lock bits %h at 64 residuals)", label, lost,
                     lock_bits));
    conv_on = 1'b0;
    res_on  = 1'b0;
    smp_cycles(4);
  endtask

  // Pauses of 400 cycles at TIMEOUT 300, which gives pair 0 one open-loop
  // fetch, and of 100 cycles, which gives none, each followed by a
  // converter at full rate.
  task automatic run_resume_free();
    program_case(1'b0);
    resume_rows();
    for (int trial = 0; trial < 2; trial++) begin
      resume_begin(1'b0, 300);
      resume_pause(trial == 0 ? 1 : 0, trial == 0 ? 400 : 100, 8'h00);
      resume_judge(trial == 0 ? "free after one open-loop fetch" : "free after a pause below TIMEOUT",
                   resume_base, 0, -1);
    end
  endtask

  // One, two, three and seven open-loop fetches in all, the last giving
  // pair 0 two. Four rounds of residuals are sent one at a time, then the
  // converter runs at full rate.
  task automatic run_resume_steps();
    int counts [4];
    int timeout;

    counts = '{1, 2, 3, 7};
    program_case(1'b0);
    resume_rows();
    foreach (counts[index]) begin
      timeout = counts[index] > 3 ? 100 : 300;
      resume_begin(1'b0, timeout);
      resume_pause(counts[index], pause_for(counts[index], timeout), 8'h00);
      resume_steps(4);
      resume_judge($sformatf("stepped after %0d open-loop fetches", counts[index]), resume_base, 0, -1);
    end
  endtask

  // Pair 2 muted through a pause of three open-loop fetches and the resume
  // at full rate, cleared at the stop of 63 residuals. The pair's samples
  // stay muted up to its fetch GRANT_LEAD beyond those taken. Then a
  // stepped resume with LOOP_HOLD set, whose grants follow the same rule.
  task automatic run_resume_mute();
    program_case(1'b0);
    resume_rows();
    resume_begin(1'b0, 300);
    resume_pause(3, pause_for(3, 300), 8'h04);
    resume_judge("free with pair 2 muted", resume_base, 0, 2);

    resume_begin(1'b1, 300);
    resume_pause(3, pause_for(3, 300), 8'h00);
    resume_steps(4);
    resume_judge("stepped with LOOP_HOLD", resume_base, 0, -1);
    reg_expect(REG_RATE, rate_nom, "RATE0 after a resume with LOOP_HOLD");
  endtask

  // A core reset and a register reset while pair 0 still owes one residual
  // of a pause of seven open-loop fetches and the others owe none. After
  // the core reset with RUN left set the scheduler starts from its start
  // values, so no pair owes a residual. The register reset clears RUN,
  // which clears the grants and owed counts, stops issue and discards the
  // samples in the reference FIFO (5 of pair 0, 4 of every other pair up to
  // release 2.0), so the converter finds none. The next start begins with
  // no pair ahead.
  task automatic run_resume_resets();
    logic [31:0] data;
    int          released [NUM_PAIRS];
    string       text;

    program_case(1'b0);
    resume_rows();
    for (int kind = 0; kind < 2; kind++) begin
      resume_begin(1'b0, 100);
      resume_pause(7, pause_for(7, 100), 8'h00);
      stop_at = resume_base + NUM_PAIRS;
      wait_taken(stop_at, 100);
      core_cycles(64);

      if (kind == 0) begin
        conv_on    = 1'b0;
        rst_core_n = 1'b0;
        core_cycles(4);
        dec_restart = 1'b1;
        #(110.0);
        rst_core_n = 1'b1;
        core_cycles(4);
        reg_expect(REG_FLAGS, 32'h0, "FLAGS after a core reset in the resume");
        reg_expect(REG_CTRL, resume_ctrl | CTRL_RUN, "CTRL after a core reset in the resume");
      end else begin
        rst_cfg_n = 1'b0;
        #(110.0 + random_range(0, 16));
        rst_cfg_n = 1'b1;
        core_cycles(4);
        reg_expect(REG_CTRL, 32'h0, "CTRL after a register reset in the resume");
        reg_expect(REG_TIMEOUT, 32'd1000, "TIMEOUT after a register reset in the resume");
        resume_ctrl = 32'h0;
        resume_drain(released);
        text = "";
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          text = {text, $sformatf(" %0d", released[pair])};
          if (released[pair] != 0)
            fail($sformatf("register reset in the resume: pair %0d drained %0d samples with RUN cleared", pair,
                           released[pair]));
        end
        note($sformatf("register reset in the resume: drained per pair%s", text));
        program_case(1'b0);
        reg_write(REG_CTRL, (case_ctrl & CTRL_ROLL) | CTRL_RUN);
        resume_ctrl = case_ctrl & CTRL_ROLL;
      end

      // new stream from sample 0, compared by pair order only
      conv_on = 1'b0;
      converter_restart();
      compare_mode  = CMP_NONE;
      res_zero      = 1'b1;
      res_zero_base = 0;
      res_on        = 1'b1;
      ready_mode    = READY_HIGH;
      conv_on       = 1'b1;
      resume_judge(kind == 0 ? "after a core reset in the resume" : "after a register reset in the resume", 0, 0,
                   -1);
    end

    // A core reset with RUN left set while the converter keeps pulling, at a
    // random point of a clk_smp cycle. The clk_smp side enters reset at its
    // second edge, so up to two more old samples are taken, and the counts
    // restart four edges after the assertion. The converter answers every
    // sample, so the first RES_LATENCY samples of each pair in the new
    // stream return the residuals owed for the old one, which the port must
    // drop. These are (2000, 0), and one that is kept moves a rate and a
    // lock count.
    resume_begin(1'b0, 100);
    resume_pause(7, pause_for(7, 100), 8'h00);
    stop_at      = NEVER;
    compare_mode = CMP_NONE;
    wait_taken(resume_base + NUM_PAIRS * 3 + random_range(0, NUM_PAIRS - 1), 100);
    @(posedge clk_smp);
    #(0.1 * random_range(1, 99));
    rst_core_n = 1'b0;
    smp_cycles(4);
    taken         = 0;
    last_pair     = -1;
    res_zero_base = -NUM_PAIRS * res_latency;
    res_craft.delete();
    for (int index = 1; index <= NUM_PAIRS * res_latency; index++)
      res_craft[-index] = {16'd2000, 16'd0};
    dec_restart = 1'b1;
    #(110.0 + random_range(0, 16));
    rst_core_n = 1'b1;
    core_cycles(4);
    reg_expect(REG_FLAGS, 32'h0, "FLAGS after a core reset with the converter pulling");
    reg_expect(REG_CTRL, resume_ctrl | CTRL_RUN, "CTRL after a core reset with the converter pulling");
    resume_judge("after a core reset with the converter pulling", 0, 0, -1);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      reg_expect(REG_RATE + 12'(4 * pair), rate_nom,
                 $sformatf("RATE%0d after a core reset with the converter pulling", pair));
    res_craft.delete();
  endtask

  // Converter paced at 99 of 100 cycles, then at full rate
  task automatic run_resume_paced();
    program_case(1'b0);
    resume_rows();
    for (int trial = 0; trial < 2; trial++) begin
      resume_begin(1'b0, 300);
      resume_pause(2, pause_for(2, 300), 8'h00);
      resume_judge(trial == 0 ? "paced at 99 of 100 cycles" : "full rate after two open-loop fetches", resume_base,
                   trial == 0 ? 100 : 0, -1);
    end
  endtask

  // An update written in the cycle of its pair's open-loop fetch matches
  // that fetch. Pair 0's first residual after the stop is sent 108 cycles
  // after it, and TIMEOUT is swept one cycle at a time from 98 to 118,
  // across the point at which pair 0's open-loop fetch and that residual's
  // update meet (near 108). Each trial takes two rounds, so that every pair
  // sends the residual that its open-loop fetch may have taken and the one
  // after it, and then drains. Before, at and after the meeting, pair 0's
  // next fetch must follow its second residual, which is marked by
  // REF_MUTE, and pair 0 must end GRANT_LEAD fetches ahead like every
  // other pair.
  //
  // Successive clk_smp edges fall 10 - 8.333 ns later against clk_core,
  // so exactly one edge in five lies less than 1.667 ns after a clk_core
  // edge. The last sample before the stop is taken at such an edge, so
  // that every trial sees both clocks in one order from there on and the
  // trials differ by TIMEOUT alone. Without it the meeting point moved by
  // up to two cycles from trial to trial and could be stepped over.
  task automatic run_resume_race();
    logic [31:0] flags;
    int          released [NUM_PAIRS];
    int          opened;
    int          closed;
    realtime     stopped;
    realtime     offset;

    program_case(1'b0);
    resume_rows();
    opened = 0;
    closed = 0;
    for (int timeout = 98; timeout <= 118; timeout++) begin
      resume_begin(1'b0, timeout);
      resume_base = NUM_PAIRS * 20;
      stop_at     = resume_base - 1;
      wait_taken(stop_at, 100);
      core_cycles(40);
      do begin
        @(posedge clk_smp);
        #1.0;
        offset = $realtime - 1.0 + 10.0 * (1.0 + smp_drift_ppm * 1.0e-6) - core_rise;
        while (offset >= period_core)
          offset -= period_core;
      end while (offset <= 0.0 || offset >= 10.0 * (1.0 + smp_drift_ppm * 1.0e-6) - period_core);
      stop_at = resume_base;
      wait_taken(stop_at, 100);
      stopped = $realtime;
      #(stopped + 108 * period_core - $realtime);
      stop_at = resume_base + NUM_PAIRS;
      wait_taken(stop_at, 100);
      core_cycles(32);

      // pair 0's next fetch must wait for the second round
      reg_write(REG_REF_MUTE, 32'h1);
      mark_expect[resume_base + NUM_PAIRS * (GRANT_LEAD + 1)] = 1'b1;
      stop_at = resume_base + 2 * NUM_PAIRS;
      wait_taken(stop_at, 100);
      core_cycles(32);
      reg_write(REG_REF_MUTE, 32'h0);
      reg_read(REG_FLAGS, flags);
      if (flags[15:8] & 8'hfe)
        fail($sformatf("TIMEOUT %0d: FLAGS %h, open loop beyond pair 0", timeout, flags));
      if (flags[8])
        opened++;
      else
        closed++;
      resume_drain(released);
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        if (released[pair] != GRANT_LEAD)
          fail($sformatf("TIMEOUT %0d, pair 0 open loop %0d: pair %0d had fetched %0d samples beyond those taken",
                         timeout, flags[8], pair, released[pair]));
      conv_on = 1'b0;
      res_on  = 1'b0;
    end
    note($sformatf("TIMEOUT 98 to 118, residual 108 cycles after the stop: pair 0 open loop in %0d trials, not in %0d",
                   opened, closed));
    if (opened == 0 || closed == 0)
      fail("the TIMEOUT sweep did not cross pair 0's first residual");
  endtask

  // ==========================================================================
  // Start without a drain
  // ==========================================================================

  // Every trial runs the hold case as the resume tests do, with the loop
  // running, every residual zero and RING_DELAY 1. The old stream is given
  // RESTART_SYMBOLS symbols per pair, which its rings use up about ten
  // fetches before the stop, so its last samples are the decay of the
  // window and differ from the new stream's. RUN is cleared with samples in
  // the reference FIFO, and the decoder starts again from symbol 0 at the
  // core edge after the RUN copy has fallen, into empty rings that keep
  // their read position. The new stream must then be the case from sample
  // 0, in step and at the converter's rate. The residuals around the stop
  // and the ones that the converter owes after it are OWED_RESIDUAL, whose
  // error is above LOCK_THRESH, so any of them taken into the new stream
  // moves a rate and clears a lock count.
  localparam int RESTART_SYMBOLS = 36;
  localparam int RESTART_STOP    = 78;

  localparam int KEEP_RUN   = 0;
  localparam int CORE_RESET = 1;
  localparam int CFG_RESET  = 2;

  // Counts of the new stream from the handshake that sets RUN. The
  // converter owes RES_LATENCY residuals of every pair.
  task automatic stream_restart();
    taken         = 0;
    take_q        = 1'b0;
    last_pair     = -1;
    stop_at       = NEVER;
    res_zero_base = 0;
    res_craft.delete();
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      res_owed[pair]   = res_latency;
      open_first[pair] = 0;
      open_count[pair] = 0;
    end
    compare_mode = CMP_MARK;
    ready_mode   = READY_HIGH;
    conv_on      = 1'b1;
  endtask

  // RUN set by a write offered from the cfg edge before edge_number and
  // held until the slave takes it
  task automatic restart_set(input int edge_number, output int handshake);
    bit b_done;

    if (cfg_edges >= edge_number)
      fail($sformatf("RUN set planned for cfg edge %0d at edge %0d", edge_number, cfg_edges));
    while (cfg_edges < edge_number - 1)
      cfg_tick();
    s_axi_awaddr  = REG_CTRL;
    s_axi_wdata   = resume_ctrl | CTRL_RUN;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    handshake     = NEVER;
    for (int cycle = 0; cycle < 8 && handshake == NEVER; cycle++) begin
      if (s_axi_awready && s_axi_wready)
        handshake = cfg_edges + 1;
      cfg_tick();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    stream_restart();
    b_done = 1'b0;
    for (int cycle = 0; cycle < 20 && !b_done; cycle++) begin
      b_done = s_axi_bvalid;
      cfg_tick();
    end
    if (handshake == NEVER || !b_done)
      fail("write setting RUN never taken or never answered");
  endtask

  // Number of samples before the new stream's first, found as the shift
  // at which the first samples taken match the case
  function automatic int restart_leaked();
    bit same;
    for (int shift = 0; shift <= 36; shift++) begin
      same = 1'b1;
      for (int index = 0; index < 12; index++)
        if (first_taken[shift + index] != exp_mem[index])
          same = 1'b0;
      if (same)
        return shift;
    end
    return -1;
  endfunction

  // One stop and start. The converter runs at full rate through the clear,
  // or stands with a sample presented and every grant used. In the gap RUN
  // stays 0 for exactly gap cfg cycles, or a core or register reset falls
  // in it. The new stream is judged at full rate or paced, with the muted
  // pair (or none) cleared at the stop after 63 residuals.
  task automatic restart_trial(input int kind, input int gap, input bit running, input bit hold, input int pace,
                               input int muted);
    string       label;
    string       text;
    int          stop;
    int          clear_edge;
    int          handshake;
    int          clear_core;
    int          settled;
    int          leaked;

    case (kind)
      CORE_RESET: label = "core reset in the gap";
      CFG_RESET:  label = "register reset in the gap";
      default:    label = $sformatf("RUN low %0d cfg cycles", gap);
    endcase
    label = {label, running ? ", converter running" : ", converter stopped"};
    label = {label, pace > 0 ? ", paced" : ", full rate"};
    if (muted >= 0)
      label = {label, $sformatf(", pair %0d muted", muted)};
    if (hold)
      label = {label, ", LOOP_HOLD"};
    note(label);

    // old stream
    mark_expect.delete();
    reg_write(REG_RING_DELAY, 32'd1);
    dec_cap = RESTART_SYMBOLS;
    restart_case(READY_LOW, CMP_NONE);
    resume_ctrl = (case_ctrl & CTRL_ROLL) | (hold ? CTRL_HOLD : 32'h0);
    reg_write(REG_CTRL, resume_ctrl | CTRL_RUN);
    reg_write(REG_REF_MUTE, muted >= 0 ? 32'h1 << muted : 32'h0);
    res_zero      = 1'b1;
    res_zero_base = 0;
    res_craft.delete();
    stop = NUM_PAIRS * RESTART_STOP + random_range(0, NUM_PAIRS - 1);
    for (int index = stop - NUM_PAIRS * (res_latency + 6); index < stop + NUM_PAIRS * 4; index++)
      res_craft[index] = OWED_RESIDUAL;
    ready_mode = READY_HIGH;
    if (running) begin
      wait_taken(stop, 100);
    end else begin
      stop_at = stop;
      wait_taken(stop, 100);
      core_cycles(64);
      if (!ref_valid)
        fail($sformatf("%s: no sample presented at the stop", label));
    end

    // RUN cleared, decoder from symbol 0 once the core has seen it
    clear_edge = cfg_edges + 3;
    observe    = (kind == KEEP_RUN && gap < 3);
    observed   = 0;
    fork
      write_at_edge(REG_CTRL, resume_ctrl, clear_edge);
      begin
        wait (cfg_edges == clear_edge);
        #1.0;
        clear_core = core_edges;
        while (core_edges < clear_core + 3)
          @(posedge clk_core);
        #1.0;
        dec_cap     = NEVER;
        dec_restart = 1'b1;
      end
      begin
        wait (cfg_edges == clear_edge + 1);
        repeat (3) @(posedge clk_smp);
        @(negedge clk_smp);
        if (ref_valid)
          fail($sformatf("%s: ref_valid high three clk_smp edges after RUN was cleared", label));
      end
      begin
        if (kind == KEEP_RUN)
          restart_set(clear_edge + gap, handshake);
      end
    join
    settled = taken;

    // reset in the gap, then RUN set again
    if (kind == CORE_RESET) begin
      rst_core_n = 1'b0;
      core_cycles(4);
      dec_restart = 1'b1;
      #(110.0 + random_range(0, 16));
      rst_core_n = 1'b1;
      core_cycles(4);
    end else if (kind == CFG_RESET) begin
      rst_cfg_n = 1'b0;
      #(110.0 + random_range(0, 16));
      rst_cfg_n = 1'b1;
      core_cycles(4);
      program_case(1'b0);
      reg_write(REG_RING_DELAY, 32'd1);
      reg_write(REG_CTRL, resume_ctrl);
    end
    if (kind != KEEP_RUN) begin
      if (ref_valid || taken != settled)
        fail($sformatf("%s: %0d samples taken in the gap, ref_valid %b before the start", label, taken - settled,
                       ref_valid));
      restart_set(cfg_edges + 2, handshake);
      note($sformatf("%s: RUN set %0d cfg cycles after it was cleared", label, handshake - clear_edge));
    end else if (handshake != clear_edge + gap) begin
      text = $sformatf("%s: RUN set %0d cfg cycles after it was cleared, offered at %0d", label,
                       handshake - clear_edge, gap);
      if (observe)
        note(text);
      else
        fail(text);
    end

    // new stream
    judge_restart = 1'b1;
    resume_judge(label, 0, pace, muted);
    judge_restart = 1'b0;
    if (hold)
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        reg_expect(REG_RATE + 12'(4 * pair), rate_nom, $sformatf("%s: RATE%0d", label, pair));

    // what a gap below the minimum did
    if (observe) begin
      observe = 1'b0;
      leaked  = restart_leaked();
      text    = leaked < 0 ? "more than 36" : $sformatf("%0d", leaked);
      if (leaked > 0)
        text = {text, " (pairs"};
      for (int index = 0; index < leaked; index++)
        text = {text, $sformatf(" %0d", first_taken[index][34:32])};
      if (leaked > 0)
        text = {text, ")"};
      if (observed == 0)
        text = {text, ", every check passed, pairs in step"};
      else
        text = {text, $sformatf(", %0d checks failed (observed lines)", observed)};
      note($sformatf("%s: RUN low %0d cfg cycles, samples of the old stream at the converter %s", label,
                     handshake - clear_edge, text));
    end
  endtask

  // Converter at full rate through the stop with the minimum gap, then
  // stopped with a sample presented, and the new stream paced.
  task automatic run_restart_free();
    program_case(1'b0);
    resume_rows();
    restart_trial(KEEP_RUN, 3, 1'b1, 1'b0, 0, -1);
    restart_trial(KEEP_RUN, 3, 1'b0, 1'b0, 100, -1);
  endtask

  // The minimum gap at three stop points, then one cycle less, which the
  // bench only reports
  task automatic run_restart_gap();
    program_case(1'b0);
    resume_rows();
    for (int trial = 0; trial < 3; trial++)
      restart_trial(KEEP_RUN, 3, 1'b1, 1'b0, 0, -1);
    restart_trial(KEEP_RUN, 2, 1'b0, 1'b0, 0, -1);
  endtask

  // A pair muted through the stop and the start, then LOOP_HOLD
  task automatic run_restart_mute();
    program_case(1'b0);
    resume_rows();
    restart_trial(KEEP_RUN, 3, 1'b1, 1'b0, 0, random_range(0, NUM_PAIRS - 1));
    restart_trial(KEEP_RUN, 3, 1'b0, 1'b1, 0, -1);
  endtask

  // A core reset and a register reset while RUN is 0
  task automatic run_restart_resets();
    program_case(1'b0);
    resume_rows();
    restart_trial(CORE_RESET, 0, 1'b1, 1'b0, 0, -1);
    restart_trial(CFG_RESET, 0, 1'b0, 1'b0, 0, -1);
  endtask

  // ==========================================================================
  // Symbols at their deadline
  // ==========================================================================

  // Every trial starts from empty rings at RATE_NOM 0xFC00_0000, where a
  // pair advances at 63 of 64 fetches, and with RES_LATENCY 15, whose credit
  // window of 114 fetches issues at up to one fetch per cycle and holds
  // every compared sample. The loops are held. Fetch n has its S0 no
  // earlier than the fourth edge after the RUN handshake plus n, which
  // places each symbol against the four-edge rule without a view inside the
  // block. Symbols of pairs without a lead go at that limit or a few edges
  // before it, pairs with a lead keep 1 to 12 symbols ahead, and pauses of
  // 6 to 24 cycles leave symbols late. The outputs then follow from the rows
  // and from which symbols met their deadline.
  localparam logic [31:0] DEADLINE_RATE    = 32'hFC00_0000;
  localparam int          DEADLINE_LATENCY = 15;
  localparam int          DEADLINE_TRIALS  = 32;
  localparam int          DEADLINE_SYMBOLS = 64;

  int          deadline_exact;
  int          deadline_certain;
  int          deadline_undecided;
  int          deadline_judged;
  int          deadline_failed;
  logic [11:0] deadline_saved [NUM_PAIRS][DEADLINE_SYMBOLS];

  function automatic int deadline_fetch(input int pair, input int symbol);
    return NUM_PAIRS * advance_fetch[symbol] + pair;
  endfunction

  function automatic bit deadline_used(input int pair, input int symbol);
    return symbol < dec_next[pair] && symbol_edge[pair][symbol] <= deadline_edge + deadline_fetch(pair, symbol);
  endfunction

  // Earliest deadline first among the pairs whose next symbol is due, none
  // of them in one of its pauses. A pair without a lead aims at its
  // deadline less deadline_extra edges, and one with a lead about
  // deadline_lead advances ahead. A symbol past its deadline goes out as
  // zero, so that its window entry is zero whether or not its advance still
  // counts it, and it is marked when the converter has taken its fetch's
  // sample. The last late symbol before a pair is back in time waits until
  // deadline_band edges past its deadline, which puts it in the edges where
  // the rule leaves the count open.
  function automatic int deadline_pick();
    int pick;
    int key;
    int best;
    int next_edge;
    int symbol;
    int fetch;
    int limit;
    int target;
    bit paused;

    pick      = -1;
    best      = NEVER;
    next_edge = core_edges + 1;
    if (!sym_ready)
      return -1;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      symbol = dec_next[pair];
      if (symbol + 1 >= pair_total[pair] || symbol + 1 >= DEADLINE_SYMBOLS)
        continue;
      fetch  = deadline_fetch(pair, symbol);
      limit  = deadline_edge + fetch;
      paused = 1'b0;
      for (int slot = 0; slot < 3; slot++)
        paused |= next_edge - deadline_edge >= deadline_from[pair][slot]
                  && next_edge - deadline_edge < deadline_to[pair][slot];
      if (fetch > deadline_last || paused)
        continue;

      // slack to the deadline, then late symbols ahead of any lead
      if (next_edge <= limit) begin
        target = limit - (deadline_lead[pair] > 0 ? NUM_PAIRS * deadline_lead[pair] : deadline_extra[pair]);
        key    = next_edge >= target ? limit - next_edge : NEVER;
      end else if (next_edge <= deadline_edge + deadline_fetch(pair, symbol + 1)) begin
        key = next_edge >= limit + deadline_band[pair] ? 1 : NEVER;
      end else begin
        key = 4;
      end
      if (key < best) begin
        pick = pair;
        best = key;
      end
    end

    if (pick >= 0 && next_edge > deadline_edge + deadline_fetch(pick, dec_next[pick])) begin
      pair_symbol[pick][dec_next[pick]] = 12'h000;
      symbol_late[pick][dec_next[pick]] = taken > deadline_fetch(pick, dec_next[pick]);
    end
    return pick;
  endfunction

  // Sample of one fetch from the case's rows and the window that the
  // consumption rule leaves: every symbol used, or when timed only those
  // that met their deadline, with zeros in place of the others.
  function automatic logic [35:0] window_sample(input int pair, input int fetch, input logic [31:0] rate,
                                                input bit timed);
    longint       steps;
    logic [31:0]  phase;
    logic [143:0] taps;
    int           advances;
    int           symbol;
    int           tap;
    int           sum_i;
    int           sum_q;
    int           out_i;
    int           out_q;

    steps    = longint'(fetch + 1) * longint'(rate);
    phase    = steps[31:0];
    advances = int'(steps >>> 32);
    taps     = coef_mem[{case_ctrl[1], phase[31] ? ~phase[30:23] : phase[30:23]}];
    sum_i    = 0;
    sum_q    = 0;
    for (int k = 0; k < 12; k++) begin
      symbol = advances - 1 - k;
      if (symbol < 0 || symbol >= MAX_PER_PAIR || (timed && !deadline_used(pair, symbol)))
        continue;
      tap    = int'($signed(taps[12 * (phase[31] ? 11 - k : k) +: 12]));
      sum_i += tap * int'($signed(pair_symbol[pair][symbol][11:6]));
      sum_q += tap * int'($signed(pair_symbol[pair][symbol][5:0]));
    end
    out_i = (sum_i + 1) >>> 1;
    out_q = (sum_q + 1) >>> 1;
    out_i = out_i > 32767 ? 32767 : (out_i < -32768 ? -32768 : out_i);
    out_q = out_q > 32767 ? 32767 : (out_q < -32768 ? -32768 : out_q);
    return {1'b0, 3'(pair), 16'(out_i), 16'(out_q)};
  endfunction

  // One start. Half the trials run one pair without a lead next to a pair
  // with a lead while the other four starve, a quarter pause every decoder
  // together once, and a quarter pause each pair on its own.
  task automatic deadline_trial(input logic [31:0] ctrl);
    logic [31:0] flags;
    logic [31:0] status;
    logic [7:0]  expected;
    logic [7:0]  judged;
    realtime     limit_time;
    int          ring;
    int          kind;
    int          first;
    int          offset;
    int          shared;
    int          span;
    int          from;
    int          length;
    int          start;
    int          taken_all;
    int          fetches;
    int          fetch;
    int          preload [NUM_PAIRS];
    bit          certain;
    bit          undecided;
    bit          filled;

    // settings
    deadline_trials++;
    ring   = random_range(2, 8);
    kind   = random_range(0, 3);
    first  = random_range(0, NUM_PAIRS - 1);
    offset = random_range(0, DEADLINE_SYMBOLS - 1);
    shared = random_range(8, 35);
    span   = random_range(6, 24);
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int index = 0; index < DEADLINE_SYMBOLS; index++)
        pair_symbol[pair][index] = deadline_saved[pair][(index + offset) % DEADLINE_SYMBOLS];
      deadline_lead[pair]  = random_range(0, 2) == 0 ? random_range(1, 12) : 0;
      deadline_extra[pair] = random_range(0, 3) == 0 ? random_range(1, 4) : 0;
      deadline_band[pair]  = random_range(1, 3);
      for (int slot = 0; slot < 3; slot++) begin
        from   = kind == 2 && slot == 0 ? shared : random_range(8 + 35 * slot, 35 + 35 * slot);
        length = kind == 2 && slot == 0 ? span : (random_range(0, 2) == 0 ? 0 : random_range(6, 24));
        deadline_from[pair][slot] = from;
        deadline_to[pair][slot]   = from + length;
      end
      if (kind < 2 && pair == first) begin
        deadline_lead[pair]  = 0;
        deadline_extra[pair] = 0;
      end else if (kind < 2 && pair == (first + 1) % NUM_PAIRS) begin
        deadline_lead[pair] = random_range(1, 12);
      end else if (kind < 2) begin
        deadline_lead[pair]    = 0;
        deadline_from[pair][0] = 0;
        deadline_to[pair][0]   = NEVER;
      end
      preload[pair] = ring + deadline_lead[pair];
    end

    // rings emptied by a core reset with RUN clear
    deadline_on = 1'b0;
    conv_on     = 1'b0;
    ready_mode  = READY_LOW;
    dec_hold    = 1'b1;
    reg_write(REG_CTRL, ctrl);
    reg_write(REG_RING_DELAY, 32'(ring));
    rst_core_n = 1'b0;
    core_cycles(4);
    dec_restart = 1'b1;
    #(110.0);
    rst_core_n = 1'b1;
    core_cycles(4);

    // RING_DELAY symbols or more, so every pair consumes from its first advance
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      dec_pair_cap[pair] = preload[pair];
    dec_limit  = 0;
    dec_hold   = 1'b0;
    dec_on     = 1'b1;
    limit_time = $realtime + 5000.0;
    do begin
      core_cycles(1);
      filled = 1'b1;
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        filled &= (dec_next[pair] >= preload[pair]);
      if ($realtime > limit_time) begin
        fail("symbol deadline: rings not filled before RUN");
        finish_run();
      end
    end while (!filled);
    dec_hold = 1'b1;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      dec_pair_cap[pair] = NEVER;

    // The converter takes the credit window's samples and returns the
    // residuals that it owes for them, which release GRANT_LEAD more fetches
    // of each pair, so the fetches that issue are known.
    taken_all = NUM_PAIRS * (res_latency + GRANT_LEAD);
    fetches   = taken_all + NUM_PAIRS * GRANT_LEAD;
    converter_restart();
    compare_mode  = CMP_DEADLINE;
    res_on        = 1'b1;
    res_zero      = 1'b1;
    res_zero_base = 0;
    res_craft.delete();
    ready_mode    = READY_HIGH;
    conv_on       = 1'b1;
    stop_at       = taken_all;
    deadline_last = fetches - 1;

    // RUN on a known edge, decoder timed from it
    start = cfg_edges + 4;
    fork
      write_at_edge(REG_CTRL, ctrl | CTRL_RUN, start);
      begin
        wait (cfg_edges == start);
        #1.0;
        deadline_edge = core_edges;
        deadline_on   = 1'b1;
        dec_hold      = 1'b0;
      end
    join
    wait_taken(taken_all, 100);
    core_cycles(64);
    dec_hold = 1'b1;

    // An underrun flag is expected where a symbol missed its deadline and
    // was sent after its fetch's sample or not at all. A late symbol sent
    // before that may still have counted, so such a pair is judged only if
    // it also has a certain underrun.
    expected = 8'h00;
    judged   = PAIR_MASK;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      certain   = 1'b0;
      undecided = 1'b0;
      for (int symbol = 0; symbol < DEADLINE_SYMBOLS; symbol++) begin
        fetch = deadline_fetch(pair, symbol);
        if (fetch >= fetches)
          break;
        if (symbol < dec_next[pair] && symbol_edge[pair][symbol] == deadline_edge + fetch)
          deadline_exact++;
        if (deadline_used(pair, symbol))
          continue;
        if (symbol >= dec_next[pair] || symbol_late[pair][symbol]) begin
          certain = 1'b1;
          deadline_certain++;
        end else begin
          undecided = 1'b1;
          deadline_undecided++;
        end
      end
      expected[pair] = certain;
      judged[pair]   = certain || !undecided;
      deadline_judged += judged[pair];
    end
    reg_read(REG_FLAGS, flags);
    reg_read(REG_STATUS, status);
    if (((flags[7:0] ^ expected) & judged) != 8'h00)
      fail($sformatf("trial %0d: FLAGS underrun %h, expected %h (pairs judged %h)", deadline_trials, flags[7:0],
                     expected, judged));
    if (status[15:8] != PAIR_MASK)
      fail($sformatf("trial %0d: STATUS consuming %h, expected %h", deadline_trials, status[15:8], PAIR_MASK));

    deadline_on  = 1'b0;
    conv_on      = 1'b0;
    res_on       = 1'b0;
    res_zero     = 1'b0;
    ready_mode   = READY_LOW;
    compare_mode = CMP_NONE;
  endtask

  task automatic run_symbol_deadline();
    logic [31:0] ctrl;
    longint      steps;
    int          differ;
    int          count;
    int          compared;

    if (has_release || has_mute || !case_ctrl[2]) begin
      fail("symbol deadline needs a LOOP_HOLD case with every symbol preloaded");
      finish_run();
    end

    // the bench's window model against the case
    differ = 0;
    for (int index = 0; index < NUM_PAIRS * num_samples; index++)
      if (window_sample(index % NUM_PAIRS, index / NUM_PAIRS, rate_nom, 1'b0) != exp_mem[index])
        differ++;
    if (differ != 0) begin
      fail($sformatf("window model differs from case %s in %0d of %0d samples", case_name, differ,
                     NUM_PAIRS * num_samples));
      return;
    end
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      for (int index = 0; index < DEADLINE_SYMBOLS; index++)
        deadline_saved[pair][index] = pair_symbol[pair][index];

    // RUN cleared before RES_LATENCY changes, and TIMEOUT at its maximum so
    // that no fetch issues open loop after the window
    rate_nom       = DEADLINE_RATE;
    res_latency    = DEADLINE_LATENCY;
    timeout_cycles = 65535;
    ctrl           = (case_ctrl & CTRL_ROLL) | CTRL_HOLD;
    reg_write(REG_CTRL, ctrl);
    program_case(1'b0);
    reg_write(REG_REF_MUTE, 32'h0);
    resume_rows();

    // fetch of each advance, the same in every pair
    count = 0;
    for (int fetch = 0; count < MAX_PER_PAIR; fetch++) begin
      steps = longint'(rate_nom) * longint'(fetch + 1);
      if ((steps >>> 32) > longint'(count)) begin
        advance_fetch[count] = fetch;
        count++;
      end
    end

    deadline_trials    = 0;
    deadline_exact     = 0;
    deadline_certain   = 0;
    deadline_undecided = 0;
    deadline_judged    = 0;
    deadline_failed    = 0;
    compared           = 0;
    for (int trial = 0; trial < DEADLINE_TRIALS; trial++) begin
      count = errors;
      deadline_trial(ctrl);
      compared += taken;
      if (errors != count)
        deadline_failed++;
    end
    note($sformatf("symbol deadline: %0d trials, %0d failed, %0d samples compared, %0d symbols at their deadline",
                   deadline_trials, deadline_failed, compared, deadline_exact));
    note($sformatf("symbol deadline: %0d zeros certain, %0d undecided, underrun flags judged for %0d of %0d pairs",
                   deadline_certain, deadline_undecided, deadline_judged, NUM_PAIRS * deadline_trials));
    if (deadline_exact == 0 || deadline_certain == 0 || deadline_undecided == 0)
      fail("symbol deadline: no symbol at its deadline, or no late symbol of either kind");
  endtask

  // ==========================================================================
  // Run dispatch
  // ==========================================================================

  // Every run is its own process, which keeps the generated code of each
  // one small enough to compile quickly.
  bit run_go;
  bit run_done;

  initial begin wait (run_go); if (test_name == "workload")   begin run_workload();   run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "pauses")     begin run_pauses();     run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "coef")       begin run_coef();       run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "underrun")   begin run_underrun();   run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "reset_core") begin run_reset_core(); run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "reset_cfg")  begin run_reset_cfg();  run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "reset_smp")  begin run_reset_smp();  run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "reset_all")  begin run_reset_all();  run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "axi")        begin run_axi();        run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "latency")    begin run_latency();    run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "scan")       begin run_scan();       run_done = 1'b1; end end
  initial begin wait (run_go); if (test_name == "backlog")    begin run_backlog();    run_done = 1'b1; end end

  // second test of a run, from +then
  bit then_go;

  initial begin wait (then_go); if (test_name == "mute")         begin run_mute();         run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "mute_traffic") begin run_mute_traffic(); run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "mute_resets")  begin run_mute_resets();  run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "mute_smp_reset") begin run_mute_smp_reset(); run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "resume_free")  begin run_resume_free();  run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "resume_steps") begin run_resume_steps(); run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "resume_mute")  begin run_resume_mute();  run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "resume_resets") begin run_resume_resets(); run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "resume_paced") begin run_resume_paced(); run_done = 1'b1; end end
  initial begin wait (then_go); if (test_name == "resume_race")  begin run_resume_race();  run_done = 1'b1; end end

  // third test of a run, from +then2
  bit then2_go;

  initial begin wait (then2_go); if (test_name == "restart_free")   begin run_restart_free();   run_done = 1'b1; end end
  initial begin wait (then2_go); if (test_name == "restart_gap")    begin run_restart_gap();    run_done = 1'b1; end end
  initial begin wait (then2_go); if (test_name == "restart_mute")   begin run_restart_mute();   run_done = 1'b1; end end
  initial begin wait (then2_go); if (test_name == "restart_resets") begin run_restart_resets(); run_done = 1'b1; end end
  initial begin wait (then2_go); if (test_name == "symbol_deadline") begin run_symbol_deadline(); run_done = 1'b1; end end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real jitter;

    errors   = 0;
    reported = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("then=%s", then_test))
      then_test = "";
    if (!$value$plusargs("then_case=%s", then_case))
      then_case = "";
    if (!$value$plusargs("then2=%s", then2_test))
      then2_test = "";
    if (!$value$plusargs("then2_case=%s", then2_case))
      then2_case = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("samples=%d", sample_limit))
      sample_limit = 0;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 1500;
    if (!$value$plusargs("period_ns=%f", period_core))
      period_core = 8.333;
    if (!$value$plusargs("smp_drift_ppm=%f", smp_drift_ppm))
      smp_drift_ppm = 0.0;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0dcd);
    if (random_state == 0)
      random_state = 1;
    stray_state = random_state ^ 32'h5bd1_e995;
    if (!$value$plusargs("smp_offset_ns=%f", smp_offset))
      smp_offset = random_range(0, 9999) / 1000.0;

    // idle inputs and bench state
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    rst_smp_n      = 1'b0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_cap_core  = 1'b0;
    scan_cap_smp   = 1'b0;
    scan_in        = 8'h0;
    scan_clk_run   = 1'b0;
    sym_valid      = 1'b0;
    sym_pair       = 3'h0;
    sym_i          = 6'h0;
    sym_q          = 6'h0;
    res_valid      = 1'b0;
    res_pair       = 3'h0;
    res_i          = 16'h0;
    res_q          = 16'h0;
    ref_ready      = 1'b0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = 12'h0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = 32'h0;
    s_axi_wstrb    = 4'h0;
    s_axi_bready   = 1'b1;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = 12'h0;
    s_axi_rready   = 1'b1;
    core_rst_core_edges = 0;
    core_rst_smp_edges  = 0;
    smp_rst_smp_edges   = 0;
    cfg_rst_cfg_edges   = 0;
    port_checks    = 1'b1;
    conv_on        = 1'b0;
    ready_mode     = READY_LOW;
    compare_mode   = CMP_NONE;
    res_on         = 1'b0;
    res_zero       = 1'b0;
    take_q         = 1'b0;
    taken          = 0;
    stop_at        = NEVER;
    mismatches     = 0;
    last_pair      = -1;
    window_low     = NEVER;
    window_high    = NEVER;
    window_first   = 0.0;
    window_last    = 0.0;
    window_bubbles = 0;
    dec_on         = 1'b0;
    dec_hold       = 1'b0;
    dec_restart    = 1'b1;
    dec_limit      = 0;
    dec_take_q     = 1'b0;
    dec_blocked    = 0;
    dec_blocked_max = 0;
    dec_stray      = 1'b0;
    dec_strays     = 0;
    dec_cap        = NEVER;
    dec_only       = -1;
    dec_plan_pair  = -1;
    dec_plan_edge  = 0;
    deadline_on    = 1'b0;
    deadline_trials = 0;
    core_edges     = 0;
    saturated      = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      dec_pair_cap[pair] = NEVER;
    ring_watch     = 1'b0;
    inject_pending = 1'b0;
    carry_on       = 1'b0;
    carry_new      = 1'b0;
    carry_quiet_from = NEVER;
    res_zero_base  = 0;
    res_craft.delete();
    res_dropped    = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      res_drop[pair]    = NEVER;
      exact_until[pair] = NEVER;
      exact_shift[pair] = 0;
      resync[pair]      = 1'b0;
      last_line[pair]   = pair - NUM_PAIRS;
    end
    res_stray      = 1'b0;
    res_last_pair  = -1;
    res_strays     = 0;
    axi_random_ready   = 1'b0;
    axi_abort_on_reset = 1'b0;
    cfg_edges          = 0;
    write_request      = 1'b0;
    read_request       = 1'b0;
    run_go             = 1'b0;
    run_done           = 1'b0;
    then_go            = 1'b0;
    then2_go           = 1'b0;
    observe            = 1'b0;
    observed           = 0;
    judge_restart      = 1'b0;
    restart_windows    = 0;
    restart_low        = 0.0;
    num_events         = 0;
    mute_switches      = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      mute_now[pair]     = 1'b0;
      mute_next[pair]    = 1'b0;
      mute_pending[pair] = 1'b0;
      mute_single[pair]  = NEVER;
      carry_held[pair]   = 0;
      res_owed[pair]     = 0;
    end
    mark_expect.delete();
    pace_period        = 1;
    pace_phase         = 0;
    resume_windows     = 0;
    resume_low         = 0.0;

    if (test_name != "axi")
      load_case();
    configured = 1'b1;
    note($sformatf("run %s, case %s, seed %0d, clk_core %0.3f ns, clk_smp offset %0.3f ns drift %0.1f ppm",
                   test_name, case_name, seed, period_core, smp_offset, smp_drift_ppm));

    // Resets at the minimum length from the start state. Even seeds release
    // all three together. Odd seeds release one alone at the minimum, chosen
    // by the seed, and the other two 40 ns and 80 ns later. The order is
    // taken from the seed rather than the random sequence, so that the
    // run's later choices stay as they were.
    jitter = random_range(0, 8000) / 1000.0;
    #(100.0 + jitter);
    if (seed % 2 == 0) begin
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      rst_smp_n  = 1'b1;
    end else begin
      for (int step = 0; step < 3; step++) begin
        case ((seed / 2 + step) % 3)
          0:       rst_core_n = 1'b1;
          1:       rst_cfg_n  = 1'b1;
          default: rst_smp_n  = 1'b1;
        endcase
        if (step < 2)
          #(40.0);
      end
    end
    core_cycles(6);

    if (!(test_name inside {"workload", "pauses", "coef", "underrun", "reset_core", "reset_cfg", "reset_smp",
                            "reset_all", "axi", "latency", "scan", "backlog"})
        || !(then_test inside {"", "mute", "mute_traffic", "mute_resets", "mute_smp_reset", "resume_free",
                               "resume_steps", "resume_mute", "resume_resets", "resume_paced", "resume_race"})
        || !(then2_test inside {"", "restart_free", "restart_gap", "restart_mute", "restart_resets",
                                "symbol_deadline"})
        || (then2_test != "" && then_test == "")) begin
      fail({"unknown test ", test_name, " ", then_test, " ", then2_test});
      finish_run();
    end
    run_go = 1'b1;
    wait (run_done);

    // Each further test starts with the converter stopped and the earlier
    // test's residual drops and compare limits cleared.
    for (int stage = 1; stage <= 2; stage++) begin
      string next_test;
      string next_case;
      next_test = stage == 1 ? then_test : then2_test;
      next_case = stage == 1 ? then_case : then2_case;
      if (next_test == "")
        break;
      note($sformatf("%s done, %0d samples compared, %0d mismatches", test_name, taken, mismatches));
      conv_on      = 1'b0;
      ready_mode   = READY_LOW;
      res_on       = 1'b0;
      compare_mode = CMP_NONE;
      dec_stray    = 1'b0;
      res_stray    = 1'b0;
      smp_cycles(4);
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        res_drop[pair]    = NEVER;
        exact_until[pair] = NEVER;
      end
      test_name = next_test;
      if (next_case != "") begin
        case_name    = next_case;
        sample_limit = 0;
        load_case();
      end
      run_done = 1'b0;
      if (stage == 1)
        then_go = 1'b1;
      else
        then2_go = 1'b1;
      wait (run_done);
    end

    note($sformatf("%0d samples compared, %0d mismatches", taken, mismatches));
    if (resume_windows > 0)
      $display("FIGURE resume_egress_msps %0.1f", resume_low);
    if (restart_windows > 0)
      $display("FIGURE restart_egress_msps %0.1f", restart_low);
    finish_run();
  end

endmodule
