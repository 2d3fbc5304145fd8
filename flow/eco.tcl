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
# A repair that changed nothing hands the routed database over as it is.
set report [open $::env(REPORTS_DIR)/eco_timing.rpt w]
if {[dict size $changed_insts] == 0 && [dict size $changed_nets] == 0} {
  puts "eco: the repair changed nothing, and the routed database is handed over unchanged"
  puts $report "ECO on [file tail $::env(ECO_BASE)]: no change, the routed database is handed over unchanged"
  puts $report ""
  puts $report [format "%-8s %-5s %9s %9s %6s %6s %6s" mode corner setup_ns hold_ns slew cap fanout]
  close $report
  close [open $::env(RESULTS_DIR)/eco_unchanged w]
  exit
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# The global router starts from the routed database's guides, which it keeps
# for every net that the repair and the legalization leave alone.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Fill goes in again after detailed routing. A metal-only change
# (ECO_METAL_ONLY=1) adds, moves and removes no cell, so fill stays and
# nothing is legalized.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]
if {!$metal_only} {
  remove_fillers
}

# Only new and resized cells may move. Cells that the flow fixed or made firm
# stay as they were. In a functional ECO, ECO_FROZEN names the frozen
# release's database, and its cells stay where they are even when a repair
# resized them, since the repair sessions gave them a new master only where
# it fits there.
set frozen_names [dict create]
if {[info exists ::env(ECO_FROZEN)]} {
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $::env(ECO_FROZEN)
  foreach frozen_inst [[[$frozen_db getChip] getBlock] getInsts] {
    dict set frozen_names [$frozen_inst getName] 1
  }
  odb::dbDatabase_destroy $frozen_db
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && (![dict exists $changed_insts [$inst getName]]
                                                 || [dict exists $frozen_names [$inst getName]])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {!$metal_only} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The repair changed its nets in the sessions before this one, so each is
# marked for the incremental global route (eco_util.tcl).
dict for {name net} $changed_nets {
  eco_renew_net $block $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Nets for the detailed route
# ------------------------------------------------------------------------------

# The detailed router keeps the wires of every net without guides and routes
# only the nets that have them. So the changed nets and the nets on cells
# that the legalization moved lose their wires and keep their new guides,
# and every other net loses its guides and keeps its wires. The router
# checks kept clock wires against the tree's non-default spacing at the
# cell pins beside the rails, which it had relaxed itself on its first
# route (r06: 108 Metal1 and Metal2 spacing reports on untouched clock
# nets), so the kept nets' rules are taken off for the route and put back
# after it by eco_route.tcl.
set reroute $changed_nets
set moved_insts [eco_moved_insts $::env(ECO_BASE)]
foreach name $moved_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}

# A kept wire that crosses a new, resized or moved cell below Metal4 can
# sit on one of its new pins, which the router then cannot reach without a
# short (r07 eco-demo: two shorts on Metal2 that no iteration removed). Such
# nets are routed again too. A segment counts when its box, widened by 1 um,
# meets the cell.
# With ECO_CROSSING set to pins, which a functional ECO with hundreds of new
# cells uses, only the places that the router cannot share are counted: a
# Metal1 segment over a changed cell, and a Metal2 segment within 0.3 um of
# one of its signal pins, where the pin's access via lands. With the Metal1
# segments alone the router was left with 448 violations after five
# iterations of three minutes each (r09, first route), because kept Metal2
# wires sat on the new pins.
set crossing_rule [expr {[info exists ::env(ECO_CROSSING)] ? $::env(ECO_CROSSING) : "cells"}]
set ::cell_boxes [dict create Metal1 {} Metal2 {} Metal3 {}]
proc eco_add_box {layer box margin} {
  dict lappend ::cell_boxes $layer [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach name [concat [dict keys $changed_insts] $moved_insts] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {$crossing_rule eq "pins"} {
    eco_add_box Metal1 [$inst getBBox] 0
    set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      eco_add_box Metal2 [$iterm getBBox] $margin
    }
    continue
  }
  set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  foreach layer {Metal1 Metal2 Metal3} {
    eco_add_box $layer [$inst getBBox] $margin
  }
}
proc eco_meets_cells {layer x0 y0 x1 y1} {
  if {![dict exists $::cell_boxes $layer]} {
    return 0
  }
  foreach box [dict get $::cell_boxes $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}
set decoder [odb::dbWireDecoder]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
      || [dict exists $reroute [$net getName]] || [llength [concat {*}[dict values $::cell_boxes]]] == 0} {
    continue
  }
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
      continue
    }
    if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                    $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$layer in {Metal1 Metal2 Metal3}} {
      if {$last eq {}} {
        set last [list $x $y]
      }
      lassign $last last_x last_y
      if {[eco_meets_cells $layer [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
                                  [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]} {
        dict set reroute [$net getName] $net
        incr crossing
        break
      }
    }
    set last [list $x $y]
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
puts "eco: $crossing kept nets cross a changed or moved cell and are routed again"

# The repair sessions' extraction rewrote every wire in ordered form, which
# the detailed router misreads at off-track SRAM pins (DRT-1010, a
# non-orthogonal wire, on 16 untouched nets in the r07 eco-demo). Each kept
# net therefore gets its wire back from the routed database as the router
# wrote it.
set base_db    [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_block [[$base_db getChip] getBlock]

set rules [open $::env(OBJECTS_DIR)/eco_kept_rules.txt w]
set unguided {}
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $reroute [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
    continue
  }
  $net clearGuides
  set base_net [$base_block findNet [$net getName]]
  if {$base_net ne "NULL" && [$base_net getWire] ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [$base_net getWire]
    $net setWireOrdered 0
    incr restored
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    puts $rules [list [$net getName] [$rule getName]]
    $net setNonDefaultRule NULL
  }
}
close $rules
odb::dbDatabase_destroy $base_db
puts "eco: $restored kept nets take their wires from [file tail $::env(ECO_BASE)]"
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets without a global route, [lrange $unguided 0 4]"
}
set handle [open $::env(OBJECTS_DIR)/eco_rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $reroute]] \n]
close $handle
puts "eco: [dict size $reroute] nets routed again in detail, every other net keeps its wires"
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# ------------------------------------------------------------------------------
# Report head
# ------------------------------------------------------------------------------

# eco_report.tcl adds one line for each mode and corner.
puts $report "ECO on [file tail $::env(ECO_BASE)]: [dict size $changed_insts] new or resized cells,\
[dict size $changed_nets] changed nets, [dict size $reroute] nets routed again"
puts $report ""
puts $report [format "%-8s %-5s %9s %9s %6s %6s %6s" mode corner setup_ns hold_ns slew cap fanout]
close $report
