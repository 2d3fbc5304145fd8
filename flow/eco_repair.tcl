# ==============================================================================
# eco_repair.tcl : one sign-off mode's repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_util.tcl]

set mode   $::env(ECO_MODE)
set folder $::env(OBJECTS_DIR)/$mode

read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# Each mode gets a session of its own, because an SDC read on top of another
# keeps the first one's case analysis and exceptions.
set ::clock_tree_built 1
source constraints/$mode.sdc

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The scan stitcher joins scan_in and scan_out straight to the chain's first
# and last flip-flops, after the ports were buffered, so a port can meet
# logic with no buffer between (r04: 13 ports). Each such port gets a buffer
# beside its pin. Antenna diodes on the net do not count as logic. The
# buffers go in ahead of the extraction, because an edit of the database
# after it leaves the parasitics inconsistent (EST-0104).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0

# Only func mode defines every clock. In shift clk_core and clk_smp are held
# by case analysis and are no clocks, and a buffer at clk_core there went
# into the root of its tree on r05 (0.45 ns more insertion).
if {$mode ne "func"} {
  set port_candidates {}
} else {
  set port_candidates [$block getBTerms]
}
foreach bterm $port_candidates {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  if {[llength $logic] == 0 || [regexp {^sg13g2_tie} [[[[lindex $logic 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $logic] == 1 && [regexp {^sg13g2_(buf|dlygate)} \
        [[[[lindex $logic 0] getInst] getMaster] getName]]} {
    continue
  }

  # The buffer takes the port onto a net of its own: an input drives the
  # buffer, which drives the old loads, and an output is driven by the
  # buffer, whose input stays on the old net with its other loads.
  set name   eco_${mode}_port_$port_buffers
  set buffer [odb::dbInst_create $block $port_master $name]
  set box    [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  incr port_buffers
}
puts "eco_repair: $port_buffers buffers at ports"

# The repairs run inside an incremental global route, which loads the
# routed database's guides. Without it, the first resize crashed in the
# global router's net callback (signal 11 in addDirtyNet, r07 eco-demo, and
# again on release 1.2's ECO result). ECO_ROUTED set to 1 marks the
# routed result of an earlier ECO, which keeps guides only on the nets that
# its last route round took, while the incremental route reads the
# congestion from the guides of every net. The global router leaves a net
# with wires alone, so ECO_GUIDES names the databases whose guides such a
# result takes back, each net from the first one where it has the same
# terminals, and on such a result the incremental route starts ahead of
# the extraction, the order in which the second pass of release 1.2's ECO was
# first run and signed off (r14p).
set routed_result [expr {[info exists ::env(ECO_ROUTED)] && $::env(ECO_ROUTED)}]
if {$routed_result} {
  if {[info exists ::env(ECO_GUIDES)]} {
    set unguided [eco_copy_guides $::env(ECO_GUIDES)]
    puts "eco_repair: [llength $unguided] nets left without guides"
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}
eco_read_parasitics $folder

# ------------------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------------------

# A functional ECO keeps every cell of the frozen release where it stands.
# A routed cell that a repair upsized could not always stay there (r14: 9
# cells moved by the legalization up to 72 um, and giving them their old
# master back at their old place after the legalization left a route that
# did not converge, r14k). With ECO_FROZEN naming the frozen release's
# database, each of its cells that a repair resized goes back to its place,
# and one whose new master does not fit there beside the other cells of the
# release gets its old master back and is held. Setup is then repaired
# again without it. Buffers of the release are never removed.
set frozen_cells [dict create]
set frozen_held {}
if {[info exists ::env(ECO_FROZEN)]} {
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $::env(ECO_FROZEN)
  foreach frozen_inst [[[$frozen_db getChip] getBlock] getInsts] {
    if {[[$frozen_inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set inst [$block findInst [$frozen_inst getName]]
    if {$inst ne "NULL"} {
      dict set frozen_cells [$inst getName] [list $inst [[$frozen_inst getMaster] getName] \
        [$frozen_inst getLocation] [$frozen_inst getOrient]]
    }
  }
  odb::dbDatabase_destroy $frozen_db
  puts "eco_repair: [dict size $frozen_cells] cells of [file tail $::env(ECO_FROZEN)] kept in place"
}

# Puts every resized or moved cell of the frozen release back at its place
# and returns the names of those whose new master does not fit there.
proc eco_keep_frozen {} {
  set changed {}
  dict for {name record} $::frozen_cells {
    lassign $record inst master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed $name
    }
  }
  if {[llength $changed] == 0} {
    return {}
  }

  # rows and the spans that the release's cells take in them
  set block [ord::get_db_block]
  set row_ends [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans [dict create]
  dict for {name record} $::frozen_cells {
    set width [[[lindex $record 0] getMaster] getWidth]
    lassign [lindex $record 2] x y
    dict lappend spans $y [list $x [expr {$x + $width}] $name]
  }

  set misfits {}
  foreach name $changed {
    lassign [dict get $::frozen_cells $name] inst master location orient
    lassign $location x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set fits 0
    foreach row_span [expr {[dict exists $row_ends $y] ? [dict get $row_ends $y] : {}}] {
      if {[lindex $row_span 0] <= $x && $right <= [lindex $row_span 1]} {
        set fits 1
      }
    }
    foreach span [dict get $spans $y] {
      lassign $span left_other right_other other
      if {$other ne $name && $left_other < $right && $right_other > $x} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::frozen_held $inst
      }
      lappend misfits $name
    }
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
    }
    if {[$inst getLocation] ne $location} {
      $inst setLocation $x $y
    }
  }
  puts "eco_repair: [llength $changed] resized or moved cells of the release put back in place,\
[llength $misfits] with their old master: $misfits"
  return $misfits
}

# Buffering on a routed database builds its trees from the guides, and it
# stops with RSZ-0074 at a net whose guides miss one of its loads (net8819
# in the first repair of release 1.2's ECO result, with the guides of
# release 1.1). Such a net is held and the repair starts again, at most
# twenty times.
proc eco_repair_timing {arguments} {
  set held {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {RSZ-0074[^\n]* and net '([^']+)'} $output -> name] || [llength $held] >= 20
        || $name in $held} {
      error $message
    }
    set_dont_touch [get_nets $name]
    lappend held $name
    puts "eco_repair: net $name held after RSZ-0074, repair started again"
  }
  if {[llength $held] > 0} {
    unset_dont_touch [get_nets $held]
  }
}

proc eco_summary {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco_repair: %-7s %-12s %-4s setup %7.3f hold %7.3f" $::mode $step $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  }
}
eco_summary before

# Capture and shift are repaired without sight of func setup, and on r05 a
# delay cell for shift hold at sym_pair[2] took 0.79 ns from its func setup
# path. The func session therefore lists the nets of every func path with
# less than 1.0 ns of setup slack, about one delay cell, and the later
# sessions keep their repairs off those nets.
set critical_file $::env(OBJECTS_DIR)/func/critical_nets.txt
if {$mode ne "func"} {
  set handle [open $critical_file]
  set critical_nets [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $critical_nets] == 0} {
    error "eco_repair: no nets in $critical_file"
  }
  set_dont_touch [get_nets -quiet $critical_nets]
  puts "eco_repair: [llength $critical_nets] nets of func setup paths held"
}

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------

# SRAM inputs whose slew on the routed layout is above 75% of the macros'
# 0.595 ns limit at the slow corner, read before repair_design, which can
# bring the figure inside on estimated parasitics that the new route does
# not keep (r06: A_DIN[15] of u_coef0 at 0.661 ns after both passes).
set sram_slew_bound [expr {0.75 * 0.595}]
set sram_slow_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $name] slew_max] > $sram_slew_bound} {
      lappend sram_slow_inputs $name
    }
  }
}

# The ECO repairs only what is over a limit, so a database that meets every
# limit passes through unchanged. Fanout is left out, because the timer
# counts antenna diodes as loads and sign-off does not.
set limit_violations 0
foreach corner {slow fast} {
  set violators [eco_limit_violators $corner $folder/limits_before_$corner.rpt]
  incr limit_violations [llength [dict get $violators slew]]
  incr limit_violations [llength [dict get $violators capacitance]]
}
puts "eco_repair: $limit_violations slew and capacitance violations"

# Setup and hold are read before any repair, since they decide it too.
set setup_trigger [expr {[info exists ::env(ECO_SETUP_TRIGGER)] ? $::env(ECO_SETUP_TRIGGER) : 0.0}]
set setup_slack [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3]
set hold_slack [expr {min([sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 3],
                          [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3])}]

# The margins cover the nets that repair adds, which are estimated from
# placement until the layout is extracted again, and the new detailed route.
# At 15% the SRAM pins came back 2.5% over their slew limit and 0.9% over
# their load limit after the route on r05.
# The repairs run inside an incremental global route, started here unless
# it was started ahead of the extraction.
if {!$routed_result} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

if {$limit_violations > 0} {
  repair_design -slew_margin 25 -cap_margin 25
  eco_keep_frozen
}

# repair_design leaves an SRAM's read data over the macro's 64 fF limit where
# the pin drives several gates, each with its antenna diode. A buffer at the
# pin takes those loads off the macro. It also leaves an SRAM's write data
# over the macro's slew limit where a hold delay cell drives the long wire
# to the pin. A buffer at the pin drives the last stretch instead, wherever
# the slew at an SRAM input is above the bound before or after repair.
set violators [dict get [eco_limit_violators slow $folder/limits_after_repair.rpt] capacitance]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net  [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$name ni $violators} {
        continue
      }
    } elseif {![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"
              || ($name ni $sram_slow_inputs
                  && [get_property [get_pins $name] slew_max] <= $sram_slew_bound)} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # An input buffer drives this pin alone, since a net can reach several
    # macros.
    set buffer_args [list -net [get_nets [$net getName]]]
    if {[$iterm isInputSignal]} {
      set buffer_args [list -load_pins [get_pins $name]]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 {*}$buffer_args \
      -location [list $x $y] -buffer_name eco_${mode}_sram_$sram_buffers \
      -net_name eco_${mode}_sram_${sram_buffers}_net
    incr sram_buffers
  }
}
puts "eco_repair: $sram_buffers buffers at SRAM pins"
eco_summary design

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# Sign-off's extraction matches the one above within a few picoseconds, but
# the design is routed again after the repair, which moved setup by 0.11 ns
# on r04. The setup margin covers that. A hold margin of 0.03 ns was seen to
# leave nothing at sign-off on this kit.
# ECO_SETUP_TRIGGER lets a run repair setup on a database that meets it.
# Setup repair may work on the func paths too, since it only speeds them up,
# and in capture it stopped on a held net (ODB-0372, r12p). They are held
# again for hold repair.
if {$setup_slack < $setup_trigger} {
  if {$mode ne "func"} {
    unset_dont_touch [get_nets -quiet $critical_nets]
  }
  set setup_args [list -setup -setup_margin 0.30]
  if {[dict size $frozen_cells] > 0} {
    lappend setup_args -skip_buffer_removal
  }
  eco_repair_timing $setup_args
  for {set round 1} {$round <= 3 && [llength [eco_keep_frozen]] > 0} {incr round} {
    eco_repair_timing $setup_args
  }
  eco_keep_frozen
  eco_summary setup
  if {$mode ne "func"} {
    set_dont_touch [get_nets -quiet $critical_nets]
  }
}
if {$hold_slack < 0.0} {
  eco_repair_timing [list -hold -hold_margin 0.10 -setup_margin 0.20]
  eco_keep_frozen
  eco_summary hold
}
global_route -end_incremental

if {$mode eq "func"} {
  set critical_nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        set net [get_nets -quiet [get_full_name $pin]]
      }
      if {$net ne "" && $net ne "NULL"} {
        dict set critical_nets [get_full_name $net] 1
      }
    }
  }
  set handle [open $critical_file w]
  puts $handle [join [dict keys $critical_nets] \n]
  close $handle
  puts "eco_repair: [dict size $critical_nets] nets on func paths under 1.0 ns of setup slack"
} else {
  unset_dont_touch [get_nets -quiet $critical_nets]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The next mode's extraction would read the old wires of a changed net as
# its own, so those wires go now and the net is estimated until it is
# routed again.
set changed_nets [dict get [eco_changes $::env(ECO_BASE)] nets]
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_repair: [dict size $changed_nets] nets changed since the routed database"

report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_keep_frozen
foreach inst $frozen_held {
  $inst setDoNotTouch 0
}
write_db $::env(ECO_OUTPUT)
