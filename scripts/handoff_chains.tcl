# ==============================================================================
# handoff_chains.tcl : scan chains of the final database against handoff/
# ==============================================================================

foreach variable {HANDOFF_DB HANDOFF_OUT HANDOFF_CHAINS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "handoff: $variable is not set"
    exit 1
  }
}
set out $::env(HANDOFF_OUT)
foreach input [list $::env(HANDOFF_DB) $::env(HANDOFF_CHAINS)] {
  if {![file readable $input] || [file size $input] == 0} {
    puts "handoff: $input is missing or empty"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------

# {index {scan_in scan_out flops lockups {{instance domain} ...}}}, where a
# lockup latch has the domain "lockup".
set chains {}
set source [open $::env(HANDOFF_CHAINS)]
set number 0
set index ""
while {[gets $source line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string match #* [lindex $words 0]] || [lindex $words 0] eq "position"} continue
  if {[lindex $words 0] eq "chain" && [llength $words] == 8} {
    lassign $words - index scan_in scan_out - flops - lockups
    dict set chains $index [list $scan_in $scan_out $flops $lockups {}]
  } elseif {$index ne "" && [llength $words] == 3 && [string is integer [lindex $words 0]]} {
    dict set chains $index [lreplace [dict get $chains $index] 4 4 \
      [concat [lindex [dict get $chains $index] 4] [list [lrange $words 1 2]]]]
  } elseif {$index ne "" && [llength $words] >= 3 && [lindex $words 0] eq "-" && [lindex $words 2] eq "lockup"} {
    dict set chains $index [lreplace [dict get $chains $index] 4 4 \
      [concat [lindex [dict get $chains $index] 4] [list [list [lindex $words 1] lockup]]]]
  } else {
    puts "handoff: $::env(HANDOFF_CHAINS):$number cannot be parsed: $line"
    exit 1
  }
}
close $source
if {![dict size $chains]} {
  puts "handoff: $::env(HANDOFF_CHAINS) lists no chain"
  exit 1
}

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Self-test of a gated chain end: an AND with scan_mode goes between each
# scan output and its port, as a stitcher may place it.
if {[info exists ::env(HANDOFF_GATE_OUTPUTS)] && $::env(HANDOFF_GATE_OUTPUTS)} {
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set mode_net [[$block findBTerm scan_mode] getNet]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    set net [$bterm getNet]
    set gate [odb::dbInst_create $block $master gate_$name]
    set gated [odb::dbNet_create $block gated_$name]
    $bterm disconnect
    $bterm connect $gated
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm X] connect $gated
  }
}

# Latches are sg13g2_dlh* and sg13g2_dll*, and sg13g2_dlygate* is a delay cell.
proc latch {inst} {
  return [string match {sg13g2_dl[hl]*} [[$inst getMaster] getName]]
}

proc sequential {inst} {
  return [expr {[string match {sg13g2_*df*} [[$inst getMaster] getName]] || [latch $inst]}]
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

# A net is static if it comes, through single-input cells, from a test
# control port or a tie cell.
proc static {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {scan_mode scan_en}} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match *tie* [[$inst getMaster] getName]]} { return 1 }
    set inputs [signal_inputs $inst]
    if {[sequential $inst] || [llength $inputs] != 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# The elements that a net reaches next on a chain: a scan flop's SCD, a
# lockup latch's D or a scan output, each with the cells on the way. The way
# may pass buffers, delay cells and gates whose other inputs are static, such
# as an AND with scan_mode ahead of a scan output.
proc successors {net} {
  set found {}
  set queue [list [list $net {}]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net cells
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[sequential $inst]} {
        if {($pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]) || \
            ($pin eq "D" && [latch $inst])} {
          lappend found [list inst $inst $cells]
        }
        continue
      }
      set others [lmap input [signal_inputs $inst] {
        if {$input eq $iterm || [static [$input getNet]]} continue
        set input
      }]
      if {[llength $others]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] [concat $cells [list [[$inst getMaster] getName]]]]
        }
      }
    }
  }
  return $found
}

proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^clk_(\w+)$} [$bterm getName] -> name]} { return $name }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      break
    }
  }
  return unknown
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set failures 0
set chain_rows {}
set lockup_rows {}
dict for {index chain} $chains {
  lassign $chain scan_in scan_out flops lockups listed
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "handoff: chain $index: $scan_in is not in the database"
    incr failures
    continue
  }
  set next [successors [$bterm getNet]]
  set head [lindex $next 0 2]
  set traced {}
  set tail {}
  set problem ""
  set seen {}
  while {1} {
    if {[llength $next] != 1} {
      set problem "[llength $next] successors after [expr {[llength $traced] ? [lindex $traced end 0] : $scan_in}]"
      break
    }
    lassign [lindex $next 0] kind object tail
    if {$kind eq "port"} {
      if {$object ne $scan_out} { set problem "ends at $object" }
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      set problem "loops at $name"
      break
    }
    dict set seen $name 1
    lappend traced [list $name [expr {[latch $object] ? "lockup" : [domain $object]}]]
    set next [successors [[$object findITerm Q] getNet]]
  }

  set expected $listed
  set traced_flops [llength [lsearch -all -not -index 1 $traced lockup]]
  set traced_lockups [llength [lsearch -all -index 1 $traced lockup]]
  if {$problem eq "" && $traced ne $expected} {
    set position 0
    foreach want $expected got $traced {
      incr position
      if {$want ne $got} {
        set problem "element $position is [lindex $got 0] ([lindex $got 1]), the description has [lindex $want 0] ([lindex $want 1])"
        break
      }
    }
  }
  if {$problem eq "" && ($traced_flops != $flops || $traced_lockups != $lockups)} {
    set problem "$traced_flops flops and $traced_lockups lockups, the description gives $flops and $lockups"
  }
  if {$problem ne ""} {
    puts "handoff: chain $index from $scan_in: $problem"
    incr failures
    continue
  }
  set ends [list [expr {[llength $head] ? [join $head ,] : "none"}] \
                 [expr {[llength $tail] ? [join $tail ,] : "none"}]]
  puts "handoff: regen.chains chain $index $scan_in to $scan_out as listed (flops $flops, lockups $lockups),\
cells after the input [lindex $ends 0], before the output [lindex $ends 1]"
  set position 0
  set previous ""
  foreach element $traced {
    lassign $element name kind
    if {$kind ne "lockup"} {
      if {$previous ne ""} {
        lappend lockup_rows [list {*}$previous $kind]
        set previous ""
      }
      incr position
      set last $name
      continue
    }
    set previous [list $name $index $position [lindex $traced [expr {[lsearch -exact $traced $element] - 1}] 1]]
  }
  lappend chain_rows [list $index $scan_in $scan_out $flops $lockups [lindex $traced 0 0] $last]
}

if {$failures} {
  puts "handoff: regen.chains FAILED, $failures chains differ from the final database"
  exit 1
}

# ------------------------------------------------------------------------------
# Hand-off description
# ------------------------------------------------------------------------------

set longest [tcl::mathfunc::max {*}[lmap row $chain_rows { lindex $row 3 }]]
set target [open $out/regen.scan w]
puts $target "# scan test of regen, chains and protocol"
puts $target "# written by scripts/handoff_chains.tcl from the final database, order as in regen.chains"
puts $target ""
puts $target "protocol"
foreach {step action} [list \
  entry   "with every reset asserted and scan_clk and clk_cfg low, set scan_mode to 1, then release the resets" \
  static  "scan_mode 1 and every rst_ port inactive through shift and capture" \
  clocks  "clk_core and clk_smp run at their own frequency throughout, and each controller synchronizes scan_en" \
  shift   "scan_en 1, scan_cap_core 0 and scan_cap_smp 0, every domain on scan_clk at 40 ns or more" \
  shift   "$longest scan_clk cycles load or unload the longest chain, then scan_clk stops low" \
  capture "with scan_clk stopped low, set scan_cap_core or scan_cap_smp (never both), then scan_en 0 for 80 ns or more" \
  capture "the selected controller gives two functional pulses one period apart, launch and capture" \
  capture "the cfg domain captures on a scan_clk pulse with neither capture enable set, in a window of its own" \
  exit    "with scan_en 0 and scan_clk stopped, assert every reset and set scan_mode 0 while clk_cfg is low" \
  outputs "scan_out follows the last flop of its chain through buffers or gates that scan_mode enables"] {
  puts $target [format "  %-8s %s" $step $action]
}
puts $target ""
puts $target [format "%-5s  %-11s  %-12s  %5s  %7s  %-48s  %s" chain scan_in scan_out flops lockups first last]
foreach row $chain_rows {
  puts $target [format "%-5s  %-11s  %-12s  %5s  %7s  %-48s  %s" {*}$row]
}
puts $target ""
puts $target [format "%-16s  %5s  %5s  %-4s  %s" lockup chain after from to]
foreach row $lockup_rows {
  puts $target [format "%-16s  %5s  %5s  %-4s  %s" {*}$row]
}
close $target
puts "handoff: regen.scan [llength $chain_rows] chains of [join [lsort -unique [lmap row $chain_rows { lindex $row 3 }]] { or }] flops,\
[llength $lockup_rows] lockup latches"
