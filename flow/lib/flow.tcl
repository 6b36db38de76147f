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
# usable here, because repair resizes them. A design whose modes differ in
# case analysis names a layout SDC that times them all at once.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
    if {[info exists ::env(LAYOUT_SDC_FILE)] && $::env(LAYOUT_SDC_FILE) ne ""} {
      set sdc $::env(LAYOUT_SDC_FILE)
    }
  }
  read_checked_sdc $sdc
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
    if {[$master isFiller]} continue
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

# Distance in database units that a macro with its bottom edge at y must move
# up for every signal pin to sit on a track of its layer. Only horizontal pin
# layers are handled, and R0 and MY keep each pin's height over the bottom
# edge, so the orientation does not matter.
proc macro_track_shift {master y} {
  set shifts {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} {
          error "[$master getName]/[$mterm getName] is on [$layer getName], which is not horizontal"
        }
        set grid [track_grid [$layer getName]]
        set origin [lindex [$grid getGridPatternY 0] 0]
        set pitch [lindex [$grid getGridPatternY 0] 2]
        set pin_y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        lappend shifts [expr {(($origin - $pin_y) % $pitch + $pitch) % $pitch}]
      }
    }
  }
  set shifts [lsort -unique -integer $shifts]
  if {[llength $shifts] != 1} {
    error "[$master getName] has pins at [llength $shifts] different track offsets"
  }
  return [lindex $shifts 0]
}

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc is_buffer_inst {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

# Ports whose net does not meet exactly one buffer: an input read by anything
# else, or an output driven by anything but a buffer or read inside too
proc unbuffered_ports {} {
  set clock_ports [clock_port_names]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] != 1 || ![is_buffer_inst [[lindex $iterms 0] getInst]]} {
      lappend found $bterm
    }
  }
  return $found
}

# A buffer at every signal port but the clocks, kept by dont_touch with its
# port net, because repair otherwise takes port buffers out or loads the port
# net with cells of its own. buffer_ports leaves out inputs under case
# analysis, which get theirs from insert_buffer. Returns the buffers.
proc buffer_every_port {cell report} {
  buffer_ports -inputs -outputs -buffer_cell $cell
  foreach bterm [unbuffered_ports] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -buffer_name ${name}_port_buf -net_name ${name}_port
  }
  set missing [unbuffered_ports]
  if {[llength $missing] > 0} {
    error "[llength $missing] ports without a buffer of their own: [lmap bterm [lrange $missing 0 9] {$bterm getName}]"
  }

  set clock_ports [clock_port_names]
  set buffers {}
  set out [open $report w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      puts $out [format "%-24s none, nothing on the port" [$bterm getName]]
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend buffers $buffer
    puts $out [format "%-24s %-24s %s" [$bterm getName] [$buffer getName] [[$buffer getMaster] getName]]
  }
  close $out
  return $buffers
}
