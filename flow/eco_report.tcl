# ==============================================================================
# eco_report.tcl : slack and limits of one mode after the ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_util.tcl]

set mode   $::env(ECO_MODE)
set folder $::env(OBJECTS_DIR)/report_$mode

read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source constraints/$mode.sdc
# a change's own constraints of the mode (eco/CHANGE/MODE.sdc)
if {[info exists ::env(ECO_EXTRA_SDC_DIR)] && $::env(ECO_EXTRA_SDC_DIR) ne ""} {
  foreach extra [glob -nocomplain [file join $::env(ECO_EXTRA_SDC_DIR) $mode.sdc]] {
    source $extra
  }
}
eco_read_parasitics $folder

# Fanout counts an antenna diode as a load, which sign-off leaves out.
set report [open $::env(REPORTS_DIR)/eco_timing.rpt a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set violators [eco_limit_violators $corner $folder/limits_$corner.rpt]
  puts $report [format "%-8s %-5s %9.3f %9.3f %6d %6d %6d" $mode $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 3] \
    [sta::format_time [sta::worst_slack_scene $scene min] 3] \
    [llength [dict get $violators slew]] \
    [llength [dict get $violators capacitance]] \
    [llength [dict get $violators fanout]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
