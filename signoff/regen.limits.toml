# ==============================================================================
# regen.limits.toml: limits of the regenerator block's specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                          # ceiling: twice the planned 32,000 placed cells

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3                        # static drop on each rail

[routing]
top_layer        = "TopMetal1"         # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 8.0                     # Gray pointers and raw resets

[[timing.clock]]
name           = ["clk_core*"]
modes          = ["func", "capture"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_smp*"]
modes          = ["func", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["clk_cfg*"]
modes          = ["func", "capture"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.50]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["func", "shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["sym_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = ["res_*", "ref_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_egress_msps"           # FIGURE egress_msps of the workload run
min    = 99.5

[[goal]]
figure = "die_area_um2"                # the L's 2,116.80 x 1,512.00 um bounding box, from 52% starting utilization at RTL freeze
min    = 3168000
max    = 3233000
