# ==============================================================================
# macros.tcl : SRAM placement along the north and south edges
# ==============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set width   [expr {[$die xMax] / double($dbu)}]
set height  [expr {[$die yMax] / double($dbu)}]
set channel 40.0
set halo    40.0

# Sites are 0.48 um wide and rows 3.78 um tall from the die origin. A macro
# starts on that grid plus its track shift, and the spacings below keep one
# site spare for the shift.
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# A wrapper may hold its SRAM inside a generate block, so the name is matched
# as a pattern and must be unique.
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] instances match $pattern"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "macros.tcl: [$inst getName] is [[$inst getMaster] getName], not $master"
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The kit's SRAM pins sit on Metal2 at a bit pitch of 11.24 um, which is no
# multiple of the 0.48 um Metal2 track pitch, so no origin puts every pin on
# a track. Each macro is shifted right by the part of a track that puts the
# most signal pins on one (the track's centre line inside the pin), because
# the detailed router reaches such a pin without an off-track jog.
proc track_shift {inst} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set layer  [[ord::get_db_tech] findLayer Metal2]
  set grid   [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] track_origin - pitch
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal2"} {
          lappend centres [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set best_shift 0
  set best_count -1
  set step [[ord::get_db_tech] getManufacturingGrid]
  for {set shift 0} {$shift < $pitch} {incr shift $step} {
    set count 0
    foreach pin $centres {
      lassign $pin low high
      set low  [expr {$low + $shift - $track_origin}]
      set high [expr {$high + $shift - $track_origin}]
      if {($high - 1) / $pitch > ($low) / $pitch} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best_shift $shift
    }
  }
  return [list [expr {$best_shift / double([$block getDbUnitsPerMicron])}] $best_count [llength $centres]]
}

proc place_fixed {inst x y orientation} {
  lassign [track_shift $inst] shift on_track pins
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $shift}] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s shifted %.3f um, %d of %d signal pins on Metal2 tracks" [$inst getName] $shift $on_track $pins]
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# Every SRAM in the netlist must be one of the six below.
set wide   RM_IHPSG13_1P_512x32_c2_bm_bist
set narrow RM_IHPSG13_1P_512x16_c2_bm_bist
set ring   RM_IHPSG13_2P_512x16_c2_bm_bist

set coef0 [find_macro u_coef_bank.u_coef0.*u_sram $wide]
set coef1 [find_macro u_coef_bank.u_coef1.*u_sram $wide]
set coef2 [find_macro u_coef_bank.u_coef2.*u_sram $wide]
set coef3 [find_macro u_coef_bank.u_coef3.*u_sram $wide]
set coef4 [find_macro u_coef_bank.u_coef4.*u_sram $narrow]
set ring0 [find_macro u_ring.*u_sram $ring]

set known [list $coef0 $coef1 $coef2 $coef3 $coef4 $ring0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $known $inst] < 0} {
    error "macros.tcl: unexpected macro [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# The kit puts every signal pin on the bottom edge, so R0 faces the pins
# south towards the hub. A pair sits in each north quadrant, one halo apart,
# and the gap between the pairs holds the AXI port registers.
lassign [macro_size $coef0] wide_x wide_y
set north_y [on_grid [expr {$height - $channel - $wide_y}] 3.78]
set west_x  [on_grid [expr {$channel + 0.47}] 0.48]
set east_x  [on_grid [expr {$width - $channel - $wide_x - 0.48}] 0.48]

place_fixed $coef0 $west_x $north_y R0
place_fixed $coef1 [on_grid [expr {$west_x + $wide_x + $halo + 0.96}] 0.48] $north_y R0
place_fixed $coef3 $east_x $north_y R0
place_fixed $coef2 [on_grid [expr {$east_x - $halo - $wide_x - 0.48}] 0.48] $north_y R0

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# MX turns the pins north. The ring sits at the west end, u_coef4 east of it.
lassign [macro_size $ring0] ring_x ring_y
set south_y [on_grid [expr {$channel + 3.77}] 3.78]

place_fixed $ring0 $west_x $south_y MX
place_fixed $coef4 [on_grid [expr {$west_x + $ring_x + $halo + 0.96}] 0.48] $south_y MX

# ------------------------------------------------------------------------------
# Halo
# ------------------------------------------------------------------------------

# No rows within the halo, so no cell is placed there and the pin edges keep
# their routing channel.
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst $known {
  set box [$inst getBBox]
  puts [format "macro %-28s %-4s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
