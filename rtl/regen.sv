// =============================================================================
// regen.sv : reference regenerator top level
// =============================================================================

module regen #(
  parameter int NUM_PAIRS = 6
) (
  // Clocks, resets and test control
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_smp,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_smp_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_cap_core,
  input  logic        scan_cap_smp,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Decoder symbols
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [2:0]  sym_pair,
  input  logic [5:0]  sym_i,
  input  logic [5:0]  sym_q,

  // Residual in
  input  logic        res_valid,
  input  logic [2:0]  res_pair,
  input  logic [15:0] res_i,
  input  logic [15:0] res_q,

  // Reference out
  output logic        ref_valid,
  input  logic        ref_ready,
  output logic [2:0]  ref_pair,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core_g;
  logic clk_smp_g;
  logic clk_cfg_g;
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic rst_smp_sync_n;
  logic rst_handshake_n;
  logic rst_hs_core_n;
  logic rst_hs_cfg_n;

  regen_occ u_occ_core (
    .clk_func  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_cap  (scan_cap_core),
    .clk_out   (clk_core_g)
  );

  regen_occ u_occ_smp (
    .clk_func  (clk_smp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_cap  (scan_cap_smp),
    .clk_out   (clk_smp_g)
  );

  regen_clock_mux u_mux_cfg (
    .clk_a   (clk_cfg),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_cfg_g)
  );

  regen_reset_sync u_rst_core (
    .clk       (clk_core_g),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  regen_reset_sync u_rst_cfg (
    .clk       (clk_cfg_g),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  regen_reset_sync u_rst_smp (
    .clk       (clk_smp_g),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_smp_sync_n)
  );

  // Either reset clears the command handshake on both sides
  assign rst_handshake_n = rst_core_n & rst_cfg_n;

  regen_reset_sync u_rst_hs_core (
    .clk       (clk_core_g),
    .rst_in_n  (rst_handshake_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_hs_core_n)
  );

  regen_reset_sync u_rst_hs_cfg (
    .clk       (clk_cfg_g),
    .rst_in_n  (rst_handshake_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_hs_cfg_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic                       ctrl_run;
  logic                       ctrl_rolloff;
  logic                       ctrl_loop_hold;
  logic [31:0]                rate_nom;
  logic [3:0]                 kp;
  logic [3:0]                 ki;
  logic [3:0]                 res_latency;
  logic [5:0]                 ring_delay;
  logic [17:0]                lock_thresh;
  logic [15:0]                timeout;
  logic [NUM_PAIRS-1:0]       ref_mute;
  logic [8:0]                 coef_row;
  logic [143:0]               coef_wdata;
  logic [143:0]               coef_rdata;
  logic                       cmd_req;
  logic                       cmd_op;
  logic                       cmd_ack;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                flags_clear;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PAIRS-1:0]       lock;
  logic [NUM_PAIRS-1:0]       consuming;
  logic [NUM_PAIRS-1:0]       underrun_flag;
  logic [NUM_PAIRS-1:0]       open_loop_flag;
  logic [NUM_PAIRS-1:0][6:0]  occupancy;
  logic [NUM_PAIRS-1:0][31:0] rate;
  logic [7:0]                 lock_status;
  logic [7:0]                 consuming_status;
  logic [7:0]                 underrun_status;
  logic [7:0]                 open_loop_status;
  logic [8*7-1:0]             occupancy_status;
  logic [8*32-1:0]            rate_status;
  logic                       lat_req;
  logic [3:0]                 lat_value;
  logic                       lat_ack;

  regen_regs #(.NUM_PAIRS(NUM_PAIRS)) u_regs (
    .clk            (clk_cfg_g),
    .rst_n          (rst_cfg_sync_n),
    .hs_rst_n       (rst_hs_cfg_n),
    .core_rst_n     (rst_core_sync_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .ctrl_run       (ctrl_run),
    .ctrl_rolloff   (ctrl_rolloff),
    .ctrl_loop_hold (ctrl_loop_hold),
    .rate_nom       (rate_nom),
    .kp             (kp),
    .ki             (ki),
    .res_latency    (res_latency),
    .ring_delay     (ring_delay),
    .lock_thresh    (lock_thresh),
    .timeout        (timeout),
    .ref_mute       (ref_mute),
    .coef_row       (coef_row),
    .coef_wdata     (coef_wdata),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_ack        (cmd_ack),
    .flags_clear    (flags_clear),
    .lock           (lock_status),
    .consuming      (consuming_status),
    .underrun_flag  (underrun_status),
    .open_loop_flag (open_loop_status),
    .occupancy      (occupancy_status),
    .rate           (rate_status),
    .coef_rdata     (coef_rdata),
    .lat_req        (lat_req),
    .lat_value      (lat_value),
    .lat_ack        (lat_ack)
  );

  // The register map keeps eight pairs, and the unused ones read as 0
  assign lock_status      = 8'(lock);
  assign consuming_status = 8'(consuming);
  assign underrun_status  = 8'(underrun_flag);
  assign open_loop_status = 8'(open_loop_flag);
  assign occupancy_status = (8*7)'(occupancy);
  assign rate_status      = (8*32)'(rate);

  // ---------------------------------------------------------------------------
  // Core copies of the registers
  // ---------------------------------------------------------------------------

  // Every core unit reads these copies rather than the clk_cfg registers, so
  // each wide fan-out starts from a flop in its own domain. The copy lags by
  // one clk_core cycle.
  logic        run_core;
  logic        rolloff_core;
  logic        loop_hold_core;
  logic [31:0] rate_nom_core;
  logic [3:0]  kp_core;
  logic [3:0]  ki_core;
  logic [3:0]  res_latency_core;
  logic [5:0]  ring_delay_core;
  logic [17:0] lock_thresh_core;
  logic [15:0] timeout_core;
  logic [NUM_PAIRS-1:0] ref_mute_core;
  logic        copies_loaded;

  // The copies hold their reset values in the first cycle after a core
  // reset, so RUN reaches the units one cycle after the other copies. The
  // units then take their start values, such as RATE_NOM, from loaded copies
  // when RUN stayed set through the reset.
  always_ff @(posedge clk_core_g or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      copies_loaded    <= 1'b0;
      run_core         <= 1'b0;
      rolloff_core     <= 1'b0;
      loop_hold_core   <= 1'b0;
      rate_nom_core    <= 32'h8000_0000;
      kp_core          <= 4'd8;
      ki_core          <= 4'd2;
      res_latency_core <= 4'd2;
      ring_delay_core  <= 6'd32;
      lock_thresh_core <= 18'd1024;
      timeout_core     <= 16'd1000;
      ref_mute_core    <= '0;
    end else begin
      copies_loaded    <= 1'b1;
      run_core         <= ctrl_run && copies_loaded;
      rolloff_core     <= ctrl_rolloff;
      loop_hold_core   <= ctrl_loop_hold;
      rate_nom_core    <= rate_nom;
      kp_core          <= kp;
      ki_core          <= ki;
      res_latency_core <= res_latency;
      ring_delay_core  <= ring_delay;
      lock_thresh_core <= lock_thresh;
      timeout_core     <= timeout;
      ref_mute_core    <= ref_mute;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol ingress and ring
  // ---------------------------------------------------------------------------

  logic                      ring_write_enable;
  logic [8:0]                ring_write_address;
  logic [11:0]               ring_write_data;
  logic                      ring_read_enable;
  logic [8:0]                ring_read_address;
  logic [11:0]               ring_read_data;
  logic [NUM_PAIRS-1:0][6:0] written_count;
  logic [NUM_PAIRS-1:0][6:0] read_count;

  regen_ingress #(.NUM_PAIRS(NUM_PAIRS)) u_ingress (
    .clk                (clk_core_g),
    .rst_n              (rst_core_sync_n),
    .sym_valid          (sym_valid),
    .sym_ready          (sym_ready),
    .sym_pair           (sym_pair),
    .sym_i              (sym_i),
    .sym_q              (sym_q),
    .ring_write_enable  (ring_write_enable),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .read_count         (read_count),
    .written_count      (written_count),
    .occupancy          (occupancy)
  );

  regen_ring u_ring (
    .clk           (clk_core_g),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_enable   (ring_read_enable),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data)
  );

  // ---------------------------------------------------------------------------
  // Scheduler and oscillators
  // ---------------------------------------------------------------------------

  localparam int STAGES = 7;

  logic                      issue;
  logic [NUM_PAIRS-1:0]      issue_select;
  logic [STAGES:1]           stage_valid;
  logic [STAGES:1][2:0]      stage_pair;
  logic [STAGES-1:1]         stage_mute;
  logic [NUM_PAIRS-1:0]      mute_fetch;
  logic [NUM_PAIRS-1:0]      advance;
  logic [8:0]                fetch_row;
  logic                      fetch_mirror;
  logic [5:0]                ref_fifo_level;
  logic                      ref_fifo_wr_rst_n;
  logic                      residual_accept;
  logic [2:0]                residual_pair;
  logic                      update_write;
  logic [2:0]                update_pair;
  logic [3:0]                update_fetch;
  logic                      rate_write;
  logic [31:0]               rate_value;
  logic [NUM_PAIRS-1:0]      grant_held;
  logic [NUM_PAIRS-1:0]      window_done;

  regen_sched #(.NUM_PAIRS(NUM_PAIRS), .STAGES(STAGES)) u_sched (
    .clk             (clk_core_g),
    .rst_n           (rst_core_sync_n),
    .run             (run_core),
    .res_latency     (res_latency_core),
    .timeout         (timeout_core),
    .mute            (ref_mute_core),
    .fifo_ready      (ref_fifo_wr_rst_n),
    .fifo_level      (ref_fifo_level),
    .residual_accept (residual_accept),
    .residual_pair   (residual_pair),
    .grant_write     (update_write),
    .grant_pair      (update_pair),
    .grant_fetch     (update_fetch),
    .grant_held      (grant_held),
    .window_done     (window_done),
    .issue           (issue),
    .issue_select    (issue_select),
    .stage_valid     (stage_valid),
    .stage_pair      (stage_pair),
    .stage_mute      (stage_mute),
    .open_loop_clear (flags_clear[8 +: NUM_PAIRS]),
    .open_loop_flag  (open_loop_flag)
  );

  regen_nco #(.NUM_PAIRS(NUM_PAIRS)) u_nco (
    .clk              (clk_core_g),
    .rst_n            (rst_core_sync_n),
    .run              (run_core),
    .rolloff          (rolloff_core),
    .rate_nom         (rate_nom_core),
    .fifo_ready       (ref_fifo_wr_rst_n),
    .issue            (issue),
    .issue_select     (issue_select),
    .step_valid       (stage_valid[1]),
    .step_pair        (stage_pair[1]),
    .advance          (advance),
    .row              (fetch_row),
    .mirror           (fetch_mirror),
    .rate_write       (rate_write),
    .rate_write_pair  (update_pair),
    .rate_write_value (rate_value),
    .rate             (rate)
  );

  // ---------------------------------------------------------------------------
  // Windows, coefficients and filter
  // ---------------------------------------------------------------------------

  logic [11:0][11:0] symbols;
  logic [11:0][11:0] taps;
  logic [15:0]       sample_i;
  logic [15:0]       sample_q;

  regen_window #(.NUM_PAIRS(NUM_PAIRS)) u_window (
    .clk               (clk_core_g),
    .rst_n             (rst_core_sync_n),
    .run               (run_core),
    .ring_delay        (ring_delay_core),
    .issue_select      (issue_select),
    .step_advance      (advance),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .ring_read_data    (ring_read_data),
    .written_count     (written_count),
    .occupancy         (occupancy),
    .read_count        (read_count),
    .select_pair       (stage_pair[2]),
    .symbols           (symbols),
    .underrun_clear    (flags_clear[0 +: NUM_PAIRS]),
    .consuming         (consuming),
    .underrun_flag     (underrun_flag)
  );

  regen_coef_bank u_coef_bank (
    .clk          (clk_core_g),
    .rst_n        (rst_core_sync_n),
    .hs_rst_n     (rst_hs_core_n),
    .issue        (issue),
    .fetch_read   (stage_valid[1]),
    .fetch_row    (fetch_row),
    .fetch_mirror (fetch_mirror),
    .taps         (taps),
    .cmd_req      (cmd_req),
    .cmd_op       (cmd_op),
    .cmd_ack      (cmd_ack),
    .coef_row     (coef_row),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata)
  );

  regen_filter u_filter (
    .clk      (clk_core_g),
    .rst_n    (rst_core_sync_n),
    .taps     (taps),
    .symbols  (symbols),
    .mute     (stage_mute[STAGES-1]),
    .sample_i (sample_i),
    .sample_q (sample_q)
  );

  // ---------------------------------------------------------------------------
  // Reference FIFO, slope and egress
  // ---------------------------------------------------------------------------

  logic        ref_fifo_write;
  logic [36:0] ref_fifo_write_data;
  logic        ref_fifo_rd_rst_n;
  logic        ref_fifo_read;
  logic [36:0] ref_fifo_read_data;
  logic        ref_fifo_empty;
  logic [1:0]  res_signs;
  logic        res_keep;
  logic [3:0]  res_fetch;

  regen_slope #(.NUM_PAIRS(NUM_PAIRS)) u_slope (
    .clk_core       (clk_core_g),
    .rst_core_n     (rst_core_sync_n),
    .run            (run_core),
    .select_pair    (stage_pair[STAGES-2]),
    .sample_valid   (stage_valid[STAGES]),
    .sample_pair    (stage_pair[STAGES]),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .fifo_write     (ref_fifo_write),
    .fifo_data      (ref_fifo_write_data),
    .clk_smp        (clk_smp_g),
    .rst_smp_n      (rst_smp_sync_n),
    .run_cfg        (ctrl_run),
    .history_rst_n  (ref_fifo_rd_rst_n),
    .lat_req        (lat_req),
    .lat_value      (lat_value),
    .lat_ack        (lat_ack),
    .ref_fifo_empty (ref_fifo_empty),
    .ref_fifo_data  (ref_fifo_read_data),
    .ref_fifo_read  (ref_fifo_read),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_pair       (ref_pair),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .res_pair       (res_pair),
    .res_signs      (res_signs),
    .res_keep       (res_keep),
    .res_fetch      (res_fetch)
  );

  // Clearing RUN holds both crossing FIFOs in reset, as a reset of either
  // domain does, so that a start finds no sample or residual of the stream
  // before it. In the test modes the reset ports keep control.
  logic stream_rst_n;

  assign stream_rst_n = rst_smp_n & (ctrl_run | scan_mode);

  regen_cdc_fifo #(.WIDTH(37), .DEPTH(32)) u_ref_fifo (
    .wr_clk    (clk_core_g),
    .rd_clk    (clk_smp_g),
    .rst_a_n   (rst_core_n),
    .rst_b_n   (stream_rst_n),
    .scan_mode (scan_mode),
    .wr_rst_n  (ref_fifo_wr_rst_n),
    .wr_en     (ref_fifo_write),
    .wr_data   (ref_fifo_write_data),
    .wr_full   (),
    .wr_level  (ref_fifo_level),
    .rd_rst_n  (ref_fifo_rd_rst_n),
    .rd_en     (ref_fifo_read),
    .rd_data   (ref_fifo_read_data),
    .rd_empty  (ref_fifo_empty)
  );

  // ---------------------------------------------------------------------------
  // Residual FIFO and loop
  // ---------------------------------------------------------------------------

  // The FIFO word is the residual port register. The matched signs and the
  // fetch that the residual releases are looked up from the port pins, so
  // that they come from the history and sample count as they stand before
  // this edge's consumption. A residual of an unused pair, or one
  // still owed for a sample sent before the sign history was cleared, is not
  // written.
  logic        res_fifo_write;
  logic        res_fifo_read;
  logic [40:0] res_fifo_read_data;
  logic        res_fifo_empty;

  assign res_fifo_write = res_valid && res_keep;

  regen_cdc_fifo #(.WIDTH(41), .DEPTH(16)) u_res_fifo (
    .wr_clk    (clk_smp_g),
    .rd_clk    (clk_core_g),
    .rst_a_n   (stream_rst_n),
    .rst_b_n   (rst_core_n),
    .scan_mode (scan_mode),
    .wr_rst_n  (),
    .wr_en     (res_fifo_write),
    .wr_data   ({res_fetch, res_pair, res_i, res_q, res_signs}),
    .wr_full   (),
    .wr_level  (),
    .rd_rst_n  (),
    .rd_en     (res_fifo_read),
    .rd_data   (res_fifo_read_data),
    .rd_empty  (res_fifo_empty)
  );

  // A muted fetch at S0 reloads its pair's hold count in the loop
  assign mute_fetch = issue ? (ref_mute_core & issue_select) : '0;

  regen_loop #(.NUM_PAIRS(NUM_PAIRS)) u_loop (
    .clk             (clk_core_g),
    .rst_n           (rst_core_sync_n),
    .run             (run_core),
    .loop_hold       (loop_hold_core),
    .rate_nom        (rate_nom_core),
    .kp              (kp_core),
    .ki              (ki_core),
    .lock_thresh     (lock_thresh_core),
    .res_latency     (res_latency_core),
    .fifo_empty      (res_fifo_empty),
    .fifo_data       (res_fifo_read_data),
    .fifo_read       (res_fifo_read),
    .grant_held      (grant_held),
    .window_done     (window_done),
    .mute_fetch      (mute_fetch),
    .residual_accept (residual_accept),
    .residual_pair   (residual_pair),
    .update_write    (update_write),
    .update_pair     (update_pair),
    .update_fetch    (update_fetch),
    .rate_write      (rate_write),
    .rate_value      (rate_value),
    .lock            (lock)
  );

endmodule
