# ==============================================================================
# eco_spare_budget.tcl : usable spare gates of a metal-only change
# ==============================================================================

source [file join [file dirname [info script]] eco_util.tcl]

foreach variable {ECO_START ECO_SPARE_REGION ECO_BUDGET ECO_DONT_USE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_spare_budget: $variable is not set"
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set region $::env(ECO_SPARE_REGION)

# ------------------------------------------------------------------------------
# Free spares of the region that a change can reach
# ------------------------------------------------------------------------------

# A spare counts while its output is open and no kept wire of another net
# lies on one of its pins (eco_util.tcl).
set blocked [eco_blocked_spares $block [$block getDbUnitsPerMicron]]
set counts  [dict create]
set found   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^spare_${region}_\[0-9\]+\$" $name]} {
    continue
  }
  incr found
  set master [[$inst getMaster] getName]
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set open 0
    }
  }
  if {$open && ![dict exists $blocked $name]} {
    dict incr counts $master
  } else {
    puts "eco_spare_budget: $name ($master) is not usable, [expr {$open ? [dict get $blocked $name] : {in use}}]"
  }
}
if {$found == 0} {
  error "eco_spare_budget: no spare of region $region"
}

# ------------------------------------------------------------------------------
# Budget and excluded gates
# ------------------------------------------------------------------------------

# Synthesis of the change may use only gates of which the region has a
# usable spare. Registers, ties, fill and the flow's own exclusions stay as
# they are.
set budget {}
dict for {master count} $counts {
  if {![string match sg13g2_sdf* $master]} {
    lappend budget "$master:$count"
  }
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![string match sg13g2_* $name] || [$master isSequential] || [$master getType] ne "CORE"
        || [dict exists $counts $name] || $name eq "sg13g2_buf_1"
        || [regexp {^sg13g2_(tie|fill|decap|antenna|sighold|lgcp|slgcp|dl)} $name]} {
      continue
    }
    lappend dont_use $name
  }
}
set channel [open $::env(ECO_BUDGET) w]
puts $channel [join [lsort $budget] " "]
close $channel
set channel [open $::env(ECO_DONT_USE) w]
puts $channel [join [lsort -unique $dont_use] " "]
close $channel
puts "eco_spare_budget: region $region, usable [join [lsort $budget] {, }]"
