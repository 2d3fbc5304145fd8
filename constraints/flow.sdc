# ==============================================================================
#  flow.sdc : constraints for placement, clock tree and routing
# ==============================================================================

# scan_mode and scan_en are left free, so that every register sees both its
# functional clock and scan_clk and the flow repairs shift paths as well.
set regen_mode flow
set constraint_dir [file dirname [file normalize [info script]]]
source $constraint_dir/clocks.tcl

# ------------------------------------------------------------------------------
#  Clock selection
# ------------------------------------------------------------------------------

# A domain multiplexer passes either scan_clk or its functional clock, never
# both, so no path runs between scan_clk and a functional clock.
set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {clk_core clk_cfg clk_smp}]

# ------------------------------------------------------------------------------
#  Environment and ports
# ------------------------------------------------------------------------------

source $constraint_dir/environment.tcl

# Only the flow limits slew to 0.75 ns. Fanout buffering builds trees of the
# smallest buffer at 1.1 to 1.5 ns a stage, and on r05 the core reset
# reached the window registers through nine such stages (-0.073 ns of
# recovery at sign-off). The limit makes repair size those trees up. It is
# set on the design because repair does not read a limit given per clock,
# and the clock trees stay far below it.
set_max_transition 0.75 [current_design]
source $constraint_dir/ports_symbol.tcl
source $constraint_dir/ports_converter.tcl
source $constraint_dir/ports_axi.tcl
source $constraint_dir/ports_scan.tcl

# The tester's budgets on the functional ports in shift, so that the flow
# repairs their hold paths on scan_clk as well.
source $constraint_dir/ports_tester.tcl

# ------------------------------------------------------------------------------
#  Test controls
# ------------------------------------------------------------------------------

# scan_mode is static in every mode and only selects clocks and resets.
set_false_path -from [get_ports scan_mode]

# scan_en changes only while scan_clk is stopped and the capture gates are
# closed, and the sequencer waits for it in a two-stage synchronizer. The
# bound still keeps its tree to the scan enables short.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# The capture enables are set before scan_en falls and held through the
# capture window.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_cap_core scan_cap_smp}]
set_false_path -hold -from [get_ports {scan_cap_core scan_cap_smp}]

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

source $constraint_dir/crossings.tcl

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

source $constraint_dir/chains.tcl
