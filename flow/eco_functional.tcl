# ==============================================================================
# eco_functional.tcl : functional patch on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_util.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# A metal-only change (ECO_SPARES=1) takes its cells from the spares.
set spares_only 0
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
  if {$::env(ECO_SPARES) ni {0 1}} {
    error "eco_functional: ECO_SPARES is '$::env(ECO_SPARES)', not 0 or 1"
  }
  set spares_only $::env(ECO_SPARES)
}
if {$spares_only && ![info exists ::env(REPORTS_DIR)]} {
  error "eco_functional: ECO_SPARES needs REPORTS_DIR for its report"
}

# Fill goes in again after the detailed route. A metal-only change keeps
# it, because fill is part of the base layers.
if {!$spares_only} {
  remove_fillers
}

# Locations of the routed cells, to show afterwards that none moved
set start_locations [dict create]
set start_masters   [dict create]
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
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

# A metal-only change cannot remove a cell, so a cell that the patch
# leaves without loads stays in place, connected, and drives nothing.
set ::kept_cells {}
proc eco_remove {name} {
  set inst [eco_find_inst $name]
  if {$::spares_only} {
    lappend ::kept_cells $name
    return
  }
  odb::dbInst_destroy $inst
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
if {$spares_only} {
  puts "eco_functional: [llength $::kept_cells] cells without loads kept in place"
}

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

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# In a metal-only change each new cell takes the place of the nearest unused
# spare of its master within 150 um of its starting place. That much signal
# wire adds 26 fF at the flow's 0.173 fF/um, and with three loads the
# weakest spare (o21ai_1) then switches in 0.55 ns at the slow corner, inside
# the flow's 0.75 ns slew limit less its 20% margin. A change whose cells
# drive fewer loads sets its own reach in ECO_SPARE_REACH (um).
set spare_reach 150
if {[info exists ::env(ECO_SPARE_REACH)] && $::env(ECO_SPARE_REACH) ne ""} {
  set spare_reach $::env(ECO_SPARE_REACH)
}
set ::spare_limit     [expr {round($spare_reach * $dbu)}]
set ::spare_used      {}
set ::spare_failed    {}
set ::spare_held      {}
set ::spare_off_chain {}
set ::spare_blocked   {}

# The net ahead of a clock net's tree buffers and delay cells
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return [$net getName]
}

# A spare is unused while its output is open and its inputs other than the
# clock are on the spares' tie nets.
proc eco_spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return 0
    }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]]
        || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_distance {inst other} {
  lassign [eco_center $inst] x y
  lassign [eco_center $other] other_x other_y
  return [expr {abs($other_x - $x) + abs($other_y - $y)}]
}

proc eco_microns {distance} {
  return [format %.1f [expr {double($distance) / $::dbu}]]
}

# The new cell's pins go to the spare, whose own inputs leave their tie
# nets. The spare keeps its name, so that the base layers hold the same
# cells under the same names, and the report gives the new cell that it
# stands for. OpenROAD reconnects no pin
# of a dont_touch cell or net (ODB-0369), so the flag is cleared here and
# set again before the database is written.
proc eco_take_spare {inst spare distance} {
  set name        [$inst getName]
  set master      [[$inst getMaster] getName]
  set spare_name  [$spare getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set ::choices [lmap choice $::choices {
    lassign $choice iterm names
    if {[$iterm getInst] eq $inst} {
      list [$spare findITerm [[$iterm getMTerm] getName]] $names
    } else {
      set choice
    }
  }]
  set ::clock_pins [lmap entry $::clock_pins {
    expr {[lindex $entry 0] eq $inst ? [lreplace $entry 0 0 $spare] : $entry}
  }]
  odb::dbInst_destroy $inst

  $spare setDoNotTouch 0
  lappend ::spare_held $spare
  foreach {pin net} $connections {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      if {[$tie isDoNotTouch]} {
        $tie setDoNotTouch 0
        lappend ::spare_held $tie
      }
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend ::spare_used [list $name $spare_name $master [eco_microns $distance]]
  return $spare
}

# A new tie cell hands its loads to the nearest spare tie net that has room
# for them, and is removed with its net.
proc eco_take_tie {inst} {
  set master [[$inst getMaster] getName]
  set output [eco_output_net $inst]
  set loads  {}
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
  }
  set best ""
  foreach spare [$::block getInsts] {
    if {![string match spare_* [$spare getName]] || [[$spare getMaster] getName] ne $master} {
      continue
    }
    set net [eco_output_net $spare]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 + [llength $loads] > $::max_fanout} {
      continue
    }
    set distance [eco_distance $inst $spare]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare $net]
    }
  }
  if {$best eq "" || [lindex $best 0] > $::spare_limit} {
    set reason "no spare $master with room for [llength $loads] loads within [eco_microns $::spare_limit] um"
    if {$best ne ""} {
      append reason ", the nearest is [[lindex $best 1] getName] at [eco_microns [lindex $best 0]] um"
    }
    lappend ::spare_failed [list [$inst getName] $master $reason]
    return
  }
  lassign $best distance spare net
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::spare_held $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::spare_used [list [$inst getName] [$spare getName] $master [eco_microns $distance]]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

# Pairs of new cell and spare are taken nearest first. A new register takes
# only a spare flip-flop whose clock comes from the same net ahead of the
# tree as one of its domain's leaves, and keeps that spare's clock pin.
proc eco_use_spares {insts} {
  set blocked [eco_blocked_spares $::block $::dbu]
  set free [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![eco_spare_unused $inst]} {
      continue
    }
    if {[dict exists $blocked [$inst getName]]} {
      lappend ::spare_blocked [list [$inst getName] [dict get $blocked [$inst getName]]]
      continue
    }
    dict lappend free [[$inst getMaster] getName] $inst
  }
  set roots [dict create]
  foreach entry $::clock_pins {
    lassign $entry inst clock leaves
    dict set roots $inst [lsort -unique [lmap leaf $leaves {eco_clock_root [eco_find_net $leaf]}]]
  }

  set gates {}
  set ties  {}
  foreach inst $insts {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    } else {
      lappend gates $inst
    }
  }

  set pairs {}
  foreach inst $gates {
    set master [[$inst getMaster] getName]
    if {![dict exists $free $master]} {
      continue
    }
    foreach spare [dict get $free $master] {
      if {[dict exists $roots $inst]} {
        set clock [[$spare findITerm CLK] getNet]
        if {$clock eq "NULL" || [eco_clock_root $clock] ni [dict get $roots $inst]} {
          continue
        }
      }
      lappend pairs [list [eco_distance $inst $spare] $inst $spare]
    }
  }
  set chosen [dict create]
  set taken  [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance inst spare
    if {$distance <= $::spare_limit && ![dict exists $chosen $inst] && ![dict exists $taken $spare]} {
      dict set chosen $inst [list $spare $distance]
      dict set taken $spare 1
    }
  }

  # reasons for the cells left over
  foreach inst $gates {
    if {[dict exists $chosen $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set near [lsort -integer -index 0 [lsearch -all -inline -index 1 -exact $pairs $inst]]
    if {![dict exists $free $master]} {
      set reason "no unused spare $master in the design"
    } elseif {[dict exists $roots $inst] && $near eq {}} {
      set reason "no unused spare flip-flop on [join [dict get $roots $inst] {, }], the clock of its domain"
    } elseif {[lindex $near 0 0] > $::spare_limit} {
      set reason "the nearest unused spare $master, [[lindex $near 0 2] getName], is [eco_microns [lindex $near 0 0]] um away"
    } else {
      set reason "the unused spares $master within [eco_microns $::spare_limit] um are taken by other new cells"
    }
    lappend ::spare_failed [list [$inst getName] $master $reason]
  }

  set spares {}
  if {[llength $::spare_failed] == 0} {
    foreach inst $gates {
      lappend spares [eco_take_spare $inst {*}[dict get $chosen $inst]]
    }
  } else {
    dict for {inst choice} $chosen {
      lassign $choice spare distance
      lappend ::spare_used [list [$inst getName] [$spare getName] [[$inst getMaster] getName] [eco_microns $distance]]
    }
  }
  foreach inst $ties {
    eco_take_tie $inst
  }
  if {[llength $::spare_failed] > 0} {
    eco_spare_report "FAILED, [llength $::spare_failed] new cells have no spare, and no database is written"
    foreach failure $::spare_failed {
      lassign $failure name master reason
      puts "eco_functional: $name ($master): $reason"
    }
    error "eco_functional: [llength $::spare_failed] new cells have no spare, so the change\
      cannot be made in the metal layers alone"
  }
  return $spares
}

proc eco_spare_report {result} {
  set report [open $::env(REPORTS_DIR)/eco_spares.rpt w]
  puts $report "Metal-only patch on [file tail $::env(ECO_START)]: $result"
  puts $report "spares taken within [eco_microns $::spare_limit] um of the new cell's starting place"
  puts $report ""
  puts $report [format "%-50s %-22s %-18s %12s" "new cell" spare master distance_um]
  foreach entry $::spare_used {
    puts $report [format "%-50s %-22s %-18s %12s" {*}$entry]
  }
  if {[llength $::spare_failed] > 0} {
    puts $report ""
    puts $report "New cells without a spare"
    foreach failure $::spare_failed {
      lassign $failure name master reason
      puts $report [format "  %-48s %-18s %s" $name $master $reason]
    }
  }
  if {[llength $::spare_blocked] > 0} {
    puts $report ""
    puts $report "Spares not taken, a kept wire of another net lies on a pin (pin net)"
    foreach entry [lsort -index 0 $::spare_blocked] {
      lassign $entry name pins
      puts $report [format "  %-28s %s" $name $pins]
    }
  }
  if {[llength $::spare_off_chain] > 0} {
    puts $report ""
    puts $report "Registers on spare flip-flops, off the scan chains"
    foreach entry $::spare_off_chain {
      puts $report [format "  %-48s clock %s" {*}$entry]
    }
  }
  if {[llength $::kept_cells] > 0} {
    puts $report ""
    puts $report "Cells that the patch leaves without loads, kept in place"
    foreach name $::kept_cells {
      puts $report "  $name"
    }
  }
  close $report
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
eco_place_near $::new_insts
if {$spares_only} {
  set ::new_insts [eco_use_spares $::new_insts]
} else {
  eco_legalize $::new_insts
}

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

  # A spare flip-flop keeps its clock pin on the tree and its scan pins on
  # their tie nets, so it stays off the chains.
  if {$spares_only} {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    lappend ::spare_off_chain [list [$inst getName] $clock_net]
    puts "eco_functional: [$inst getName] stays on $clock_net and off the scan chains"
    continue
  }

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

# A change that joins no register to the chains keeps the chain views
# byte for byte, so that they still equal the committed ones.
set design [$block getName]
if {[llength $inserted] == 0} {
  file copy -force $::env(ECO_CHAINS_IN) $::env(ECO_CHAINS_OUT)
  file copy -force [file rootname $::env(ECO_CHAINS_IN)].scandef [file rootname $::env(ECO_CHAINS_OUT)].scandef
  puts "eco_functional: no register joins the chains, chain views copied unchanged"
} else {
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
}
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
  if {$spares_only} {
    set fanout_buffers [eco_use_spares $fanout_buffers]
  } else {
    eco_legalize $fanout_buffers
  }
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

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# A metal-only change leaves every cell of the start database with its
# name, master and place, and adds none.
if {$spares_only} {
  set differences {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_masters $name]} {
      lappend differences "$name is added"
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      lappend differences "$name is [[$inst getMaster] getName], was [dict get $start_masters $name]"
    } elseif {[dict get $start_locations $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend differences "$name is moved"
    }
  }
  foreach name [dict keys $start_masters] {
    if {![dict exists $present $name]} {
      lappend differences "$name is removed"
    }
  }
  if {[llength $differences] > 0} {
    eco_spare_report "FAILED, [llength $differences] differences in the base layers"
    foreach difference [lrange $differences 0 19] {
      puts "eco_functional: $difference"
    }
    error "eco_functional: [llength $differences] cells differ from the start database"
  }

  # Used spares and the tie nets that they left are held, so that no later
  # repair sizes or removes a cell of the base layers.
  foreach object $::spare_held {
    $object setDoNotTouch 1
  }
  set result "[llength $::spare_used] new cells on spares, [dict size $start_masters] cells as in the start database"
  eco_spare_report $result
  puts "eco_functional: $result"
}

write_db $::env(ECO_OUTPUT)
