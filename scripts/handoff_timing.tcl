# ==============================================================================
# handoff_timing.tcl : flat timing against the hand-off views
# ==============================================================================

foreach variable {HANDOFF_CHECK HANDOFF_OUT HANDOFF_CORNER HANDOFF_MODE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "handoff: $variable is not set"
    exit 1
  }
}
set check  $::env(HANDOFF_CHECK)
set out    $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# A change adds its own constraints of a mode in eco/CHANGE/MODE.sdc, named
# by HANDOFF_EXTRA_SDC_DIR.
proc handoff_extra_sdc {mode} {
  if {![info exists ::env(HANDOFF_EXTRA_SDC_DIR)] || $::env(HANDOFF_EXTRA_SDC_DIR) eq ""} {
    return {}
  }
  return [glob -nocomplain [file join $::env(HANDOFF_EXTRA_SDC_DIR) $mode.sdc]]
}

if {$check ni {arcs database views}} {
  puts "handoff: unknown timing check $check"
  exit 1
}
if {$mode ni {func shift capture}} {
  puts "handoff: HANDOFF_MODE must be func, shift or capture, not '$mode'"
  exit 1
}
switch -- $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set cap_scale 1.12 }
  typ     { set cell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C;   set cap_scale 1.0 }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set cap_scale 0.88 }
  default {
    puts "handoff: HANDOFF_CORNER must be slow, typ or fast, not '$corner'"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# The database side extracts its own parasitics as the spef view does, so
# that neither the written netlist nor the written SPEF takes part.
if {$check eq "database"} {
  if {![file readable $::env(HANDOFF_DB)]} {
    puts "handoff: no database at $::env(HANDOFF_DB)"
    exit 1
  }
  read_db $::env(HANDOFF_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  if {$cap_scale != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
  }

  # The timer sees the extraction only through a SPEF.
  set own_spef $out/check/database_${mode}_$corner.spef
  write_spef $own_spef
  read_spef $own_spef
  file delete $own_spef
} else {
  foreach view [list $out/regen.v $out/regen_$corner.spef] {
    if {![file readable $view] || [file size $view] == 0} {
      puts "handoff: $view is missing or empty"
      exit 1
    }
  }
  read_verilog $out/regen.v
  link_design regen
  read_spef $out/regen_$corner.spef
}
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The arcs are measured as write_timing_model takes them: without port
# budgets and without drivers. set_load stays, and the model's output tables
# are read at that load.
switch -- $check {
  arcs {
    rename set_input_delay  handoff_set_input_delay
    rename set_output_delay handoff_set_output_delay
    proc set_input_delay  {args} {}
    proc set_output_delay {args} {}
    proc set_driving_cell {args} {}
    source constraints/$mode.sdc
    foreach extra [handoff_extra_sdc $mode] {
      source $extra
    }
    rename set_input_delay  {}
    rename set_output_delay {}
    rename handoff_set_input_delay  set_input_delay
    rename handoff_set_output_delay set_output_delay
  }
  database {
    source constraints/$mode.sdc
    foreach extra [handoff_extra_sdc $mode] {
      source $extra
    }
  }
  views {
    set sdc $out/regen_$mode.sdc
    if {![file readable $sdc] || [file size $sdc] == 0} {
      puts "handoff: $sdc is missing or empty"
      exit 1
    }
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

if {$check in {database views}} {
  set result [open $out/check/slack_${check}_${mode}_$corner.txt w]
  foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "handoff: no $kind path in $mode at $corner"
      exit 1
    }
    set worst [lindex $ends 0]
    set slack [expr {[$worst slack] * 1e9}]
    set endpoint [get_full_name [[$worst path] pin]]
    puts $result [format "%-6s %-8s %-5s %10.4f  %s" $check $mode $kind $slack $endpoint]
    puts [format "handoff: %s timing of %s at %s, worst %s slack %.4f ns at %s" \
      $check $mode $corner $kind $slack $endpoint]
  }
  close $result
  exit 0
}

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

set clocks [lmap clock [all_clocks] { get_name $clock }]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]

proc write_arc {result kind port clock edge rf value} {
  puts $result [format "%-6s %-24s %-9s %-4s %-4s %9.5f" $kind $port $clock $edge $rf [expr {$value * 1e9}]]
}

# Setup and hold at an input: its latest or earliest data arrival less the
# capture clock's latency, with the check's own margin, as in the model. A
# port that reaches no register of the clock on a rising input is skipped.
proc input_arcs {result} {
  foreach clock $::clocks {
    set_input_delay 0 -clock $clock $::inputs
    foreach port $::inputs {
      foreach rf {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock} continue
          set side [$end min_max]
          set key [list [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [expr {$side eq "max" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin]}]
          if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
            dict set worst $key $margin
          }
        }
        if {![dict size $worst]} break
        dict for {key margin} $worst {
          write_arc $result {*}[lindex $key 0] [get_full_name $port] $clock [lindex $key 1] $rf $margin
        }
      }
    }
  }
}

# Clock to output: the latest arrival at the port from each clock edge.
proc output_arcs {result} {
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set latest {}
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ ([v^])max (\S+) ([v^]) } [$path tag] -> mark clock edge]} continue
        if {$clock ni $::clocks} continue
        set edge_rf [expr {$edge eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge_rf]}]
        set key [list $clock $edge_rf $rf]
        if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
          dict set latest $key $time
        }
      }
      $paths finish
    }
    dict for {key time} $latest {
      write_arc $result output [get_full_name $port] {*}$key $time
    }
  }
}

# write_timing_model sets every derate aside, so the arcs that must agree
# with the model are taken without them. The derated ones show how much the
# chip's own derates must cover.
foreach {name derated} {derated 1 flat 0} {
  if {!$derated} {
    unset_timing_derate
  }
  set result [open $out/check/arcs_${name}_$corner.txt w]
  puts $result "# port arcs of regen at $corner in $mode, flat timing[expr {$derated ? " with the derates" : ""}], ns"
  input_arcs $result
  output_arcs $result
  close $result
}
puts "handoff: flat port arcs of $corner written"
