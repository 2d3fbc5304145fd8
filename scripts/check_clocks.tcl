#!/bin/sh
# ==============================================================================
# check_clocks.tcl : clock skew, insertion delay and slew per domain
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
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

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

# Clock tree from one port, followed through wires and combinational arcs.
# Each pin keeps the domain of the last controller multiplexer passed, and
# register and macro clock pins end the walk.
proc session_walk {port domain} {
  upvar #0 tree_pins tree_pins sinks sinks tree_cells tree_cells domain_muxes domain_muxes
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
    if {[get_property $pin is_register_clock]} {
      if {![dict exists $sinks $name]} {
        dict set sinks $name [list $pin $domain $behind]
      }
      continue
    }
    foreach vertex [$pin vertices] {
      foreach edge [session_vertex_edges $vertex] {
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
  upvar #0 tree_pins tree_pins sinks sinks tree_cells tree_cells corner_libs corner_libs clock_ports clock_ports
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
    puts $result [list note "unrouted database, parasitics estimated from placement"]
  }

  # ----------------------------------------------------------------------------
  # Tree structure
  # ----------------------------------------------------------------------------

  set tree_pins  [dict create]
  set sinks      [dict create]
  set tree_cells [dict create]
  foreach {port domain} $clock_ports {
    session_walk $port $domain
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      puts $result [list ideal [get_name $clock]]
    }
  }

  # ----------------------------------------------------------------------------
  # Arrivals at the sinks
  # ----------------------------------------------------------------------------

  sta::worst_slack_cmd max
  set groups [dict create]
  set unclocked [dict create]
  dict for {name item} $sinks {
    lassign $item pin domain behind
    set latencies [session_latencies $pin [session_active_edge [lindex [$pin vertices] 0]]]
    if {[dict size $latencies] == 0} {
      dict lappend unclocked [list $domain $behind] $name
      continue
    }
    dict for {clock times} $latencies {
      lassign $times early late
      dict lappend groups [list $domain $clock] [list $early $late $name]
    }
  }

  # The earliest early and the latest late arrival bound the domain, as the
  # timer's report_clock_latency gives them. Early and late differ by up to
  # 0.3 ns at one pin on the routed tree, so a mean of the two understates both.
  dict for {key entries} $groups {
    lassign $key domain clock
    lassign [lindex [lsort -real -index 0 $entries] 0] first - first_pin
    lassign [lindex [lsort -real -index 1 $entries] end] - last last_pin
    set cells [expr {[dict exists $tree_cells $domain] ? [dict size [dict get $tree_cells $domain]] : 0}]
    puts $result [list group $domain $clock [llength $entries] $first $last $first_pin $last_pin $cells]
  }
  dict for {key names} $unclocked {
    lassign $key domain behind
    puts $result [list unclocked $domain $behind [llength $names] [lindex [lsort $names] 0]]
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

set usage "usage: check_clocks.tcl \[--db FILE\] \[--spef \[CORNER=\]FILE\]... \[--out DIR\] \[--constraints DIR\]
       \[--modes LIST\] \[--corners LIST\] \[--skew-limit NS\] \[--insertion-limit NS\] \[--jobs N\]
       \[--timeout S\] \[--self-test \[--placed FILE\]\]"
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  if {$option eq "--self-test"} {
    set self_test 1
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
# expected failure.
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

  set cases [list \
    tight_limits   [list --db $db_file {*}$parasitics --skew-limit 0.01 --insertion-limit 0.01] \
                   {"skew over" "insertion over"} \
    no_tree        [list --db $placed_db] {"no clock tree"} \
    missing_db     [list --db [file join $out_dir none.odb]] {"cannot read"} \
    missing_spef   [list --db $db_file --spef [file join $out_dir none.spef]] {"cannot read"} \
    tight_slew     [list --db $db_file {*}$parasitics --constraints [file join $slew_dir constraints]] \
                   {"slew over"} \
  ]
  foreach {name arguments expected} $cases {
    set command [list sh $script {*}$arguments --modes func --corners slow \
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
set inputs [list $db_file]
foreach corner $corners {
  if {![dict exists $corner_libs $corner]} {
    check_result 0 "corner $corner" "not one of [dict keys $corner_libs]"
    check_finish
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
  lappend inputs [file join $constraints_dir $mode.sdc]
}
if {[info exists env(FLOW_HOME)]} {
  lappend inputs $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}
foreach path $inputs {
  check_result [file readable $path] "input $path" "cannot read $path"
}
foreach variable {PDK_ROOT FLOW_HOME} {
  check_result [info exists env($variable)] "environment $variable" "$variable is not set"
}
check_result [expr {[auto_execok openroad] ne ""}] "openroad" "openroad is not on the path"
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

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set unextracted {}
foreach corner $corners {
  if {![dict exists $spef_files $corner]} {
    lappend unextracted $corner
  }
}
if {[llength $unextracted] > 0} {
  set spef_file [file normalize [file join $out_dir extracted.spef]]
  set ::env(REGEN_CLOCK_EXTRACT) [list $db_path $spef_file]
  set status [catch {exec timeout $timeout openroad -no_init -no_splash -threads 1 -exit $script \
    > [file join $out_dir extract.log] 2>@1} message]
  unset ::env(REGEN_CLOCK_EXTRACT)
  if {![check_result [expr {$status == 0}] "extraction" "$message, see [file join $out_dir extract.log]"]} {
    check_finish
  }
  if {[file exists $spef_file]} {
    foreach corner $unextracted {
      dict set spef_files $corner $spef_file
    }
  }
}

set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue [list $mode $corner]
  }
}
set running [dict create]
set status  [dict create]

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

session_next
vwait sessions_done

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

set rows {}
set notes {}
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
    if {![check_result [expr {$code eq "0" && $complete}] "session $key" \
        "exit $code, [expr {$complete ? "complete" : "results incomplete"}], see [file join $out_dir $key.log]"]} {
      continue
    }

    set expected [dict get $mode_clocks $mode]
    set found {}
    foreach line [lrange $lines 0 end-1] {
      set line [string trim $line]
      if {[catch {llength $line}] || [llength $line] == 0} {
        check_result 0 "result $key" "cannot read '$line'"
        continue
      }
      switch -- [lindex $line 0] {
        note {
          lappend notes "$key: [lindex $line 1]"
        }
        unextracted {
          check_result 0 "$key parasitics" "[lindex $line 1] routed nets and no extracted parasitics"
        }
        ideal {
          check_result 0 "$key clock [lindex $line 1]" "not propagated, the tree is not timed"
        }
        group {
          lassign $line - domain clock count first last first_pin last_pin cells
          set skew [expr {$last - $first}]
          set wanted [expr {[dict exists $expected $domain] && [dict get $expected $domain] eq $clock}]
          set verdict {}
          if {![check_result $wanted "$key $domain on $clock" "clock not expected in this domain in $mode mode"]} {
            lappend verdict "unexpected clock"
          }
          if {![check_result [expr {$skew <= $skew_limit}] "$key $domain skew" \
              [format "%.3f ns over %.3f ns, from %s to %s" $skew $skew_limit $first_pin $last_pin]]} {
            lappend verdict "skew over"
          }
          if {![check_result [expr {$last <= $insertion_limit}] "$key $domain insertion delay" \
              [format "%.3f ns over %.3f ns at %s" $last $insertion_limit $last_pin]]} {
            lappend verdict "insertion over"
          }
          if {$wanted && $count > 8 && ![check_result [expr {$cells > 0}] "$key $domain tree" \
              "no clock tree: $count sinks and no cell behind the controller multiplexer"]} {
            lappend verdict "no clock tree"
          }
          if {$wanted} {
            lappend found $domain
          }
          lappend rows [list $mode $corner $domain $clock $count $first $last $skew $cells \
            [expr {$verdict eq {} ? "pass" : [join $verdict ", "]}]]
        }
        unclocked {
          lassign $line - domain behind count example
          # Sequencers ahead of the gate stop with their functional clock in shift.
          if {!$behind && $mode eq "shift"} {
            continue
          }
          check_result 0 "$key $domain unclocked" "$count clock pins reached by no clock, such as $example"
        }
        slew {
          lassign $line - clock count worst pin
          if {[dict exists $slew_limits $clock]} {
            set limit [dict get $slew_limits $clock]
            check_result [expr {$worst <= $limit}] "$key $clock slew" \
              [format "slew over, %.3f ns against %.3f ns at %s" $worst $limit $pin]
            lappend notes [format "%s: %s slew %.3f ns worst of %d tree pins (limit %.3f ns)" $key $clock $worst $count $limit]
          }
        }
        default {
          check_result 0 "result $key" "cannot read '$line'"
        }
      }
    }
    foreach {domain clock} $expected {
      check_result [expr {$domain in $found}] "$key $domain" "no sinks found on $clock"
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report
if {[info exists slew_note]} {
  report $slew_note
}
report [format "Skew limit %.3f ns, insertion delay limit %.3f ns from the block pin." $skew_limit $insertion_limit]
report "Insertion min is the earliest early arrival, max the latest late arrival, and skew their difference."
report
set format "%-8s %-6s %-6s %-9s %6s %8s %8s %8s %6s  %s"
report [format $format mode corner domain clock sinks "min ns" "max ns" "skew ns" cells result]
foreach row $rows {
  lassign $row mode corner domain clock count first last skew cells verdict
  report [format "%-8s %-6s %-6s %-9s %6d %8.3f %8.3f %8.3f %6d  %s" \
    $mode $corner $domain $clock $count $first $last $skew $cells $verdict]
}
report
foreach note $notes {
  report $note
}
check_finish
