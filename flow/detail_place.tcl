# ==============================================================================
# detail_place.tcl : supplies and spare cells before detailed placement
# ==============================================================================

# Buffers from placement repair arrive without supply connections.
global_connect

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spares go in after the scan chains are stitched, so no chain takes
# them, and before the clock tree, which then balances their clock pins.
set spare_cells [file join [file dirname [info script]] spare_cells.tcl]
if {![file exists $spare_cells]} {
  error "detail_place.tcl: $spare_cells is missing, the release would carry no spare cells"
}
source $spare_cells
