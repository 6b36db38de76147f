# shared steps of the layout flow

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_stage {stage} {
  read_libraries
  read_db $::env(BUILD_DIR)/$stage.odb
}

# Constraints, wire values and cells that repair may not pick. Scan flops stay
# usable here, because repair resizes them.
proc read_constraints {} {
  read_checked_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
}

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

proc report_file {stage name} {
  file mkdir $::env(BUILD_DIR)/reports
  return $::env(BUILD_DIR)/reports/${stage}_$name.rpt
}

# The database goes last, so that make sees a stage as done only once every
# check of the stage has passed.
proc save_stage {stage {formats odb}} {
  if {"def" in $formats} {
    write_def $::env(BUILD_DIR)/$stage.def
  }
  if {"verilog" in $formats} {
    write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(BUILD_DIR)/$stage.v
  }
  write_db $::env(BUILD_DIR)/$stage.odb
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
}

proc report_timing_summary {stage} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [report_file $stage setup]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file $stage hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $stage limits]
  lassign [core_utilization] cell_area core_area utilization
  set summary [open [report_file $stage summary] w]
  puts $summary [format "setup WNS  %8.1f ps" [sta::worst_slack -max]]
  puts $summary [format "setup TNS  %8.1f ps" [sta::total_negative_slack -max]]
  puts $summary [format "hold WNS   %8.1f ps" [sta::worst_slack -min]]
  puts $summary [format "instances  %8d" [llength [[ord::get_db_block] getInsts]]]
  puts $summary [format "cell area  %8.1f um2 (cells, taps and macros)" $cell_area]
  puts $summary [format "core area  %8.1f um2" $core_area]
  puts $summary [format "utilization %7.1f %%" $utilization]
  close $summary
}

# Both corners for the stages from the clock tree on: slow cells for setup,
# fast cells for hold. The SRAM views are typical only and serve both.
proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(CELL_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc read_corner_stage {stage} {
  read_corner_libraries
  read_db $::env(BUILD_DIR)/$stage.odb
}

# Setup and hold at each corner, with the clock tree's skew and latency
proc report_corner_summary {stage} {
  report_timing_summary $stage
  set summary [open [report_file $stage summary] a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} name {setup hold} {
      puts $summary [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $name \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  close $summary
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > [report_file $stage skew_$corner]
    report_clock_latency -corner $corner -digits 1 > [report_file $stage latency_$corner]
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > [report_file $stage setup_$corner]
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > [report_file $stage hold_$corner]
  }
}

proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  return $grid
}

# Moves each macro up by the least amount that puts its pins on the tracks
# of their layer, and moves the grid's vias inside it by the same amount, so
# its supply pins stay joined. Only horizontal pin layers are handled, where
# the move is vertical. Returns one line per macro moved.
proc align_macros_to_tracks {} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set offsets {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getDirection] ne "HORIZONTAL"} {
            error "[$inst getName]/[$mterm getName] is on [$layer getName], which is not horizontal"
          }
          lappend offsets [list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set shifts {}
    foreach item $offsets {
      lassign $item layer_name pin_offset
      set grid [track_grid $layer_name]
      set origin [lindex [$grid getGridPatternY 0] 0]
      set pitch [lindex [$grid getGridPatternY 0] 2]
      # pin centre in the placed macro; MY and R0 keep the offset from the bottom edge
      set pin_y [expr {[$box yMin] + $pin_offset}]
      lappend shifts [expr {(($origin - $pin_y) % $pitch + $pitch) % $pitch}]
    }
    set shifts [lsort -unique -integer $shifts]
    if {[llength $shifts] != 1} {
      error "[$inst getName] has pins at [llength $shifts] different track offsets"
    }
    set shift [lindex $shifts 0]
    if {$shift == 0} continue

    # grid vias onto the macro's supply pins move with it
    set supply_layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend supply_layers [[$shape getTechLayer] getName]
        }
      }
    }
    set vias {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] && [via_bottom_layer $sbox] in $supply_layers && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
              && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            lappend vias [list $swire [$sbox getTechVia] [$sbox getBlockVia] \
              [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}] \
              [$sbox getWireShapeType] $sbox]
          }
        }
      }
    }
    foreach via $vias {
      lassign $via swire tech_via block_via via_x via_y shape sbox
      odb::dbSBox_destroy $sbox
      if {$tech_via ne "NULL"} {
        odb::dbSBox_create $swire $tech_via $via_x [expr {$via_y + $shift}] $shape
      } else {
        odb::dbSBox_create $swire $block_via $via_x [expr {$via_y + $shift}] $shape
      }
    }

    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
    lappend moved [format "%-20s up %5.3f um, %d grid vias moved" [$inst getName] \
      [expr {double($shift) / [$block getDbUnitsPerMicron]}] [llength $vias]]
  }
  return $moved
}
