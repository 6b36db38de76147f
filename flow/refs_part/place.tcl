# refs_part placement: global, scan stitch, repair and legalization

source [file join [file dirname [info script]] setup.tcl]

read_stage pdn
read_constraints

# Timing-driven placement would rebuffer scan enable with inverter pairs, so
# its net is held for the placement, and repair then gives it a tree of
# plain buffers that the floorplan check can follow.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1
global_placement -timing_driven -density $env(PLACE_DENSITY)
$scan_enable setDoNotTouch 0

# Chains follow the global placement, before repair adds buffers.
scan_stitch $env(SCAN_CHAINS) scan_in scan_out [report_file place chains]

# port buffers, kept through every repair
set port_buffers [buffer_every_port BUFx4_ASAP7_75t_R [report_file place port_buffers]]
puts "port buffers: [llength $port_buffers]"

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Spare clusters go into free sites of the placed design, after the stitch
# so that no chain takes their flops, and after repair so that the design's
# placement and tree stay as they were without them. A grid of 42 x 36 um
# leaves no row point more than 39 um from a grid point, and the clusters
# that the macros displace are made up where rows fall out of reach.
source $flow_lib/spares.tcl
insert_spares 42 36 36 [port_net core_clk] [report_file place spares]
global_connect

check_placement -verbose -report_file_name [report_file place placement]
check_macros [report_file place macros]
check_supplies [report_file place supplies]
check_timing_setup [report_file place constraints]
run_hook after_place

report_timing_summary place
save_stage place {def verilog}
