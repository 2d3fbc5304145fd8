// =============================================================================
// regen_window.sv : ring read, symbol windows and underrun handling
// =============================================================================

module regen_window #(
  parameter int NUM_PAIRS = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                run,
  input  logic [5:0]                          ring_delay,

  // S0 issue and S1 advance
  input  logic [NUM_PAIRS-1:0]                issue_select,
  input  logic [NUM_PAIRS-1:0]                step_advance,

  // Ring read port
  output logic                                ring_read_enable,
  output logic [8:0]                          ring_read_address,
  input  logic [11:0]                         ring_read_data,
  input  logic [NUM_PAIRS-1:0][6:0]           written_count,
  input  logic [NUM_PAIRS-1:0][6:0]           occupancy,
  output logic [NUM_PAIRS-1:0][6:0]           read_count,

  // S3 select, tagged at S2
  input  logic [2:0]                          select_pair,
  output logic [11:0][11:0]                   symbols,

  // Status
  input  logic [NUM_PAIRS-1:0]                underrun_clear,
  output logic [NUM_PAIRS-1:0]                consuming,
  output logic [NUM_PAIRS-1:0]                underrun_flag
);

  localparam int DEFICIT_LIMIT = 63;

  logic [NUM_PAIRS-1:0][11:0][11:0] window;
  logic [NUM_PAIRS-1:0][11:0]       filled;
  logic [NUM_PAIRS-1:0]             select;
  logic [NUM_PAIRS-1:0][11:0]       entry_select;
  logic [11:0][11:0]                selected;
  logic [NUM_PAIRS-1:0][5:0]        deficit;
  logic [NUM_PAIRS-1:0]             underrun_clear_last;

  logic [NUM_PAIRS-1:0]             readable;
  logic [NUM_PAIRS-1:0]             discard;
  logic [NUM_PAIRS-1:0]             advance;
  logic [NUM_PAIRS-1:0]             take;
  logic [NUM_PAIRS-1:0]             underrun;
  logic [NUM_PAIRS-1:0]             start;
  logic [NUM_PAIRS-1:0][6:0]        deficit_next;

  logic [2:0]                       issue_pair;
  logic [5:0]                       issue_index;
  logic                             issue_hit;
  logic                             shift_s2;
  logic                             shift_s3;
  logic                             take_s2;
  logic                             take_s3;
  logic [11:0]                      entry_new;

  // ---------------------------------------------------------------------------
  // Pair conditions
  // ---------------------------------------------------------------------------

  // Late symbols are discarded one per cycle as soon as they are in the ring,
  // which keeps the deficit equal to the count of missing symbols. The ring
  // read of a fetch is made in its S0, so ring_read_enable in S1 tells
  // whether the pair's oldest symbol was there to be read.
  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      readable[p]  = written_count[p] != read_count[p];
      discard[p]   = consuming[p] && deficit[p] != '0 && readable[p];
      advance[p]   = step_advance[p];
      start[p]     = !consuming[p] && occupancy[p] >= 7'(ring_delay);
      take[p]      = advance[p] && ring_read_enable && (consuming[p] ? deficit[p] == '0 : start[p]);
      underrun[p]  = advance[p] && consuming[p] && !take[p];
      deficit_next[p] = {1'b0, deficit[p]} - 7'(discard[p]) + 7'(underrun[p]);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring read
  // ---------------------------------------------------------------------------

  // Every fetch reads its pair's oldest symbol in S0, whether or not its NCO
  // step carries. Fetches issue one per cycle in pair order, so the read
  // port has no other user, and the word reaches the ring's own register
  // in S3, where the window is selected. A symbol that is only now being
  // discarded is not read, since the read would return it.
  always_comb begin
    issue_pair  = '0;
    issue_index = '0;
    issue_hit   = 1'b0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (issue_select[p]) begin
        issue_pair  = 3'(p);
        issue_index = read_count[p][5:0];
        issue_hit   = run && readable[p] && !discard[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_enable <= 1'b0;
    end else begin
      ring_read_enable <= issue_hit;
    end
  end

  // Read address register without reset, as it drives macro pins
  always_ff @(posedge clk) begin
    ring_read_address <= {issue_pair, issue_index};
  end

  // ---------------------------------------------------------------------------
  // Read count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (take[p] || discard[p]) begin
          read_count[p] <= read_count[p] + 7'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Windows and consumption state
  // ---------------------------------------------------------------------------

  // The carry of a fetch is registered at the end of S0, so entries 1 to 11
  // of its window shift at the end of S1. The new entry 0 is the ring word
  // of S3, which the select below passes on directly and which is written
  // into the window at the end of S3. A pair's next S1 comes at least
  // NUM_PAIRS cycles later, so no other fetch sees entry 0 in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_s2 <= 1'b0;
      shift_s3 <= 1'b0;
      take_s2  <= 1'b0;
      take_s3  <= 1'b0;
    end else begin
      shift_s2 <= run && |advance;
      shift_s3 <= run && shift_s2;
      take_s2  <= |take;
      take_s3  <= take_s2;
    end
  end

  assign entry_new = take_s3 ? ring_read_data : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (advance[p]) begin
          window[p][11:1] <= window[p][10:0];
        end
        if (shift_s3 && select[p]) begin
          window[p][0] <= entry_new;
        end
      end
    end
  end

  // A stop empties the windows by clearing the marks of filled entries
  // rather than the entries themselves, so RUN reaches twelve flops per
  // pair instead of 144.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled    <= '0;
      consuming <= '0;
      deficit   <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (!run) begin
          filled[p]    <= '0;
          consuming[p] <= 1'b0;
          deficit[p]   <= '0;
        end else begin
          if (advance[p]) begin
            filled[p] <= {filled[p][10:0], 1'b1};
          end
          if (take[p] && !consuming[p]) begin
            consuming[p] <= 1'b1;
          end else if (deficit_next[p] == 7'(DEFICIT_LIMIT)) begin
            consuming[p] <= 1'b0;
          end
          deficit[p] <= (deficit_next[p] == 7'(DEFICIT_LIMIT)) ? 6'd0 : deficit_next[p][5:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Underrun flags
  // ---------------------------------------------------------------------------

  // Only the first core cycle of the one clk_cfg cycle clear pulse clears, so
  // an underrun in either cycle leaves the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_clear_last <= '0;
      underrun_flag       <= '0;
    end else begin
      underrun_clear_last <= underrun_clear;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (underrun[p]) begin
          underrun_flag[p] <= 1'b1;
        end else if (underrun_clear[p] && !underrun_clear_last[p]) begin
          underrun_flag[p] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S3 select
  // ---------------------------------------------------------------------------

  // A pair's window changes only at its own S1, at least NUM_PAIRS cycles
  // later, so the window is selected at S3 rather than carried from S1. The
  // pair is decoded at S2 and combined with the fill marks, so each select
  // line drives twelve bits only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        select[p] <= select_pair == 3'(p);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      entry_select[p] = filled[p] & {12{select[p]}};
    end
  end

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      selected[k] = '0;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        selected[k] = selected[k] | ({12{entry_select[p][k]}} & window[p][k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
    end else begin
      symbols[11:1] <= selected[11:1];
      symbols[0]    <= shift_s3 ? entry_new : selected[0];
    end
  end

endmodule
