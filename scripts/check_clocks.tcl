#!/bin/sh
# ==============================================================================
# check_clocks.tcl : clock sinks, skew and insertion delay per domain
# ==============================================================================

# The shell runs the line below, which Tcl reads as part of this comment. \
exec tclsh "$0" "$@"

set skew_limit      0.6
set insertion_limit 2.7

# Domain of each controller multiplexer, and the clock that every domain must
# run on in each mode.
set domain_muxes {
  u_occ_core.u_mux.u_cell core
  u_mux_cfg.u_cell        cfg
  u_occ_smp.u_mux.u_cell  smp
}
set mode_clocks {
  func    {core clk_core cfg clk_cfg  smp clk_smp}
  shift   {core scan_clk cfg scan_clk smp scan_clk}
  capture {core clk_core cfg scan_clk smp clk_smp}
}
set clock_ports {clk_core core clk_cfg cfg clk_smp smp scan_clk scan}

# The cfg-to-core offset is judged against the skew limit where both domains
# run on scan_clk, and reported for func, where clk_cfg is timed
# synchronously with clk_core.
set offset_modes {
  shift   judged
  func    reported
}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# ------------------------------------------------------------------------------
# Sink kinds
# ------------------------------------------------------------------------------

# flop     flip-flop behind the domain multiplexer
# latch    scan lockup latch (sg13g2_dllrq_1)
# sram     macro clock pin (A_CLK, B_CLK)
# gate     clock pin of an integrated clock gate (sg13g2_slgcp_1)
# control  sequencer or scan_en synchronizer flip-flop ahead of the multiplexer
# reset    reset synchronizer flip-flop
set sink_kinds {flop latch sram gate control reset}
set domain_kinds {
  core {flop latch sram gate control reset}
  cfg  {flop latch reset}
  smp  {flop gate control reset}
}
set reset_pattern {(^|\.)u_rst_\w+\.stage[12]_q\$}

# shift.sdc ties clk_core and clk_smp low, which stops every sink ahead of the
# multiplexers. Those sinks are held in shift and timed in the other modes.
set held_kinds {shift {gate control}}

# ==============================================================================
# Session: one mode at one corner in OpenROAD
# ==============================================================================

proc session_vertex_edges {vertex} {
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    lappend found [list [$edge role] [$edge to_pin] [[lindex [$edge timing_arcs] 0] from_edge_name]]
  }
  $edges finish
  return $found
}

proc session_pin_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    lappend found {*}[session_vertex_edges $vertex]
  }
  return $found
}

# Clock pins of the clock gates: a library input that clocks a setup check
# and also drives the cell's output.
proc session_gate_pins {} {
  set pins [dict create]
  foreach cell [get_lib_cells */*] {
    set checks {}
    set drives {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] eq "NULL"} {
        continue
      }
      switch -- [$arcs role] {
        setup         { lappend checks [[$arcs from] bus_name] }
        combinational { lappend drives [[$arcs from] bus_name] }
      }
    }
    foreach port [lsort -unique $checks] {
      if {$port ni $drives} {
        continue
      }
      foreach inst [get_cells -quiet -filter "ref_name == [get_name $cell]" *] {
        dict set pins [get_full_name $inst]/$port 1
      }
    }
  }
  return $pins
}

proc session_kind {pin name roles behind} {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return sram
  }
  if {"Latch En to Q" in $roles} {
    return latch
  }
  if {!$behind} {
    return control
  }
  if {[regexp $::reset_pattern $name]} {
    return reset
  }
  return flop
}

# Clock tree from one port, followed through wires and combinational arcs.
# Each pin keeps the domain of the last controller multiplexer passed.
# Register and macro clock pins end the walk, while a clock gate's clock pin
# is taken as a sink and the walk goes on through the gate.
proc session_walk {port domain} {
  upvar #0 tree_pins tree_pins sinks sinks tree_cells tree_cells domain_muxes domain_muxes gate_pins gate_pins
  set port_pin [sta::find_pin $port]
  if {$port_pin eq "NULL"} {
    error "no port $port"
  }
  set stack [list [list $port_pin $domain 0]]
  set seen [dict create]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] pin domain behind
    set stack [lreplace $stack[set stack {}] end end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    dict set tree_pins $name [list $pin $domain]
    set edges [session_pin_edges $pin]
    if {[get_property $pin is_register_clock]} {
      if {![dict exists $sinks $name]} {
        set roles [lmap edge $edges {lindex $edge 0}]
        dict set sinks $name [list $pin $domain [session_kind $pin $name $roles $behind] $behind]
      }
      continue
    }
    if {[dict exists $gate_pins $name] && ![dict exists $sinks $name]} {
      dict set sinks $name [list $pin $domain gate $behind]
    }
    foreach edge $edges {
      lassign $edge role to_pin
      if {$role eq "wire"} {
        lappend stack [list $to_pin $domain $behind]
      } elseif {$role eq "combinational"} {
        set cell [get_full_name [$to_pin instance]]
        if {[dict exists $domain_muxes $cell]} {
          lappend stack [list $to_pin [dict get $domain_muxes $cell] 1]
        } else {
          if {$behind} {
            dict set tree_cells $domain $cell 1
          }
          lappend stack [list $to_pin $domain $behind]
        }
      }
    }
  }
}

# The edge at which a sink launches or captures: rise unless its arcs say so.
proc session_active_edge {vertex} {
  set checked ""
  foreach edge [session_vertex_edges $vertex] {
    lassign $edge role to_pin from
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      return $from
    }
    if {$role eq "setup" && $checked eq ""} {
      set checked $from
    }
  }
  return [expr {$checked eq "" ? "rise" : $checked}]
}

# {clock {early late}} in ns: the clock latency of the pin's edge from the
# clock's source, over every path the timer keeps at the pin. An ideal clock
# is reported under the name ideal:CLOCK.
proc session_latencies {pin edge} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
        if {$kind eq "ideal"} {
          set clock ideal:$clock
        }
        if {![dict exists $found $clock]} {
          dict set found $clock [list $latency $latency]
        }
        lassign [dict get $found $clock] early late
        if {$side eq "min"} {
          set early [expr {min($early, $latency)}]
        } else {
          set late [expr {max($late, $latency)}]
        }
        dict set found $clock [list $early $late]
      }
      $paths finish
    }
  }
  return $found
}

proc session_routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# One extraction with the platform's rules serves every mode and corner. The
# rules hold a single corner, so the slow and fast sessions read the same SPEF.
proc session_extract {} {
  lassign $::env(REGEN_CLOCK_EXTRACT) db_file spef_file
  read_db $db_file
  if {[session_routed_nets] == 0} {
    puts "unrouted database, nothing to extract"
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef_file
}

proc session_main {} {
  upvar #0 tree_pins tree_pins sinks sinks tree_cells tree_cells corner_libs corner_libs \
    clock_ports clock_ports gate_pins gate_pins
  lassign $::env(REGEN_CLOCK_SESSION) mode corner db_file spef_file result_file slew_clocks
  set result [open $result_file w]
  fconfigure $result -buffering line

  # ----------------------------------------------------------------------------
  # Design, libraries and parasitics
  # ----------------------------------------------------------------------------

  read_db $db_file
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  lassign [dict get $corner_libs $corner] cell_lib macro_suffix
  read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  foreach macro [lsort -unique $macros] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  if {$spef_file ne ""} {
    read_spef $spef_file
    puts $result [list note "parasitics from $spef_file"]
  } elseif {[set routed [session_routed_nets]] > 0} {
    puts $result [list unextracted $routed]
  } else {
    estimate_parasitics -placement
    puts $result [list estimated]
  }

  # ----------------------------------------------------------------------------
  # Tree structure
  # ----------------------------------------------------------------------------

  set tree_pins  [dict create]
  set sinks      [dict create]
  set tree_cells [dict create]
  set gate_pins  [session_gate_pins]
  foreach {port domain} $clock_ports {
    session_walk $port $domain
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      puts $result [list ideal [get_name $clock]]
    }
  }
  dict for {domain cells} $tree_cells {
    puts $result [list tree $domain [dict size $cells]]
  }

  # Tree nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string trim $line]
    if {[string match " *" $line] && [dict exists $tree_pins $name]
        && [[lindex [dict get $tree_pins $name] 0] net] ne "NULL"} {
      lappend unannotated $name
    }
  }
  puts $result [list annotation [llength $unannotated] [lindex $unannotated 0]]

  # Clock pins that no walk reached
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} {
      puts $result [list outside [get_full_name $pin]]
    }
  }
  dict for {name -} $gate_pins {
    if {![dict exists $sinks $name]} {
      puts $result [list outside $name]
    }
  }

  # ----------------------------------------------------------------------------
  # Arrivals at the sinks
  # ----------------------------------------------------------------------------

  # Both the early and the late arrival are written, and the skew runs from
  # the earliest early to the latest late one. The 5% derates of the
  # constraints part them by up to 0.3 ns at one pin on the routed tree.
  sta::worst_slack_cmd max
  dict for {name item} $sinks {
    lassign $item pin domain kind behind
    set latencies [session_latencies $pin [session_active_edge [lindex [$pin vertices] 0]]]
    if {[dict size $latencies] == 0} {
      puts $result [list held $domain $kind $behind $name]
      continue
    }
    dict for {clock times} $latencies {
      lassign $times early late
      puts $result [list sink $domain $kind $clock [format %.6f $early] [format %.6f $late] $name]
    }
  }

  # ----------------------------------------------------------------------------
  # Slew on the tree
  # ----------------------------------------------------------------------------

  if {$slew_clocks ne ""} {
    set slews [dict create]
    dict for {name item} $tree_pins {
      set pin [lindex $item 0]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set clocks [concat [dict keys [session_latencies $pin rise]] [dict keys [session_latencies $pin fall]]]
      foreach clock [lsort -unique $clocks] {
        set entry [expr {[dict exists $slews $clock] ? [dict get $slews $clock] : {0 -1.0 {}}}]
        lassign $entry count worst worst_pin
        incr count
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        dict set slews $clock [list $count $worst $worst_pin]
      }
    }
    dict for {clock item} $slews {
      puts $result [list slew $clock {*}$item]
    }
  }

  puts $result done
  close $result
}

if {[info exists ::env(REGEN_CLOCK_EXTRACT)]} {
  if {[catch {session_extract} message]} {
    puts "ERROR extraction: $message"
    exit 1
  }
  exit 0
}

if {[info exists ::env(REGEN_CLOCK_SESSION)]} {
  if {[catch {session_main} message]} {
    puts "ERROR session: $message"
    exit 1
  }
  exit 0
}

# ==============================================================================
# Runner: every mode and corner, then the judgement
# ==============================================================================

set script [file normalize [info script]]
set db_file build/flow/results/ihp-sg13g2/regen/base/6_final.odb
set out_dir build/checks/clocks
set constraints_dir constraints
set modes {func shift capture}
set corners {slow fast}
set spef_files [dict create]
set spef_all ""
set jobs 3
set timeout 1800
set self_test 0
set placed_db ""
set estimate 0
set results_dir ""

set usage "usage: check_clocks.tcl \[--db FILE\] \[--spef \[CORNER=\]FILE\]... \[--out DIR\] \[--constraints DIR\]
       \[--modes LIST\] \[--corners LIST\] \[--skew-limit NS\] \[--insertion-limit NS\] \[--jobs N\]
       \[--timeout S\] \[--estimate\] \[--results DIR\] \[--self-test \[--placed FILE\]\]"
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  if {$option eq "--self-test"} {
    set self_test 1
    continue
  }
  if {$option eq "--estimate"} {
    set estimate 1
    continue
  }
  if {[llength $arguments] == 0} {
    puts $usage
    exit 2
  }
  set arguments [lassign $arguments value]
  switch -- $option {
    --db              { set db_file $value }
    --out             { set out_dir $value }
    --constraints     { set constraints_dir $value }
    --modes           { set modes $value }
    --corners         { set corners $value }
    --skew-limit      { set skew_limit $value }
    --insertion-limit { set insertion_limit $value }
    --jobs            { set jobs $value }
    --timeout         { set timeout $value }
    --placed          { set placed_db $value }
    --results         { set results_dir $value }
    --spef {
      if {[regexp {^(\w+)=(.+)$} $value -> corner file]} {
        dict set spef_files $corner $file
      } else {
        set spef_all $value
      }
    }
    default {
      puts $usage
      exit 2
    }
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set passed 0
set failed 0
set failures {}
set report_lines {}

proc check_result {ok name {detail ""}} {
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    lappend ::failures "FAIL  $name[expr {$detail eq "" ? "" : ": $detail"}]"
  }
  return $ok
}

proc report {{line ""}} {
  puts $line
  lappend ::report_lines $line
}

proc check_finish {} {
  foreach line $::failures {
    report $line
  }
  report "$::passed passed, $::failed failed"
  if {[info exists ::report_file] && [file isdirectory [file dirname $::report_file]]} {
    set handle [open $::report_file w]
    puts $handle [join $::report_lines "\n"]
    close $handle
  }
  exit [expr {$::failed == 0 && $::passed > 0 ? 0 : 1}]
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each bad input runs the whole check, which must exit non-zero and name the
# expected failure. The last five judge copies of the first case's session
# results with a fault planted in them.
if {$self_test} {
  if {$placed_db eq ""} {
    set placed_db [file join [file dirname $db_file] 3_place.odb]
  }
  set slew_dir [file join $out_dir slew_constraints]
  file delete -force $out_dir
  file mkdir [file join $slew_dir constraints]
  foreach file [glob -directory $constraints_dir *] {
    file copy $file [file join $slew_dir constraints]
  }
  set handle [open [file join $slew_dir constraints clocks.tcl] a]
  puts $handle "set_max_transition 0.01 -clock_path \[all_clocks\]"
  close $handle

  set parasitics {}
  if {$spef_all ne ""} {
    lappend parasitics --spef $spef_all
  }
  dict for {corner file} $spef_files {
    lappend parasitics --spef $corner=$file
  }

  # Mode of the planted session, and the lines kept from it
  set good [file join $out_dir tight_limits]
  set planted [dict create \
    no_latch   {func  {{line} {expr {![string match {sink * latch *} $line]}}}} \
    no_smp     {func  {{line} {expr {![string match {sink smp *} $line]}}}} \
    unreadable {func  {{line} {expr {1}}}} \
    unfinished {func  {{line} {expr {$line ne "done"}}}} \
    early_cfg  {shift {{line} {expr {1}}}} \
  ]
  proc plant {name} {
    lassign [dict get $::planted $name] mode keep
    set directory [file join $::out_dir $name.results]
    file mkdir $directory
    set input [open [file join $::good $mode-slow.result]]
    set lines [lsearch -all -inline -not -exact [split [read $input] "\n"] ""]
    close $input
    set lines [lmap line $lines {if {[apply $keep $line]} {set line} else continue}]
    if {$name eq "unreadable"} {
      set lines [linsert $lines end-1 "sink core flop clk_core 2.1"]
    }

    # Every cfg leaf 0.8 ns early, as on a tree without the cfg-to-core balance
    if {$name eq "early_cfg"} {
      set lines [lmap line $lines {
        if {[string match {sink cfg *} $line]} {
          foreach index {4 5} {
            lset line $index [format %.6f [expr {[lindex $line $index] - 0.8}]]
          }
        }
        set line
      }]
    }
    set output [open [file join $directory $mode-slow.result] w]
    puts $output [join $lines "\n"]
    close $output
    return $directory
  }

  set cases [list \
    tight_limits [list --db $db_file {*}$parasitics --skew-limit 0.01 --insertion-limit 0.01 --modes {func shift}] \
                 {"core skew:" "core insertion delay:" "shift-slow cfg-to-core offset:"} \
    no_tree      [list --db $placed_db] {"no clock tree" "no extracted parasitics"} \
    missing_db   [list --db [file join $out_dir none.odb]] {"cannot read"} \
    missing_spef [list --db $db_file --spef [file join $out_dir none.spef]] {"cannot read"} \
    tight_slew   [list --db $db_file {*}$parasitics --constraints [file join $slew_dir constraints]] \
                 {"slew over"} \
    no_latch     {} {"no latch sinks"} \
    no_smp       {} {"smp: no sinks found on clk_smp"} \
    unreadable   {} {"cannot read 'sink core flop clk_core 2.1'"} \
    unfinished   {} {"results incomplete"} \
    early_cfg    {} {"shift-slow cfg-to-core offset:"} \
  ]
  foreach {name arguments expected} $cases {
    if {[dict exists $planted $name]} {
      set arguments [list --results [plant $name] --modes [lindex [dict get $planted $name] 0]]
    }
    set command [list sh $script --modes func --corners slow {*}$arguments \
      --out [file join $out_dir $name] --jobs $jobs --timeout $timeout]
    set status [catch {exec {*}$command 2>@1} output]
    set handle [open [file join $out_dir $name.txt] w]
    puts $handle $output
    close $handle
    set summary [lindex [lsearch -all -inline -regexp [split $output "\n"] {^\d+ passed, \d+ failed$}] end]
    set named 1
    foreach text $expected {
      set named [expr {$named && [string first $text $output] >= 0}]
    }
    puts [format "%-14s exit %s, %s" $name [expr {$status ? "non-zero" : "zero"}] $summary]
    check_result [expr {$status != 0 && $named}] "self-test $name" "expected a failure naming [join $expected " and "]"
  }
  check_finish
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set kit_lib [expr {[info exists env(PDK_ROOT)] ? "$env(PDK_ROOT)/ihp-sg13g2/libs.ref" : ""}]
set inputs {}
if {$results_dir eq ""} {
  lappend inputs $db_file
}
foreach corner $corners {
  if {![dict exists $corner_libs $corner]} {
    check_result 0 "corner $corner" "not one of [dict keys $corner_libs]"
    check_finish
  }
  if {$results_dir ne ""} {
    continue
  }
  lappend inputs $kit_lib/sg13g2_stdcell/lib/[lindex [dict get $corner_libs $corner] 0].lib
  if {$spef_all ne "" && ![dict exists $spef_files $corner]} {
    dict set spef_files $corner $spef_all
  }
  if {[dict exists $spef_files $corner]} {
    lappend inputs [dict get $spef_files $corner]
  }
}
foreach mode $modes {
  if {![dict exists $mode_clocks $mode]} {
    check_result 0 "mode $mode" "not one of [dict keys $mode_clocks]"
    check_finish
  }
  if {$results_dir eq ""} {
    lappend inputs [file join $constraints_dir $mode.sdc]
  } else {
    foreach corner $corners {
      lappend inputs [file join $results_dir $mode-$corner.result]
    }
  }
}
if {$results_dir eq ""} {
  if {[info exists env(FLOW_HOME)]} {
    lappend inputs $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  }
  foreach variable {PDK_ROOT FLOW_HOME} {
    check_result [info exists env($variable)] "environment $variable" "$variable is not set"
  }
  check_result [expr {[auto_execok openroad] ne ""}] "openroad" "openroad is not on the path"
}
foreach path $inputs {
  check_result [file readable $path] "input $path" "cannot read $path"
}
if {$results_dir ne ""} {
  check_result [expr {[file normalize $results_dir] ne [file normalize $out_dir]}] "results" \
    "$results_dir is also the output folder, which is cleared first"
}
if {$failed > 0} {
  check_finish
}

# ------------------------------------------------------------------------------
# Slew limit from the constraints
# ------------------------------------------------------------------------------

# Every set_max_transition with -clock_path in the constraints sets a limit
# on the named clocks. A line that cannot be read fails the check.
set slew_limits [dict create]
foreach file [lsort [glob -nocomplain -directory $constraints_dir *.sdc *.tcl]] {
  set handle [open $file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {![regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
      continue
    }
    set clocks {}
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[\s*all_clocks\s*\]\s*$} $line -> limit]} {
      set clocks {clk_core clk_cfg clk_smp scan_clk}
    } elseif {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[\s*get_clocks\s+\{?([\w\s]+?)\}?\s*\]\s*$} $line -> limit names]} {
      set clocks $names
    }
    if {$clocks eq {}} {
      check_result 0 "slew limit [file tail $file]:$number" "cannot read '[string trim $line]'"
      continue
    }
    foreach clock $clocks {
      if {![dict exists $slew_limits $clock] || $limit < [dict get $slew_limits $clock]} {
        dict set slew_limits $clock $limit
      }
    }
  }
  close $handle
}
if {[dict size $slew_limits] == 0} {
  set slew_note "No set_max_transition -clock_path in $constraints_dir: the clock slew limit is not set, so slew is not measured."
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

file delete -force $out_dir
file mkdir $out_dir
set report_file [file join $out_dir report.txt]
set work_dir [file dirname [file normalize $constraints_dir]]
set db_path [file normalize $db_file]

set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue [list $mode $corner]
  }
}
set running [dict create]
set status  [dict create]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set unextracted {}
foreach corner $corners {
  if {![dict exists $spef_files $corner]} {
    lappend unextracted $corner
  }
}
if {$results_dir eq "" && [llength $unextracted] > 0} {
  set spef_file [file normalize [file join $out_dir extracted.spef]]
  set ::env(REGEN_CLOCK_EXTRACT) [list $db_path $spef_file]
  set code [catch {exec timeout $timeout openroad -no_init -no_splash -threads 1 -exit $script \
    > [file join $out_dir extract.log] 2>@1} message]
  unset ::env(REGEN_CLOCK_EXTRACT)
  if {![check_result [expr {$code == 0}] "extraction" "$message, see [file join $out_dir extract.log]"]} {
    check_finish
  }
  if {[file exists $spef_file]} {
    foreach corner $unextracted {
      dict set spef_files $corner $spef_file
    }
  }
}

proc session_start {mode corner} {
  upvar #0 out_dir out_dir work_dir work_dir db_path db_path spef_files spef_files \
    running running script script timeout timeout slew_limits slew_limits
  set key $mode-$corner
  set spef [expr {[dict exists $spef_files $corner] ? [file normalize [dict get $spef_files $corner]] : ""}]
  set result [file normalize [file join $out_dir $key.result]]
  set ::env(REGEN_CLOCK_SESSION) [list $mode $corner $db_path $spef $result [dict keys $slew_limits]]
  set here [pwd]
  cd $work_dir
  set channel [open |[list openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r]
  cd $here
  unset ::env(REGEN_CLOCK_SESSION)
  set log [open [file join $out_dir $key.log] w]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list session_read $key $channel $log]
  set timer [after [expr {int($timeout * 1000)}] [list session_kill $key $channel]]
  dict set running $key $timer
  puts "started $key"
}

proc session_read {key channel log} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set code 0
  if {[catch {close $channel} message options]} {
    set code [expr {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 1}]
  }
  close $log
  session_done $key $code
}

proc session_kill {key channel} {
  catch {exec kill [pid $channel]}
  dict set ::status $key timeout
}

proc session_done {key code} {
  upvar #0 running running status status queue queue
  after cancel [dict get $running $key]
  dict unset running $key
  if {![dict exists $status $key]} {
    dict set status $key $code
  }
  session_next
}

proc session_next {} {
  upvar #0 running running queue queue jobs jobs
  while {[dict size $running] < $jobs && [llength $queue] > 0} {
    set queue [lassign $queue next]
    session_start {*}$next
  }
  if {[dict size $running] == 0 && [llength $queue] == 0} {
    set ::sessions_done 1
  }
}

# Judging earlier results reads them in place of the sessions' output.
if {$results_dir eq ""} {
  session_next
  vwait sessions_done
} else {
  foreach item $queue {
    set key [join $item -]
    file copy [file join $results_dir $key.result] $out_dir
    dict set status $key 0
  }
}

# ==============================================================================
# Judgement
# ==============================================================================

# One line of a session's results, checked for its form.
proc result_fields {line} {
  set forms {
    note        {2 {}}
    estimated   {1 {}}
    unextracted {2 {1}}
    ideal       {2 {}}
    tree        {3 {2}}
    annotation  {3 {1}}
    outside     {2 {}}
    held        {5 {3}}
    sink        {7 {4 5}}
    slew        {5 {2 3}}
  }
  if {[catch {llength $line} count] || $count == 0 || ![dict exists $forms [lindex $line 0]]} {
    return {}
  }
  lassign [dict get $forms [lindex $line 0]] size numbers
  if {$count != $size} {
    return {}
  }
  foreach index $numbers {
    if {![string is double -strict [lindex $line $index]]} {
      return {}
    }
  }
  return $line
}

proc domain_order {left right} {
  set order {core cfg smp scan}
  return [expr {[lsearch $order [lindex $left 0]] - [lsearch $order [lindex $right 0]]}]
}

set rows {}
set gate_rows {}
set offset_rows {}
set notes {}
set totals [dict create]
set held_kinds_seen [dict create]
foreach mode $modes {
  foreach corner $corners {
    set key $mode-$corner
    set result_file [file join $out_dir $key.result]
    set lines {}
    if {[file readable $result_file]} {
      set handle [open $result_file]
      set lines [split [string trim [read $handle]] "\n"]
      close $handle
    }
    set code [dict get $status $key]
    set complete [expr {[lindex $lines end] eq "done"}]
    set source [expr {$results_dir eq "" ? "see [file join $out_dir $key.log]" : "from $results_dir"}]
    if {![check_result [expr {$code eq "0" && $complete}] "session $key" \
        "exit $code, [expr {$complete ? "complete" : "results incomplete"}], $source"]} {
      continue
    }

    # --------------------------------------------------------------------------
    # Reading
    # --------------------------------------------------------------------------

    set groups     [dict create]
    set gates      [dict create]
    set held       [dict create]
    set trees      [dict create]
    set outside    {}
    set parasitics 0
    set annotated  0
    foreach line [lrange $lines 0 end-1] {
      set line [string trim $line]
      set fields [result_fields $line]
      if {$fields eq {}} {
        check_result 0 "result $key" "cannot read '$line'"
        continue
      }
      switch -- [lindex $fields 0] {
        note {
          lappend notes "$key: [lindex $fields 1]"
          set parasitics 1
        }
        estimated {
          set parasitics 1
          if {$estimate} {
            lappend notes "$key: unrouted database, parasitics estimated from placement"
          } else {
            check_result 0 "$key parasitics" "no extracted parasitics, the database is not routed"
          }
        }
        unextracted {
          set parasitics 1
          check_result 0 "$key parasitics" "[lindex $fields 1] routed nets and no extracted parasitics"
        }
        ideal {
          check_result 0 "$key clock [lindex $fields 1]" "not propagated, the tree is not timed"
        }
        tree {
          dict set trees [lindex $fields 1] [lindex $fields 2]
        }
        annotation {
          lassign $fields - count example
          set annotated 1
          check_result [expr {$count == 0}] "$key annotation" "$count tree pins drive nets without parasitics, such as $example"
        }
        outside {
          lappend outside [lindex $fields 1]
        }
        held {
          lassign $fields - domain kind behind name
          set allowed [expr {!$behind && [dict exists $held_kinds $mode] && $kind in [dict get $held_kinds $mode]}]
          if {![check_result $allowed "$key $domain unclocked" "$kind sink $name is reached by no clock"]} {
            continue
          }
          dict incr held $domain
          dict incr held_kinds_seen $key-$domain-$kind
        }
        sink {
          lassign $fields - domain kind clock early late name
          set group [list $domain $clock]
          if {![dict exists $groups $group counts $kind]} {
            dict set groups $group counts $kind 0
          }
          dict set groups $group counts $kind [expr {[dict get $groups $group counts $kind] + 1}]
          if {$kind eq "gate"} {
            dict lappend gates $group [list $early $late $name]
            continue
          }
          if {![dict exists $groups $group first] || $early < [lindex [dict get $groups $group first] 0]} {
            dict set groups $group first [list $early $name]
          }
          if {![dict exists $groups $group last] || $late > [lindex [dict get $groups $group last] 0]} {
            dict set groups $group last [list $late $name]
          }
        }
        slew {
          lassign $fields - clock count worst pin
          if {[dict exists $slew_limits $clock]} {
            set limit [dict get $slew_limits $clock]
            check_result [expr {$worst <= $limit}] "$key $clock slew" \
              [format "slew over, %.3f ns against %.3f ns at %s" $worst $limit $pin]
            lappend notes [format "%s: %s slew %.3f ns worst of %d tree pins (limit %.3f ns)" $key $clock $worst $count $limit]
          }
        }
      }
    }
    check_result $parasitics "$key parasitics" "the results name no parasitics"
    check_result $annotated "$key annotation" "the results hold no parasitic annotation count"
    check_result [expr {[llength $outside] == 0}] "$key sinks outside the trees" \
      "[llength $outside] clock pins reached from no clock port, such as [lindex $outside 0]"

    # --------------------------------------------------------------------------
    # Limits and sink kinds per domain
    # --------------------------------------------------------------------------

    # A clock gate's clock pin is the root of the tree behind it and sits well
    # ahead of the leaves, so it is counted and listed but kept out of the skew.
    set expected [dict get $mode_clocks $mode]
    set found {}
    foreach group [lsort -command domain_order [dict keys $groups]] {
      set item [dict get $groups $group]
      lassign $group domain clock
      set counts [dict get $item counts]
      set count 0
      foreach kind $sink_kinds {
        if {[dict exists $counts $kind]} {
          incr count [dict get $counts $kind]
        }
      }
      set wanted [expr {[dict exists $expected $domain] && [dict get $expected $domain] eq $clock}]
      set verdict {}
      if {![check_result $wanted "$key $domain on $clock" "clock not expected in this domain in $mode mode"]} {
        lappend verdict clock
      }
      if {![dict exists $item first]} {
        check_result 0 "$key $domain" "only clock gates on $clock"
        continue
      }
      lassign [dict get $item first] first first_pin
      lassign [dict get $item last] last last_pin
      set skew [expr {$last - $first}]
      if {![check_result [expr {$skew <= $skew_limit}] "$key $domain skew" \
          [format "%.3f ns over %.3f ns, from %s to %s" $skew $skew_limit $first_pin $last_pin]]} {
        lappend verdict skew
      }
      if {![check_result [expr {$last <= $insertion_limit}] "$key $domain insertion delay" \
          [format "%.3f ns over %.3f ns at %s" $last $insertion_limit $last_pin]]} {
        lappend verdict insertion
      }
      set cells [expr {[dict exists $trees $domain] ? [dict get $trees $domain] : 0}]
      if {$wanted && $count > 8 && ![check_result [expr {$cells > 0}] "$key $domain tree" \
          "no clock tree: $count sinks and no cell behind the controller multiplexer"]} {
        lappend verdict tree
      }
      set held_count [expr {[dict exists $held $domain] ? [dict get $held $domain] : 0}]
      if {$wanted} {
        lappend found $domain
        set held_here [expr {[dict exists $held_kinds $mode] ? [dict get $held_kinds $mode] : {}}]
        foreach kind [dict get $domain_kinds $domain] {
          if {$kind in $held_here} {
            set present [dict exists $held_kinds_seen $key-$domain-$kind]
          } else {
            set present [dict exists $counts $kind]
          }
          if {![check_result $present "$key $domain $kind" "no $kind sinks in the $domain domain"]} {
            lappend verdict no-$kind
          }
        }
        dict set totals $domain $key [expr {$count + $held_count}]
      }
      foreach gate [expr {[dict exists $gates $group] ? [dict get $gates $group] : {}}] {
        lassign $gate early late name
        lappend gate_rows [list $mode $corner $domain $clock $early $late $name]
      }
      lappend rows [list $mode $corner $domain $clock $counts $held_count $count $first $first_pin $last $last_pin \
        $skew $cells [expr {$verdict eq {} ? "pass" : "fail([join $verdict ,])"}]]
    }
    foreach {domain clock} $expected {
      check_result [expr {$domain in $found}] "$key $domain" "no sinks found on $clock"
    }

    # --------------------------------------------------------------------------
    # Offset between the cfg and core leaves
    # --------------------------------------------------------------------------

    if {![dict exists $offset_modes $mode]} {
      continue
    }
    set judged [expr {[dict get $offset_modes $mode] eq "judged"}]
    set ends {}
    set missing {}
    foreach domain {cfg core} {
      set group [list $domain [dict get $expected $domain]]
      if {[dict exists $groups $group first]} {
        lappend ends {*}[dict get $groups $group first] {*}[dict get $groups $group last]
      } else {
        lappend missing "$domain on [lindex $group 1]"
      }
    }
    if {$missing ne {}} {
      set detail "no timed sinks in [join $missing " or "]"
      if {$judged} {
        check_result 0 "$key cfg-to-core offset" $detail
      } else {
        lappend notes "$key: cfg-to-core offset not measured, $detail"
      }
      continue
    }
    lassign $ends cfg_first cfg_first_pin cfg_last cfg_last_pin core_first core_first_pin core_last core_last_pin
    if {$cfg_last - $core_first >= $core_last - $cfg_first} {
      set offset [expr {$cfg_last - $core_first}]
      set pins [list $cfg_last_pin $core_first_pin]
    } else {
      set offset [expr {$core_last - $cfg_first}]
      set pins [list $cfg_first_pin $core_last_pin]
    }
    set verdict reported
    if {$judged} {
      set ok [check_result [expr {$offset <= $skew_limit}] "$key cfg-to-core offset" \
        [format "%.3f ns over %.3f ns, between cfg sink %s and core sink %s" $offset $skew_limit {*}$pins]]
      set verdict [expr {$ok ? "pass" : "fail"}]
    }
    lappend offset_rows [list $mode $corner $cfg_first $cfg_last $core_first $core_last $offset {*}$pins $verdict]
  }
}

# Every session must find the same sinks in a domain, whether timed or held.
dict for {domain counts} $totals {
  set values [lsort -unique [dict values $counts]]
  check_result [expr {[llength $values] == 1}] "$domain sink count" \
    "differs between sessions: [join [lmap {key value} $counts {list $key $value}] ", "]"
}

# ==============================================================================
# Report
# ==============================================================================

report
if {[info exists slew_note]} {
  report $slew_note
}
report [format "Skew limit %.3f ns, insertion delay limit %.3f ns from the block pin." $skew_limit $insertion_limit]
report "Arrivals are clock latencies from the block pin. Skew runs from the earliest early to the latest late"
report "arrival of a domain's sinks, and the latest sink has the largest insertion delay. Clock gates are counted"
report "but not in the skew. Held sinks are stopped by the mode's constraints. The cfg-to-core offset is the"
report "largest arrival difference between a cfg and a core sink of the kinds in the skew. It is held to the skew"
report "limit in shift and given for comparison in func."

report
report "Sinks"
set format "%-8s %-6s %-6s %-9s %6s %6s %5s %5s %8s %6s %5s %6s %6s"
report [format $format mode corner domain clock flop latch sram gate control reset held total cells]
foreach row $rows {
  lassign $row mode corner domain clock counts held_count count
  set values [lmap kind $sink_kinds {expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}}]
  report [format $format $mode $corner $domain $clock {*}$values $held_count [expr {$count + $held_count}] [lindex $row 12]]
}

report
report "Skew and insertion"
set format "%-8s %-6s %-6s %-9s %8s %8s %-46s %8s %-46s %s"
report [format $format mode corner domain clock "skew ns" "early ns" "earliest sink" "late ns" "latest sink" result]
foreach row $rows {
  lassign $row mode corner domain clock - - - first first_pin last last_pin skew - verdict
  report [format "%-8s %-6s %-6s %-9s %8.3f %8.3f %-46s %8.3f %-46s %s" \
    $mode $corner $domain $clock $skew $first $first_pin $last $last_pin $verdict]
}

report
report "Offset between cfg and core"
set format "%-8s %-6s %10s %10s %10s %10s %9s  %-46s %-46s %s"
report [format $format mode corner "cfg early" "cfg late" "core early" "core late" "offset ns" "cfg sink" "core sink" result]
foreach row $offset_rows {
  lassign $row mode corner cfg_first cfg_last core_first core_last offset cfg_pin core_pin verdict
  report [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f %9.3f  %-46s %-46s %s" \
    $mode $corner $cfg_first $cfg_last $core_first $core_last $offset $cfg_pin $core_pin $verdict]
}

report
report "Clock gates"
set format "%-8s %-6s %-6s %-9s %8s %8s  %s"
report [format $format mode corner domain clock "early ns" "late ns" pin]
foreach row $gate_rows {
  lassign $row mode corner domain clock early late name
  report [format "%-8s %-6s %-6s %-9s %8.3f %8.3f  %s" $mode $corner $domain $clock $early $late $name]
}

report
foreach note $notes {
  report $note
}
check_finish
