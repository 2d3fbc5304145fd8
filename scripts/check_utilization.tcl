#!/bin/sh
# ==============================================================================
# check_utilization.tcl : utilization of the L core, cells and macros
# ==============================================================================

# The shell runs the line below, which Tcl reads as part of this comment. \
REGEN_CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 1 -exit "$0"

set ::check_chains_library 1
source [file join [file dirname [info script]] check_chains.tcl]

# Starting utilization is cells and macros over the L core at the floorplan,
# after tie insertion and scan replacement. The outline is drawn on the site
# and row grid, which moves the figure by a few tenths of a point, so the
# check allows one point either way. The spare cells count as well. They are
# inserted before detailed placement, so on an earlier database the check
# adds the plan of the flow's script, ten regions of its mix.
set utilization_target    52.0
set utilization_tolerance 1.0

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc polygon_area {polygon scale} {
  set points [$polygon getPoints]
  set count [$points size]
  set area 0.0
  for {set index 0} {$index < $count} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set area [expr {$area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($area) / 2.0 / ($scale * $scale)}]
}

# Fill and macros are told apart as the flow's area report does (isFiller,
# isBlock). Welltap and endcap cells are left out as well, and antenna diodes
# count as standard cells, as they do in the flow.
proc cell_class {inst} {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {[$master isFiller]} {
    return fill
  }
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP     { return tap }
    ENDCAP*          { return tap }
    CORE_ANTENNACELL { return antenna }
  }
  return logic
}

proc utilization_report {block planned_count planned_area} {
  global utilization_target
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set core_area [polygon_area [$block getCoreAreaPolygon] $scale]
  set box [$block getCoreArea]
  set box_area [expr {double([$box dx]) * [$box dy] / ($scale * $scale)}]

  set classes {logic antenna spare tap fill macro}
  foreach class $classes {
    set count($class) 0
    set area($class) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $inst]
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / ($scale * $scale)}]
  }
  if {$count(spare) == 0} {
    set count(spare) $planned_count
    set area(spare)  $planned_area
  }
  set cell_count [expr {$count(logic) + $count(antenna)}]
  set cell_area  [expr {$area(logic) + $area(antenna) + $area(spare)}]
  set free_area  [expr {$core_area - $area(macro)}]

  puts "Instances of [$block getName] by class:"
  puts [format "  %-14s %8s %14s  %s" class count "area um2" counted]
  foreach class $classes {
    puts [format "  %-14s %8d %14.1f  %s" $class $count($class) $area($class) \
      [expr {$class in {logic antenna spare} ? "yes" : "no"}]]
  }
  puts [format "  %-14s %8s %14.1f" "L core" "" $core_area]
  puts [format "  %-14s %8s %14.1f  (the flow's own figure divides by this)" "core box" "" $box_area]
  puts [format "  %-14s %8s %14.1f" "L less macros" "" $free_area]

  check_result [format "L core area %.1f um2" $core_area] [expr {$core_area > 0.0}] \
    "the database has no core polygon"
  check_result [format "standard cells counted (%d)" $cell_count] [expr {$cell_count > 0}] \
    "no standard cell in the database"
  check_result [format "spare cells counted (%d, %.1f um2)" $count(spare) $area(spare)] [expr {$count(spare) > 0}] \
    "no spare cell in the database or inserted"
  check_result [format "L core less macros %.1f um2" $free_area] [expr {$free_area > 0.0}] \
    [format "macros %.1f um2 fill the core" $area(macro)]
  if {$core_area > 0.0 && $cell_count > 0 && $free_area > 0.0} {
    global utilization_tolerance
    set utilization [expr {100.0 * ($cell_area + $area(macro)) / $core_area}]
    check_result [format "utilization %.2f%% (%.1f um2 of cells and %.1f um2 of macros over %.1f um2),\
against %.0f%% +/- %.0f" $utilization $cell_area $area(macro) $core_area $utilization_target $utilization_tolerance] \
      [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      "outside the band of the starting target"
    puts [format "Cell density outside the macros %.2f%%" [expr {100.0 * $cell_area / $free_area}]]
  }
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

set db_file build/flow/results/ihp-sg13g2/regen/base/2_1_floorplan.odb
set spare_script [file join [file dirname [info script]] .. flow spare_cells.tcl]
set self_test 0
set fault ""
set arguments [expr {[info exists ::env(REGEN_CHECK_ARGS)] ? $::env(REGEN_CHECK_ARGS) : ""}]
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    --db        { set arguments [lassign $arguments db_file] }
    --spares    { set arguments [lassign $arguments spare_script] }
    --self-test { set self_test 1 }
    --fault     { set arguments [lassign $arguments fault] }
    default {
      puts "usage: check_utilization.tcl \[--db FILE\] \[--spares SCRIPT\] \[--self-test\]"
      exit 2
    }
  }
}

# Each fault runs in a session of its own, and the self-test passes when every
# one of them makes the check fail.
if {$self_test} {
  set script [info script]
  set expected [list \
    no_core    [list --db $db_file --fault no_core] "L core area" \
    no_cells   [list --db $db_file --fault no_cells] "standard cells counted" \
    no_macros  [list --db $db_file --fault no_macros] "utilization" \
    missing_db [list --db [file join [file dirname $db_file] none.odb]] "utilization check runs" \
    no_spares  [list --db $db_file --spares [file join [file dirname $spare_script] none.tcl]] "spare cells counted" \
  ]
  foreach {fault command label} $expected {
    set status [catch {exec sh $script {*}$command 2>@1} output]
    set caught [expr {$status != 0 && [lsearch -glob [split $output "\n"] "FAIL  $label*"] >= 0}]
    check_result "fault '$fault' fails the check on '$label'" $caught \
      [lindex [split [string trim $output] "\n"] end]
  }
  exit [check_summary]
}

if {[catch {
  if {![file readable $db_file]} {
    error "cannot read $db_file"
  }
  read_db $db_file
  set block [ord::get_db_block]

  # spare cells, placed or planned
  set spares_found 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spares_found
    }
  }
  set planned_count 0
  set planned_area  0.0
  if {$spares_found > 0} {
    puts "Spare cells: $spares_found in the database"
  } elseif {[file readable $spare_script]} {
    set spare_plan_only 1
    source $spare_script
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    foreach {master_name count} $spare_plan {
      set master [[ord::get_db] findMaster $master_name]
      set copies [expr {$count * [llength $spare_regions] / 3}]
      incr planned_count $copies
      set planned_area [expr {$planned_area + $copies * [$master getWidth] * [$master getHeight] / ($scale * $scale)}]
    }
    puts [format "Spare cells: none in the database, %d planned in %d regions by %s" $planned_count \
      [expr {[llength $spare_regions] / 3}] $spare_script]
  } else {
    puts "Spare cells: none in the database, and $spare_script cannot be read"
  }

  switch -- $fault {
    ""       {}
    no_core  { $block setCoreArea [odb::Rect] }
    no_cells {
      foreach inst [$block getInsts] {
        if {[cell_class $inst] in {logic antenna spare}} {
          odb::dbInst_destroy $inst
        }
      }
    }
    no_macros {
      foreach inst [$block getInsts] {
        if {[cell_class $inst] eq "macro"} {
          odb::dbInst_destroy $inst
        }
      }
    }
    default  { error "unknown fault $fault" }
  }
  utilization_report $block $planned_count $planned_area
} message]} {
  check_result "utilization check runs" 0 $message
}
exit [check_summary]
