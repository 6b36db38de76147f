# refs_part views for the top: one corner's timing model, and the abstract

set flow_lib [file normalize [file join [file dirname [info script]] ../lib]]
source $flow_lib/flow.tcl
source $flow_lib/checks.tcl
set_thread_count $env(THREADS)

set corner $env(VIEW_CORNER)
set tree_stage views_tree

# Only this corner's cell libraries are loaded. With several corners in one
# session the fast view would get the slow clock-to-output.
if {$corner eq "slow"} {
  read_stage place
} else {
  read_stage $tree_stage
}

# The top drives the partition pins with its own cells, so the view leaves out
# the SDC's driving cell, which would otherwise be counted into every arc.
set ::timing_view 1
read_constraints

# The top times four modes, and scan enable and the BIST select switch in
# some of them, so the view must carry their arcs. Test mode stays at 0,
# because with it free the raw reset reaches the ready outputs.
unset_case_analysis [get_ports {scan_en bist_mode}]

# The placed partition has no clock tree yet, and a model of its bare clock
# net has a 2 pF clock pin and a minimum pulse width of 3 ns. A trial tree is
# built in the slow session and shared by the other corners. The clock stays
# ideal, as at the top's placement, so the views carry no insertion delay.
if {$corner eq "slow"} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  detailed_placement
  save_stage $tree_stage
}

# These views are estimates until the partition is routed: wires come from
# the placement, and the tree is a trial one.
estimate_parasitics -placement

write_timing_model -library_name refs_part_$corner -cell_name refs_part $env(VIEW_LIB)
puts "timing view $corner: $env(VIEW_LIB)"

report_checks -path_delay max -group_path_count 3 -format end > [report_file views ${corner}_setup]
report_checks -path_delay min -group_path_count 3 -format end > [report_file views ${corner}_hold]

# insertion delay of the trial tree, for balancing the top's tree later
set_propagated_clock [all_clocks]
report_clock_latency > [report_file views ${corner}_latency]

# abstract, from the slow session
if {$env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
  puts "abstract: $env(VIEW_LEF)"
}
