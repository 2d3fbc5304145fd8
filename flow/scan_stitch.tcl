# ==============================================================================
# scan_stitch.tcl : stitch eight scan chains by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_chain_count  8
set scan_domain_order {cfg core smp}
set lockup_master     [$db findMaster sg13g2_dllrq_1]
set tie_master        [$db findMaster sg13g2_tiehi]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a clock pin back to its port. A clock multiplexer is followed on
# A0 and a clock gate on CLK, which gives the functional clock of the pin.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *mux2* $cell]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match *lgcp* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [scan_signal_inputs $inst]] == 1} {
      set net [[lindex [scan_signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_domain {inst} {
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![regexp {^clk_(.+)$} $port -> domain]} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  return $domain
}

proc scan_domain_of {domains inst} {
  return [dict get $domains [$inst getName]]
}

# A first synchronizer stage takes its data, through buffers at most, from a
# raw reset port or from a flop of another domain.
proc scan_first_stage {inst domains} {
  if {[string match *stage1_q* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 20 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match rst_* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[dict exists $domains [$source getName]]} {
      return [expr {[dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]}]
    }
    set inputs [scan_signal_inputs $source]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_q_net {block inst} {
  set q_term [$inst findITerm Q]
  if {[$q_term getNet] == "NULL"} {
    $q_term connect [odb::dbNet_create $block "[$inst getName]__scan_q"]
  }
  return [$q_term getNet]
}

# ------------------------------------------------------------------------------
# Scan flops and their domains
# ------------------------------------------------------------------------------

set scan_domains [dict create]
set scan_flops   {}
set unplaced     0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $cell]} {
    continue
  }
  dict set scan_domains [$inst getName] [scan_domain $inst]
  if {[string match sg13g2_sdf* $cell]} {
    lappend scan_flops $inst
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
      incr unplaced
    }
  }
}
set flop_total [llength $scan_flops]
if {$flop_total < $scan_chain_count} {
  error "scan_stitch: only $flop_total scan flops found"
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flops are not placed yet"
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each domain is cut into vertical strips of equal flop count and walked
# north and south in turn. The domains follow each other in one sequence,
# so the whole design has two domain changes at most.
set sequence {}
foreach domain $scan_domain_order {
  set members {}
  foreach inst $scan_flops {
    if {[dict get $scan_domains [$inst getName]] eq $domain} {
      lappend members [list $inst {*}[scan_center $inst]]
    }
  }
  set count [llength $members]
  if {$count == 0} {
    continue
  }
  set strips [expr {max(1, round(2.0 * $scan_chain_count * $count / $flop_total))}]
  set members [lsort -integer -index 1 $members]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set order [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $order -index 2 [lrange $members $first $last]] {
      lappend sequence [lindex $member 0]
    }
  }
}
if {[llength $sequence] != $flop_total} {
  error "scan_stitch: [expr {$flop_total - [llength $sequence]}] scan flops have no known domain"
}

# ------------------------------------------------------------------------------
# Cut into balanced chains
# ------------------------------------------------------------------------------

# A chain must not end, or hand over to a lockup latch, on a first
# synchronizer stage, because its output would then feed a second load. Such
# a flop swaps places with the nearest earlier flop of its domain.
proc scan_settle_end {chain index domains} {
  set inst [lindex $chain $index]
  if {![scan_first_stage $inst $domains]} {
    return $chain
  }
  set domain [scan_domain_of $domains $inst]
  for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
    set candidate [lindex $chain $other]
    if {[scan_domain_of $domains $candidate] ne $domain} {
      break
    }
    if {![scan_first_stage $candidate $domains]} {
      incr ::scan_settled
      lset chain $index $candidate
      lset chain $other $inst
      return $chain
    }
  }
  error "scan_stitch: no flop to end on before [$inst getName]"
}

set chains {}
set start 0
set ::scan_settled 0
for {set chain_index 0} {$chain_index < $scan_chain_count} {incr chain_index} {
  set length [expr {$flop_total / $scan_chain_count + ($chain_index < $flop_total % $scan_chain_count)}]
  set chain [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length

  for {set index 0} {$index < $length} {incr index} {
    set here [scan_domain_of $scan_domains [lindex $chain $index]]
    set next [scan_domain_of $scan_domains [lindex $chain [expr {min($index + 1, $length - 1)}]]]
    if {$index == $length - 1 || $here ne $next} {
      set chain [scan_settle_end $chain $index $scan_domains]
    }
  }
  lappend chains $chain
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc scan_place_at_port {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# A port's net is followed through the buffer that port buffering added.
# Port buffering skips a port that had no load before stitching, so such a
# port gets its buffer here, because sign-off wants a buffer at every port
# that switches.
proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$bterm getNet] == "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match *buf* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  if {[llength $loads] > 0} {
    error "scan_stitch: $name already drives logic"
  }
  set buffer_name [regsub -all {[][]} "${name}_buffer" _]
  set buffer [odb::dbInst_create $block $::port_buffer_master $buffer_name]
  scan_place_at_port $buffer $bterm
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  [$buffer findITerm X] connect $net
  return $net
}

# The constant that synthesis left on a scan output is replaced by the last
# flop of the chain, gated by scan_mode, so that the output stays low in
# functional mode as the RTL holds it. Its tie cell goes once nothing else
# reads it, and a port without a buffer gets one.
proc scan_out_connect {block name q_net} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net  [$bterm getNet]
  set load $bterm
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *tie* $cell]} {
      break
    }
    if {![string match *buf* $cell]} {
      error "scan_stitch: $name is driven by [$inst getName] ($cell)"
    }
    set load [lindex [scan_signal_inputs $inst] 0]
    set net  [$load getNet]
  }

  set gate_name [regsub -all {[][]} "${name}_gate" _]
  set gate [odb::dbInst_create $block $::mode_gate_master $gate_name]
  scan_place_at_port $gate $bterm
  [$gate findITerm A] connect $q_net
  [$gate findITerm B] connect $::scan_mode_net
  set gated [odb::dbNet_create $block "${gate_name}_net"]
  [$gate findITerm X] connect $gated

  $load disconnect
  if {$load eq $bterm} {
    set buffer_name [regsub -all {[][]} "${name}_buffer" _]
    set buffer [odb::dbInst_create $block $::port_buffer_master $buffer_name]
    scan_place_at_port $buffer $bterm
    [$buffer findITerm A] connect $gated
    set port_net [odb::dbNet_create $block "${buffer_name}_net"]
    [$buffer findITerm X] connect $port_net
    $bterm connect $port_net
  } else {
    $load connect $gated
  }
  if {$driver != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

set ::port_buffer_master [$db findMaster sg13g2_buf_2]
set ::mode_gate_master   [$db findMaster sg13g2_and2_1]
set ::scan_mode_net      [[$block findBTerm scan_mode] getNet]
set scan_mode_loads      [$::scan_mode_net getITerms]
if {[llength $scan_mode_loads] == 1} {
  set buffer [[lindex $scan_mode_loads 0] getInst]
  if {[string match *buf* [[$buffer getMaster] getName]]} {
    set ::scan_mode_net [[$buffer findITerm X] getNet]
  }
}

set lockups {}
for {set chain_index 0} {$chain_index < $scan_chain_count} {incr chain_index} {
  set chain    [lindex $chains $chain_index]
  set previous [scan_in_net $block "scan_in\[$chain_index\]"]
  set launch   NULL

  foreach inst $chain {
    set domain [scan_domain_of $scan_domains $inst]
    if {$launch != "NULL" && [scan_domain_of $scan_domains $launch] ne $domain} {
      set name "scan_lockup_${chain_index}_[llength $lockups]"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [scan_center $launch] x_launch y_launch
      lassign [scan_center $inst] x_capture y_capture
      set x [expr {($x_launch + $x_capture) / 2}]
      set y [expr {($y_launch + $y_capture) / 2}]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }

      # The latch is open while the launching clock is low, which holds the
      # launched bit for half a cycle against the other domain's skew.
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lappend lockups [list $chain_index $name [$launch getName] [$inst getName]]
    }

    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [scan_q_net $block $inst]
    set launch   $inst
  }

  scan_out_connect $block "scan_out\[$chain_index\]" $previous
}

global_connect

# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------

set design      [$block getName]
set chains_file [file join $::env(RESULTS_DIR) $design.chains]
set scandef     [file join $::env(RESULTS_DIR) $design.scandef]

set table [open $chains_file w]
puts $table "# scan chains of $design, scan_mode = 1 and scan_en = 1, shifted by scan_clk"
puts $table "# written by flow/scan_stitch.tcl"
set def [open $scandef w]
puts $def "# scan chains of $design, written by flow/scan_stitch.tcl"
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN $design ;"
puts $def ""
puts $def "SCANCHAINS $scan_chain_count ;"

for {set chain_index 0} {$chain_index < $scan_chain_count} {incr chain_index} {
  set chain [lindex $chains $chain_index]
  set chain_lockups [lsearch -all -inline -index 0 -integer $lockups $chain_index]

  puts $table ""
  puts $table [format "chain %d  scan_in\[%d\]  scan_out\[%d\]  flops %d  lockups %d" \
    $chain_index $chain_index $chain_index [llength $chain] [llength $chain_lockups]]
  puts $table [format "%8s  %-60s  %s" position instance domain]
  puts $def "- chain_$chain_index"
  puts $def "  + START PIN scan_in\[$chain_index\]"
  puts -nonewline $def "  + ORDERED"

  set position 0
  foreach inst $chain {
    foreach lockup $chain_lockups {
      if {[lindex $lockup 3] eq [$inst getName]} {
        set from [dict get $scan_domains [lindex $lockup 2]]
        set to   [dict get $scan_domains [lindex $lockup 3]]
        puts $table [format "%8s  %-60s  lockup %s %s" - [lindex $lockup 1] $from $to]
        puts -nonewline $def "\n    [lindex $lockup 1] ( IN D ) ( OUT Q )"
      }
    }
    incr position
    puts $table [format "%8d  %-60s  %s" $position [$inst getName] [dict get $scan_domains [$inst getName]]]
    puts -nonewline $def "\n    [$inst getName] ( IN SCD ) ( OUT Q )"
  }
  puts $def ""
  puts $def "  + STOP PIN scan_out\[$chain_index\] ;"
}

puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def
close $table

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "scan_stitch: $flop_total flops in chains of [join $lengths { }], [llength $lockups] lockup latches,\
  $::scan_settled first synchronizer stages moved back from a chain end"
puts "scan_stitch: chains written to $chains_file and $scandef"
