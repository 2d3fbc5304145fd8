# ==============================================================================
# eco_paths.tcl : slack of named paths before and after a change
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_util.tcl]

foreach variable {ECO_INPUT ECO_PATHS ECO_PATHS_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_paths: $variable is not set"
  }
}
set folder $::env(OBJECTS_DIR)/paths_[file rootname [file tail $::env(ECO_PATHS_OUT)]]

read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source constraints/func.sdc
if {[info exists ::env(ECO_EXTRA_SDC_DIR)] && $::env(ECO_EXTRA_SDC_DIR) ne ""} {
  foreach extra [glob -nocomplain [file join $::env(ECO_EXTRA_SDC_DIR) func.sdc]] {
    source $extra
  }
}
eco_read_parasitics $folder

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# ECO_PATHS holds one path a line: a label, then -from and -to patterns of
# report_checks. A pattern that matches nothing fails the script.
set output [open $::env(ECO_PATHS_OUT) w]
puts $output "# slack in func mode, flow extraction, of [file tail $::env(ECO_INPUT)] in [file dirname $::env(ECO_INPUT)]"
puts $output [format "# %-30s %-5s %10s %10s" path corner setup_ns hold_ns]
set handle [open $::env(ECO_PATHS)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign $line label from to
  set arguments {}
  if {$from ne "*"} {
    set pins [get_pins -quiet $from]
    if {[llength $pins] == 0} {
      error "eco_paths: $label, no pin matches $from"
    }
    lappend arguments -from $pins
  }
  set ends [get_pins -quiet $to]
  if {[llength $ends] == 0} {
    error "eco_paths: $label, no pin matches $to"
  }
  lappend arguments -to $ends
  foreach corner {slow fast} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks "none"
      } else {
        lappend slacks [format %.4f [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
    puts $output [format "  %-30s %-5s %10s %10s" $label $corner {*}$slacks]
  }
}
close $handle
close $output
