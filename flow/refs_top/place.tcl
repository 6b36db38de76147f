# refs_top placement: global, repair and legalization around the fixed partitions

source [file join [file dirname [info script]] setup.tcl]

read_stage pdn
read_constraints
set_upper_layer_rc

global_placement -timing_driven -density $env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect

check_placement -verbose -report_file_name [report_file place placement]
check_partitions [report_file place partitions]
check_supplies [report_file place supplies]
check_timing_setup [report_file place constraints]

report_timing_summary place
save_stage place {def verilog}
