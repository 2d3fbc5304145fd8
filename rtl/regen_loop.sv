// =============================================================================
// regen_loop.sv : per-pair timing error, loop filter and lock
// =============================================================================

module regen_loop #(
  parameter int NUM_PAIRS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       run,
  input  logic                       loop_hold,
  input  logic [31:0]                rate_nom,
  input  logic [3:0]                 kp,
  input  logic [3:0]                 ki,
  input  logic [17:0]                lock_thresh,
  input  logic [3:0]                 res_latency,

  // Residual FIFO read side
  input  logic                       fifo_empty,
  input  logic [40:0]                fifo_data,
  output logic                       fifo_read,

  // Scheduler and NCO
  input  logic [NUM_PAIRS-1:0]       grant_held,
  input  logic [NUM_PAIRS-1:0]       window_done,
  input  logic [NUM_PAIRS-1:0]       mute_fetch,
  output logic                       residual_accept,
  output logic [2:0]                 residual_pair,
  output logic                       update_write,
  output logic [2:0]                 update_pair,
  output logic [3:0]                 update_fetch,
  output logic                       rate_write,
  output logic [31:0]                rate_value,

  // Status
  output logic [NUM_PAIRS-1:0]       lock
);

  localparam int LOCK_COUNT = 64;

  logic [NUM_PAIRS-1:0]        busy;
  logic [NUM_PAIRS-1:0]        ready;
  logic [2:0]                  head_pair;
  logic                        head_ready;
  logic [NUM_PAIRS-1:0][4:0]   mute_count;
  logic                        head_muted;

  logic                        valid1;
  logic [2:0]                  pair1;
  logic [3:0]                  fetch1;
  logic                        hold1;
  logic [15:0]                 residual_i1;
  logic [15:0]                 residual_q1;
  logic                        sign_i1;
  logic                        sign_q1;
  logic [15:0]                 flipped_i;
  logic [15:0]                 flipped_q;
  logic signed [17:0]          error;

  logic                        valid2;
  logic [2:0]                  pair2;
  logic [3:0]                  fetch2;
  logic                        hold2;
  logic signed [17:0]          error2;
  logic [17:0]                 magnitude;
  logic [31:0]                 integ_read;

  logic                        valid3;
  logic [2:0]                  pair3;
  logic [3:0]                  fetch3;
  logic                        hold3;
  logic signed [32:0]          error_ki3;
  logic signed [32:0]          error_kp3;
  logic signed [31:0]          integ3;
  logic signed [33:0]          integ_sum;
  logic signed [31:0]          integ_next;
  logic signed [34:0]          nominal_kp;

  logic                        valid4;
  logic [2:0]                  pair4;
  logic [3:0]                  fetch4;
  logic                        hold4;
  logic signed [31:0]          integ4;
  logic signed [32:0]          error_kp4;
  logic signed [34:0]          nominal_kp4;
  logic [31:0]                 nominal4;
  logic signed [33:0]          corr_sum;
  logic signed [34:0]          rate_sum;
  logic [31:0]                 rate_high;
  logic [31:0]                 rate_low;
  logic [31:0]                 rate_next;

  logic                        valid5;
  logic [2:0]                  pair5;
  logic [3:0]                  fetch5;
  logic                        hold5;
  logic [31:0]                 rate5;

  logic [NUM_PAIRS-1:0][31:0]  integ;
  logic [NUM_PAIRS-1:0]        integ_held;
  logic [NUM_PAIRS-1:0][6:0]   lock_count;

  // ---------------------------------------------------------------------------
  // Accept
  // ---------------------------------------------------------------------------

  // A residual of a pair that still holds a grant or has an update in flight
  // waits at the FIFO head, so every grant carries exactly one update. It
  // also waits until its pair's credit window is done. While RUN is low
  // residuals are read and dropped.
  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      busy[p]  = (valid1 && pair1 == 3'(p))
              || (valid2 && pair2 == 3'(p))
              || (valid3 && pair3 == 3'(p))
              || (valid4 && pair4 == 3'(p))
              || (valid5 && pair5 == 3'(p));
      ready[p] = window_done[p] && !grant_held[p] && !busy[p];
    end
  end

  assign head_pair = fifo_data[36:34];

  always_comb begin
    head_ready = 1'b0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (head_pair == 3'(p)) begin
        head_ready = ready[p];
      end
    end
  end

  assign fifo_read       = !fifo_empty && (!run || head_ready);
  assign residual_accept = fifo_read && run;
  assign residual_pair   = head_pair;

  // ---------------------------------------------------------------------------
  // Mute hold counts
  // ---------------------------------------------------------------------------

  // A muted fetch reloads its pair's count, and every residual accepted while
  // the count is above 0 lowers it and is held. An acceptance in the same
  // cycle as the fetch (open loop) sees the count before the reload. A FIFO
  // reset keeps the counts, because the sample history keeps the muted
  // samples that the first residuals after it are matched against.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run) begin
          mute_count[p] <= '0;
        end else if (mute_fetch[p]) begin
          mute_count[p] <= 5'(res_latency) + 5'd8;
        end else if (residual_accept && head_pair == 3'(p) && mute_count[p] != 5'd0) begin
          mute_count[p] <= mute_count[p] - 5'd1;
        end
      end
    end
  end

  always_comb begin
    head_muted = 1'b0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (head_pair == 3'(p)) begin
        head_muted = mute_count[p] != 5'd0;
      end
    end
  end

  // The head word is taken in every cycle and used only with valid1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1      <= 1'b0;
      pair1       <= '0;
      fetch1       <= '0;
      hold1       <= 1'b0;
      residual_i1 <= '0;
      residual_q1 <= '0;
      sign_i1     <= 1'b0;
      sign_q1     <= 1'b0;
    end else begin
      valid1      <= residual_accept;
      pair1       <= head_pair;
      fetch1       <= fifo_data[40:37];
      hold1       <= loop_hold || head_muted;
      residual_i1 <= fifo_data[33:18];
      residual_q1 <= fifo_data[17:2];
      sign_i1     <= fifo_data[1];
      sign_q1     <= fifo_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // L1 error
  // ---------------------------------------------------------------------------

  // Each negation is an inversion plus a carry-in, so the error is one
  // four-operand sum rather than two negations ahead of an adder.
  assign flipped_i = residual_i1 ^ {16{sign_i1}};
  assign flipped_q = residual_q1 ^ {16{sign_q1}};
  assign error     = 18'($signed(flipped_i)) + 18'($signed(flipped_q)) + 18'(sign_i1) + 18'(sign_q1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      pair2  <= '0;
      fetch2  <= '0;
      hold2  <= 1'b0;
      error2 <= '0;
    end else begin
      valid2 <= valid1 && run;
      pair2  <= pair1;
      fetch2  <= fetch1;
      hold2  <= hold1;
      error2 <= error;
    end
  end

  // ---------------------------------------------------------------------------
  // L2 gains, integrator read and lock count
  // ---------------------------------------------------------------------------

  assign magnitude = error2[17] ? 18'(-error2) : 18'(error2);

  // A pair's residuals are accepted at least six cycles apart, so its last
  // integrator store (at L4) is done before this read.
  always_comb begin
    integ_read = '0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (pair2 == 3'(p) && integ_held[p]) begin
        integ_read = integ[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run) begin
          lock_count[p] <= '0;
        end else if (valid2 && pair2 == 3'(p)) begin
          if (magnitude >= lock_thresh) begin
            lock_count[p] <= '0;
          end else if (lock_count[p] != 7'(LOCK_COUNT)) begin
            lock_count[p] <= lock_count[p] + 7'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      lock[p] = lock_count[p] == 7'(LOCK_COUNT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3    <= 1'b0;
      pair3     <= '0;
      fetch3     <= '0;
      hold3     <= 1'b0;
      error_ki3 <= '0;
      error_kp3 <= '0;
      integ3    <= '0;
    end else begin
      valid3    <= valid2 && run;
      pair3     <= pair2;
      fetch3     <= fetch2;
      hold3     <= hold2;
      error_ki3 <= 33'(error2) <<< ki;
      error_kp3 <= 33'(error2) <<< kp;
      integ3    <= integ_read;
    end
  end

  // ---------------------------------------------------------------------------
  // L3 integrator
  // ---------------------------------------------------------------------------

  assign integ_sum  = 34'(integ3) + 34'(error_ki3);
  assign integ_next = saturate32(integ_sum);
  assign nominal_kp = $signed({3'b000, rate_nom}) + 35'(error_kp3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4      <= 1'b0;
      pair4       <= '0;
      fetch4       <= '0;
      hold4       <= 1'b0;
      integ4      <= '0;
      error_kp4   <= '0;
      nominal_kp4 <= '0;
      nominal4    <= '0;
    end else begin
      valid4      <= valid3 && run;
      pair4       <= pair3;
      fetch4       <= fetch3;
      hold4       <= hold3;
      integ4      <= integ_next;
      error_kp4   <= error_kp3;
      nominal_kp4 <= nominal_kp;
      nominal4    <= rate_nom;
    end
  end

  // ---------------------------------------------------------------------------
  // L4 integrator store, correction and rate
  // ---------------------------------------------------------------------------

  // The new integrator is stored from its L4 register, which keeps the
  // store's fan-out off the L3 sum. A stop clears the pair's mark rather
  // than its 32 flops, and an unmarked integrator reads as 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (valid4 && !hold4 && pair4 == 3'(p)) begin
          integ[p] <= integ4;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_held <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run) begin
          integ_held[p] <= 1'b0;
        end else if (valid4 && !hold4 && pair4 == 3'(p)) begin
          integ_held[p] <= 1'b1;
        end
      end
    end
  end

  // The rate is formed in one step from the correction's unsaturated sum.
  // When the correction saturates, the rate follows from RATE_NOM and the
  // limit alone, so both limit cases are prepared beside the main sum.
  assign corr_sum  = 34'(integ4) + 34'(error_kp4);
  assign rate_sum  = nominal_kp4 + 35'(integ4);
  assign rate_high = clamp32($signed({3'b000, nominal4}) + 35'sh0_7fff_ffff);
  assign rate_low  = clamp32($signed({3'b000, nominal4}) - 35'sh0_8000_0000);

  always_comb begin
    if (corr_sum > 34'sh0_7fff_ffff) begin
      rate_next = rate_high;
    end else if (corr_sum < -34'sh0_8000_0000) begin
      rate_next = rate_low;
    end else begin
      rate_next = clamp32(rate_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      pair5  <= '0;
      fetch5  <= '0;
      hold5  <= 1'b0;
      rate5  <= '0;
    end else begin
      valid5 <= valid4 && run;
      pair5  <= pair4;
      fetch5  <= fetch4;
      hold5  <= hold4;
      rate5  <= rate_next;
    end
  end

  // ---------------------------------------------------------------------------
  // L5 write
  // ---------------------------------------------------------------------------

  // The NCO takes the rate and the scheduler the grant at the end of L5.
  assign update_write = valid5 && run;
  assign update_pair  = pair5;
  assign update_fetch = fetch5;
  assign rate_write   = update_write && !hold5;
  assign rate_value   = rate5;

  function automatic logic [31:0] saturate32(input logic signed [33:0] value);
    if (value > 34'sh0_7fff_ffff) begin
      saturate32 = 32'h7fff_ffff;
    end else if (value < -34'sh0_8000_0000) begin
      saturate32 = 32'h8000_0000;
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  function automatic logic [31:0] clamp32(input logic signed [34:0] value);
    if (value < 35'sh0) begin
      clamp32 = 32'h0000_0000;
    end else if (value > 35'sh0_ffff_ffff) begin
      clamp32 = 32'hffff_ffff;
    end else begin
      clamp32 = value[31:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Read-modify-write check
  // ---------------------------------------------------------------------------

  // A pair's update must be written within five cycles of its acceptance and
  // before the pair's next residual is accepted.
  logic [NUM_PAIRS-1:0]      update_open;
  logic [NUM_PAIRS-1:0][2:0] update_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_open <= '0;
      update_age  <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (residual_accept && residual_pair == 3'(p)) begin
          assert (!update_open[p]);
          update_open[p] <= 1'b1;
          update_age[p]  <= '0;
        end else if (!run || (update_write && update_pair == 3'(p))) begin
          update_open[p] <= 1'b0;
        end else if (update_open[p]) begin
          update_age[p] <= update_age[p] + 3'd1;
          assert (update_age[p] < 3'd5);
        end
      end
    end
  end

endmodule
