# refs_part routing: global route, antennas, detailed route and fill

source [file join [file dirname [info script]] setup.tcl]

read_corner_stage clock
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global route
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) 0.25
set congestion_report [report_file route congestion]
global_route -congestion_report_file $congestion_report -verbose

# timing on the global routes, before the wires are drawn
estimate_parasitics -global_routing
report_corner_summary global_route

# ASAP7's technology LEF has no antenna rules, so the check is expected to
# find nothing. It stays in the flow, because any count above 0 means the
# rules changed and the repair needs a diode cell.
set antenna_faults [check_antennas -report_file [report_file route antennas_global]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults on the global routes, see [report_file route antennas_global]"
}

# detailed route
detailed_route -output_drc [report_file route drc] -verbose 1 -spread_off_track
set router_violations [detailed_route -check_only -output_drc [report_file route drc_final]]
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

# The database is written before any extraction, which drops the router's
# patches from it.
write_db $env(BUILD_DIR)/route.odb

# Timing on extracted wires. ASAP7 has one set of extraction rules, so the
# ECO stage reads this file for both corners.
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $env(BUILD_DIR)/route.spef
report_corner_summary route
run_hook after_route
