# ==============================================================================
#  func.sdc : release 2.1 additions to the functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
#  CTRL.RUN into the crossing FIFOs' resets
# ------------------------------------------------------------------------------

# CTRL.RUN joins the raw reset ports at the crossing FIFOs' two-stage reset
# synchronizers. On the clk_smp side (the reference FIFO's read side and the
# residual FIFO's write side) it is asynchronous and bounded as the reset
# ports are, and hold has no meaning there. On the clk_core side it is an
# ordinary clk_cfg to clk_core path and keeps its setup and hold checks,
# which the minimum RUN-low time relies on. Synthesis keeps one synchronizer
# of each clock for both FIFOs, under either FIFO's name.
set run_smp_stages [concat \
  [get_pins -quiet u_ref_fifo.u_rst_rd.stage1_q*/D] \
  [get_pins -quiet u_res_fifo.u_rst_wr.stage1_q*/D]]
if {[llength $run_smp_stages] == 0} {
  error "func.sdc: no clk_smp reset synchronizer of the crossing FIFOs"
}
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to $run_smp_stages
set_false_path -hold -from [get_clocks clk_cfg] -to $run_smp_stages
