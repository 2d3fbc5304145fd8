# ==============================================================================
# check_placed.tcl : placed database against constraints and supplies
# ==============================================================================

# Usage: openroad -no_init -exit scripts/check_placed.tcl with the environment
# PLACED_ODB, SDC_FILE, SLOW_LIBS (space separated) and CHECK_LOG set.

set passed 0
set failed 0

proc report_item {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

foreach variable {PLACED_ODB SDC_FILE SLOW_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  setup  $variable is not set"
    puts "0 passed, 1 failed"
    exit 1
  }
}

foreach path [concat $::env(PLACED_ODB) $::env(SDC_FILE) $::env(SLOW_LIBS)] {
  if {![file readable $path]} {
    puts "FAIL  setup  cannot read $path"
    puts "0 passed, 1 failed"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Warnings from the SDC, such as a name that matches nothing, are collected
# through the logger's own redirect so that none can scroll past unseen.
set sdc_text ""
sta::redirect_string_begin
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  set sdc_text [sta::redirect_string_end]
  report_item sdc_read 0 $message
} else {
  set sdc_text [sta::redirect_string_end]
  report_item sdc_read 1 $::env(SDC_FILE)
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints and unmatched names
# ------------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set setup_lines [lsearch -all -inline -not -exact [split $setup_text "\n"] ""]

# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the first stage of a reset synchronizer. Such an endpoint counts as
# constrained when a path to it is timed.
set open_lines {}
set bounded 0
foreach line $setup_lines {
  set pin [string trim $line]
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $pin]} {
    continue
  }
  if {[llength $open_lines] + $bounded < 20000 && [llength [get_pins -quiet $pin]] == 1} {
    sta::redirect_string_begin
    report_checks -to [get_pins $pin] -format end
    set path_text [sta::redirect_string_end]
    if {[regexp {\((MET|VIOLATED)\)} $path_text]} {
      incr bounded
      continue
    }
  }
  lappend open_lines $line
}
report_item check_setup [expr {[llength $open_lines] == 0}] \
  "$bounded bounded by a path delay only; [llength $open_lines] open: [join [lrange $open_lines 0 9] { | }]"

set log_text ""
if {[info exists ::env(CHECK_LOG)] && [file readable $::env(CHECK_LOG)]} {
  set handle [open $::env(CHECK_LOG)]
  set log_text [read $handle]
  close $handle
}
set unmatched {}
foreach line [split "$sdc_text\n$log_text" "\n"] {
  if {[regexp {not found|matches nothing|no objects|unknown} $line]} {
    lappend unmatched $line
  }
}
report_item sdc_names [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] unmatched: [join [lrange $unmatched 0 4] { | }]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set status [$inst getPlacementStatus]
  report_item macro_fixed/$name [expr {$status in {FIRM LOCKED COVER}}] $status
  set inside [expr {$x0 >= [$die xMin] && $y0 >= [$die yMin] && $x1 <= [$die xMax] && $y1 <= [$die yMax]}]
  set rows_under 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      incr rows_under
    }
  }
  report_item macro_inside/$name $inside "([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}])"
  report_item macro_grid/$name [expr {$x0 % $grid == 0 && $y0 % $grid == 0}] "grid $grid dbu"
  report_item macro_rows/$name [expr {$rows_under == 0}] "$rows_under rows under the macro"
  foreach other $macro_boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    set overlap [expr {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0}]
    report_item macro_overlap/$name/$other_name [expr {!$overlap}] ""
  }
  lappend macro_boxes [list $name $x0 $y0 $x1 $y1]
}
report_item macro_count [expr {[llength $macro_boxes] == 6}] "[llength $macro_boxes] macros"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_item supply_pins [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] unconnected: [join [lrange $open_supplies 0 4] { }]"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set ok [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [llength [$net getSWires]] > 0}]
  report_item supply_net/$name $ok "block pins and special wiring"
}

# ------------------------------------------------------------------------------
# Setup slack at placement
# ------------------------------------------------------------------------------

# Placement is judged at the slow corner with the constraints' derates and
# uncertainty and wire estimates from the placement. The bound is 5% of the
# clk_core period.
set placed_wns_limit -0.42
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set worst_path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst_path] == 0} {
  report_item placed_wns 0 "no timed path found"
} else {
  set worst_path [lindex $worst_path 0]
  set worst_slack [format %.3f [get_property $worst_path slack]]
  set worst_end [get_full_name [get_property $worst_path endpoint]]
  report_item placed_wns [expr {$worst_slack >= $placed_wns_limit}] \
    "$worst_slack ns (at least $placed_wns_limit) at $worst_end"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
