// =============================================================================
// regen_sched.sv : fetch issue in pair order, credit and grants
// =============================================================================

module regen_sched #(
  parameter int NUM_PAIRS = 6,
  parameter int STAGES    = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run,
  input  logic [3:0]                res_latency,
  input  logic [15:0]               timeout,
  input  logic [NUM_PAIRS-1:0]      mute,

  // Reference FIFO write side
  input  logic                      fifo_ready,
  input  logic [5:0]                fifo_level,

  // Loop
  input  logic                      residual_accept,
  input  logic [2:0]                residual_pair,
  input  logic                      grant_write,
  input  logic [2:0]                grant_pair,
  input  logic [3:0]                grant_fetch,
  output logic [NUM_PAIRS-1:0]      grant_held,
  output logic [NUM_PAIRS-1:0]      window_done,

  // Issue and stage tags
  output logic                      issue,
  output logic [NUM_PAIRS-1:0]      issue_select,
  output logic [STAGES:1]           stage_valid,
  output logic [STAGES:1][2:0]      stage_pair,
  output logic [STAGES-1:1]         stage_mute,

  // Flags
  input  logic [NUM_PAIRS-1:0]      open_loop_clear,
  output logic [NUM_PAIRS-1:0]      open_loop_flag
);

  localparam int FIFO_DEPTH = 32;

  // The residual crosses from its capture edge (the FIFO write) to the FIFO
  // head in at most 3 clk_core cycles: the write pointer's Gray code is
  // launched by clk_smp, met by the first synchronizer stage at the first or
  // second clk_core edge after it, passed to the second stage one edge later,
  // and the empty flag that follows is combinational. The loop budget from
  // leaving the FIFO to the fetch's S0 is what remains of 12 cycles.
  localparam int CROSSING_CYCLES = 3;
  localparam int LOOP_BUDGET     = 12 - CROSSING_CYCLES;

  logic [2:0]             issue_pair;
  logic [7:0]             window_size;
  logic [7:0]             window_last;
  logic [7:0]             issue_count;
  logic                   in_window;
  logic                   last_round;
  logic [3:0]             in_flight;
  logic [6:0]             credit_used;
  logic                   has_credit;
  logic                   granted;
  logic [15:0]            wait_count;
  logic                   timed_out;
  logic                   gated_issue;
  logic                   open_loop_issue;
  logic [NUM_PAIRS-1:0]   open_loop_clear_last;

  logic [NUM_PAIRS-1:0]      update_written;
  logic [NUM_PAIRS-1:0][3:0] fetch_count;
  logic [NUM_PAIRS-1:0][3:0] fetch_after;
  logic [NUM_PAIRS-1:0][3:0] fetch_ahead;
  logic [NUM_PAIRS-1:0]      grant_given;

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  // Fetches between issue and the FIFO write, kept as a count rather than
  // summed from the stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(issue) - 4'(stage_valid[STAGES]);
    end
  end

  assign credit_used = 7'(fifo_level) + 7'(in_flight);
  assign has_credit  = fifo_ready && (credit_used < 7'(FIFO_DEPTH));

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_size <= '0;
      window_last <= '0;
    end else begin
      window_size <= 8'(NUM_PAIRS) * (8'(res_latency) + 8'd4);
      window_last <= 8'(NUM_PAIRS) * (8'(res_latency) + 8'd3);
    end
  end

  assign in_window       = issue_count < window_size;
  assign last_round      = issue_count >= window_last;
  assign granted         = |(grant_held & issue_select);
  assign timed_out       = wait_count >= timeout;
  assign issue           = run && has_credit && (in_window || granted || timed_out);
  assign gated_issue     = issue && !in_window && granted;
  assign open_loop_issue = issue && !in_window && !granted;

  // The pair index is kept in binary for the stage tags and one-hot for the
  // selects of pair state, which then need no decoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pair   <= '0;
      issue_select <= NUM_PAIRS'(1);
      issue_count  <= '0;
      wait_count   <= '0;
    end else if (!run || !fifo_ready) begin
      issue_pair   <= '0;
      issue_select <= NUM_PAIRS'(1);
      issue_count  <= '0;
      wait_count   <= '0;
    end else begin
      if (issue) begin
        issue_pair   <= (issue_pair == 3'(NUM_PAIRS - 1)) ? 3'd0 : issue_pair + 3'd1;
        issue_select <= {issue_select[NUM_PAIRS-2:0], issue_select[NUM_PAIRS-1]};
      end
      if (issue && in_window) begin
        issue_count <= issue_count + 8'd1;
      end
      if (issue) begin
        wait_count <= '0;
      end else if (!in_window && !granted && wait_count != 16'hffff) begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  // Each residual carries the fetch that it releases, counted modulo 16 like
  // the pair's fetches since the start of the stream. A residual whose fetch
  // has already issued open loop, in its write cycle too, gives no grant, so
  // the pair is back in step at its next residual. One whose fetch is further
  // on, after lost residuals, gives its grant as usual.
  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      update_written[p] = grant_write && grant_pair == 3'(p);
      fetch_after[p]    = fetch_count[p] + 4'(open_loop_issue && issue_pair == 3'(p));
      fetch_ahead[p]    = grant_fetch - fetch_after[p];
      grant_given[p]    = update_written[p] && !fetch_ahead[p][3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_held <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run || !fifo_ready) begin
          grant_held[p] <= 1'b0;
        end else if (grant_given[p]) begin
          grant_held[p] <= 1'b1;
        end else if (gated_issue && issue_pair == 3'(p)) begin
          grant_held[p] <= 1'b0;
        end
      end
    end
  end

  // Fetches since the start of the stream, modulo 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run || !fifo_ready) begin
          fetch_count[p] <= '0;
        end else if (issue && issue_pair == 3'(p)) begin
          fetch_count[p] <= fetch_count[p] + 4'd1;
        end
      end
    end
  end

  // A reset of the reference FIFO empties the stream, so issue restarts with a
  // new credit window while phases, rates and windows keep running.

  // A pair's window is done once its last fetch on credit alone has issued.
  // The loop holds the pair's residuals until then, so that no fetch of the
  // window sees an update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run || !fifo_ready) begin
          window_done[p] <= 1'b0;
        end else if (issue && last_round && issue_pair == 3'(p)) begin
          window_done[p] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage tags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pair  <= '0;
    end else begin
      stage_valid[1] <= issue;
      stage_pair[1]  <= issue_pair;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_pair[s]  <= stage_pair[s - 1];
      end
    end
  end

  // The mute tag is needed only up to the filter's S6 output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mute <= '0;
    end else begin
      stage_mute[1] <= |(mute & issue_select);
      for (int s = 2; s < STAGES; s++) begin
        stage_mute[s] <= stage_mute[s - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Open-loop flags
  // ---------------------------------------------------------------------------

  // The clear pulse lasts one clk_cfg cycle, two clk_core cycles, so only its
  // first core cycle clears. An event in either cycle leaves the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_loop_clear_last <= '0;
      open_loop_flag       <= '0;
    end else begin
      open_loop_clear_last <= open_loop_clear;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (open_loop_issue && issue_pair == 3'(p)) begin
          open_loop_flag[p] <= 1'b1;
        end else if (open_loop_clear[p] && !open_loop_clear_last[p]) begin
          open_loop_flag[p] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Loop latency check
  // ---------------------------------------------------------------------------

  // Each accepted residual is followed to the first fetch of its pair that
  // issues after the residual's rate update is written. The limit holds for
  // a continuous residual stream, so a residual stops being followed when
  // issue stalls for credit or for another pair's missing residual. A
  // residual whose update gives no grant releases no fetch and is dropped.
  logic [NUM_PAIRS-1:0]      latency_armed;
  logic [NUM_PAIRS-1:0]      latency_written;
  logic [NUM_PAIRS-1:0][4:0] latency_elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_armed   <= '0;
      latency_written <= '0;
      latency_elapsed <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run) begin
          latency_armed[p] <= 1'b0;
        end else if (residual_accept && residual_pair == 3'(p)) begin
          latency_armed[p]   <= 1'b1;
          latency_written[p] <= 1'b0;
          latency_elapsed[p] <= '0;
        end else if (latency_armed[p] && (!has_credit || (!issue && !in_window && issue_pair != 3'(p)))) begin
          latency_armed[p] <= 1'b0;
        end else if (latency_armed[p] && update_written[p] && !grant_given[p]) begin
          latency_armed[p] <= 1'b0;
        end else if (latency_armed[p]) begin
          if (issue && issue_pair == 3'(p) && latency_written[p]) begin
            latency_armed[p] <= 1'b0;
            assert (int'(latency_elapsed[p]) <= LOOP_BUDGET);
          end
          if (grant_write && grant_pair == 3'(p)) begin
            latency_written[p] <= 1'b1;
          end
          if (latency_elapsed[p] != 5'h1f) begin
            latency_elapsed[p] <= latency_elapsed[p] + 5'd1;
          end
        end
      end
    end
  end

endmodule
