# ==============================================================================
# cts.tcl : macro branches, balance and repair on the built tree
# ==============================================================================

set flow_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Macro branches
# ------------------------------------------------------------------------------

# The macro clock pins that cts_tree.tcl held off the tree join the branch of
# their capture registers: the net one level above the registers' most common
# leaf net, or one of their leaf nets, the first with room under the fanout
# limit of 8. A macro clocked a buffer ahead of its registers gains read time.
set block [ord::get_db_block]
if {![info exists ::tree_macro_branches] || $::tree_macro_branches eq {}} {
  error "cts.tcl: no macro clock pins were held off the tree"
}
proc tree_fanout {net} {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  return $fanout
}
foreach branch $::tree_macro_branches {
  lassign $branch macro_name clock_terms registers
  set macro [$block findInst $macro_name]

  set leaf_count [dict create]
  foreach register $registers {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    dict incr leaf_count [$net getName]
  }
  set leaves [lsort -stride 2 -index 1 -integer -decreasing $leaf_count]
  set leaf [$block findNet [lindex $leaves 0]]
  set candidates {}
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend candidates [$iterm getNet]
      }
    }
  }
  foreach {name count} $leaves {
    lappend candidates [$block findNet $name]
  }

  # The ring's two clock pins may land on two nets of the branch when no
  # net has room for both.
  foreach term $clock_terms {
    set chosen NULL
    foreach net $candidates {
      if {[tree_fanout $net] < 8} {
        set chosen $net
        break
      }
    }
    if {$chosen eq "NULL"} {
      error "cts.tcl: no branch of $macro_name has room for clock pin $term"
    }
    [$macro findITerm $term] connect $chosen
    puts [format "cts.tcl: %s %s joins %s (fanout %d)" $macro_name $term [$chosen getName] [tree_fanout $chosen]]
  }
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# Mean late arrival at the given clock pins.
proc tree_mean_arrival {pins} {
  if {[llength $pins] == 0} {
    error "cts.tcl: no clock pin to measure"
  }
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count < [llength $pins] / 2} {
    error "cts.tcl: $count of [llength $pins] clock pins have an arrival"
  }
  return [expr {$sum / $count}]
}

# A clock's register clock pins, less those of the given instances.
proc tree_clock_pins {clock_name except} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {![string match $except [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Puts cells in front of the load pins, one at a time on the net that now
# drives them, until the measured pins reach the target arrival. Delay
# gates serve the long controller branches, and a trunk that every leaf of
# a domain shares gets clock buffers only, whose delay tracks the tree's own
# over the corners.
proc tree_delay_branch {name loads measured target {kind delay}} {
  set driver_inst [get_cells -of_objects [lindex $loads 0]]
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set location [[$block findInst [get_full_name $driver_inst]] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  set steps [expr {$kind eq "buffer" ? 12 : 8}]
  set tolerance [expr {$kind eq "buffer" ? 0.06 : 0.15}]
  for {set step 0} {$step < $steps} {incr step} {
    set arrival [tree_mean_arrival $measured]
    set deficit [expr {$target - $arrival}]
    if {$deficit < $tolerance} {
      break
    }
    if {$kind eq "buffer"} {
      set cell sg13g2_buf_2
    } else {
      set cell [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : ($deficit > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    }
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name ${name}_delay_$step -net_name ${name}_delay_${step}_clock
    estimate_parasitics -placement
  }
  set arrival [tree_mean_arrival $measured]
  puts [format "cts.tcl: %s at %.3f ns after %d cells, target %.3f ns" $name $arrival $step $target]
}

# A controller's sequencer and scan_en synchronizer are clocked ahead of its
# gate and multiplexer and count in the domain's skew. The tree builder
# balances them itself as a rule, and ignores set_clock_latency on pins, so
# any shortfall is made up here with delay cells, one leaf net at a time.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement

foreach {controller clock_name} {u_occ_core clk_core u_occ_smp clk_smp} {
  set sequencer [get_cells -filter "ref_name =~ sg13g2_*df*" $controller.*]
  set sequencer_pins [get_pins -of_objects $sequencer -filter "name == CLK"]
  if {[llength $sequencer_pins] == 0} {
    error "cts.tcl: no sequencer flip-flop in $controller"
  }
  set target [tree_mean_arrival [tree_clock_pins $clock_name $controller.*]]
  set leaf_nets {}
  foreach pin $sequencer_pins {
    lappend leaf_nets [get_full_name [get_nets -of_objects $pin]]
  }
  set leaf_index 0
  foreach leaf_net [lsort -unique $leaf_nets] {
    set loads {}
    foreach pin $sequencer_pins {
      if {[get_full_name [get_nets -of_objects $pin]] eq $leaf_net} {
        lappend loads $pin
      }
    }
    tree_delay_branch ${controller}_sequencer_$leaf_index $loads $loads $target
    incr leaf_index
  }
}

# clk_cfg and clk_core are timed against each other in func and in shift,
# where scan_clk drives both trees, and the tree builder balances each clock
# on its own. In shift, scan_clk reaches the cfg tree without the clk_core
# controller's gate and the larger core tree, so the cfg leaves came 0.45 to
# 0.6 ns early (r06), and hold repair padded every cfg to core path with
# delay cells, those into the SRAM write data among them. The shift balance
# therefore goes below u_mux_cfg, where both clocks pass, and clk_cfg makes
# up the rest of its own deficit ahead of the multiplexer.
set cfg_pins  [tree_clock_pins clk_cfg {}]
set core_pins [tree_clock_pins clk_core u_occ_core.*]
set cfg_root  [get_pins u_mux_cfg.u_cell/X]
set cfg_trunk [get_pins -of_objects [get_nets -of_objects $cfg_root] -filter "direction == input"]

set_case_analysis 1 [get_ports {scan_mode scan_en}]
tree_delay_branch scan_clk_cfg_balance $cfg_trunk $cfg_pins [tree_mean_arrival $core_pins] buffer

set_case_analysis 0 [get_ports {scan_mode scan_en}]
tree_delay_branch clk_cfg_balance [get_pins u_mux_cfg.u_cell/A0] $cfg_pins [tree_mean_arrival $core_pins]

unset_case_analysis [get_ports {scan_mode scan_en}]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the clock arrival at the registers, which the
# constraints take from the tree once clock_tree_built is set. The flow has
# dropped SDC_FILE by this step, so the path comes under its own name.
set ::clock_tree_built 1
source $::env(REGEN_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns
source [file join $flow_dir clock_report.tcl]

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------

# The spare flip-flops are held from here on. They stay free until the tree
# is built and balanced, because both reconnect clock pins.
set spare_flops [get_cells -quiet spare_*]
foreach spare $spare_flops {
  if {[string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $spare] name]]} {
    set_dont_touch $spare
  }
}
