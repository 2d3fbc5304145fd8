#!/bin/sh
# ==============================================================================
# check_chains.tcl : scan chain check on a stitched database
# ==============================================================================

# The shell runs the line below, which Tcl reads as part of this comment. \
REGEN_CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 3 -exit "$0"

set check_chain_count 8

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set ::check_passed 0
set ::check_failed 0

proc check_result {name ok {detail ""}} {
  if {$ok} {
    incr ::check_passed
    puts "PASS  $name"
  } else {
    incr ::check_failed
    puts "FAIL  $name: $detail"
  }
}

proc check_summary {} {
  puts "$::check_passed passed, $::check_failed failed"
  return [expr {$::check_failed == 0 && $::check_passed > 0 ? 0 : 1}]
}

proc check_list {names {limit 5}} {
  set text [join [lrange $names 0 [expr {$limit - 1}]] ", "]
  if {[llength $names] > $limit} {
    append text " and [expr {[llength $names] - $limit}] more"
  }
  return $text
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc chain_is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc chain_is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc chain_is_latch {inst} {
  return [string match {sg13g2_dl[hl]*} [[$inst getMaster] getName]]
}

proc chain_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc chain_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# A pass cell has one signal input and one output, like a buffer, a delay
# cell or an inverter that hold repair or port buffering may have added.
proc chain_is_pass {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[llength [chain_signal_inputs $inst]] == 1 && ![chain_is_flop $inst] && ![chain_is_latch $inst] \
    && ![string match *tie* $cell]}]
}

# The gate at a chain's end passes the last flop on A while scan_mode, which
# drives B through buffers at most, is high.
proc chain_is_mode_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set net [[$inst findITerm B] getNet]
  for {set depth 0} {$depth < 20 && $net != "NULL"} {incr depth} {
    if {[chain_input_port $net] eq "scan_mode"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![chain_is_pass [$driver getInst]]} {
      return 0
    }
    set net [[lindex [chain_signal_inputs [$driver getInst]] 0] getNet]
  }
  return 0
}

# Returns the clock port of a clock pin and whether a clock multiplexer lies
# on the way. The multiplexer is followed on A0 and a clock gate on CLK.
proc chain_clock {iterm} {
  set key [$iterm getNet]
  if {[info exists ::chain_clock_cache($key)]} {
    return $::chain_clock_cache($key)
  }
  set net $key
  set muxed 0
  set result [list "" 0]
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    set port [chain_input_port $net]
    if {$port ne ""} {
      set result [list $port $muxed]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *mux2* $cell]} {
      set muxed 1
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match *lgcp* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[chain_is_pass $inst]} {
      set net [[lindex [chain_signal_inputs $inst] 0] getNet]
    } else {
      break
    }
  }
  set ::chain_clock_cache($key) $result
  return $result
}

proc chain_domain {inst} {
  lassign [chain_clock [$inst findITerm CLK]] port muxed
  if {[regexp {^clk_(.+)$} $port -> domain]} {
    return $domain
  }
  return unknown
}

# Follows a data pin back through pass cells to its source, a flop or latch
# instance or an input port, and returns the kind and the object.
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net != "NULL"} {incr depth} {
    set port [chain_input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![chain_is_pass $inst]} {
      return [list inst $inst]
    }
    set net [[lindex [chain_signal_inputs $inst] 0] getNet]
  }
  return [list none ""]
}

# The ports that a data pin's cone reaches, through at most a few gates.
proc chain_cone_ports {iterm depth} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return {none}
  }
  set port [chain_input_port $net]
  if {$port ne ""} {
    return [list $port]
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || $depth == 0} {
    return {none}
  }
  set inst [$driver getInst]
  if {[chain_is_flop $inst] || [chain_is_latch $inst]} {
    return {flop}
  }
  set ports {}
  foreach input [chain_signal_inputs $inst] {
    lappend ports {*}[chain_cone_ports $input [expr {$depth - 1}]]
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Flop classes
# ------------------------------------------------------------------------------

# A controller flop runs on the functional clock ahead of its controller's
# multiplexer, so it would never see scan_clk.
proc chain_is_controller {inst} {
  if {[string match u_occ_core.* [$inst getName]] || [string match u_occ_smp.* [$inst getName]]} {
    return 1
  }
  lassign [chain_clock [$inst findITerm CLK]] port muxed
  return [expr {$port ne "" && !$muxed}]
}

# A reset synchronizer's first stage samples nothing but raw reset ports,
# and its second stage samples the first.
proc chain_is_reset_first {inst} {
  set ports [chain_cone_ports [$inst findITerm D] 6]
  if {[llength $ports] == 0} {
    return 0
  }
  foreach port $ports {
    if {![string match rst_* $port]} {
      return 0
    }
  }
  return 1
}

proc chain_is_reset_sync {inst} {
  set name [$inst getName]
  if {[string match u_rst_* $name] || [string match *.u_rst_* $name]} {
    return 1
  }
  if {[chain_is_reset_first $inst]} {
    return 1
  }
  lassign [chain_source [$inst findITerm D]] kind source
  return [expr {$kind eq "inst" && [chain_is_flop $source] && [chain_is_reset_first $source]}]
}

# A first synchronizer stage takes its data, through pass cells at most,
# from a raw reset port or from a flop of another domain.
proc chain_is_first_stage {inst} {
  if {[string match *stage1_q* [$inst getName]]} {
    return 1
  }
  lassign [chain_source [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    return [string match rst_* $source]
  }
  if {$kind eq "inst" && [chain_is_flop $source]} {
    return [expr {[chain_domain $source] ne [chain_domain $inst]}]
  }
  return 0
}

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# The next element of a chain is the scan flop whose SCD, the latch whose D,
# or the scan output that the net reaches through pass cells.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[chain_is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list inst $inst]
      } elseif {[chain_is_latch $inst] && $pin eq "D"} {
        lappend found [list inst $inst]
      } elseif {[chain_is_pass $inst] || [chain_is_mode_gate $iterm]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Returns the elements from scan_in[n] to the end and the name of the scan
# output reached, or an error text.
proc chain_trace {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return [list {} "" "scan_in\[$index\] is not connected"]
  }
  set net [$bterm getNet]
  set elements {}
  set seen [dict create]
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set where [expr {[llength $elements] ? [[lindex $elements end] getName] : "scan_in\[$index\]"}]
      return [list $elements "" "[llength $next] successors after $where"]
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return [list $elements $object ""]
    }
    if {[dict exists $seen [$object getName]]} {
      return [list $elements "" "loop at [$object getName]"]
    }
    dict set seen [$object getName] 1
    lappend elements $object
    set net [[$object findITerm Q] getNet]
    if {$net == "NULL"} {
      return [list $elements "" "[$object getName] has no output net"]
    }
  }
}

# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------

# Returns a dict of chain index to a list of {instance domain} entries, in
# which a lockup latch has the domain "lockup".
proc chain_read_description {file} {
  set chains [dict create]
  set channel [open $file r]
  set number 0
  set chain -1
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
      continue
    }
    switch -regexp -- [lindex $words 0] {
      {^chain$} {
        set chain [lindex $words 1]
        dict set chains $chain {}
      }
      {^position$} {
      }
      {^[0-9]+$} {
        if {$chain < 0 || [llength $words] != 3} {
          close $channel
          error "$file:$number: cannot parse '$line'"
        }
        dict lappend chains $chain [list [lindex $words 1] [lindex $words 2]]
      }
      {^-$} {
        if {$chain < 0 || [lindex $words 2] ne "lockup"} {
          close $channel
          error "$file:$number: cannot parse '$line'"
        }
        dict lappend chains $chain [list [lindex $words 1] lockup]
      }
      default {
        close $channel
        error "$file:$number: cannot parse '$line'"
      }
    }
  }
  close $channel
  return $chains
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

proc check_chains {block chains_file} {
  set count $::check_chain_count

  set description [chain_read_description $chains_file]
  set expected {}
  for {set index 0} {$index < $count} {incr index} {
    lappend expected $index
  }
  check_result "description lists $count chains" [expr {[lsort -integer [dict keys $description]] eq $expected}] \
    "chains [dict keys $description] in $chains_file"

  # every chain from its input to its output
  set on_chain [dict create]
  set lengths  {}
  set traced   {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [chain_trace $block $index] elements port problem
    if {$problem eq "" && $port ne "scan_out\[$index\]"} {
      set problem "ends at $port"
    }
    check_result "chain $index runs from scan_in\[$index\] to scan_out\[$index\]" [expr {$problem eq ""}] $problem
    lappend traced $elements

    set flops 0
    foreach element $elements {
      if {[chain_is_flop $element]} {
        incr flops
        dict set on_chain [$element getName] $index
      }
    }
    lappend lengths $flops

    set listed {}
    if {[dict exists $description $index]} {
      set listed [dict get $description $index]
    }
    set found {}
    foreach element $elements {
      lappend found [list [$element getName] [expr {[chain_is_flop $element] ? [chain_domain $element] : "lockup"}]]
    }
    set mismatch ""
    for {set position 0} {$position < max([llength $found], [llength $listed])} {incr position} {
      if {[lindex $found $position] ne [lindex $listed $position]} {
        set mismatch "element [expr {$position + 1}] is '[lindex $found $position]' in the database and '[lindex $listed $position]' in the description"
        break
      }
    }
    check_result "chain $index matches its description" [expr {$mismatch eq ""}] $mismatch
  }

  # flop classes
  set excluded_on  {}
  set scan_off     {}
  set plain_flops  {}
  set spare_on     {}
  set excluded     0
  set spares       0
  foreach inst [$block getInsts] {
    if {![chain_is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    # Spare flip-flops stay off the chains, so that a metal-only change that
    # uses one leaves the chains and their delivered description unchanged.
    if {[string match spare_* $name]} {
      incr spares
      if {[dict exists $on_chain $name]} {
        lappend spare_on "$name (chain [dict get $on_chain $name])"
      }
    } elseif {[chain_is_controller $inst] || [chain_is_reset_sync $inst]} {
      incr excluded
      if {[dict exists $on_chain $name]} {
        lappend excluded_on "$name (chain [dict get $on_chain $name])"
      }
    } elseif {![dict exists $on_chain $name]} {
      lappend scan_off $name
    }
    if {![chain_is_scan_flop $inst] && ![chain_is_controller $inst] && ![chain_is_reset_sync $inst]} {
      lappend plain_flops $name
    }
  }
  check_result "no controller or reset synchronizer flop on a chain ($excluded excluded)" \
    [expr {[llength $excluded_on] == 0 && $excluded > 0}] \
    [expr {$excluded == 0 ? "no excluded flop found" : [check_list $excluded_on]}]
  check_result "every other flop is a scan flop" [expr {[llength $plain_flops] == 0}] \
    "[llength $plain_flops] plain: [check_list $plain_flops]"
  check_result "every scan flop is on a chain ([dict size $on_chain] on chains)" [expr {[llength $scan_off] == 0}] \
    "[llength $scan_off] on none: [check_list $scan_off]"
  check_result "spare flops stay off the chains ($spares spares)" [expr {[llength $spare_on] == 0}] \
    "[llength $spare_on] on a chain: [check_list $spare_on]"

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  check_result "chain lengths within one flop ([join $lengths { }])" [expr {$longest - $shortest <= 1}] \
    "lengths [join $lengths { }]"

  # lockups, chain ends, scan enable
  set missing   {}
  set bad_latch {}
  set bad_end   {}
  set bad_sce   {}
  set lockups   0
  for {set index 0} {$index < $count} {incr index} {
    set elements [lindex $traced $index]
    set launch ""
    set latch  ""
    foreach element $elements {
      if {[chain_is_latch $element]} {
        incr lockups
        set latch $element
        if {$launch eq ""} {
          lappend bad_latch "[$element getName] has no launching flop"
          continue
        }
        if {[chain_is_first_stage $launch]} {
          lappend bad_end "[$launch getName] before [$element getName]"
        }
        lassign [chain_clock [$element findITerm GATE_N]] gate_port gate_muxed
        lassign [chain_clock [$launch findITerm CLK]] clock_port clock_muxed
        if {[[$element findITerm GATE_N] getNet] != [[$launch findITerm CLK] getNet] && $gate_port ne $clock_port} {
          lappend bad_latch "[$element getName] GATE_N is not on the clock of [$launch getName]"
        }
        lassign [chain_source [$element findITerm RESET_B]] kind source
        if {!($kind eq "inst" && [string match *tiehi* [[$source getMaster] getName]])} {
          lappend bad_latch "[$element getName] RESET_B is not tied high"
        }
        continue
      }
      if {$launch ne "" && [chain_domain $launch] ne [chain_domain $element] && $latch eq ""} {
        lappend missing "chain $index [$launch getName] ([chain_domain $launch]) to [$element getName] ([chain_domain $element])"
      }
      lassign [chain_source [$element findITerm SCE]] kind source
      if {!($kind eq "port" && $source eq "scan_en")} {
        lappend bad_sce [$element getName]
      }
      set launch $element
      set latch  ""
    }
    if {$launch ne "" && [chain_is_first_stage $launch]} {
      lappend bad_end "chain $index ends on [$launch getName]"
    }
  }
  check_result "lockup latch at every domain change ($lockups latches)" [expr {[llength $missing] == 0}] \
    "[llength $missing] missing: [check_list $missing]"
  check_result "lockup latches open on the launching clock and never reset" [expr {[llength $bad_latch] == 0}] \
    [check_list $bad_latch]
  check_result "no chain or lockup fed from a first synchronizer stage" [expr {[llength $bad_end] == 0}] \
    [check_list $bad_end]
  check_result "every chain flop shifts on scan_en" [expr {[llength $bad_sce] == 0}] \
    "[llength $bad_sce] flops: [check_list $bad_sce]"
}

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

proc fault_swap_twin {block inst} {
  set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
             sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
  set name [$inst getName]
  set master [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]
  set twin [odb::dbInst_create $block $master "${name}__fault"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect [[$block findBTerm scan_en] getNet]
  return $twin
}

# Puts a scan flop between an element and its successor.
proc fault_splice {block after inst} {
  set q_net [[$after findITerm Q] getNet]
  set next [lindex [lindex [chain_next $q_net] 0] 1]
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $q_net
  if {[[$inst findITerm Q] getNet] == "NULL"} {
    [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]__fault_q"]
  }
  if {[string match scan_out* $next]} {
    set bterm [$block findBTerm $next]
    $bterm disconnect
    $bterm connect [[$inst findITerm Q] getNet]
  } else {
    set pin [expr {[chain_is_latch $next] ? "D" : "SCD"}]
    [$next findITerm $pin] disconnect
    [$next findITerm $pin] connect [[$inst findITerm Q] getNet]
  }
}

# Takes an element out of its chain and joins its neighbours.
proc fault_bridge {block inst} {
  set pin  [expr {[chain_is_latch $inst] ? "D" : "SCD"}]
  set in   [[$inst findITerm $pin] getNet]
  set next [lindex [lindex [chain_next [[$inst findITerm Q] getNet]] 0] 1]
  [$inst findITerm $pin] disconnect
  if {[string match scan_out* $next]} {
    set bterm [$block findBTerm $next]
    $bterm disconnect
    $bterm connect $in
  } else {
    set next_pin [expr {[chain_is_latch $next] ? "D" : "SCD"}]
    [$next findITerm $next_pin] disconnect
    [$next findITerm $next_pin] connect $in
  }
}

proc fault_find {block test} {
  foreach inst [$block getInsts] {
    if {[chain_is_flop $inst] && [{*}$test $inst]} {
      return $inst
    }
  }
  error "no flop for the fault"
}

proc fault_chain_flop {block index position} {
  return [lindex [lindex [chain_trace $block $index] 0] $position]
}

proc fault_apply {block fault} {
  switch $fault {
    controller {
      set inst [fault_swap_twin $block [fault_find $block chain_is_controller]]
      fault_splice $block [fault_chain_flop $block 0 10] $inst
    }
    reset_sync {
      set inst [fault_swap_twin $block [fault_find $block chain_is_reset_sync]]
      fault_splice $block [fault_chain_flop $block 1 10] $inst
    }
    lockup {
      set latch [fault_find_latch $block]
      fault_bridge $block $latch
    }
    first_stage {
      set inst [fault_find $block {apply {{inst} {expr {[chain_is_scan_flop $inst] && [chain_is_first_stage $inst]}}}}]
      fault_bridge $block $inst
      set elements [lindex [chain_trace $block 7] 0]
      fault_splice $block [lindex $elements end] $inst
    }
    unbalanced {
      # A flop moves from a shortest chain to a longest one, since a move
      # between chains of 830 and 829 flops keeps them within one.
      set lengths {}
      for {set index 0} {$index < $::check_chain_count} {incr index} {
        lappend lengths [llength [lindex [chain_trace $block $index] 0]]
      }
      set from [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
      set to   [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
      if {$from == $to} {
        set to [expr {($from + 1) % $::check_chain_count}]
      }
      set inst [fault_chain_flop $block $from 20]
      fault_bridge $block $inst
      set elements [lindex [chain_trace $block $to] 0]
      fault_splice $block [lindex $elements 30] $inst
    }
    orphan {
      fault_bridge $block [fault_chain_flop $block 4 40]
    }
    spare_on_chain {
      set after [fault_chain_flop $block 5 10]
      set inst [fault_find_spare $block]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_fault]
        [$inst findITerm CLK] connect [[$after findITerm CLK] getNet]
      } elseif {[[$inst findITerm SCD] getNet] ne "NULL"} {
        [[$inst findITerm SCD] getNet] setDoNotTouch 0
      }
      fault_splice $block $after $inst
    }
    default {
      error "unknown fault $fault"
    }
  }
}

proc fault_find_spare {block} {
  foreach inst [$block getInsts] {
    if {[chain_is_scan_flop $inst] && [string match spare_* [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

proc fault_find_latch {block} {
  foreach inst [$block getInsts] {
    if {[chain_is_latch $inst] && [string match scan_lockup* [$inst getName]]} {
      return $inst
    }
  }
  error "no lockup latch for the fault"
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

if {[info exists ::check_chains_library]} {
  return
}

set results  build/flow/results/ihp-sg13g2/regen/base
set db_file  $results/3_place.odb
set chains_file ""
set self_test 0
set fault ""
set arguments [expr {[info exists ::env(REGEN_CHECK_ARGS)] ? $::env(REGEN_CHECK_ARGS) : ""}]
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    --db        { set arguments [lassign $arguments db_file] }
    --chains    { set arguments [lassign $arguments chains_file] }
    --self-test { set self_test 1 }
    --fault     { set arguments [lassign $arguments fault] }
    default {
      puts "usage: check_chains.tcl \[--db FILE\] \[--chains FILE\] \[--self-test\]"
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
    controller     "no controller or reset synchronizer flop on a chain"
    reset_sync     "no controller or reset synchronizer flop on a chain"
    lockup         "lockup latch at every domain change"
    first_stage    "no chain or lockup fed from a first synchronizer stage"
    unbalanced     "chain lengths within one flop"
    orphan         "every scan flop is on a chain"
    spare_on_chain "spare flops stay off the chains"
  }
  foreach {fault label} $expected {
    set status [catch {exec sh $script --db $db_file --chains $chains_file --fault $fault 2>@1} output]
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
    fault_apply $block $fault
    puts "fault '$fault' applied"
  }
  check_chains $block $chains_file
} message]} {
  check_result "chain check runs" 0 $message
}
exit [check_summary]
