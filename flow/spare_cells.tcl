# ==============================================================================
# spare_cells.tcl : spare gates and flip-flops for metal-only changes
# ==============================================================================

# The flow sources this file inside a procedure, so the names that
# spare_tie_net shares are linked to the global ones first.
global block db spare_tie_fanout spare_ties spare_inserted

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set row   3.78

# ------------------------------------------------------------------------------
# Regions and mix
# ------------------------------------------------------------------------------

# A unit's region is its registers, found by name. The notch edges take every
# clk_smp register that lies nearer to their edge than to the other one.
#   region     registers     clock
set spare_regions {
  window     u_window.*    core
  filter     u_filter.*    core
  loop       u_loop.*      core
  nco        u_nco.*       core
  slope      u_slope.*     core
  regs       u_regs.*      cfg
  sched      u_sched.*     core
  ingress    u_ingress.*   core
  res_fifo   u_res_fifo.*  core
  ref_fifo   u_ref_fifo.*  core
  res_edge   horizontal    smp
  ref_edge   vertical      smp
}

# Cells of each region
set spare_mix {
  sg13g2_sdfrbpq_1  4
  sg13g2_nand2_1    2
  sg13g2_nand3_1    1
  sg13g2_nor2_1     2
  sg13g2_nor2b_1    1
  sg13g2_a21oi_1    2
  sg13g2_o21ai_1    2
  sg13g2_or2_1      1
  sg13g2_xor2_1     1
  sg13g2_mux2_1     1
  sg13g2_inv_1      2
  sg13g2_buf_2      1
}
set spare_tie_fanout 8

# Every input but the clock is tied, the reset high and the rest low.
set tie_low  0
set tie_high 0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells.tcl: no master $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getName] {
      CLK     {}
      RESET_B { incr tie_high $count }
      default { incr tie_low $count }
    }
  }
}
set spare_plan [concat $spare_mix [list \
  sg13g2_tielo [expr {($tie_low + $spare_tie_fanout - 1) / $spare_tie_fanout}] \
  sg13g2_tiehi [expr {($tie_high + $spare_tie_fanout - 1) / $spare_tie_fanout}]]]

# The utilization check reads the plan alone.
if {[info exists spare_plan_only]} {
  return
}

# A fence edge can cut through a row, and detailed placement does not hold a
# cell to its fence, so spares start five rows inside a fence edge.
set spare_fence_margin [expr {5 * $row}]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare_cells.tcl: the database already holds [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# Registers by clock
# ------------------------------------------------------------------------------

# Follows a clock net back to its port, through a clock multiplexer on A0, a
# clock gate on CLK and any cell of one input.
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match *mux2* $cell]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match *lgcp* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set clock_ports [dict create]
set registers   [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  if {![dict exists $clock_ports [$clock getName]]} {
    dict set clock_ports [$clock getName] [spare_clock_port $clock]
  }
  if {[regexp {^clk_(.+)$} [dict get $clock_ports [$clock getName]] -> domain]} {
    dict lappend registers $domain $inst
  }
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [spare_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ------------------------------------------------------------------------------
# Notch edges
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
      [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
if {![info exists notch_x]} {
  error "spare_cells.tcl: the die is not an L, no notch corner found"
}

# The horizontal edge runs east from the notch corner and the vertical edge
# south from it.
proc spare_edge_distances {x y notch_x notch_y} {
  set horizontal [expr {$x >= $notch_x ? abs($y - $notch_y) : hypot($notch_x - $x, $y - $notch_y)}]
  set vertical   [expr {$y <= $notch_y ? abs($x - $notch_x) : hypot($x - $notch_x, $y - $notch_y)}]
  return [list $horizontal $vertical]
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_fence_at {fences x y} {
  foreach fence $fences {
    lassign $fence region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $fence
    }
  }
  return ""
}

proc spare_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set mix_area 0.0
foreach {master_name count} $spare_plan {
  set master [$db findMaster $master_name]
  set mix_area [expr {$mix_area + $count * double([$master getWidth]) * [$master getHeight]}]
}

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------

# Returns a tie net of the region with room for one more load, and adds a tie
# cell beside the given cell when the last one is full.
proc spare_tie_net {region level beside} {
  global block db spare_tie_fanout spare_ties spare_inserted
  set key $region.$level
  if {[dict exists $spare_ties $key]} {
    set net [lindex [dict get $spare_ties $key] end]
    if {[llength [$net getITerms]] <= $spare_tie_fanout} {
      return $net
    }
  }
  set index 0
  foreach inst [dict get $spare_inserted $region] {
    if {[string match *_tie_* [$inst getName]]} {
      incr index
    }
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$level] "spare_${region}_tie_$index"]
  lassign [$beside getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "spare_${region}_${level}_$index"]
  [$tie findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $net
  dict lappend spare_inserted $region $tie
  dict lappend spare_ties $key $net
  return $net
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

set spare_ties     [dict create]
set spare_inserted [dict create]
set spare_flops    {}
set report         {}
foreach {region pattern domain} $spare_regions {
  if {![dict exists $registers $domain]} {
    error "spare_cells.tcl: no register on clk_$domain"
  }

  # registers of the region
  set members {}
  foreach inst [dict get $registers $domain] {
    if {$pattern in {horizontal vertical}} {
      lassign [spare_edge_distances {*}[spare_center $inst] $notch_x $notch_y] horizontal vertical
      set nearest [expr {$horizontal <= $vertical ? "horizontal" : "vertical"}]
      if {$nearest eq $pattern} {
        lappend members $inst
      }
    } elseif {[string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {$members eq {}} {
    error "spare_cells.tcl: region $region has no register on clk_$domain"
  }

  # most common clock net and fence
  set clock_count [dict create]
  set fence_count [dict create]
  foreach inst $members {
    dict incr clock_count [[[$inst findITerm CLK] getNet] getName]
    set fence [$inst getRegion]
    dict incr fence_count [expr {$fence eq "NULL" ? "" : [$fence getName]}]
  }
  set clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_count] 0]]
  set fence_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $fence_count] 0]

  # A region whose registers lie mostly in a fence puts its spares in that
  # fence while it has room, and any other region keeps them outside every
  # fence, because the fences are exclusive.
  set fence ""
  if {$fence_name ne ""} {
    set fence [lsearch -inline -index 0 $fences $fence_name]
    lassign $fence name x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0) - [spare_area [[$block findRegion $name] getRegionInsts]]}]
    if {$free < 2.0 * $mix_area} {
      set fence ""
    }
  }
  set centroid [spare_centroid $members]
  set center_members {}
  foreach inst $members {
    if {$fence eq "" || ([$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq $fence_name)} {
      lappend center_members $inst
    }
  }
  lassign [spare_centroid $center_members] x y
  set margin [expr {round($spare_fence_margin * $dbu)}]
  if {$fence ne ""} {
    lassign $fence name x0 y0 x1 y1
    set x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
  } else {
    set inside [spare_fence_at $fences $x $y]
    if {$inside ne ""} {
      lassign $inside name x0 y0 x1 y1
      set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
      set moves [lmap move $moves { list [expr {hypot([lindex $move 0] - $x, [lindex $move 1] - $y)}] {*}$move }]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }

  # Cells are laid out in three rows of 40 um around the centre, and
  # detailed placement legalizes them.
  dict set spare_inserted $region {}
  set row_width [expr {round(40.0 * $dbu)}]
  set left      [expr {$x - $row_width / 2}]
  set cell_x    $left
  set cell_y    [expr {$y - round($row * $dbu)}]
  set index     0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      if {$cell_x + [$master getWidth] > $left + $row_width} {
        set cell_x $left
        set cell_y [expr {$cell_y + round($row * $dbu)}]
      }
      set inst [odb::dbInst_create $block $master "spare_${region}_$index"]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]
      incr index
      dict lappend spare_inserted $region $inst

      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock }
          RESET_B { $iterm connect [spare_tie_net $region hi $inst] }
          default { $iterm connect [spare_tie_net $region lo $inst] }
        }
      }
      if {[$master isSequential]} {
        lappend spare_flops $inst
      }
    }
  }
  if {$fence ne ""} {
    foreach inst [dict get $spare_inserted $region] {
      [$block findRegion [lindex $fence 0]] addInst $inst
    }
  }
  lappend report [list $region [llength [dict get $spare_inserted $region]] \
    [spare_area [dict get $spare_inserted $region]] [$clock getName] \
    [expr {$fence eq "" ? "-" : [lindex $fence 0]}] {*}$centroid $x $y [llength $members]]
}

# ------------------------------------------------------------------------------
# Supplies and protection
# ------------------------------------------------------------------------------

# Supplies are connected first, since global_connect passes over a cell that
# is already dont_touch.
global_connect

# The flip-flops stay free of dont_touch, because clock tree synthesis must
# move their clock pins to a leaf and stops on a dont_touch sink (ODB-0369).
# Their other inputs are on dont_touch tie nets, and with no load on Q no
# repair has a reason to size or remove them.
foreach region [dict keys $spare_inserted] {
  foreach inst [dict get $spare_inserted $region] {
    if {$inst ni $spare_flops} {
      $inst setDoNotTouch 1
    }
  }
}
foreach net [concat {*}[dict values $spare_ties]] {
  $net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set total_count 0
set total_area  0.0
puts [format "spare_cells.tcl: %-9s %5s %9s  %-11s %-14s %18s %18s  %s" region cells "area um2" clock fence \
  "centroid (um)" "placed at (um)" registers]
foreach entry $report {
  lassign $entry region count area clock fence centroid_x centroid_y x y members
  set area [expr {$area / $dbu / $dbu}]
  puts [format "spare_cells.tcl: %-9s %5d %9.1f  %-11s %-14s %8.1f %9.1f %8.1f %9.1f  %d" $region $count $area \
    $clock $fence [expr {double($centroid_x) / $dbu}] [expr {double($centroid_y) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts [format "spare_cells.tcl: %d cells, %.1f um2, %d of them flip-flops" $total_count $total_area [llength $spare_flops]]
