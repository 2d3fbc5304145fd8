// =============================================================================
// regen_slope.sv : slope sign, egress register and sign history
// =============================================================================

module regen_slope #(
  parameter int NUM_PAIRS = 6
) (
  // clk_core side
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       run,
  input  logic [2:0]                 select_pair,
  input  logic                       sample_valid,
  input  logic [2:0]                 sample_pair,
  input  logic [15:0]                sample_i,
  input  logic [15:0]                sample_q,
  output logic                       fifo_write,
  output logic [36:0]                fifo_data,

  // clk_smp side
  input  logic                       clk_smp,
  input  logic                       rst_smp_n,
  input  logic                       run_cfg,
  input  logic                       history_rst_n,
  input  logic                       lat_req,
  input  logic [3:0]                 lat_value,
  output logic                       lat_ack,
  input  logic                       ref_fifo_empty,
  input  logic [36:0]                ref_fifo_data,
  output logic                       ref_fifo_read,
  output logic                       ref_valid,
  input  logic                       ref_ready,
  output logic [2:0]                 ref_pair,
  output logic [15:0]                ref_i,
  output logic [15:0]                ref_q,
  input  logic [2:0]                 res_pair,
  output logic [1:0]                 res_signs,
  output logic                       res_keep,
  output logic [3:0]                 res_fetch
);

  logic [NUM_PAIRS-1:0][31:0] previous;
  logic [NUM_PAIRS-1:0][31:0] second;
  logic [NUM_PAIRS-1:0]       previous_held;
  logic [NUM_PAIRS-1:0]       second_held;
  logic [NUM_PAIRS-1:0]       select;
  logic [31:0]                second_chosen;
  logic [31:0]                second_selected;
  logic                       falling_i;
  logic                       falling_q;

  logic                       run_smp;
  logic                       lat_req_smp;
  logic                       lat_load;
  logic [15:0]                latency_select;
  logic                       load;
  logic [1:0]                 ref_signs;
  logic [NUM_PAIRS-1:0]       consumed;
  logic [NUM_PAIRS-1:0][15:0] history_i;
  logic [NUM_PAIRS-1:0][15:0] history_q;
  logic [NUM_PAIRS-1:0][1:0]  matched;
  logic [15:0]                latency_reached;
  logic [NUM_PAIRS-1:0][3:0]  delivered;
  logic [NUM_PAIRS-1:0]       beyond_latency;
  logic [NUM_PAIRS-1:0][3:0]  taken;

  // ---------------------------------------------------------------------------
  // S7 slope sign
  // ---------------------------------------------------------------------------

  // The pair's sample y(j-2) is selected at S6, while the sample is rounded,
  // with the pair decoded at S5. The pair's own last write lies NUM_PAIRS
  // cycles back.
  always_comb begin
    second_chosen = '0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      second_chosen = second_chosen | ({32{select[p] && second_held[p]}} & second[p]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select          <= '0;
      second_selected <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        select[p] <= select_pair == 3'(p);
      end
      second_selected <= run ? second_chosen : 32'd0;
    end
  end

  // The sign of the 17-bit difference y(j) - y(j-2) is taken as a compare
  assign falling_i  = $signed(sample_i) < $signed(second_selected[31:16]);
  assign falling_q  = $signed(sample_q) < $signed(second_selected[15:0]);
  assign fifo_write = sample_valid;
  assign fifo_data  = {sample_pair, sample_i, sample_q, falling_i, falling_q};

  // A stop clears the marks of held samples rather than the samples, so that
  // y(-1) and y(-2) read as 0 after a start.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      previous <= '0;
      second   <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (sample_valid && sample_pair == 3'(p)) begin
          previous[p] <= {sample_i, sample_q};
          second[p]   <= previous[p];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      previous_held <= '0;
      second_held   <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run) begin
          previous_held[p] <= 1'b0;
          second_held[p]   <= 1'b0;
        end else if (sample_valid && sample_pair == 3'(p)) begin
          previous_held[p] <= 1'b1;
          second_held[p]   <= previous_held[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // RES_LATENCY copy
  // ---------------------------------------------------------------------------

  regen_sync u_sync_lat (
    .clk      (clk_smp),
    .rst_n    (rst_smp_n),
    .data_in  (lat_req),
    .data_out (lat_req_smp)
  );

  // The copy is kept decoded, as the history depth that it selects
  // (RES_LATENCY - 1), so the residual's lookup needs no subtractor or
  // binary select.
  assign lat_load = lat_req_smp != lat_ack;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      lat_ack        <= 1'b0;
      latency_select <= 16'h0002;
    end else if (lat_load) begin
      lat_ack        <= lat_req_smp;
      latency_select <= 16'h0001 << (lat_value - 4'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Egress register
  // ---------------------------------------------------------------------------

  assign load          = !ref_valid || ref_ready;
  assign ref_fifo_read = load && !ref_fifo_empty;

  always_ff @(posedge clk_smp or negedge history_rst_n) begin
    if (!history_rst_n) begin
      ref_valid <= 1'b0;
      ref_pair  <= '0;
      ref_i     <= '0;
      ref_q     <= '0;
      ref_signs <= '0;
    end else if (load) begin
      ref_valid <= !ref_fifo_empty;
      if (!ref_fifo_empty) begin
        ref_pair  <= ref_fifo_data[36:34];
        ref_i     <= ref_fifo_data[33:18];
        ref_q     <= ref_fifo_data[17:2];
        ref_signs <= ref_fifo_data[1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sign history
  // ---------------------------------------------------------------------------

  // RUN is taken into clk_smp only to clear the history while it is low. The
  // first sample after a start reaches this register long after RUN has
  // passed the synchronizer.
  regen_sync u_sync_run (
    .clk      (clk_smp),
    .rst_n    (history_rst_n),
    .data_in  (run_cfg),
    .data_out (run_smp)
  );

  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      consumed[p] = ref_valid && ref_ready && ref_pair == 3'(p);
    end
  end

  always_ff @(posedge clk_smp or negedge history_rst_n) begin
    if (!history_rst_n) begin
      history_i <= '0;
      history_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run_smp) begin
          history_i[p] <= '0;
          history_q[p] <= '0;
        end else if (consumed[p]) begin
          history_i[p] <= {history_i[p][14:0], ref_signs[1]};
          history_q[p] <= {history_q[p][14:0], ref_signs[0]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Samples delivered since the clear
  // ---------------------------------------------------------------------------

  // The count stops at RES_LATENCY and beyond_latency stands for the step to
  // RES_LATENCY + 1, so four bits cover every latency and the residual port
  // sees a single flop per pair.
  assign latency_reached = {latency_select[14:0], 1'b0};

  always_ff @(posedge clk_smp or negedge history_rst_n) begin
    if (!history_rst_n) begin
      delivered      <= '0;
      beyond_latency <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run_smp) begin
          delivered[p]      <= '0;
          beyond_latency[p] <= 1'b0;
        end else if (consumed[p] && !beyond_latency[p]) begin
          if (latency_reached[delivered[p]]) begin
            beyond_latency[p] <= 1'b1;
          end else begin
            delivered[p] <= delivered[p] + 4'd1;
          end
        end
      end
    end
  end

  // Samples taken since the clear, modulo 16. A residual captured after n
  // samples of its pair belongs to sample n - RES_LATENCY - 1 and releases
  // fetch n + 3, which it carries to the scheduler.
  always_ff @(posedge clk_smp or negedge history_rst_n) begin
    if (!history_rst_n) begin
      taken <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run_smp) begin
          taken[p] <= '0;
        end else if (consumed[p]) begin
          taken[p] <= taken[p] + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual match
  // ---------------------------------------------------------------------------

  // The sign carried by a sample is the slope at the sample before it, so
  // the slope at the residual's own sample sits one entry nearer the head.
  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      matched[p] = {|(history_i[p] & latency_select), |(history_q[p] & latency_select)};
    end
  end

  // A residual captured before its pair has delivered RES_LATENCY + 1
  // samples belongs to a sample sent before the clear, so it is not kept.
  always_comb begin
    res_signs = 2'b00;
    res_keep  = 1'b0;
    res_fetch = 4'd0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (res_pair == 3'(p)) begin
        res_signs = matched[p];
        res_keep  = beyond_latency[p];
        res_fetch = taken[p] + 4'd3;
      end
    end
  end

endmodule
