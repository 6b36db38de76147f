# refs_top ECO round on the routed database, timed on its extracted wires

source [file join [file dirname [info script]] setup.tcl]

read_top_corner_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_upper_layer_rc
read_spef -corner slow $env(BUILD_DIR)/route.spef
read_spef -corner fast $env(BUILD_DIR)/route.spef
report_corner_summary eco_start

# Repair in all modes at both corners. The fillers make way for new cells and
# come back once the wires are drawn.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# Port gates. The output stage's clock gates take axi_wready late in the
# cycle, through the buffers that feed all their clones, and they sit ahead
# of their registers in the tree with 114 ps of setup. A gate whose enable
# still misses here gets a buffer in front of its clock, at most two. Its 64
# registers move with it, which costs core skew and hold, so this waits for
# the extracted wires.
set port_gate_report [open [report_file eco port_gates] w]
set port_delays 0
foreach pin [get_pins -hierarchical *u_port_gate*/ENA] {
  set gate [get_cells -of_objects $pin]
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  set slack_before [get_property $pin slack_max]
  set count 0
  while {$count < 2 && [get_property $pin slack_max] < 5.0} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name clock_port_delay -net_name clock_port_delay]
    set_dont_touch $buffer
    set clock_pin [get_pins [get_full_name $buffer]/A]
    incr count
    incr port_delays
  }
  puts $port_gate_report [format "%-60s enable slack %6.1f ps, %d buffers, then %6.1f ps" \
    [get_full_name $gate] $slack_before $count [get_property $pin slack_max]]
}
close $port_gate_report
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental

# detailed route of the changed nets
detailed_route -output_drc [report_file eco drc] -verbose 1
detailed_route -check_only -output_drc [report_file eco drc_final]
set in [open [report_file eco drc_final]]
set router_violations [regexp -all -line {^violation type} [read $in]]
close $in
if {$router_violations > 0} {
  error "$router_violations router violations left, see [report_file eco drc_final]"
}
set antenna_faults [check_antennas -report_file [report_file eco antennas]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults after the ECO route, see [report_file eco antennas]"
}

# fill and checks
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose -report_file_name [report_file eco placement]
check_partitions [report_file eco partitions]
check_supplies [report_file eco supplies]
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults after fill"
}

# Final files are written before any extraction, which drops the router's
# patches from the database.
write_def $env(BUILD_DIR)/final.def
write_verilog -remove_cells [list $env(TAP_CELL) FILLER* DECAP*] $env(BUILD_DIR)/final.v
write_db $env(BUILD_DIR)/final.odb

# timing on the wires as drawn now
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $env(BUILD_DIR)/final.spef
report_corner_summary eco
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 > [report_file eco hierarchy_$corner]
}

# Hold buffers against the standard cells without taps and fillers. Repair
# names the buffers that it adds for hold after the reason.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq $env(TAP_CELL)} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set summary [open [report_file eco summary] a]
puts $summary [format "hold buffers %d, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $summary

file copy -force $env(BUILD_DIR)/final.odb $env(BUILD_DIR)/eco.odb
