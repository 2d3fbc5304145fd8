# ==============================================================================
# eco_util.tcl : steps shared by the ECO sessions
# ==============================================================================

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extracts the routed layout with the platform's rules and reads it at both
# corners. The rules are nominal, and sign-off scales their capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, so the copies here are
# scaled in the same way. Placement estimates are set up first, so that the
# nets that repair changes are estimated again while the others keep their
# extracted values.
proc eco_read_parasitics {folder} {
  file mkdir $folder
  estimate_parasitics -placement

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $folder/nominal.spef

  set handle [open $folder/nominal.spef]
  set text [read $handle]
  close $handle

  # A net without a wire (a net of the patch, or one that repair adds) is
  # left out of the extraction, and read_spef then gives it no wire at all.
  # On r11t the repair saw +0.115 ns of setup where the routed result had
  # -1.992 ns. Such nets take their placement estimate into the file, with
  # names in place of the estimate's own name map.
  set unrouted [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
      dict set unrouted [string map {\\ {}} [$net getName]] 1
    }
  }
  set added 0
  if {[dict size $unrouted] > 0} {
    estimate_parasitics -placement -spef_file $folder/estimate.spef
    set estimates [glob -nocomplain $folder/estimate*.spef]
    if {[llength $estimates] == 0} {
      error "eco_util.tcl: no estimate written in $folder"
    }
    set handle [open [lindex [lsort -decreasing $estimates] 0]]
    set estimate [read $handle]
    close $handle
    set names [dict create]
    set blocks {}
    set keep 0
    foreach line [split $estimate \n] {
      if {[regexp {^(\*\d+) (\S+)$} $line -> reference name]} {
        dict set names $reference $name
        continue
      }
      if {[string match "\*D_NET *" $line]} {
        set reference [lindex [split $line] 1]
        set name [expr {[dict exists $names $reference] ? [dict get $names $reference] : $reference}]
        set keep [dict exists $unrouted [string map {\\ {}} $name]]
        incr added $keep
      }
      if {$keep} {
        foreach {match reference} [lsort -unique -stride 2 [regexp -all -inline {(\*\d+)(?=[: ]|$)} $line]] {
          if {[dict exists $names $reference]} {
            set line [regsub -all "\\[string range $reference 0 end](?=\[: \]|\$)" $line [dict get $names $reference]]
          }
        }
        lappend blocks $line
        if {$line eq "*END"} {
          set keep 0
          lappend blocks ""
        }
      }
    }
    append text \n [join $blocks \n]
  }
  puts "eco_util.tcl: $added nets without a wire take their placement estimate"

  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "eco_util.tcl: no capacitance unit in $folder/nominal.spef"
    }
    set handle [open $folder/$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $folder/$corner.spef
  }
}

# ------------------------------------------------------------------------------
# Limit checks
# ------------------------------------------------------------------------------

# Pins over their slew, capacitance or fanout limit at one corner, as a dict
# of check name to pin names, read back from the timer's own report.
proc eco_limit_violators {corner file} {
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout \
    -violators > $file
  set found [dict create slew {} capacitance {} fanout {}]
  set section ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    switch -regexp -matchvar match -- $line {
      {^max (slew|capacitance|fanout)\s*$} {
        set section [lindex $match 1]
      }
      {^(\S+)\s.*\(VIOLATED\)\s*$} {
        if {$section eq ""} {
          error "eco_util.tcl: violation outside a section in $file: $line"
        }
        dict lappend found $section [lindex $match 1]
      }
    }
  }
  close $handle
  return $found
}

# ------------------------------------------------------------------------------
# Changes against the routed database
# ------------------------------------------------------------------------------

proc eco_terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Cells that are new or have a new master, and signal nets whose terminals
# differ from the flow's routed database or that have no wires, as a dict of
# insts and nets, each a dict of name to object.
proc eco_changes {base_file} {
  set block      [ord::get_db_block]
  set base_db    [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base_block [[$base_db getChip] getBlock]

  set insts [dict create]
  foreach inst [$block getInsts] {
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst eq "NULL" || [[$base_inst getMaster] getName] ne [[$inst getMaster] getName]} {
      dict set insts [$inst getName] $inst
    }
  }

  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terminals [eco_terminals $net]
    set base_net  [$base_block findNet [$net getName]]
    if {$base_net eq "NULL" || [eco_terminals $base_net] ne $terminals
        || ([$net getWire] eq "NULL" && [llength $terminals] > 1)} {
      dict set nets [$net getName] $net
    }
  }
  odb::dbDatabase_destroy $base_db
  return [dict create insts $insts nets $nets]
}

# Cells of the flow's routed database that now stand at another location or
# in another orientation, by name.
proc eco_moved_insts {base_file} {
  set block      [ord::get_db_block]
  set base_db    [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base_block [[$base_db getChip] getBlock]
  set moved {}
  foreach inst [$block getInsts] {
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst ne "NULL" && ([$base_inst getLocation] ne [$inst getLocation]
                                 || [$base_inst getOrient] ne [$inst getOrient])} {
      lappend moved [$inst getName]
    }
  }
  odb::dbDatabase_destroy $base_db
  return $moved
}

# ------------------------------------------------------------------------------
# Guides of a routed ECO result
# ------------------------------------------------------------------------------

# Gives each signal net without guides the guides of the same net in the
# first of the files where that net has guides and the same terminals.
# Returns the nets that are left without guides.
proc eco_copy_guides {files} {
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set wanted [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set wanted [$net getName] $net
    }
  }
  foreach file $files {
    set source_db    [odb::dbDatabase_create]
    odb::read_db $source_db $file
    set source_block [[$source_db getChip] getBlock]
    set copied 0
    dict for {name net} $wanted {
      set source_net [$source_block findNet $name]
      if {$source_net eq "NULL" || [llength [$source_net getGuides]] == 0
          || [eco_terminals $source_net] ne [eco_terminals $net]} {
        continue
      }
      foreach guide [$source_net getGuides] {
        set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
        set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
                    $via_layer [$guide getBox] [$guide isCongested]]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      }
      dict unset wanted $name
      incr copied
    }
    odb::dbDatabase_destroy $source_db
    puts "eco_util.tcl: $copied nets take their guides from [file tail $file]"
  }
  return [dict values $wanted]
}

# ------------------------------------------------------------------------------
# Nets for the incremental global route
# ------------------------------------------------------------------------------

# The incremental global route takes the nets that it saw change in its
# session. A net changed in an earlier session is therefore made again under
# its own name, with its type, its rule and its terminals, which marks it for
# the router.
# Spare cells and tie nets that a metal-only change used are dont_touch,
# which OpenDB enforces on every connection, so the flags are lifted for the
# renewal and set again.
proc eco_renew_net {block net} {
  set name   [$net getName]
  set type   [$net getSigType]
  set rule   [$net getNonDefaultRule]
  set held   [$net isDoNotTouch]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set held_insts {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_insts $inst
    }
  }
  $net setDoNotTouch 0
  foreach terminal [concat $iterms $bterms] {
    $terminal disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach terminal [concat $iterms $bterms] {
    $terminal connect $net
  }
  $net setDoNotTouch $held
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
}

# A spare whose signal pin lies under a kept Metal2 wire of another net
# cannot take its access via there without moving that wire (r17a: one
# Metal2 short that no iteration removed), so it is not taken, and only the
# change's own nets are routed again. The margin is half the Metal2 width
# and 0.05 um. Nets on the spare's own pins (its tie nets) do not count,
# since a change that takes the spare routes them again.
proc eco_blocked_spares {block dbu} {
  set margin [expr {round(0.15 * $dbu)}]
  set bin    [expr {5 * $dbu}]
  set pins   [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set own {}
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL"} {
          lappend own [[$other getNet] getName]
        }
      }
      set entry [list $inst [[$iterm getMTerm] getName] $own \
                   [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
          dict lappend pins "$x,$y" $entry
        }
      }
    }
  }
  set blocked [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last {}
        continue
      }
      if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                      $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {$last eq {}} {
        set last [list $x $y]
      }
      if {$layer eq "Metal2"} {
        lassign $last last_x last_y
        set x0 [expr {min($x, $last_x)}]
        set x1 [expr {max($x, $last_x)}]
        set y0 [expr {min($y, $last_y)}]
        set y1 [expr {max($y, $last_y)}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $pins "$bx,$by"]} {
              continue
            }
            foreach entry [dict get $pins "$bx,$by"] {
              lassign $entry inst pin own px0 py0 px1 py1
              if {[$net getName] in $own} {
                continue
              }
              if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
                dict set blocked [$inst getName] $pin [$net getName]
              }
            }
          }
        }
      }
      set last [list $x $y]
      if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  return $blocked
}
