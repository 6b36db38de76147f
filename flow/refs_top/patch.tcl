# refs_top repair of the last misses on the routed database, after the ECO
# round, with its own margins

source [file join [file dirname [info script]] setup.tcl]

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the timing as loaded. With the extracted
# wires read first, the pick is within about 10 ps of sign-off's. The wires
# are the ECO round's own (eco.spef): final.spef is rewritten by every stage
# that ends the layout, and a patch run on its own read the last patch's.
read_top_corner_stage eco
set_upper_layer_rc
read_spef -corner slow $env(BUILD_DIR)/eco.spef
read_spef -corner fast $env(BUILD_DIR)/eco.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_summary patch_start

remove_fillers
global_route -start_incremental

# Port gates. Sign-off read their enables from axi_wready up to 19 ps worse
# than the ECO round did, so each gate whose enable has less than 15 ps left
# gets a buffer in front of its clock. One at most: a second one put the
# gate's registers about 11 ps later, and core skew in flat timing from 68.1 to
# 79.4 ps, against release 1.1's 64.6 ps.
set port_gate_report [open [report_file patch port_gates] w]
foreach pin [get_pins -hierarchical {*u_port_gate*/ENA *u_port_side_gate*/ENA}] {
  set gate [get_cells -of_objects $pin]
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  set slack_before [get_property $pin slack_max]
  set buffers {}
  while {[llength $buffers] < 1 && [get_property $pin slack_max] < 15.0} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name clock_port_delay -net_name clock_port_delay]
    lappend buffers $buffer
    set clock_pin [get_pins [get_full_name $buffer]/A]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  puts $port_gate_report [format "%-60s enable slack %6.1f ps, %d buffers, then %6.1f ps" \
    [get_full_name $gate] $slack_before [llength $buffers] [get_property $pin slack_max]]
}
close $port_gate_report

# The other misses are inputs of the partitions behind hold buffers. Hold
# keeps the ECO round's margin of 5 ps: the port-gate delays above move the
# output stage's registers later, and with no margin the fast corner ended
# at +1.1 ps on paths into them.
repair_timing -setup -setup_margin 15
unset_dont_use [get_lib_cells *HB*xp67*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells *HB*xp67*]
detailed_placement
global_route -end_incremental

finish_layout patch
