# refs_top placement: global, repair and legalization around the fixed partitions

source [file join [file dirname [info script]] setup.tcl]

read_stage pdn
read_constraints
set_upper_layer_rc

# A buffer on every port. Those of the north ports come to rest in the north
# strip, right above their partition pins. Case analysis holds scan_en and
# test_mode in the flow's constraints, so buffer_ports leaves them out.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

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
