# refs_part placement: global, scan stitch, repair and legalization

source [file join [file dirname [info script]] setup.tcl]

read_stage pdn
read_constraints

global_placement -timing_driven -density $env(PLACE_DENSITY)

# Chains follow the global placement, before repair adds buffers.
scan_stitch $env(SCAN_CHAINS) scan_in scan_out [report_file place chains]

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect

check_placement -verbose -report_file_name [report_file place placement]
check_macros [report_file place macros]
check_supplies [report_file place supplies]
check_timing_setup [report_file place constraints]
run_hook after_place

report_timing_summary place
save_stage place {def verilog}
