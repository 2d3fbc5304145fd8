# ==============================================================================
# eco_functional.tcl : functional patch on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Fill goes in again after the detailed route.
remove_fillers

# Locations of the routed cells, to show afterwards that none moved
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# flow/eco_patch.py writes the edits as calls of the procedures below. A
# routed net is named with its equivalents (buffered copies of one signal),
# and the nearest of them with room for another load is taken once the new
# cells are placed.
set ::new_insts    {}
set ::choices      {}
set ::clock_pins   {}
set ::removed      0
set ::max_fanout   8

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_functional: no cell $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_functional: no net $name"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_functional: no cell type $master"
  }
  lappend ::new_insts [odb::dbInst_create $::block $cell $name]
}

proc eco_register {name master kind} {
  eco_cell $name $master
}

proc eco_register_net {name pin} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "${name}__$pin"]
  }
  return [$iterm getNet]
}

proc eco_target {kind args} {
  switch -- $kind {
    old      { return [eco_find_net [lindex $args 0 0]] }
    new      { return [eco_find_net [lindex $args 0]] }
    register { return [eco_register_net [lindex $args 0] [lindex $args 1]] }
  }
  error "eco_functional: unknown connection $kind"
}

proc eco_connect {name pin kind args} {
  if {$kind eq "clock"} {
    return
  }
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_functional: no pin $pin on $name"
  }
  $iterm connect [eco_target $kind {*}$args]
  if {$kind eq "old" && [llength [lindex $args 0]] > 1} {
    lappend ::choices [list $iterm [lindex $args 0]]
  }
}

proc eco_reconnect {name pin kind args} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_target $kind {*}$args]
  if {$kind eq "old" && [llength [lindex $args 0]] > 1} {
    lappend ::choices [list $iterm [lindex $args 0]]
  }
}

proc eco_remove {name} {
  odb::dbInst_destroy [eco_find_inst $name]
  incr ::removed
}

proc eco_clock {name clock leaves enables} {
  lappend ::clock_pins [list [eco_find_inst $name] $clock $leaves $enables]
}

source $::env(ECO_PATCH)

# nets that lost every terminal
set empty_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "eco_functional: [llength $::new_insts] new cells, $::removed removed, $empty_nets empty nets removed"

# Supplies of the new cells
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# found again in rounds so that a cell among new ones follows its neighbours.
# Detailed placement then moves only the new cells onto free sites.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_place_near {insts} {
  set placed [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
      dict set placed [$inst getName] 1
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
            continue
          }
          lassign [eco_center $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      error "eco_functional: [$inst getName] has no placed neighbour"
    }
  }
}

# Detailed placement moves only the given cells onto free sites.
proc eco_legalize {insts} {
  set names [dict create]
  foreach inst $insts {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
eco_place_near $::new_insts
eco_legalize $::new_insts

# ------------------------------------------------------------------------------
# Equivalent nets
# ------------------------------------------------------------------------------

# A pin that can take any of several buffered copies of a signal (a reset, a
# shared select) gets the nearest copy whose driver has fewer loads than the
# Liberty fanout limit.
proc eco_loads {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# A copy that the patch already uses counts as 150 um nearer, so that the
# new loads gather on few routed nets, each of which is routed again.
set ::touched_nets [dict create]
set ::touched_bonus [expr {150 * $dbu}]

proc eco_nearest {inst names} {
  lassign [eco_center $inst] x y
  set best ""
  set best_distance 0
  foreach name $names {
    set net [eco_find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [eco_loads $net] >= $::max_fanout} {
      continue
    }
    lassign [eco_center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {[dict exists $::touched_nets $name]} {
      set distance [expr {$distance - $::touched_bonus}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict set ::touched_nets [$best getName] 1
  }
  return $best
}

set swapped 0
foreach choice $::choices {
  lassign $choice iterm names
  set current [$iterm getNet]
  $iterm disconnect
  set net [eco_nearest [$iterm getInst] $names]
  if {$net eq ""} {
    set net $current
  }
  $iterm connect $net
  if {$net ne $current} {
    incr swapped
  }
}
puts "eco_functional: $swapped pins moved to a nearer copy of their signal"

# ------------------------------------------------------------------------------
# Clocks and scan
# ------------------------------------------------------------------------------

# A new register hangs on the nearest leaf of its domain's tree with room
# under the fanout limit, and takes scan_en from the nearest scan enable net
# of its domain. Its scan input is inserted in the chain after the nearest
# register of its domain, so no chain changes domain at the new register.
proc eco_domain_of_clock {clock} {
  switch -glob -- $clock {
    clk_core* { return core }
    clk_cfg*  { return cfg }
    clk_smp*  { return smp }
  }
  error "eco_functional: no domain for clock $clock"
}

# chains as lists of {instance domain}, lockups as {name}
set chains [dict create]
set headers [dict create]
set source [open $::env(ECO_CHAINS_IN)]
set chain ""
while {[gets $source line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match #* [lindex $words 0]] || [lindex $words 0] eq "position"} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    set chain [lindex $words 1]
    dict set headers $chain [lrange $words 2 3]
    dict set chains $chain {}
  } elseif {[lindex $words 0] eq "-"} {
    dict lappend chains $chain [list [lindex $words 1] lockup [lrange $words 3 4]]
  } else {
    dict lappend chains $chain [list [lindex $words 1] [lindex $words 2]]
  }
}
close $source

set inserted {}
set scan_groups [dict create]
foreach entry $::clock_pins {
  lassign $entry inst clock leaves enables
  set domain [eco_domain_of_clock $clock]

  set leaf [eco_nearest $inst $leaves]
  if {$leaf eq ""} {
    error "eco_functional: no leaf of $clock with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $leaf
  $leaf setSigType CLOCK

  set enable [eco_nearest $inst $enables]
  if {$enable eq ""} {
    error "eco_functional: no scan enable net with room for [$inst getName]"
  }
  [$inst findITerm SCE] connect $enable

  dict lappend scan_groups $domain $inst
}

# The new registers of a domain join the chains in segments of up to eight,
# each in order of a nearest-neighbour walk and each after the register of
# that domain nearest its first member, in a chain that has no segment yet
# where one is near. A segment changes only the one routed scan net that it
# cuts, and the chains stay within eight registers of each other.
proc eco_walk {insts} {
  set order {}
  set left $insts
  lassign [eco_center [lindex $left 0]] x y
  while {[llength $left] > 0} {
    set best_index 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [eco_center [lindex $left $index]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best_index]
    lappend order $inst
    set left [lreplace $left $best_index $best_index]
    lassign [eco_center $inst] x y
  }
  return $order
}

set used_chains [dict create]
dict for {domain insts} $scan_groups {
  set order [eco_walk $insts]
  for {set start 0} {$start < [llength $order]} {incr start $::max_fanout} {
    set segment [lrange $order $start [expr {$start + $::max_fanout - 1}]]
    lassign [eco_center [lindex $segment 0]] x y
    set best ""
    dict for {chain elements} $chains {
      set penalty [expr {[dict exists $used_chains $chain] ? 1000 * $dbu : 0}]
      for {set position 0} {$position < [llength $elements] - 1} {incr position} {
        lassign [lindex $elements $position] name element_domain
        lassign [lindex $elements [expr {$position + 1}]] next next_domain
        if {$element_domain ne $domain || $next_domain ne $domain} {
          continue
        }
        lassign [eco_center [eco_find_inst $name]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y) + $penalty}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $chain $position $distance $next]
        }
      }
    }
    if {$best eq ""} {
      error "eco_functional: no chain position in domain $domain"
    }
    lassign $best chain position distance next
    dict set used_chains $chain 1
    set next_scan [[eco_find_inst $next] findITerm SCD]
    set path_net [$next_scan getNet]
    $next_scan disconnect
    set elements [dict get $chains $chain]
    foreach inst $segment {
      [$inst findITerm SCD] connect $path_net
      set q_iterm [$inst findITerm Q]
      if {[$q_iterm getNet] eq "NULL"} {
        $q_iterm connect [odb::dbNet_create $block "[$inst getName]__Q"]
      }
      set path_net [$q_iterm getNet]
      incr position
      set elements [linsert $elements $position [list [$inst getName] $domain]]
      lappend inserted [list [$inst getName] $chain]
    }
    $next_scan connect $path_net
    dict set chains $chain $elements
  }
}

# Reset pins of registers without a reset, like the flow's tie cells
foreach entry $::clock_pins {
  set inst [lindex $entry 0]
  set reset [$inst findITerm RESET_B]
  if {[$reset getNet] eq "NULL"} {
    error "eco_functional: [$inst getName] has no reset connection"
  }
}

# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------

set design [$block getName]
set table [open $::env(ECO_CHAINS_OUT) w]
puts $table "# scan chains of $design, scan_mode = 1 and scan_en = 1, shifted by scan_clk"
puts $table "# written by flow/eco_functional.tcl"
set def [open [file rootname $::env(ECO_CHAINS_OUT)].scandef w]
puts $def "# scan chains of $design, written by flow/eco_functional.tcl"
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN $design ;"
puts $def ""
puts $def "SCANCHAINS [dict size $chains] ;"
dict for {chain elements} $chains {
  set flops 0
  set lockups 0
  foreach element $elements {
    if {[lindex $element 1] eq "lockup"} {
      incr lockups
    } else {
      incr flops
    }
  }
  puts $table ""
  puts $table [format "chain %d  scan_in\[%d\]  scan_out\[%d\]  flops %d  lockups %d" \
    $chain $chain $chain $flops $lockups]
  puts $table [format "%8s  %-60s  %s" position instance domain]
  puts $def "- chain_$chain"
  puts $def "  + START PIN scan_in\[$chain\]"
  puts -nonewline $def "  + ORDERED"
  set position 0
  foreach element $elements {
    lassign $element name domain
    if {$domain eq "lockup"} {
      puts $table [format "%8s  %-60s  lockup %s" - $name [join [lindex $element 2] " "]]
      puts -nonewline $def "\n    $name ( IN D ) ( OUT Q )"
      continue
    }
    incr position
    puts $table [format "%8d  %-60s  %s" $position $name $domain]
    puts -nonewline $def "\n    $name ( IN SCD ) ( OUT Q )"
  }
  puts $def ""
  puts $def "  + STOP PIN scan_out\[$chain\] ;"
}
puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def
close $table
foreach entry $inserted {
  puts "eco_functional: [lindex $entry 0] joins chain [lindex $entry 1]"
}

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# Synthesis leaves fanout to the flow's repair, which the ECO does not run on
# the whole design. A net of the patch with more loads than the Liberty limit
# drives them through buffers, each taking up to the limit of the nearest
# loads in order along x.
set fanout_buffers {}
set buffer_master [$db findMaster sg13g2_buf_2]
set touched [dict create]
foreach inst [concat $::new_insts [lmap entry $::clock_pins {lindex $entry 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set new_names [dict create]
foreach inst $::new_insts {
  dict set new_names [$inst getName] 1
}
dict for {name net} $touched {
  set sinks {}
  set added_sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [eco_center [$iterm getInst]] x y
      lappend sinks [list $x $iterm]
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        lappend added_sinks [list $x $iterm]
      }
    }
  }
  set count [expr {[llength $sinks] + [llength [$net getBTerms]]}]
  if {$count <= $::max_fanout} {
    continue
  }
  puts "eco_functional: $name drives $count loads"
  # A routed net that the patch took over its limit hands only the new
  # loads to one buffer, where that is enough, and keeps its own.
  set needed [expr {$count - $::max_fanout + 1}]
  if {[llength $added_sinks] >= $needed && [llength $added_sinks] <= $::max_fanout} {
    set sinks $added_sinks
  } else {
    set sinks [lsort -integer -index 0 $sinks]
  }
  for {set start 0} {$start < [llength $sinks]} {incr start $::max_fanout} {
    set index [llength $fanout_buffers]
    set buffer [odb::dbInst_create $block $buffer_master "eco_fanout_$index"]
    set buffer_net [odb::dbNet_create $block "eco_fanout_${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach sink [lrange $sinks $start [expr {$start + $::max_fanout - 1}]] {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    lappend fanout_buffers $buffer
  }
}
if {[llength $fanout_buffers] > 0} {
  global_connect
  eco_place_near $fanout_buffers
  eco_legalize $fanout_buffers
}
puts "eco_functional: [llength $fanout_buffers] buffers split nets over the fanout limit"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name]
      && [dict get $start_locations $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "eco_functional: $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco_functional: $moved routed cells moved"
}

write_db $::env(ECO_OUTPUT)
