# ==============================================================================
# spare_list.tcl : spare cell list of the routed database
# ==============================================================================

foreach variable {HANDOFF_DB HANDOFF_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "handoff: $variable is not set"
    exit 1
  }
}
if {![file readable $::env(HANDOFF_DB)]} {
  puts "handoff: no database at $::env(HANDOFF_DB)"
  exit 1
}
set list_file [file join $::env(HANDOFF_OUT) regen.spares]
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set list_file $::env(SPARE_LIST)
  set mode check
} else {
  set mode write
}

# ------------------------------------------------------------------------------
# Spare cells of the database
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# spare_REGION_N for a spare and spare_REGION_tie_N for its tie cells
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+?)(_tie)?_[0-9]+$} $name -> region]} {
    puts "handoff: regen.spares FAILED, no region in the name $name"
    exit 1
  }
  lassign [$inst getLocation] x y
  dict set spares $name [list [[$inst getMaster] getName] [format %.3f [expr {$x / $dbu}]] \
    [format %.3f [expr {$y / $dbu}]] [$inst getOrient] $region]
}
if {[dict size $spares] == 0} {
  puts "handoff: regen.spares FAILED, [file tail $::env(HANDOFF_DB)] holds no spare cell"
  exit 1
}

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

if {$mode eq "write"} {
  file mkdir [file dirname $list_file]
  set channel [open $list_file w]
  puts $channel "# spare cells of [$block getName], written by scripts/spare_list.tcl from the final database"
  puts $channel "# x and y are the cell origin in um, the orientation as OpenDB names it (R0, R180, MX, MY)"
  puts $channel [format "# %-28s %-18s %10s %10s %-6s %s" instance master x y orient region]
  set regions [dict create]
  set flops 0
  foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] master x y orient region
    puts $channel [format "%-30s %-18s %10s %10s %-6s %s" $name $master $x $y $orient $region]
    dict incr regions $region
    if {[string match sg13g2_sdf* $master]} {
      incr flops
    }
  }
  close $channel
  puts "handoff: regen.spares [dict size $spares] cells in [dict size $regions] regions, $flops flip-flops"
  exit 0
}

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

if {![file readable $list_file]} {
  puts "handoff: regen.spares FAILED, cannot read $list_file"
  exit 1
}
set listed [dict create]
set problems {}
set channel [open $list_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
    continue
  }
  if {[llength $words] != 6 || ![string is double [lindex $words 2]] || ![string is double [lindex $words 3]]} {
    lappend problems "line $number cannot be parsed: $line"
    continue
  }
  dict set listed [lindex $words 0] [lrange $words 1 end]
}
close $channel

dict for {name entry} $listed {
  if {![dict exists $spares $name]} {
    lappend problems "$name is listed but not in the database"
    continue
  }
  lassign $entry master x y orient region
  lassign [dict get $spares $name] db_master db_x db_y db_orient db_region
  if {$master ne $db_master || $orient ne $db_orient || $region ne $db_region ||
      abs($x - $db_x) > 0.0005 || abs($y - $db_y) > 0.0005} {
    lappend problems "$name is '$entry' in the list and '[dict get $spares $name]' in the database"
  }
}
foreach name [dict keys $spares] {
  if {![dict exists $listed $name]} {
    lappend problems "$name is in the database but not listed"
  }
}

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 9] {
    puts "handoff: regen.spares $problem"
  }
  puts "handoff: regen.spares FAILED, [llength $problems] differences from the database"
  exit 1
}
puts "handoff: regen.spares read back, [dict size $listed] cells with the database's master, place and orientation"
