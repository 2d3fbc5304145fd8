# ==============================================================================
# eco.tcl : legalization and incremental routing of the repaired database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_util.tcl]

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changes against the routed database
# ------------------------------------------------------------------------------

# The repairs ran in sessions of their own, so the changes are found by
# comparing with the flow's routed database.
set changes [eco_changes $::env(ECO_BASE)]
set changed_insts [dict get $changes insts]
set changed_nets  [dict get $changes nets]
puts "eco: [dict size $changed_insts] new or resized cells, [dict size $changed_nets] changed nets"
if {[dict size $changed_insts] == 0 && [dict size $changed_nets] == 0} {
  puts "eco: the repair changed nothing, and the variant is routed again as it is"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Fill goes in again after detailed routing.
remove_fillers

# Only new and resized cells may move. Cells that the flow fixed or made firm
# stay as they were.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The router cannot read back the wires that end on an SRAM pin or a block
# pin off the routing grid (DRT-1010, a non-orthogonal wire), and an
# incremental detailed route over the kept wires left 392,849 violations
# after its first pass on r03. So every signal wire is removed, and the
# repaired database is routed again from a fresh global route by the flow's
# own detailed-route stage. The placement, the clock tree and the antenna
# diodes of the flow stay as they are.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"

source $::env(FASTROUTE_TCL)
pin_access
set route_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$route_args
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# ------------------------------------------------------------------------------
# Report head
# ------------------------------------------------------------------------------

# eco_report.tcl adds one line for each mode and corner.
set report [open $::env(REPORTS_DIR)/eco_timing.rpt w]
puts $report "ECO on [file tail $::env(ECO_BASE)]: [dict size $changed_insts] new or resized cells,\
[dict size $changed_nets] changed nets, every signal net routed again"
puts $report ""
puts $report [format "%-8s %-5s %9s %9s %6s %6s %6s" mode corner setup_ns hold_ns slew cap fanout]
close $report
