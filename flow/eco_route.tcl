# ==============================================================================
# eco_route.tcl : detailed route of the ECO along its guides
# ==============================================================================

# The flow's own detailed-route stage refuses this database, because its test
# for a global route does not count guides that were read back from the
# routed database. The steps below are that stage's: route, repair antennas
# and route again while any remain, for at most five rounds. Only nets with
# guides are routed, and eco.tcl left guides on the nets that it changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

set rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

# Rules of the kept nets
set block [ord::get_db_block]
set handle [open $::env(OBJECTS_DIR)/eco_kept_rules.txt]
set restored 0
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line net_name rule_name
  set net  [$block findNet $net_name]
  set rule [$block findNonDefaultRule $rule_name]
  if {$net eq "NULL" || $rule eq "NULL"} {
    error "eco_route: cannot restore rule $rule_name on net $net_name"
  }
  $net setNonDefaultRule $rule
  incr restored
}
close $handle
puts "eco_route: non-default rules restored on $restored kept nets"
write_db $::env(RESULTS_DIR)/5_2_route.odb
