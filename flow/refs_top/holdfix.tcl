# refs_top hold fix on the routed database after the patch: hold buffers
# that setup pays for come off, and the last hold misses are mended at the
# extracted wires, with no change to the clock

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

# Hold buffers that setup now pays for. Repair put them in on earlier
# timing; on the extracted wires of the final layout some have hold to
# spare, such as the two on tin3_valid (hold +36.1 ps at the fast corner,
# setup +9.0 ps at the slow one). Along the worst setup path of each end
# under 20 ps, a hold buffer goes if the hold slack through its output, less
# its own fast delay and those already taken off that path, keeps 10 ps.
# The hold repair below then mends whatever falls under its margin.
set trim {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 20.0 -sort_by_slack] {
  set taken 0.0
  foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {![string match hold* $name] || $name in $trim} continue
    set input [get_pins $name/A]
    set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set kept [expr {[get_property $pin slack_min] - $delay - $taken}]
    if {$kept >= 10.0} {
      lappend trim $name
      set taken [expr {$taken + $delay}]
    }
  }
}
set trim_report [open [report_file holdfix trimmed] w]
puts $trim_report "[llength $trim] hold buffers taken off setup paths under 20 ps: $trim"
close $trim_report
if {[llength $trim] > 0} {
  remove_buffers {*}$trim
}
puts "hold buffers trimmed: [llength $trim]"

unset_dont_use [get_lib_cells *HB*xp67*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells *HB*xp67*]
detailed_placement
global_route -end_incremental

finish_layout holdfix
