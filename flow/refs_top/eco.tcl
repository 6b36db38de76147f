# refs_top ECO round on the routed database, timed on its extracted wires

source [file join [file dirname [info script]] setup.tcl]

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the timing as loaded, so the extracted
# wires are read first. Read the other way round, the pick came from the
# clock tree without its wires, and hold repair put 110 ps of hold buffers
# on a north output (srch1_req_ready) that had 25 ps of hold slack against
# sign-off's pick, and then missed setup there in flat timing.
read_top_corner_stage route
set_upper_layer_rc
read_spef -corner slow $env(BUILD_DIR)/route.spef
read_spef -corner fast $env(BUILD_DIR)/route.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_summary eco_start

# Repair in all modes at both corners. The fillers make way for new cells and
# come back once the wires are drawn.
remove_fillers
global_route -start_incremental

# Partition balance on the extracted wires. The clock stage balances the
# trunk on estimated wires, and routed, the western half of the trunk came
# out slower: u_part2 and u_part3 took the clock 58 ps after u_part6 and
# u_part7, which put the core skew over 100 ps. All eight copies have the
# same view, so their pin arrivals compare them. Each earlier partition gets
# delay buffers in front of its leaf buffer, and as many in front of its
# region buffer, so that the top's registers beside it move with it, until
# the sum of the slow and the fast gap to the copy that was latest at the
# start is under half a buffer. That copy stays the reference even when one
# that took a buffer overtakes it. A buffer moves the sum by about 28 ps, so
# chasing the latest copy can go round for ever when the gaps do not fit in
# half a buffer, as they did not after the mends of the ring offsets (38.5,
# 38.2, 2.8, 0.0, 48.9, 58.9, 83.7 and 84.1 ps). The copies then end within
# half a buffer either side of the reference.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance [open [report_file eco balance] w]
set balanced 0
set reference -1
for {set round 0} {$round < 8} {incr round} {
  set sums {}
  for {set part 0} {$part < 8} {incr part} {
    set pin [get_pins u_part$part/core_clk]
    lappend sums [expr {[get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
  }
  if {$reference < 0} {
    set reference [lsearch -exact $sums [tcl::mathfunc::max {*}$sums]]
  }
  set target [lindex $sums $reference]
  puts $balance "round $round: [join [lmap sum $sums {format %.1f [expr {$target - $sum}]}] { }] ps behind u_part$reference"
  set added 0
  for {set part 0} {$part < 8} {incr part} {
    if {$target - [lindex $sums $part] < 14.0} continue
    foreach first [list clock_leaf_${part}_1 clock_region_${part}_1] {
      set delay [add_delay clock_balance_$balanced [[$block findInst $first] findITerm A]]
      set_dont_touch clock_balance_$balanced
      incr balanced
      incr added
    }
  }
  if {$added == 0} break
}
puts $balance "$balanced delay buffers"
close $balance
if {$added} {
  error "partitions still apart after 8 rounds, see [report_file eco balance]"
}
repair_design
repair_timing -setup -setup_margin 5

# Port gates. The output stage's clock gates take axi_wready late in the
# cycle, through the buffers that feed all their clones, and they sit ahead
# of their registers in the tree with 114 ps of setup. A gate whose enable
# still misses here gets a buffer in front of its clock, at most two. Its 64
# registers move with it, which costs core skew and hold, so this waits for
# the extracted wires.
#
# The tree builder sizes some of these gates as the DC clock gates, whose
# enable setup at the slow corner is about 47 ps longer than that of the
# plain ones (107 against 60 ps at the first points of the table). On the
# mended RTL's layout u_merge.g_out_word[6] came out as ICGx8DC, with 122 ps
# of setup, and missed by 0.6 fs at sign-off after three delay buffers, so
# each port gate is first swapped for the plain ICGx5 of its threshold
# voltage.
set port_gate_report [open [report_file eco port_gates] w]
set port_delays 0
foreach pin [get_pins -hierarchical {*u_port_gate*/ENA *u_port_side_gate*/ENA}] {
  set gate [get_cells -of_objects $pin]
  set master [get_property $gate ref_name]
  if {[string match ICG*DC_ASAP7_75t_* $master]} {
    set plain [regsub {^ICG.*DC_} $master ICGx5_]
    replace_cell [get_full_name $gate] $plain
    puts $port_gate_report [format "%-60s %s swapped for %s" [get_full_name $gate] $master $plain]
  }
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
