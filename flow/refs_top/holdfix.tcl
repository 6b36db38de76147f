# refs_top hold fix on the routed database after the patch: the last hold
# misses at the extracted wires, with no change to the clock

source [file join [file dirname [info script]] setup.tcl]

# The patch repairs hold before its own port-gate delay buffers are routed,
# so the clocks of the output stage's registers come out a few ps later
# than it timed them, and hold on paths into them ends under the margin
# (+2.4 ps at the fast corner with a margin of 5). This round reads the
# wires as drawn, extracted wires first so that the port budgets' reference
# register is sign-off's, and mends only hold.
read_top_corner_stage patch
set_upper_layer_rc
read_spef -corner slow $env(BUILD_DIR)/patch.spef
read_spef -corner fast $env(BUILD_DIR)/patch.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_summary holdfix_start

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells *HB*xp67*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells *HB*xp67*]
detailed_placement
global_route -end_incremental

finish_layout holdfix
