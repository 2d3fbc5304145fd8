# ==============================================================================
# handoff.tcl : hand-off views from the routed database
# ==============================================================================

foreach variable {HANDOFF_VIEW HANDOFF_DB HANDOFF_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "handoff: $variable is not set"
    exit 1
  }
}
set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

if {$view ni {lef netlist spef lib sdc check_lef check_lib}} {
  puts "handoff: unknown view $view"
  exit 1
}
if {$view in {lef netlist spef lib sdc} && ![file readable $::env(HANDOFF_DB)]} {
  puts "handoff: no database at $::env(HANDOFF_DB)"
  exit 1
}

# ------------------------------------------------------------------------------
# Corner and mode
# ------------------------------------------------------------------------------

# A change adds its own constraints of a mode in eco/CHANGE/MODE.sdc, named
# by HANDOFF_EXTRA_SDC_DIR.
proc handoff_extra_sdc {mode} {
  if {![info exists ::env(HANDOFF_EXTRA_SDC_DIR)] || $::env(HANDOFF_EXTRA_SDC_DIR) eq ""} {
    return {}
  }
  return [glob -nocomplain [file join $::env(HANDOFF_EXTRA_SDC_DIR) $mode.sdc]]
}

# The SDC views carry the port budgets of the built tree at the slow corner.
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
if {$view eq "sdc"} {
  set corner slow
}
switch -- $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set cap_scale 1.12 }
  typ     { set cell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C;   set cap_scale 1.0 }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set cap_scale 0.88 }
  default {
    if {$view in {spef lib check_lib}} {
      puts "handoff: HANDOFF_CORNER must be slow, typ or fast, not '$corner'"
      exit 1
    }
  }
}

set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
if {$view eq "sdc" && $mode ni {func shift capture}} {
  puts "handoff: HANDOFF_MODE must be func, shift or capture, not '$mode'"
  exit 1
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# The standard cells come from the platform's copy of the kit's Liberty, as
# in the flow and in sign-off.
if {$view in {lib sdc}} {
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_$sram_corner.lib
  }
}

if {$view in {lef netlist spef lib sdc}} {
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

# The parasitics of the corner, read before the SDC so that at_mean_arrival
# picks its reference registers on the extracted tree.
if {$view in {lib sdc}} {
  set spef $out/regen_$corner.spef
  if {![file readable $spef] || [file size $spef] == 0} {
    puts "handoff: $spef is missing, write the spef view of $corner first"
    exit 1
  }
  read_spef $spef
  set ::clock_tree_built 1
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Pieces of the rectangle {x0 y0 x1 y1} that lie outside the cut rectangle.
proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$x0 < $cx0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
  set mx0 [expr {max($x0, $cx0)}]
  set mx1 [expr {min($x1, $cx1)}]
  if {$y0 < $cy0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
  return $pieces
}

proc inside {outline x y} {
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# The notch lies between the corner of the bounding box that the die polygon
# leaves out and the polygon's one vertex inside the box.
if {$view eq "lef"} {
  set die [$block getDieArea]
  set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set points [[$block getDieAreaPolygon] getPoints]
  set vertices {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend vertices [list [[$points get $i] getX] [[$points get $i] getY]]
  }
  set vertices [lsort -unique $vertices]
  set inner {}
  set missing {}
  foreach vertex $vertices {
    lassign $vertex x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set inner $vertex
    }
  }
  foreach corner_point [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                             [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]] {
    if {$corner_point ni $vertices} {
      set missing $corner_point
    }
  }
  if {[llength $vertices] != 6 || $inner eq "" || $missing eq ""} {
    puts "handoff: the die is not an L ([llength $vertices] vertices)"
    exit 1
  }
  set notch [list [expr {min([lindex $inner 0], [lindex $missing 0])}] \
                  [expr {min([lindex $inner 1], [lindex $missing 1])}] \
                  [expr {max([lindex $inner 0], [lindex $missing 0])}] \
                  [expr {max([lindex $inner 1], [lindex $missing 1])}]]
  set notch_um [lmap value $notch { expr {$value / double($dbu)} }]
  puts "handoff: notch [join $notch_um { }] um"
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

switch -- $view {
  lef {
    # write_abstract_lef obstructs the notch on every layer, as if the block
    # were a rectangle. The notch is cut out of every obstruction, and an
    # OVERLAP obstruction gives the L itself, so that the chip can place and
    # route the converter interface in the notch.
    set abstract $out/regen_abstract.lef
    write_abstract_lef $abstract
    set source [open $abstract]
    set lines [split [read $source] \n]
    close $source
    file delete $abstract

    set overlap [lmap rect [subtract $box $notch] {
      lmap value $rect { expr {$value / double($dbu)} }
    }]
    set result {}
    set in_obstruction 0
    set layer ""
    set layers {}
    foreach line $lines {
      if {!$in_obstruction} {
        lappend result $line
        if {[string trim $line] eq "OBS"} {
          set in_obstruction 1
          lappend result "    LAYER OVERLAP ;"
          foreach rect $overlap { lappend result "     RECT  [join $rect { }] ;" }
        }
        continue
      }
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        dict set layers $layer {}
        continue
      }
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        foreach piece [subtract $rect $notch] {
          dict lappend layers $layer [lmap value $piece { expr {$value / double($dbu)} }]
        }
        continue
      }
      if {[string trim $line] eq "END"} {
        dict for {name rects} $layers {
          if {![llength $rects]} continue
          lappend result "    LAYER $name ;"
          foreach rect $rects { lappend result "     RECT  [join $rect { }] ;" }
        }
        lappend result $line
        set in_obstruction 0
        continue
      }
      puts "handoff: unexpected line in the abstract's obstructions: $line"
      exit 1
    }
    set target [open $out/regen.lef w]
    puts -nonewline $target [join $result \n]
    close $target
  }

  netlist {
    # Fill cells hold no device and are left out. Antenna diodes stay, since
    # LVS must find them and timing counts their pin capacitance, so both
    # netlists hold the same cells as the database.
    set empty {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
      set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
      }]
      if {![llength $signals]} { lappend empty [$master getName] }
    }
    puts "handoff: left out of the netlists: [lsort $empty]"
    write_verilog -remove_cells $empty $out/regen.v
    write_verilog -include_pwr_gnd -remove_cells $empty $out/regen_pg.v
  }

  spef {
    # Sign-off scales the nominal rules' capacitance by 1.12 at the slow
    # corner and 0.88 at the fast one, and keeps the resistance.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    if {$cap_scale != 1.0} {
      adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
    }
    write_spef $out/regen_$corner.spef
  }

  lib {
    # write_timing_model would count the clock ports' driving cell into every
    # arc, so the model reads the func view without any driver. It sets the
    # SDC's derates aside by itself, so the arcs carry none.
    set sdc $out/regen_func.sdc
    if {![file readable $sdc] || [file size $sdc] == 0} {
      puts "handoff: $sdc is missing, write the sdc view of func first"
      exit 1
    }
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    file mkdir $out/check
    set model_sdc $out/check/model_func.sdc
    set target [open $model_sdc w]
    foreach line $lines {
      if {[regexp {^\s*(set_driving_cell|set_drive|set_input_transition)\M} $line]} continue
      puts $target $line
    }
    close $target
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name regen_$corner $out/regen_$corner.lib

    # The model lists the supplies as signal inputs. They become pg_pins on
    # voltage_maps of the corner's supply, to agree with the LEF.
    set model [open $out/regen_$corner.lib]
    set text [read $model]
    close $model
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
      puts "handoff: no nom_voltage in regen_$corner.lib"
      exit 1
    }
    set maps {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      switch -- [$term getSigType] {
        POWER   { set type primary_power;  set level $volts }
        GROUND  { set type primary_ground; set level 0.0 }
        default { continue }
      }
      set pin_pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set pg_pin "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
      if {[regsub $pin_pattern $text $pg_pin text] != 1} {
        puts "handoff: supply pin $name not found in regen_$corner.lib"
        exit 1
      }
      append maps "  voltage_map ($name, $level);\n"
    }
    regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
    set model [open $out/regen_$corner.lib w]
    puts -nonewline $model $text
    close $model
  }

  sdc {
    read_sdc constraints/$mode.sdc
    foreach extra [handoff_extra_sdc $mode] {
      read_sdc $extra
    }
    write_sdc -no_timestamp $out/regen_$mode.sdc

    # Reference registers of the port budgets
    set written [open $out/regen_$mode.sdc]
    set references [regexp -all -- {-reference_pin} [read $written]]
    close $written
    puts "handoff: regen_$mode.sdc $references delays against a reference register at $cell_corner"
    if {!$references} {
      puts "handoff: regen_$mode.sdc has no port delay against a register of the built tree"
      exit 1
    }
  }

  check_lef {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $out/regen.lef
    set master [[ord::get_db] findMaster regen]
    if {$master eq "NULL"} {
      puts "handoff: regen.lef holds no macro regen"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # Outline and obstructions
    set outline {}
    set obstruction_layers {}
    foreach box [$master getObstructions] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$box getTechLayer] getName]
      if {$layer eq "OVERLAP"} {
        lappend outline $rect
      } else {
        dict lappend obstruction_layers $layer $rect
      }
    }
    set notch [list [list 0 0 [$master getWidth] [$master getHeight]]]
    foreach rect $outline {
      set notch [concat {*}[lmap piece $notch { subtract $piece $rect }]]
    }
    if {[llength $outline] == 0 || [llength $notch] != 1} {
      puts "handoff: the OVERLAP obstruction does not give an L ([llength $outline] rectangles)"
      exit 1
    }
    set notch [lindex $notch 0]
    set failures 0
    dict for {layer rects} $obstruction_layers {
      foreach rect $rects {
        if {[subtract $rect $notch] ne [list $rect]} {
          puts "handoff: $layer obstruction [lmap value $rect { expr {$value / double($dbu)} }] reaches into the notch"
          incr failures
        }
      }
    }

    # Pins on the edges of the L
    set signal_pins {}
    set supply_pins {}
    set edges {}
    foreach term [$master getMTerms] {
      set name [$term getName]
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          if {[$term getSigType] in {POWER GROUND}} continue
          set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
          set x [expr {($x0 + $x1) / 2}]
          set y [expr {($y0 + $y1) / 2}]
          if {![inside $outline $x $y]} {
            set edge outside
          } elseif {![inside $outline $x [expr {$y0 - 1}]] || ![inside $outline $x [expr {$y1 + 1}]]} {
            set edge [expr {$y0 == 0 ? "south" : $y1 == [$master getHeight] ? "north" : "notch_horizontal"}]
            set wanted Metal2
          } elseif {![inside $outline [expr {$x0 - 1}] $y] || ![inside $outline [expr {$x1 + 1}] $y]} {
            set edge [expr {$x0 == 0 ? "west" : $x1 == [$master getWidth] ? "east" : "notch_vertical"}]
            set wanted Metal3
          } else {
            set edge inside
          }
          if {$edge in {outside inside} || [[$box getTechLayer] getName] ne $wanted} {
            puts "handoff: pin $name on [[$box getTechLayer] getName] is not on an edge of the L on its layer ($edge)"
            incr failures
            continue
          }
          dict lappend edges $edge [regsub {\[\d+\]$} $name {}]
        }
      }
      set layers [lsort -unique $layers]
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins "$name ([$term getSigType], $layers)"
        if {$layers ne "TopMetal1"} {
          puts "handoff: supply pin $name is on $layers, not on TopMetal1 alone"
          incr failures
        }
      } else {
        lappend signal_pins $name
      }
    }

    # Pins against the Liberty view
    read_liberty $out/regen_typ.lib
    set lib_pins {}
    foreach port [get_lib_pins regen_typ/regen/*] {
      if {![$port is_bus]} { lappend lib_pins [get_name $port] }
    }
    set only_lef [lmap name $signal_pins { if {$name in $lib_pins} continue; set name }]
    set only_lib [lmap name $lib_pins { if {$name in $signal_pins} continue; set name }]
    if {[llength $only_lef] || [llength $only_lib]} {
      puts "handoff: pins in regen.lef alone: $only_lef; in regen_typ.lib alone: $only_lib"
      incr failures
    }

    puts "handoff: regen.lef SIZE $width BY $height"
    puts "handoff: regen.lef notch [lmap value $notch { expr {$value / double($dbu)} }]"
    puts "handoff: regen.lef [llength $signal_pins] signal pins, supply pins [join $supply_pins {, }]"
    dict for {edge names} $edges {
      puts "handoff: regen.lef $edge edge, [llength $names] pins: [lsort -unique $names]"
    }
    puts "handoff: regen.lef obstruction layers OVERLAP [dict keys $obstruction_layers]"
    if {$failures} {
      puts "handoff: regen.lef FAILED, $failures faults"
      exit 1
    }
  }

  check_lib {
    set check $out/check
    file mkdir $check
    read_liberty $out/regen_$corner.lib
    set cell [get_lib_cells regen_$corner/regen]
    set bits 0
    foreach port [get_lib_pins regen_$corner/regen/*] {
      if {![$port is_bus]} { incr bits }
    }

    # report_lib_cell crashes on the model's arcs, so the pg_pins are found in
    # the text.
    set model [open $out/regen_$corner.lib]
    set supplies [lmap {line name} [regexp -all -inline {pg_pin\("(\w+)"\)} [read $model]] { set name }]
    close $model

    # Sample arcs on one instance
    set wrapper [open $check/wrapper_$corner.v w]
    puts $wrapper "module handoff_top (clk_core, clk_cfg, wdata, ready);"
    puts $wrapper "  input clk_core, clk_cfg, wdata;"
    puts $wrapper "  output ready;"
    puts $wrapper "  regen block (.clk_core(clk_core), .clk_cfg(clk_cfg), .s_axi_wdata({31'b0, wdata}), .sym_ready(ready));"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $check/wrapper_$corner.v
    link_design handoff_top
    set arcs {}
    foreach {from to role} {clk_core sym_ready {Reg Clk to Q} clk_cfg s_axi_wdata[0] setup} {
      with_output_to_variable text [list report_edges -from block/$from -to block/$to]
      set values [regexp -inline "$role\\s+\\^ -> \\^ (\\S+):\\S+\\s+\\^ -> v (\\S+):" $text]
      if {[llength $values] != 3} {
        puts "handoff: no $role arc from $from to $to in regen_$corner.lib"
        exit 1
      }
      lappend arcs "$from to $to $role [lindex $values 1]/[lindex $values 2] ns"
      if {$to eq "sym_ready"} {
        set clock_to_output [lrange $values 1 2]
      }
    }
    puts "handoff: regen_$corner.lib cell [get_full_name $cell], $bits signal pins, pg_pins [join $supplies { }], [join $arcs {, }] (rise/fall)"

    # The clock-to-output delay must fall from slow to typ to fast. The setup
    # of an input is its data path less the clock insertion, which is negative
    # here and rises towards fast, so it is only reported.
    set facts [open $check/clock_to_output_$corner.txt w]
    puts $facts $clock_to_output
    close $facts
    if {$corner eq "fast"} {
      set previous {}
      foreach name {slow typ fast} {
        set facts [open $check/clock_to_output_$name.txt]
        set current [read -nonewline $facts]
        close $facts
        foreach value $current before $previous {
          if {$before ne "" && !($value < $before)} {
            puts "handoff: clk_core to sym_ready is $value ns at $name, not below $before ns of the corner before"
            exit 1
          }
        }
        set previous $current
      }
      puts "handoff: clk_core to sym_ready falls from slow to typ to fast"
    }
  }
}
