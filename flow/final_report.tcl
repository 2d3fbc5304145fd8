# ==============================================================================
# final_report.tcl : routing obstructions of the L outline at finish
# ==============================================================================

# The rectilinear die makes the notch a system obstruction, which the flow's
# final step tries to delete before it writes the DEF and fails (ODB-1111).
# The step's own procedure is replaced when it is sourced by one that keeps
# system obstructions and deletes the rest.
proc regen_delete_obstructions {} {
  set block [ord::get_db_block]
  set deleted 0
  foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} {
      continue
    }
    odb::dbObstruction_destroy $obstruction
    incr deleted
  }
  puts "Deleted $deleted routing obstructions, kept the outline's own"
}

rename ::source ::regen_source
proc ::source {args} {
  if {[string match *deleteRoutingObstructions.tcl [lindex $args end]]} {
    proc ::deleteRoutingObstructions {} { regen_delete_obstructions }
    return
  }
  uplevel 1 [list ::regen_source {*}$args]
}

# The final step saves layout images through the GUI, which stops on the
# clock tree's dummy loads (GUI-0111, a timing pin with no net) and never
# returns. The images are not used, so the step sees a build without the GUI.
proc ::ord::openroad_gui_compiled {} {
  return 0
}
