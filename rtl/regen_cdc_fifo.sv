// ============================================================================
//  regen_cdc_fifo.sv : Gray-pointer asynchronous FIFO
// ============================================================================

module regen_cdc_fifo #(
  parameter int WIDTH = 37,
  parameter int DEPTH = 32
) (
  input  logic                   wr_clk,
  input  logic                   rd_clk,
  input  logic                   rst_a_n,
  input  logic                   rst_b_n,
  input  logic                   scan_mode,
  output logic                   wr_rst_n,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_level,
  output logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  if (DEPTH != (1 << ADDR_BITS)) begin : g_depth_check
    $error("regen_cdc_fifo: DEPTH must be a power of two");
  end

  logic                 reset_raw_n;
  logic                 wr_push;
  logic                 rd_pop;
  logic [ADDR_BITS:0]   wr_bin_q;
  logic [ADDR_BITS:0]   wr_bin_next;
  logic [ADDR_BITS:0]   wr_gray_q;
  logic [ADDR_BITS:0]   wr_gray_next;
  logic [ADDR_BITS:0]   wr_gray_sync;
  logic [ADDR_BITS:0]   rd_bin_q;
  logic [ADDR_BITS:0]   rd_bin_next;
  logic [ADDR_BITS:0]   rd_gray_q;
  logic [ADDR_BITS:0]   rd_gray_next;
  logic [ADDR_BITS:0]   rd_gray_sync;
  logic [ADDR_BITS:0]   rd_bin_sync;
  logic [ADDR_BITS:0]   wr_level_q;
  logic                 full_match;
  logic                 empty_match;
  logic [WIDTH-1:0]     storage [DEPTH];

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A reset of either domain clears both sides.
  assign reset_raw_n = rst_a_n & rst_b_n;

  regen_reset_sync u_rst_wr (
    .clk       (wr_clk),
    .rst_in_n  (reset_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (wr_rst_n)
  );

  regen_reset_sync u_rst_rd (
    .clk       (rd_clk),
    .rst_in_n  (reset_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (rd_rst_n)
  );

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  // A pointer cleared by reset reaches the far side's synchronizer outputs no
  // earlier than the far side's own reset, which clears them, so the far side
  // never acts on the jump.
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_sync
    regen_sync u_sync_wr_ptr (
      .clk      (rd_clk),
      .rst_n    (rd_rst_n),
      .data_in  (wr_gray_q[bit_index]),
      .data_out (wr_gray_sync[bit_index])
    );

    regen_sync u_sync_rd_ptr (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .data_in  (rd_gray_q[bit_index]),
      .data_out (rd_gray_sync[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign full_match = (wr_gray_q == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]});
  assign wr_full    = ~wr_rst_n | full_match;
  assign wr_push    = wr_en & ~wr_full;

  assign wr_bin_next  = wr_bin_q + {{ADDR_BITS{1'b0}}, wr_push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
    end
  end

  // The word at the write pointer is not yet visible to the read side, so
  // it is written on every edge while the FIFO has room. Its enable then
  // depends on registered pointers only, not on wr_en and the logic behind it.
  always_ff @(posedge wr_clk) begin
    if (!wr_full) begin
      storage[wr_bin_q[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // level after this edge, against the read pointer as last seen
  always_comb begin
    rd_bin_sync[ADDR_BITS] = rd_gray_sync[ADDR_BITS];
    for (int index = ADDR_BITS - 1; index >= 0; index--) begin
      rd_bin_sync[index] = rd_bin_sync[index+1] ^ rd_gray_sync[index];
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_level_q <= '0;
    end else begin
      wr_level_q <= wr_bin_next - rd_bin_sync;
    end
  end

  assign wr_level = wr_level_q;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  assign empty_match = (rd_gray_q == wr_gray_sync);
  assign rd_empty    = ~rd_rst_n | empty_match;
  assign rd_pop      = rd_en & ~rd_empty;

  assign rd_bin_next  = rd_bin_q + {{ADDR_BITS{1'b0}}, rd_pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_gray_next;
    end
  end

  // first word fall-through
  assign rd_data = storage[rd_bin_q[ADDR_BITS-1:0]];

endmodule
