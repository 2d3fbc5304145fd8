# ==============================================================================
# regen.toml : sign-off configuration of the regenerator
# ==============================================================================

include = "signoff/regen.limits.toml"
design  = "design.json"
patience = 4

# clk_cfg runs at half the clk_core rate with rising edges aligned.
related_clocks = [["clk_core", "clk_cfg"]]

# The layout under sign-off is the ECO stage's output, which holds the routed
# database of the flow with its last repairs.
[vars]
synth_results = "build/flow/results/ihp-sg13g2/regen/base"
results       = "build/flow/results/ihp-sg13g2/regen/eco"

[files]
synth = "$synth_results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Egress after the resume from open-loop fetches, from every run that prints
# FIGURE resume_egress_msps, held to the egress limit of the specification.
[[goal]]
figure = "bench_min_resume_egress_msps"
min    = 99.5

# Egress after a start without a drain, held to the same limit
[[goal]]
figure = "bench_min_restart_egress_msps"
min    = 99.5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit characterizes the SRAMs' fast view at -55 C only. signoff reads that
# view (fast_1p32V_m55C) at the fast corner, so no corner entry is needed.

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Ports in shift
# ------------------------------------------------------------------------------

# The tester drives and strobes the functional pins from scan_clk in shift,
# with the scan ports' budget.
[[timing.port]]
name      = ["sym_*", "res_*", "ref_*", "s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_*_fifo.*_q"]
reason = "Gray pointers of the crossing FIFOs, named by pattern because synthesis keeps the top bit of each pointer under either its binary or its Gray register"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.lat_req*", "u_slope.lat_ack", "ctrl_run"]
gated_by = ["rst_core_n", "rst_smp_n", "scan_mode"]
reason   = "RES_LATENCY request and acknowledge toggles, and CTRL.RUN into clk_smp, where it clears the sign history and, with the reset ports, holds both crossing FIFOs in reset while it is 0"

[[crossing]]
scheme = "qualified"
from   = ["u_res_fifo.storage", "u_ref_fifo.storage", "u_regs.lat_value*"]
reason = "FIFO words are read only after their Gray pointer has passed the synchronizer, and the RES_LATENCY value only after its synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_smp_n"]
modes  = ["func"]
reason = "raw reset ports, each taken by two-stage reset synchronizers in every clock that it reaches"

[[crossing]]
scheme = "other"
from   = ["*"]
modes  = ["capture"]
reason = "in capture clk_core and clk_smp fire in separate windows and the cfg domain runs on scan_clk, so no transfer between domains happens"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the flow after synthesis, and scan_en low keeps every flip-flop on its functional input"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain changes clock domain"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is one 32-bit word, so address bits 1:0 are ignored"

# ------------------------------------------------------------------------------
# Hand-off views kept in the repository
# ------------------------------------------------------------------------------

# The scan-chain description is written by flow/scan_stitch.tcl and kept in
# handoff/ as the chip team's view; it must equal the one that the flow
# builds again.
[[rebuilt]]
committed = "handoff/regen.chains"
built     = "$synth_results/regen.chains"

[[rebuilt]]
committed = "handoff/regen.scandef"
built     = "$synth_results/regen.scandef"
