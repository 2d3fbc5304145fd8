// ============================================================================
//  regen_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module regen_regs #(
  parameter int NUM_PAIRS = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hs_rst_n,
  input  logic           core_rst_n,

  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]    s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]    s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  output logic           ctrl_run,
  output logic           ctrl_rolloff,
  output logic           ctrl_loop_hold,
  output logic [31:0]    rate_nom,
  output logic [3:0]     kp,
  output logic [3:0]     ki,
  output logic [3:0]     res_latency,
  output logic [5:0]     ring_delay,
  output logic [17:0]    lock_thresh,
  output logic [15:0]    timeout,
  output logic [NUM_PAIRS-1:0] ref_mute,
  output logic [8:0]     coef_row,
  output logic [143:0]   coef_wdata,

  output logic           cmd_req,
  output logic           cmd_op,
  input  logic           cmd_ack,

  output logic [15:0]    flags_clear,

  input  logic [7:0]     lock,
  input  logic [7:0]     consuming,
  input  logic [7:0]     underrun_flag,
  input  logic [7:0]     open_loop_flag,
  input  logic [8*7-1:0] occupancy,
  input  logic [8*32-1:0] rate,
  input  logic [143:0]   coef_rdata,

  output logic           lat_req,
  output logic [3:0]     lat_value,
  input  logic           lat_ack
);

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_FLAGS       = 10'h003;
  localparam logic [9:0] ADDR_RATE_NOM    = 10'h004;
  localparam logic [9:0] ADDR_LOOP_GAIN   = 10'h005;
  localparam logic [9:0] ADDR_RES_LATENCY = 10'h006;
  localparam logic [9:0] ADDR_RING_DELAY  = 10'h007;
  localparam logic [9:0] ADDR_LOCK_THRESH = 10'h008;
  localparam logic [9:0] ADDR_TIMEOUT     = 10'h009;
  localparam logic [9:0] ADDR_REF_MUTE    = 10'h00A;
  localparam logic [9:0] ADDR_COEF_ROW    = 10'h010;
  localparam logic [9:0] ADDR_COEF_WDATA0 = 10'h011;
  localparam logic [9:0] ADDR_COEF_WDATA1 = 10'h012;
  localparam logic [9:0] ADDR_COEF_WDATA2 = 10'h013;
  localparam logic [9:0] ADDR_COEF_WDATA3 = 10'h014;
  localparam logic [9:0] ADDR_COEF_WDATA4 = 10'h015;
  localparam logic [9:0] ADDR_COEF_CMD    = 10'h016;
  localparam logic [9:0] ADDR_COEF_RDATA0 = 10'h018;
  localparam logic [9:0] ADDR_COEF_RDATA1 = 10'h019;
  localparam logic [9:0] ADDR_COEF_RDATA2 = 10'h01A;
  localparam logic [9:0] ADDR_COEF_RDATA3 = 10'h01B;
  localparam logic [9:0] ADDR_COEF_RDATA4 = 10'h01C;
  localparam logic [9:0] ADDR_OCCUPANCY   = 10'h020;
  localparam logic [9:0] ADDR_RATE        = 10'h028;

  localparam logic [31:0] ID_VALUE = 32'h5247_4E38;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic           awready_q;
  logic           wready_q;
  logic           aw_held_q;
  logic [9:0]     aw_addr_q;
  logic           w_held_q;
  logic [31:0]    w_data_q;
  logic [3:0]     w_strb_q;
  logic           bvalid_q;
  logic [1:0]     bresp_q;
  logic           arready_q;
  logic           ar_held_q;
  logic [9:0]     ar_addr_q;
  logic           rvalid_q;
  logic [31:0]    rdata_q;
  logic [1:0]     rresp_q;

  logic           cmd_busy_q;
  logic           cmd_done_q;
  logic           cmd_req_q;
  logic           cmd_op_q;
  logic           lat_req_q;
  logic [3:0]     lat_value_q;
  logic           lat_ack_sync;
  logic [15:0]    flags_clear_q;

  logic [2:0]     ctrl_q;
  logic [31:0]    rate_nom_q;
  logic [3:0]     kp_q;
  logic [3:0]     ki_q;
  logic [3:0]     res_latency_q;
  logic [5:0]     ring_delay_q;
  logic [17:0]    lock_thresh_q;
  logic [15:0]    timeout_q;
  logic [NUM_PAIRS-1:0] ref_mute_q;
  logic [8:0]     coef_row_q;
  logic [143:0]   coef_wdata_q;

  logic           aw_take;
  logic           w_take;
  logic           ar_take;
  logic           write_exec;
  logic           read_exec;
  logic [31:0]    write_mask;
  logic [31:0]    write_value;
  logic           write_mapped;
  logic           write_is_cmd;
  logic           cmd_valid_op;
  logic           cmd_issue;
  logic           cmd_reset;
  logic           cmd_finish;
  logic           write_response;
  logic [1:0]     write_resp_code;
  logic           b_load;
  logic           r_load;
  logic           write_idle_next;
  logic [31:0]    read_value;
  logic           read_mapped;

  // --------------------------------------------------------------------------
  // Write address and data capture
  // --------------------------------------------------------------------------

  assign aw_take = s_axi_awvalid & awready_q;
  assign w_take  = s_axi_wvalid & wready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held_q <= 1'b1;
      end else if (write_exec) begin
        aw_held_q <= 1'b0;
      end
      if (w_take) begin
        w_held_q <= 1'b1;
      end else if (write_exec) begin
        w_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write execution
  // --------------------------------------------------------------------------

  assign write_exec  = aw_held_q & w_held_q;
  assign write_mask  = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  assign write_value = w_data_q & write_mask;

  always_comb begin
    case (aw_addr_q)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_FLAGS,
      ADDR_RATE_NOM,
      ADDR_LOOP_GAIN,
      ADDR_RES_LATENCY,
      ADDR_RING_DELAY,
      ADDR_LOCK_THRESH,
      ADDR_TIMEOUT,
      ADDR_REF_MUTE,
      ADDR_COEF_ROW,
      ADDR_COEF_WDATA0,
      ADDR_COEF_WDATA1,
      ADDR_COEF_WDATA2,
      ADDR_COEF_WDATA3,
      ADDR_COEF_WDATA4,
      ADDR_COEF_CMD,
      ADDR_COEF_RDATA0,
      ADDR_COEF_RDATA1,
      ADDR_COEF_RDATA2,
      ADDR_COEF_RDATA3,
      ADDR_COEF_RDATA4: write_mapped = 1'b1;
      default:          write_mapped = (aw_addr_q[9:4] == 6'h02);
    endcase
  end

  // Commands other than 1 and 2 end at once with OKAY.
  assign write_is_cmd = (aw_addr_q == ADDR_COEF_CMD);
  assign cmd_valid_op = (write_value == 32'd1) | (write_value == 32'd2);
  assign cmd_issue    = write_exec & write_is_cmd & cmd_valid_op & core_rst_n & hs_rst_n;

  // A command whose handshake is cleared while it is open ends with SLVERR.
  // The acknowledge is taken one cycle after it matches, so that a core reset
  // that clears it is seen on core_rst_n first.
  assign cmd_reset  = cmd_busy_q & ~(core_rst_n & hs_rst_n);
  assign cmd_finish = cmd_busy_q & cmd_done_q;

  always_comb begin
    write_response  = 1'b0;
    write_resp_code = RESP_OKAY;
    if (cmd_reset) begin
      write_response  = 1'b1;
      write_resp_code = RESP_SLVERR;
    end else if (cmd_finish) begin
      write_response  = 1'b1;
    end else if (write_exec & ~cmd_issue) begin
      write_response  = 1'b1;
      if (!write_mapped || (write_is_cmd && cmd_valid_op)) begin
        write_resp_code = RESP_SLVERR;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_busy_q <= 1'b0;
      cmd_done_q <= 1'b0;
    end else begin
      if (cmd_issue) begin
        cmd_busy_q <= 1'b1;
      end else if (cmd_reset || cmd_finish) begin
        cmd_busy_q <= 1'b0;
      end
      cmd_done_q <= cmd_busy_q & ~cmd_done_q & ~cmd_reset & (cmd_req_q == cmd_ack);
    end
  end

  always_ff @(posedge clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      cmd_req_q <= 1'b0;
      cmd_op_q  <= 1'b0;
    end else if (cmd_issue) begin
      cmd_req_q <= ~cmd_req_q;
      cmd_op_q  <= (write_value == 32'd1);
    end
  end

  assign cmd_req = cmd_req_q;
  assign cmd_op  = cmd_op_q;

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  // s_axi_bready is the load enable of the B register.
  assign b_load = s_axi_bready | ~bvalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (b_load) begin
      bvalid_q <= write_response;
      bresp_q  <= write_resp_code;
    end
  end

  // The next write is taken only once the previous response has gone.
  assign write_idle_next = ~cmd_issue & ~(cmd_busy_q & ~cmd_reset & ~cmd_finish) & ~(bvalid_q & ~s_axi_bready) & ~write_response;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      awready_q <= ~(aw_held_q | aw_take) & write_idle_next;
      wready_q  <= ~(w_held_q | w_take) & write_idle_next;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q        <= 3'd0;
      rate_nom_q    <= 32'h8000_0000;
      kp_q          <= 4'd8;
      ki_q          <= 4'd2;
      res_latency_q <= 4'd2;
      ring_delay_q  <= 6'd32;
      lock_thresh_q <= 18'd1024;
      timeout_q     <= 16'd1000;
      ref_mute_q    <= '0;
      coef_row_q    <= 9'd0;
      coef_wdata_q  <= 144'd0;
    end else if (write_exec) begin
      case (aw_addr_q)
        ADDR_CTRL:        ctrl_q                 <= (ctrl_q & ~write_mask[2:0]) | write_value[2:0];
        ADDR_RATE_NOM:    rate_nom_q             <= (rate_nom_q & ~write_mask) | write_value;
        ADDR_LOOP_GAIN: begin
                          kp_q                   <= (kp_q & ~write_mask[3:0]) | write_value[3:0];
                          ki_q                   <= (ki_q & ~write_mask[11:8]) | write_value[11:8];
        end
        ADDR_RES_LATENCY: res_latency_q          <= (res_latency_q & ~write_mask[3:0]) | write_value[3:0];
        ADDR_RING_DELAY:  ring_delay_q           <= (ring_delay_q & ~write_mask[5:0]) | write_value[5:0];
        ADDR_LOCK_THRESH: lock_thresh_q          <= (lock_thresh_q & ~write_mask[17:0]) | write_value[17:0];
        ADDR_TIMEOUT:     timeout_q              <= (timeout_q & ~write_mask[15:0]) | write_value[15:0];
        ADDR_REF_MUTE:    ref_mute_q             <= (ref_mute_q & ~write_mask[NUM_PAIRS-1:0]) | write_value[NUM_PAIRS-1:0];
        ADDR_COEF_ROW:    coef_row_q             <= (coef_row_q & ~write_mask[8:0]) | write_value[8:0];
        ADDR_COEF_WDATA0: coef_wdata_q[31:0]     <= (coef_wdata_q[31:0] & ~write_mask) | write_value;
        ADDR_COEF_WDATA1: coef_wdata_q[63:32]    <= (coef_wdata_q[63:32] & ~write_mask) | write_value;
        ADDR_COEF_WDATA2: coef_wdata_q[95:64]    <= (coef_wdata_q[95:64] & ~write_mask) | write_value;
        ADDR_COEF_WDATA3: coef_wdata_q[127:96]   <= (coef_wdata_q[127:96] & ~write_mask) | write_value;
        ADDR_COEF_WDATA4: coef_wdata_q[143:128]  <= (coef_wdata_q[143:128] & ~write_mask[15:0]) | write_value[15:0];
        default:          ;
      endcase
    end
  end

  assign ctrl_run       = ctrl_q[0];
  assign ctrl_rolloff   = ctrl_q[1];
  assign ctrl_loop_hold = ctrl_q[2];
  assign rate_nom       = rate_nom_q;
  assign kp             = kp_q;
  assign ki             = ki_q;
  assign res_latency    = res_latency_q;
  assign ring_delay     = ring_delay_q;
  assign lock_thresh    = lock_thresh_q;
  assign timeout        = timeout_q;
  assign ref_mute       = ref_mute_q;
  assign coef_row       = coef_row_q;
  assign coef_wdata     = coef_wdata_q;

  // --------------------------------------------------------------------------
  // Flag clear
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_clear_q <= 16'd0;
    end else if (write_exec && aw_addr_q == ADDR_FLAGS) begin
      flags_clear_q <= write_value[15:0];
    end else begin
      flags_clear_q <= 16'd0;
    end
  end

  assign flags_clear = flags_clear_q;

  // --------------------------------------------------------------------------
  // RES_LATENCY refresh to clk_smp
  // --------------------------------------------------------------------------

  regen_sync u_sync_lat_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (lat_ack),
    .data_out (lat_ack_sync)
  );

  // A new request is sent each time the last one is acknowledged, so the
  // clk_smp copy is refreshed after a reset of either side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_req_q   <= 1'b0;
      lat_value_q <= 4'd2;
    end else if (lat_ack_sync == lat_req_q) begin
      lat_req_q   <= ~lat_req_q;
      lat_value_q <= res_latency_q;
    end
  end

  assign lat_req   = lat_req_q;
  assign lat_value = lat_value_q;

  // --------------------------------------------------------------------------
  // Read address capture and read data
  // --------------------------------------------------------------------------

  assign ar_take   = s_axi_arvalid & arready_q;
  assign read_exec = ar_held_q & ~rvalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held_q <= 1'b0;
    end else if (ar_take) begin
      ar_held_q <= 1'b1;
    end else if (read_exec) begin
      ar_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_addr_q <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    read_mapped = 1'b1;
    read_value  = 32'd0;
    case (ar_addr_q)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {29'd0, ctrl_q};
      ADDR_STATUS:      read_value = {15'd0, cmd_busy_q, consuming, lock};
      ADDR_FLAGS:       read_value = {16'd0, open_loop_flag, underrun_flag};
      ADDR_RATE_NOM:    read_value = rate_nom_q;
      ADDR_LOOP_GAIN:   read_value = {20'd0, ki_q, 4'd0, kp_q};
      ADDR_RES_LATENCY: read_value = {28'd0, res_latency_q};
      ADDR_RING_DELAY:  read_value = {26'd0, ring_delay_q};
      ADDR_LOCK_THRESH: read_value = {14'd0, lock_thresh_q};
      ADDR_TIMEOUT:     read_value = {16'd0, timeout_q};
      ADDR_REF_MUTE:    read_value = 32'(ref_mute_q);
      ADDR_COEF_ROW:    read_value = {23'd0, coef_row_q};
      ADDR_COEF_WDATA0: read_value = coef_wdata_q[31:0];
      ADDR_COEF_WDATA1: read_value = coef_wdata_q[63:32];
      ADDR_COEF_WDATA2: read_value = coef_wdata_q[95:64];
      ADDR_COEF_WDATA3: read_value = coef_wdata_q[127:96];
      ADDR_COEF_WDATA4: read_value = {16'd0, coef_wdata_q[143:128]};
      ADDR_COEF_CMD:    read_value = 32'd0;
      ADDR_COEF_RDATA0: read_value = coef_rdata[31:0];
      ADDR_COEF_RDATA1: read_value = coef_rdata[63:32];
      ADDR_COEF_RDATA2: read_value = coef_rdata[95:64];
      ADDR_COEF_RDATA3: read_value = coef_rdata[127:96];
      ADDR_COEF_RDATA4: read_value = {16'd0, coef_rdata[143:128]};
      default: begin
        if (ar_addr_q[9:3] == ADDR_OCCUPANCY[9:3]) begin
          read_value = {25'd0, occupancy[7*ar_addr_q[2:0] +: 7]};
        end else if (ar_addr_q[9:3] == ADDR_RATE[9:3]) begin
          read_value = rate[32*ar_addr_q[2:0] +: 32];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Read response
  // --------------------------------------------------------------------------

  // s_axi_rready is the load enable of the R register.
  assign r_load = s_axi_rready | ~rvalid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
      rdata_q  <= 32'd0;
    end else if (r_load) begin
      rvalid_q <= read_exec;
      if (read_exec) begin
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        rdata_q <= read_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= ~(ar_held_q | ar_take) & ~(rvalid_q & ~s_axi_rready);
    end
  end

  // --------------------------------------------------------------------------
  // Port drive
  // --------------------------------------------------------------------------

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;

endmodule
