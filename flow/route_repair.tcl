# ==============================================================================
# route_repair.tcl : buffers at the SRAM inputs after hold repair
# ==============================================================================

# Hold repair at global route puts delay cells on SRAM input nets and then
# runs no design repair, and a delay cell driving a long wire into an SRAM
# pin broke the macro's 0.595 ns slew limit at sign-off (r06: 21 pins). The
# estimates here read such pins at down to half of the extracted slew (r06),
# so the rule is drawn from the layout as well. Each SRAM input whose driver
# sits more than the reach below from the pin, or whose estimated slew is
# above 40% of the limit, gets its own buffer just outside the pin side's
# halo and capture strip, which drives only the last stretch.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set reach  60.0
set slew_bound [expr {0.4 * 0.5952}]
set halo   40.0
set row    3.78

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Hold cells before
# ------------------------------------------------------------------------------

proc hold_census {} {
  set hold_cells 0
  set on_macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr hold_cells
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
          incr on_macros
        }
      }
    }
  }
  return [list $hold_cells $on_macros]
}

proc worst_macro_input_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  return [list $worst $worst_pin]
}

lassign [hold_census] hold_cells hold_on_macros
lassign [worst_macro_input_slew] worst_before worst_before_pin
puts [format "route_repair: %d hold cells, %d of them drive SRAM inputs" $hold_cells $hold_on_macros]
puts [format "route_repair: worst SRAM input slew %.3f ns at %s before, global-route estimate" $worst_before $worst_before_pin]

# ------------------------------------------------------------------------------
# Buffers at the pins
# ------------------------------------------------------------------------------

global_route -start_incremental

set buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # Buffer row beyond the halo and the capture strip on the pin side
  set box    [$inst getBBox]
  set name   [string map {. _} [regsub {(\.g_sram)?\.u_sram$} [$inst getName] ""]]
  set region [$block findRegion ${name}_capture]
  set strip  0.0
  if {$region ne "NULL"} {
    foreach boundary [$region getBoundaries] {
      set strip [expr {max($strip, [micron [expr {[$boundary yMax] - [$boundary yMin]}]])}]
    }
  }
  if {[$inst getOrient] eq "R0"} {
    set buffer_y [expr {[micron [$box yMin]] - $halo - $strip - 2 * $row}]
  } else {
    set buffer_y [expr {[micron [$box yMax]] + $halo + $strip + $row}]
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    lassign [box_centre [$driver getBBox]] driver_x driver_y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach
        && [get_property $pin slew_max] <= $slew_bound} {
      continue
    }

    # The pin's antenna diode from route_prepare.tcl moves with it.
    set loads [list $pin]
    set diode ""
    set diode_distance $reach
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        continue
      }
      lassign [box_centre [$load getBBox]] load_x load_y
      set distance [expr {abs($pin_x - $load_x) + abs($pin_y - $load_y)}]
      if {$distance < $diode_distance} {
        set diode_distance $distance
        set diode [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    if {$diode ne ""} {
      lappend loads $diode
    }

    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list $pin_x $buffer_y] \
      -buffer_name sram_input_$buffers -net_name sram_input_${buffers}_net
    incr buffers
  }
}
puts "route_repair: $buffers buffers at SRAM inputs"

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_inputs.rpt

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
lassign [worst_macro_input_slew] worst_after worst_after_pin
puts [format "route_repair: worst SRAM input slew %.3f ns at %s after, global-route estimate" $worst_after $worst_after_pin]
report_worst_slack -max
report_worst_slack -min
