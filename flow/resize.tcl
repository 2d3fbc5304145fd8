# ==============================================================================
# resize.tcl : setup repair after placement buffering
# ==============================================================================

# Placement buffering splits every net above the fanout limit of 8 with the
# smallest buffer, so high-fanout selects and clears reach their loads through
# chains of 0.5 to 1 ns stages (the NCO operand load was at -6.6 ns). Setup
# repair sizes those buffers up now, so that placement is judged on the
# timing that the later stages keep. The margin covers the loss to
# legalization and to the clock tree.
# The stage reads the SDC that the floorplan wrote, from before the scan
# stitcher added the lockup latches. Sourcing the block constraints again
# brings their rule for the latches, without which repair works on paths
# that only exist in shift.
source $::env(REGEN_SDC_FILE)

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100 -verbose
report_wns
report_tns
