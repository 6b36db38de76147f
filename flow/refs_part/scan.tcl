# refs_part scan swap, before the grid and placement

source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan
scan_swap scan_en [report_file scan flops]
save_stage scan
