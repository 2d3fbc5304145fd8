#!/bin/sh
# ==============================================================================
# check_floorplan.tcl : floorplan, pin, layer and scan check
# ==============================================================================

# The shell runs the line below, which Tcl reads as part of this comment. \
REGEN_CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 3 -exit "$0"

set ::check_chains_library 1
source [file join [file dirname [info script]] check_chains.tcl]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The outline holds 52% at the starting floorplan. Placement adds port
# buffers, tie cells and the first repair buffers (about 2 points here), and
# the band leaves 6 points for them. The outline is fixed from the first
# synthesis, so a later netlist may also sit up to 2 points lower.
set utilization_target 52.0
set utilization_low    50.0
set utilization_high   58.0

set aspect_target     1.4
set outline_tolerance 0.01
set halo              40.0
set max_layer         TopMetal1
set chip_layer        TopMetal2

# Macros snap to the 3.78 um row grid, so an edge channel may be up to one
# row wider than the halo.
set grid_allowance 4.0

set north_macros {u_coef_bank.u_coef0.* u_coef_bank.u_coef1.* u_coef_bank.u_coef2.* u_coef_bank.u_coef3.*}
set south_macros {u_ring.* u_coef_bank.u_coef4.*}

set port_sides {
  sym_   west
  s_axi_ north
  scan_  north
  res_   notch_horizontal
  ref_   notch_vertical
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc polygon_points {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc polygon_area {points} {
  set area 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($area) / 2.0}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc matching_insts {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The side of the macro that its signal pins sit on.
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] == "NULL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set dx [expr {($sum_x / $count - ($x0 + $x1) / 2) / ($x1 - $x0)}]
  set dy [expr {($sum_y / $count - ($y0 + $y1) / 2) / ($y1 - $y0)}]
  if {abs($dy) >= abs($dx)} {
    return [expr {$dy < 0 ? "south" : "north"}]
  }
  return [expr {$dx < 0 ? "west" : "east"}]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

proc check_floorplan {block config_file chains_file} {
  global utilization_target utilization_low utilization_high aspect_target outline_tolerance
  global halo grid_allowance max_layer chip_layer north_macros south_macros port_sides

  # outline
  set die [polygon_points [$block getDieAreaPolygon]]
  lassign [box_um [$block getDieArea]] die_x0 die_y0 width height
  set mid_x [expr {$width / 2}]
  set mid_y [expr {$height / 2}]
  set tolerance_x [expr {$width * $outline_tolerance}]
  set tolerance_y [expr {$height * $outline_tolerance}]
  set expected_l [list {0 0} [list $mid_x 0] [list $mid_x $mid_y] [list $width $mid_y] [list $width $height] [list 0 $height]]
  set l_shape [expr {[llength $die] == 6 && $die_x0 == 0 && $die_y0 == 0}]
  if {$l_shape} {
    foreach corner $expected_l {
      set matched 0
      foreach point $die {
        if {[near [lindex $point 0] [lindex $corner 0] $tolerance_x] && [near [lindex $point 1] [lindex $corner 1] $tolerance_y]} {
          set matched 1
        }
      }
      set l_shape [expr {$l_shape && $matched}]
    }
  }
  check_result [format "outline is the L, %.2f x %.2f um less its southeast quarter" $width $height] $l_shape \
    "die vertices $die"
  check_result [format "outline aspect %.3f is %.1f:1" [expr {$width / $height}] $aspect_target] \
    [near [expr {$width / $height}] $aspect_target [expr {$aspect_target * $outline_tolerance}]] \
    [format "%.3f" [expr {$width / $height}]]

  # utilization
  set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  check_result [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2) within %.0f%% to %.0f%%, %.0f%% planned" \
    $utilization $cell_area $macro_area $core_area $utilization_low $utilization_high $utilization_target] \
    [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] [format "%.1f%%" $utilization]

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  check_result "six macros ([llength $macros])" [expr {[llength $macros] == 6}] "[llength $macros] macros"

  foreach pattern $north_macros {
    set found [matching_insts $block $pattern]
    if {[llength $found] != 1} {
      check_result "macro $pattern along the north edge" 0 "[llength $found] instances match"
      continue
    }
    set inst [lindex $found 0]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set edge [expr {$height - $y1}]
    check_result [format "%s along the north edge, %.1f um below it" [$inst getName] $edge] \
      [expr {$edge >= $halo - 0.01 && $edge <= $halo + $grid_allowance}] [format "top edge %.2f um below the die" $edge]
    check_result "[$inst getName] faces its pins south ([$inst getOrient])" \
      [expr {[pin_side $inst] eq "south" && [$inst getOrient] eq "R0"}] "pins [pin_side $inst], orientation [$inst getOrient]"
  }
  foreach pattern $south_macros {
    set found [matching_insts $block $pattern]
    if {[llength $found] != 1} {
      check_result "macro $pattern along the southwest south edge" 0 "[llength $found] instances match"
      continue
    }
    set inst [lindex $found 0]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check_result [format "%s along the southwest south edge, %.1f um above it" [$inst getName] $y0] \
      [expr {$y0 >= $halo - 0.01 && $y0 <= $halo + $grid_allowance && $x1 <= $mid_x - $halo}] \
      [format "at (%.2f %.2f) (%.2f %.2f)" $x0 $y0 $x1 $y1]
    check_result "[$inst getName] faces its pins north ([$inst getOrient])" \
      [expr {[pin_side $inst] eq "north" && [$inst getOrient] eq "MX"}] "pins [pin_side $inst], orientation [$inst getOrient]"
  }
  set ring  [lindex [matching_insts $block u_ring.*] 0]
  set coef4 [lindex [matching_insts $block u_coef_bank.u_coef4.*] 0]
  if {$ring ne "" && $coef4 ne ""} {
    check_result "u_coef4 sits east of the ring" \
      [expr {[[$coef4 getBBox] xMin] > [[$ring getBBox] xMax]}] "u_coef4 is not east of the ring"
  }

  # SRAM pins on Metal2 tracks
  set off_track {}
  foreach inst $macros {
    lassign [macro_tracks $inst] on_track best pins
    if {$on_track < $best} {
      lappend off_track "[$inst getName] $on_track of $pins, $best possible"
    }
  }
  check_result "every macro origin puts the most signal pins on Metal2 tracks" [expr {[llength $off_track] == 0}] \
    [check_list $off_track]

  # halos, channels and keep-outs
  set crowded {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
      if {$gap < $halo - 0.01} {
        lappend crowded [format "%s to %s %.2f um" [$inst getName] [$other getName] $gap]
      }
    }
    set notch_gap [expr {max($mid_x - $x1, $y0 - $mid_y)}]
    set edge_gap  [expr {min($x0, $y0, $width - $x1, $height - $y1, $notch_gap)}]
    if {$edge_gap < $halo - 0.01} {
      lappend crowded [format "%s to the die edge %.2f um" [$inst getName] $edge_gap]
    }
  }
  check_result "macros keep $halo um from each other and from the die edge" [expr {[llength $crowded] == 0}] \
    [check_list $crowded]

  set intruders {}
  set inside_rows 0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set keep_x0 [expr {$x0 - $halo + 0.01}]
    set keep_y0 [expr {$y0 - $halo + 0.01}]
    set keep_x1 [expr {$x1 + $halo - 0.01}]
    set keep_y1 [expr {$y1 + $halo - 0.01}]
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      if {$rx0 < $keep_x1 && $rx1 > $keep_x0 && $ry0 < $keep_y1 && $ry1 > $keep_y0} {
        incr inside_rows
      }
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
      if {$cx0 < $keep_x1 && $cx1 > $keep_x0 && $cy0 < $keep_y1 && $cy1 > $keep_y0} {
        lappend intruders "[$cell getName] near [$inst getName]"
      }
    }
  }
  check_result "no row and no cell within the $halo um macro halos" \
    [expr {$inside_rows == 0 && [llength $intruders] == 0}] \
    "$inside_rows rows, [llength $intruders] cells: [check_list $intruders 3]"

  # ports
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {prefix wanted} $port_sides {
      if {[string match ${prefix}* $name]} {
        set side $wanted
        break
      }
    }
    if {$side eq ""} {
      continue
    }
    incr counted
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    switch $side {
      west             { set ok [expr {$x0 <= 0.01}] }
      north            { set ok [expr {$y1 >= $height - 0.01}] }
      notch_horizontal { set ok [expr {[near $y $mid_y 1.0] && $x > $mid_x && $x < $width}] }
      notch_vertical   { set ok [expr {[near $x $mid_x 1.0] && $y > 0 && $y < $mid_y}] }
    }
    if {!$ok} {
      lappend misplaced [format "%s at (%.2f %.2f) not on the %s edge" $name $x $y [string map {_ " "} $side]]
    }
  }
  check_result "ports on their sides by prefix ($counted ports)" [expr {[llength $misplaced] == 0 && $counted > 0}] \
    "[llength $misplaced] misplaced: [check_list $misplaced 4]"

  # routing layers
  set tech [[ord::get_db] getTech]
  set setting ""
  set channel [open $config_file r]
  foreach line [split [read $channel] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $line -> setting
  }
  close $channel
  check_result "MAX_ROUTING_LAYER is $max_layer in [file tail $config_file]" [expr {$setting eq $max_layer}] \
    "it is '$setting'"
  set block_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  set block_layer_name [expr {$block_layer eq "NULL" ? "none" : [$block_layer getName]}]
  check_result "database routes up to $max_layer" [expr {$block_layer_name eq $max_layer}] "it routes up to $block_layer_name"

  set grid_shapes 0
  set wire_nets {}
  set pin_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $chip_layer} {
          incr grid_shapes
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via ne "NULL" && ([[$via getTopLayer] getName] eq $chip_layer)} {
            incr grid_shapes
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] eq $chip_layer} {
          lappend wire_nets [$net getName]
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
          incr pin_shapes
        }
      }
    }
  }
  check_result "nothing on $chip_layer in the grid, the wiring or the pins" \
    [expr {$grid_shapes == 0 && [llength $wire_nets] == 0 && $pin_shapes == 0}] \
    "$grid_shapes grid shapes, $pin_shapes pin shapes, [llength $wire_nets] nets: [check_list $wire_nets 3]"

  # scan chains
  check_chains $block $chains_file
}

# Signal pins of a macro whose Metal2 shape a Metal2 track crosses inside,
# as placed and at the best origin on the manufacturing grid along one track
# pitch.
proc macro_tracks {inst} {
  set block  [ord::get_db_block]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridPatternX 0] track_origin - pitch
  set origin [lindex [$inst getLocation] 0]
  set spans {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal2"} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set counts {}
  set step [[ord::get_db_tech] getManufacturingGrid]
  for {set shift 0} {$shift < $pitch} {incr shift $step} {
    set count 0
    foreach span $spans {
      lassign $span low high
      set low  [expr {$low + $origin + $shift - $track_origin}]
      set high [expr {$high + $origin + $shift - $track_origin}]
      if {($high - 1) / $pitch > $low / $pitch} {
        incr count
      }
    }
    lappend counts $count
  }
  return [list [lindex $counts 0] [tcl::mathfunc::max {*}$counts] [llength $spans]]
}

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

proc floorplan_fault {block fault} {
  set dbu [$block getDbUnitsPerMicron]
  switch $fault {
    macro_moved {
      set inst [lindex [matching_insts $block u_coef_bank.u_coef1.*] 0]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y - 300 * $dbu}]
    }
    macro_off_track {
      set inst [lindex [matching_insts $block u_coef_bank.u_coef0.*] 0]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + round(0.24 * $dbu)}] $y
    }
    macro_rotated {
      set inst [lindex [matching_insts $block u_ring.*] 0]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
    }
    port_side {
      set bterm [$block findBTerm sym_valid]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      set die [$block getDieArea]
      set x [expr {[$die xMax] / 4}]
      odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer Metal2] \
        $x [expr {[$die yMax] - 200}] [expr {$x + 200}] [$die yMax]
      $bpin setPlacementStatus PLACED
    }
    halo_intruder {
      set macro [lindex [matching_insts $block u_coef_bank.u_coef4.*] 0]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
          $inst setLocation [expr {[[$macro getBBox] xMax] + 10 * $dbu}] [[$macro getBBox] yMin]
          break
        }
      }
    }
    chip_layer_wire {
      set tech [[ord::get_db] getTech]
      foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
          set wire [odb::dbWire_create $net]
          set encoder [odb::dbWireEncoder]
          $encoder begin $wire
          $encoder newPath [$tech findLayer TopMetal2] ROUTED
          $encoder addPoint [expr {100 * $dbu}] [expr {100 * $dbu}]
          $encoder addPoint [expr {150 * $dbu}] [expr {100 * $dbu}]
          $encoder end
          break
        }
      }
    }
    controller_on_chain {
      fault_apply $block controller
    }
    default {
      error "unknown fault $fault"
    }
  }
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

set results     build/flow/results/ihp-sg13g2/regen/base
set db_file     $results/3_place.odb
set config_file flow/config.mk
set chains_file ""
set self_test 0
set fault ""
set arguments [expr {[info exists ::env(REGEN_CHECK_ARGS)] ? $::env(REGEN_CHECK_ARGS) : ""}]
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    --db        { set arguments [lassign $arguments db_file] }
    --chains    { set arguments [lassign $arguments chains_file] }
    --config    { set arguments [lassign $arguments config_file] }
    --self-test { set self_test 1 }
    --fault     { set arguments [lassign $arguments fault] }
    default {
      puts "usage: check_floorplan.tcl \[--db FILE\] \[--chains FILE\] \[--config FILE\] \[--self-test\]"
      exit 2
    }
  }
}
if {$chains_file eq ""} {
  set chains_file [file join [file dirname $db_file] regen.chains]
}

# Each fault runs in a session of its own on a fresh copy of the database,
# and the self-test passes when every one of them makes the check fail.
if {$self_test} {
  set script [info script]
  set expected {
    macro_moved         "u_coef_bank.u_coef1.* along the north edge"
    macro_off_track     "every macro origin puts the most signal pins on Metal2 tracks"
    macro_rotated       "u_ring.* faces its pins north"
    port_side           "ports on their sides by prefix"
    halo_intruder       "no row and no cell within the * macro halos"
    chip_layer_wire     "nothing on TopMetal2 *"
    controller_on_chain "no controller or reset synchronizer flop on a chain"
  }
  foreach {fault label} $expected {
    set status [catch {exec sh $script --db $db_file --chains $chains_file --config $config_file --fault $fault 2>@1} output]
    set caught [expr {$status != 0 && [lsearch -glob [split $output "\n"] "FAIL  $label*"] >= 0}]
    check_result "fault '$fault' fails the check on '$label'" $caught \
      [lindex [split [string trim $output] "\n"] end]
  }
  exit [check_summary]
}

if {[catch {
  read_db $db_file
  set block [ord::get_db_block]
  if {$fault ne ""} {
    floorplan_fault $block $fault
    puts "fault '$fault' applied"
  }
  check_floorplan $block $config_file $chains_file
} message]} {
  check_result "floorplan check runs" 0 $message
}
exit [check_summary]
