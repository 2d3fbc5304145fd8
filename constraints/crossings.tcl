# ==============================================================================
#  crossings.tcl : bounds on clock-domain and reset crossings
# ==============================================================================

# ------------------------------------------------------------------------------
#  Reset ports
# ------------------------------------------------------------------------------

set raw_resets   [get_ports {rst_core_n rst_cfg_n rst_smp_n}]
set reset_stages [get_pins {u_rst_*.stage1_q*/D u_*_fifo.u_rst_*.stage1_q*/D}]

# The raw resets are asynchronous and end only at two-stage synchronizers that
# take both edges at their own clock. The bound keeps the spread between the
# domains small, and hold has no meaning for an asynchronous input.
set_max_delay 8.0 -ignore_clock_latency -from $raw_resets -to $reset_stages
set_false_path -hold -from $raw_resets -to $reset_stages

# ------------------------------------------------------------------------------
#  Crossing FIFO pointers
# ------------------------------------------------------------------------------

set fast_clocks    [get_clocks {clk_core clk_smp}]
set pointer_stages [get_pins u_*_fifo.g_sync*.stage1_q*/D]

# A Gray pointer changes one bit per step and is taken by a two-stage
# synchronizer, so only its delay and the skew between its bits are bounded.
set_max_delay 8.0 -ignore_clock_latency -from $fast_clocks -to $pointer_stages
set_false_path -hold -from $fast_clocks -to $pointer_stages

# ------------------------------------------------------------------------------
#  Crossing FIFO words
# ------------------------------------------------------------------------------

set residual_words  [get_cells u_res_fifo.storage*]
set reference_words [get_cells u_ref_fifo.storage*]

# A word is written at least two read-clock cycles before its pointer leaves
# the synchronizer, so the read side never samples it while it changes.
set_max_delay 8.0 -ignore_clock_latency -from $residual_words -to [get_clocks clk_core]
set_false_path -hold -from $residual_words -to [get_clocks clk_core]

# Reference words are held in the same way until the clk_smp side reads them.
set_max_delay 8.0 -ignore_clock_latency -from $reference_words -to [get_clocks clk_smp]
set_false_path -hold -from $reference_words -to [get_clocks clk_smp]

# ------------------------------------------------------------------------------
#  cfg to clk_smp handshake
# ------------------------------------------------------------------------------

# The cfg domain runs on scan_clk in capture.
if {$regen_mode eq "capture"} {
    set cfg_clock [get_clocks scan_clk]
} else {
    set cfg_clock [get_clocks clk_cfg]
}

set request_stages [get_pins {u_slope.u_sync_lat.stage1_q*/D u_slope.u_sync_run.stage1_q*/D}]
set latency_copy   [get_pins u_slope.latency*/D]
set ack_stage      [get_pins u_regs.u_sync_lat_ack.stage1_q*/D]

# The RES_LATENCY request toggle and CTRL.RUN are single bits, each taken by a
# two-stage synchronizer in clk_smp.
set_max_delay 8.0 -ignore_clock_latency -from $cfg_clock -to $request_stages
set_false_path -hold -from $cfg_clock -to $request_stages

# The RES_LATENCY value is held from before the request toggles until the
# acknowledge returns, and clk_smp loads it only after the synchronized toggle.
set_max_delay 8.0 -ignore_clock_latency -from $cfg_clock -to $latency_copy
set_false_path -hold -from $cfg_clock -to $latency_copy

# The acknowledge toggle is taken by a two-stage synchronizer in the cfg domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_smp] -to $ack_stage
set_false_path -hold -from [get_clocks clk_smp] -to $ack_stage

# ------------------------------------------------------------------------------
#  CTRL.RUN into the crossing FIFOs' resets
# ------------------------------------------------------------------------------

# While CTRL.RUN is 0 it holds both crossing FIFOs in reset through their
# two-stage reset synchronizers. On the clk_smp side it is asynchronous and
# bounded as the reset ports are, and hold has no meaning there. On the
# clk_core side it is an ordinary clk_cfg to clk_core path, which the minimum
# RUN-low time relies on. Synthesis keeps one clk_smp synchronizer for both
# FIFOs, under either FIFO's name. In the test modes scan_mode holds RUN off.
if {$regen_mode in {func flow}} {
    set run_stages [concat \
        [get_pins -quiet u_ref_fifo.u_rst_rd.stage1_q*/D] \
        [get_pins -quiet u_res_fifo.u_rst_wr.stage1_q*/D]]
    if {[llength $run_stages] == 0} {
        error "crossings.tcl: no clk_smp reset synchronizer of the crossing FIFOs"
    }
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to $run_stages
    set_false_path -hold -from [get_clocks clk_cfg] -to $run_stages
}
