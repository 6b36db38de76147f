# refs_top ECO round on the routed database, timed on its extracted wires

source [file join [file dirname [info script]] setup.tcl]

read_top_corner_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_upper_layer_rc
read_spef -corner slow $env(BUILD_DIR)/route.spef
read_spef -corner fast $env(BUILD_DIR)/route.spef
report_corner_summary eco_start

# Repair in all modes at both corners. The fillers make way for new cells and
# come back once the wires are drawn.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# Port gates. The output stage's clock gates take axi_wready late in the
# cycle, through the buffers that feed all their clones, and they sit ahead
# of their registers in the tree with 114 ps of setup. A gate whose enable
# still misses here gets a buffer in front of its clock, at most two. Its 64
# registers move with it, which costs core skew and hold, so this waits for
# the extracted wires.
set port_gate_report [open [report_file eco port_gates] w]
set port_delays 0
foreach pin [get_pins -hierarchical {*u_port_gate*/ENA *u_port_side_gate*/ENA}] {
  set gate [get_cells -of_objects $pin]
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  set slack_before [get_property $pin slack_max]
  set count 0
  set buffers {}
  while {$count < 2 && [get_property $pin slack_max] < 5.0} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name clock_port_delay -net_name clock_port_delay]
    lappend buffers $buffer
    set clock_pin [get_pins [get_full_name $buffer]/A]
    incr count
    incr port_delays
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  puts $port_gate_report [format "%-60s enable slack %6.1f ps, %d buffers, then %6.1f ps" \
    [get_full_name $gate] $slack_before $count [get_property $pin slack_max]]
}
close $port_gate_report
# Hold is repaired to 5 ps at both corners. With no margin the fast corner
# ended at +3.3 ps at sign-off, on scan shift paths between the merge's
# output-stage registers into SI, which the repair leaves at its target.
unset_dont_use [get_lib_cells *HB*xp67*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells *HB*xp67*]
detailed_placement
global_route -end_incremental

finish_layout eco
