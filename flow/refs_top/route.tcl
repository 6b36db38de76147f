# refs_top routing: global route on M2 to M7, antennas, detailed route and fill

source [file join [file dirname [info script]] setup.tcl]

read_top_corner_stage clock
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_upper_layer_rc

# global route
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file [report_file route congestion] -verbose

# timing on the global routes, before the wires are drawn
estimate_parasitics -global_routing
report_corner_summary global_route

# ASAP7's technology LEF has no antenna rules, so the check is expected to
# find nothing. Any count above 0 means the rules changed and the repair
# needs a diode cell.
set antenna_faults [check_antennas -report_file [report_file route antennas_global]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults on the global routes, see [report_file route antennas_global]"
}

# detailed route
detailed_route -output_drc [report_file route drc] -verbose 1
detailed_route -check_only -output_drc [report_file route drc_final]
set in [open [report_file route drc_final]]
set router_violations [regexp -all -line {^violation type} [read $in]]
close $in
if {$router_violations > 0} {
  error "$router_violations router violations left, see [report_file route drc_final]"
}
set antenna_faults [check_antennas -report_file [report_file route antennas]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults after detailed route, see [report_file route antennas]"
}

# Every row is filled, since the rule deck checks row fill. Plain fillers
# only, because decap cells placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

check_placement -verbose -report_file_name [report_file route placement]
check_supplies [report_file route supplies]
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults after fill"
}

# Final files are written before any extraction, which drops the router's
# patches from the database.
write_def $env(BUILD_DIR)/final.def
write_verilog -remove_cells [list $env(TAP_CELL) FILLER* DECAP*] $env(BUILD_DIR)/final.v
write_db $env(BUILD_DIR)/final.odb

# timing on extracted wires
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $env(BUILD_DIR)/route.spef
report_corner_summary route
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 > [report_file route hierarchy_$corner]
}

file copy -force $env(BUILD_DIR)/final.odb $env(BUILD_DIR)/route.odb
