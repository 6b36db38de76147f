# refs_top ECO round on the routed database: timing repair with incremental routing

source [file join [file dirname [info script]] setup.tcl]

read_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_upper_layer_rc

estimate_parasitics -placement
global_route -start_incremental
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental
detailed_route
global_connect

check_placement -verbose -report_file_name [report_file eco placement]
check_supplies [report_file eco supplies]
report_timing_summary eco
save_stage eco {def verilog}
