#!/usr/bin/env tclsh
# ==============================================================================
# run.tcl : scan shift simulation of the placed or final netlist
# ==============================================================================

set here    [file dirname [file normalize [info script]]]
set results build/flow/results/ihp-sg13g2/regen/base
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal}

set db_file ""
set netlist ""
set chains_file ""
set out_dir build/scan/shift_sim
set self_test 0
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    --db        { set arguments [lassign $arguments db_file] }
    --netlist   { set arguments [lassign $arguments netlist] }
    --chains    { set arguments [lassign $arguments chains_file] }
    --out       { set arguments [lassign $arguments out_dir] }
    --self-test { set self_test 1 }
    default {
      puts "usage: run.tcl \[--db FILE | --netlist FILE\] \[--chains FILE\] \[--out DIR\] \[--self-test\]"
      exit 2
    }
  }
}
if {$db_file eq "" && $netlist eq ""} {
  set db_file [expr {[file exists $results/6_final.odb] ? "$results/6_final.odb" : "$results/3_place.odb"}]
}
if {$chains_file eq ""} {
  set chains_file $results/regen.chains
}
file mkdir $out_dir

set ::passed 0
set ::failed 0

proc result {name ok {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed == 0 && $::passed > 0 ? 0 : 1}]
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# Only flops count, since a lockup latch passes its bit in the same cycle.
proc chain_flops {file} {
  set flops [dict create]
  set channel [open $file r]
  set chain -1
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
      set chain [lindex $words 1]
      dict set flops $chain {}
    } elseif {[string is integer -strict [lindex $words 0]] && $chain >= 0} {
      dict lappend flops $chain [lindex $words 1]
    }
  }
  close $channel
  return $flops
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's models are used without their specify blocks, which Icarus does
# not read, and their timing-check copies of the inputs are mapped back to
# the inputs. Flops and latches get 1 ns on Q, because with a zero-delay
# clock tree a flop would otherwise see its neighbour's new value.
proc cell_models {kit file} {
  set input  [open $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v r]
  set output [open $file w]
  set in_specify 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*specify\s*$} $line]} {
      set in_specify 1
    }
    if {$in_specify || [regexp {^\s*wire delayed_} $line]} {
      set in_specify [expr {$in_specify && ![regexp {^\s*endspecify} $line]}]
      continue
    }
    regsub -all {delayed_} $line {} line
    regsub {^(\s*)buf \((Q|Q_N), } $line {\1buf #1 (\2, } line
    puts $output $line
  }
  close $input
  close $output
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# A fault is given as two neighbouring flops of a chain. The second takes its
# scan input from the net that feeds the first, so the chain is one flop
# short. The names come from the chains file, because hold buffers on the
# routed chains stop the chain tracer of check_chains.tcl.
proc write_netlist {db_file file {fault {}}} {
  set script [file join [file dirname $file] write_netlist.tcl]
  set channel [open $script w]
  puts $channel "read_db $db_file"
  if {$fault ne {}} {
    lassign $fault first second
    puts $channel "set block \[ord::get_db_block\]"
    puts $channel "set first \[\$block findInst [list $first]\]"
    puts $channel "set second \[\$block findInst [list $second]\]"
    puts $channel "set net \[\[\$first findITerm SCD\] getNet\]"
    puts $channel "\[\$second findITerm SCD\] disconnect"
    puts $channel "\[\$second findITerm SCD\] connect \$net"
  }
  puts $channel "write_verilog $file"
  close $channel
  exec openroad -no_init -no_splash -threads 3 -exit $script >@ stdout 2>@ stderr
}

proc simulate {netlist lengths name} {
  global kit macros out_dir here
  set sources [list $here/scan_shift_tb.sv $netlist $out_dir/cells.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
  foreach macro $macros {
    lappend sources $kit/sg13g2_sram/verilog/$macro.v
  }
  exec iverilog -g2012 -o $out_dir/$name.vvp -s scan_shift_tb {*}$sources >@ stdout 2>@ stderr
  set plusargs {}
  dict for {chain length} $lengths {
    lappend plusargs "+length$chain=$length"
  }
  set status [catch {exec vvp -n $out_dir/$name.vvp {*}$plusargs 2>@1} output]
  set channel [open $out_dir/$name.log w]
  puts $channel $output
  close $channel
  return [list $status $output]
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

if {[catch {
  set flops [chain_flops $chains_file]
  if {[dict size $flops] != 8} {
    error "$chains_file describes [dict size $flops] chains"
  }
  set lengths [dict map {chain names} $flops {llength $names}]
  cell_models $kit $out_dir/cells.v
  if {$netlist eq ""} {
    set netlist $out_dir/regen_scan.v
    write_netlist $db_file $netlist
  }
  lassign [simulate $netlist $lengths shift] status output
} message]} {
  result "shift simulation runs" 0 $message
  finish
}

# The bench's own verdict lines are counted here.
set bench_total 0
foreach line [split $output "\n"] {
  if {[regexp {^(PASS|FAIL)  (.*)$} $line -> verdict text]} {
    incr bench_total
    result $text [expr {$verdict eq "PASS"}] ""
  } elseif {[regexp {^chain \d+ cycle} $line]} {
    puts $line
  }
}
if {$bench_total != 8} {
  result "shift simulation reports 8 chains" 0 "$bench_total chain results, see $out_dir/shift.log"
}

if {$self_test} {
  if {$db_file eq ""} {
    result "self-test has a database to break" 0 "give --db"
    finish
  }
  set status [catch {
    write_netlist $db_file $out_dir/regen_broken.v [lrange [dict get $flops 3] 99 100]
    lassign [simulate $out_dir/regen_broken.v $lengths broken] sim_status broken_output
  } message]
  if {$status} {
    result "broken chain 3 fails the shift simulation" 0 $message
  } else {
    result "broken chain 3 fails the shift simulation" \
      [regexp -line {^FAIL  chain 3:} $broken_output] \
      "the bench did not fail chain 3, see $out_dir/broken.log"
  }
}
finish
