// =============================================================================
// regen_filter.sv : twelve-tap complex-by-real polyphase filter
// =============================================================================

module regen_filter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0][11:0] taps,
  input  logic [11:0][11:0] symbols,
  input  logic              mute,
  output logic [15:0]       sample_i,
  output logic [15:0]       sample_q
);

  logic        [11:0][17:0] product_i;
  logic        [11:0][17:0] product_q;
  logic signed [2:0][21:0]  part_i;
  logic signed [2:0][21:0]  part_q;
  logic signed [21:0]       total_i;
  logic signed [21:0]       total_q;

  // ---------------------------------------------------------------------------
  // S4 products
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      for (int k = 0; k < 12; k++) begin
        product_i[k] <= 18'($signed(taps[k]) * $signed(symbols[k][11:6]));
        product_q[k] <= 18'($signed(taps[k]) * $signed(symbols[k][5:0]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S5 partial sums
  // ---------------------------------------------------------------------------

  // Three sums of four products each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_i <= '0;
      part_q <= '0;
    end else begin
      for (int g = 0; g < 3; g++) begin
        part_i[g] <= 22'($signed(product_i[4*g])) + 22'($signed(product_i[4*g+1]))
                   + 22'($signed(product_i[4*g+2])) + 22'($signed(product_i[4*g+3]));
        part_q[g] <= 22'($signed(product_q[4*g])) + 22'($signed(product_q[4*g+1]))
                   + 22'($signed(product_q[4*g+2])) + 22'($signed(product_q[4*g+3]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S6 total, rounding and saturation
  // ---------------------------------------------------------------------------

  assign total_i = part_i[0] + part_i[1] + part_i[2];
  assign total_q = part_q[0] + part_q[1] + part_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= mute ? '0 : round_saturate(total_i);
      sample_q <= mute ? '0 : round_saturate(total_q);
    end
  end

  function automatic logic [15:0] round_saturate(input logic signed [21:0] value);
    logic signed [21:0] half;
    half = (value + 22'sd1) >>> 1;
    if (half > 22'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (half < -22'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = half[15:0];
    end
  endfunction

endmodule
