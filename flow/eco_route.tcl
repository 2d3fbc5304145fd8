# ==============================================================================
# eco_route.tcl : detailed route of the ECO along its guides
# ==============================================================================

# The flow's own detailed-route stage refuses this database, because its test
# for a global route does not count guides that were read back from the
# routed database. The route step is that stage's: route, repair antennas
# and route again while any remain, for at most five rounds. Only nets with
# guides are routed, and eco.tcl left guides on the nets that it changed.
# ECO_ROUTE_STEP selects the route, one rescue round or the finish.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_ROUTE_STEP)
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

# A metal-only change (ECO_METAL_ONLY=1) may add no diode. The kit's
# antenna rule adds up the ratios of every layer below the one where the
# driver joins the net, so a jumper does not help (r17b: a net of 200 um
# on Metal4 and Metal5 at 209.8 against 200, left by five jumper rounds). A
# net in violation is therefore routed again with its guides moved to
# Metal3 and below, on the layer of the same direction, so that its driver
# joins its wire there.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]

proc eco_lower_antenna_nets {report} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets [string map {\\ {}} $name]
    }
  }
  close $handle
  if {[llength $nets] == 0} {
    error "eco_route: antenna violations counted, but no net named in $report"
  }
  set lower {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 3} {
      dict set lower [$layer getDirection] $layer
    }
  }
  foreach net [$block getNets] {
    if {[lsearch -exact $nets [$net getName]] < 0} {
      $net clearGuides
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via   [$guide getViaLayer]
      if {[$layer getRoutingLevel] > 3} {
        set layer [dict get $lower [$layer getDirection]]
      }
      if {$via ne "NULL" && [$via getRoutingLevel] > 3} {
        set via [dict get $lower [$via getDirection]]
      }
      lappend boxes [list $layer $via [$guide getBox] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach entry $boxes {
      lassign $entry layer via box to_term
      set copy [odb::dbGuide_create $net $layer [expr {$via eq "NULL" ? $layer : $via}] $box 0]
      $copy setIsConnectedToTerm $to_term
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: [$net getName] routed again on Metal3 and below for its antenna ratio"
  }
}

if {$step eq "route"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  detailed_route {*}$route_args

  set rounds 1
  if {$metal_only} {
    set report $::env(REPORTS_DIR)/eco_antenna_round.rpt
    while {[check_antennas -report_violating_nets -report_file $report] && $rounds < 3} {
      eco_lower_antenna_nets $report
      detailed_route {*}$route_args
      incr rounds
    }
  } else {
    if {[repair_antennas]} {
      detailed_route {*}$route_args
    }
    while {[check_antennas] && $rounds < 5} {
      repair_antennas
      detailed_route {*}$route_args
      incr rounds
    }
  }
  close [open $::env(OBJECTS_DIR)/eco_rescued_nets.txt w]
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# A kept net whose wire met the new routes can be taken up by the router,
# which then has no guide to route it again (r09t, a trial patch: 18 of
# 50,776 kept nets beside 852 new cells), and the router can end beside a
# kept wire that it may not move (r09t: 8 spacing and short reports after
# such nets were routed alone). Such nets, and every net named in a
# remaining violation, get a global route of their own and are routed again
# with every other wire kept. Each round is a session of its own, because a
# second detailed route in one session after nets were made anew crashed
# (r11t, signal 11 in round 2).
if {$step eq "rescue"} {
  source [file join [file dirname [info script]] eco_util.tcl]
  source $::env(FASTROUTE_TCL)
  set again [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set again [$net getName] $net
    }
  }
  set lost [dict size $again]
  set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations 0
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # the names keep their escaped brackets, so they are split, not read as a list
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set again [$net getName] $net
          }
        }
      }
    }
  }
  close $handle
  if {[dict size $again] == 0} {
    puts "eco_route: round $::env(ECO_ROUTE_ROUND), nothing to route again"
    close [open $::env(OBJECTS_DIR)/eco_rescue_done w]
    exit
  }
  puts "eco_route: round $::env(ECO_ROUTE_ROUND), $lost kept nets without a wire and $violations violations,\
[dict size $again] nets routed again"
  global_route -start_incremental
  set handle [open $::env(OBJECTS_DIR)/eco_rescued_nets.txt a]
  dict for {name net} $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    eco_renew_net $block $net
    puts $handle $name
  }
  close $handle
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![dict exists $again [$net getName]]} {
      $net clearGuides
    }
  }
  # a round that stalls is cut short, since the next one frees more nets
  detailed_route {*}[lreplace $route_args 5 5 20]
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

set handle [open $::env(OBJECTS_DIR)/eco_rescued_nets.txt]
set rescued [lsort -unique [split [string trim [read $handle]] \n]]
close $handle
set handle [open $::env(OBJECTS_DIR)/eco_rescued_nets.txt w]
puts $handle [join $rescued \n]
close $handle

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

# Rules of the kept nets
set handle [open $::env(OBJECTS_DIR)/eco_kept_rules.txt]
set restored 0
set ruled [dict create]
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
  dict set ruled $net_name $net
}
close $handle
puts "eco_route: non-default rules restored on $restored kept nets"

# The router writes every wire back, and a kept wire written while its net
# had no rule comes back as default-width segments (TAPER in DEF), although
# no point of it moved (r17b: 68 clock nets). Each such kept net takes its
# wire again from the base database, under its rule.
if {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne ""} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(ECO_BASE)
  set base_block [[$base_db getChip] getBlock]
  set copied 0
  dict for {name net} $ruled {
    set base_net [$base_block findNet $name]
    if {$base_net eq "NULL" || [$base_net getWire] eq "NULL" || [lsearch -exact $rescued $name] >= 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [$base_net getWire]
    incr copied
  }
  odb::dbDatabase_destroy $base_db
  puts "eco_route: $copied kept nets with a rule take their wires from [file tail $::env(ECO_BASE)] again"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
