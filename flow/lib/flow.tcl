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
