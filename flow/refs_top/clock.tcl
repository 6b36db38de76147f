# refs_top clock tree: the stock builder over the placed top, until the
# balanced trunk in the band replaces it

source [file join [file dirname [info script]] setup.tcl]

read_stage place
read_constraints
set_upper_layer_rc

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
global_connect

check_placement -verbose -report_file_name [report_file clock placement]
report_timing_summary clock
save_stage clock {def verilog}
