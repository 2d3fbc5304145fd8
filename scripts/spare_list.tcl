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

# Distances of the spares that a metal-only change took, from its report
set distances [dict create]
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
  if {![file readable $::env(SPARE_REPORT)]} {
    puts "handoff: regen.spares FAILED, cannot read $::env(SPARE_REPORT)"
    exit 1
  }
  set channel [open $::env(SPARE_REPORT)]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 4 && [string match spare_* [lindex $words 1]]} {
      dict set distances [lindex $words 1] [lindex $words 3]
    }
  }
  close $channel
}

# A spare is free while its output is open and its other inputs are on the
# spares' tie nets. A used one is listed with the net that it drives.
proc spare_use {inst} {
  set output "free"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set output [$net getName]
      }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_*tie* [[$driver getInst] getName]]} {
      set output [expr {$output eq "free" ? "input:[$net getName]" : $output}]
    }
  }
  return $output
}

# spare_REGION_N for a spare and spare_REGION_tie_N for its tie cells
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+?)(_tie)?_[0-9]+$} $name -> region tie]} {
    puts "handoff: regen.spares FAILED, no region in the name $name"
    exit 1
  }
  set use [expr {$tie ne "" ? "tie" : [spare_use $inst]}]
  set distance [expr {[dict exists $distances $name] ? [dict get $distances $name] : "-"}]
  if {$use ni {free tie} && $distance eq "-"} {
    puts "handoff: regen.spares FAILED, $name is used ($use) but no report gives its distance"
    exit 1
  }
  lassign [$inst getLocation] x y
  dict set spares $name [list [[$inst getMaster] getName] [format %.3f [expr {$x / $dbu}]] \
    [format %.3f [expr {$y / $dbu}]] [$inst getOrient] $region $use $distance]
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
  puts $channel "# use is free, tie, or the net that a used spare drives; distance is the used spare's from its new cell"
  puts $channel [format "# %-28s %-18s %10s %10s %-6s %-9s %-28s %s" instance master x y orient region use distance_um]
  set regions [dict create]
  set left [dict create]
  set flops 0
  set used 0
  foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] master x y orient region use distance
    puts $channel [format "%-30s %-18s %10s %10s %-6s %-9s %-28s %s" $name $master $x $y $orient $region \
      $use $distance]
    dict incr regions $region
    if {$use eq "free"} {
      dict set left $region $master [expr {[dict exists $left $region $master] ? [dict get $left $region $master] + 1 : 1}]
    } elseif {$use ne "tie"} {
      incr used
    }
    if {[string match sg13g2_sdf* $master]} {
      incr flops
    }
  }
  # A spare belongs inside its fence, and a spare without one outside every
  # fence, since the fences are exclusive.
  set astray {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set fence [$inst getRegion]
    set box [$inst getBBox]
    set inside ""
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside [$region getName]
        }
      }
    }
    set own [expr {$fence eq "NULL" ? "" : [$fence getName]}]
    if {$inside ne $own} {
      lappend astray "[$inst getName] (fence '$own', lies in '$inside')"
    }
  }
  puts $channel "# spares outside their fence, or inside a fence that is not theirs: [llength $astray]"
  foreach entry [lsort $astray] {
    puts $channel "#   $entry"
  }
  puts $channel "# free spares left in each region"
  foreach region [lsort [dict keys $regions]] {
    set counts {}
    set total 0
    if {[dict exists $left $region]} {
      dict for {master count} [dict get $left $region] {
        lappend counts "[string map {sg13g2_ {}} $master] $count"
        incr total $count
      }
    }
    puts $channel [format "#   %-9s %3d  %s" $region $total [join $counts {, }]]
  }
  close $channel
  puts "handoff: regen.spares [dict size $spares] cells in [dict size $regions] regions, $flops flip-flops,\
$used used, [llength $astray] outside their fence"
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
  if {[llength $words] != 8 || ![string is double [lindex $words 2]] || ![string is double [lindex $words 3]]} {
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
  lassign $entry master x y orient region use distance
  lassign [dict get $spares $name] db_master db_x db_y db_orient db_region db_use db_distance
  if {$master ne $db_master || $orient ne $db_orient || $region ne $db_region ||
      $use ne $db_use || $distance ne $db_distance ||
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
puts "handoff: regen.spares read back, [dict size $listed] cells with the database's master, place, orientation and use"
