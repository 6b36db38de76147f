# refs_top hold fix on the routed database after the patch: the earliest
# leaves of the top's tree are lifted, hold buffers that setup pays for come
# off, and the last hold misses are mended at the extracted wires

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

# Early leaves. Core skew in flat timing spans the top's registers and the
# partition copies', and on the layout of 18c805c its early end was a few
# clock-gate clones of the APB unit (the write crossings' hold registers and
# send_message), 35 ps ahead of the top's mean, while the output stage's
# registers behind a port-gate delay make the late end. Each leaf net with a
# register more than 31 ps ahead of the top's mean, at the slow corner and
# midway between early and late arrival as flat timing takes it, gets one
# buffer in front of all its loads, which puts them about 10 ps later: still
# well ahead of the late end, and no longer ahead of the partitions'
# earliest registers. Hold into them is mended by the repair below.
proc slow_clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}
proc top_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set name [get_full_name $pin]
    if {[string match spare* $name]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "refs_part"} continue
    dict set arrivals $name [slow_clock_arrival $pin]
  }
  return $arrivals
}
set arrivals [top_register_arrivals]
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set lift_limit [expr {$mean - 31.0}]
set lift_report [open [report_file holdfix clock_lift] w]
puts $lift_report [format "top registers %d, slow-corner clock arrival mean %.1f ps, earliest %.1f, latest %.1f; leaves lifted below %.1f ps" \
  [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $lift_limit]
set early_nets {}
dict for {name time} $arrivals {
  if {$time < $lift_limit} {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net ni $early_nets} {
      lappend early_nets $net
    }
  }
}
set lifts {}
foreach net $early_nets {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set before [lmap pin $loads { slow_clock_arrival $pin }]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -buffer_name clock_lift -net_name clock_lift]
  set_dont_touch $buffer
  lappend lifts [list $net $loads $before [get_full_name $buffer]]
}
foreach lift $lifts {
  lassign $lift net loads before buffer
  set after [lmap pin $loads { slow_clock_arrival $pin }]
  puts $lift_report [format "%-70s %2d loads %6.1f to %6.1f ps, then %6.1f to %6.1f ps (%s)" $net [llength $loads] \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $buffer]
}
set values [dict values [top_register_arrivals]]
puts $lift_report [format "then: earliest %.1f, latest %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
close $lift_report
puts "leaves lifted: [llength $lifts]"

# Hold buffers that setup now pays for. Repair put them in on earlier
# timing; on the extracted wires of the final layout some have hold to
# spare, such as the two on tin3_valid (hold +36.1 ps at the fast corner,
# setup +9.0 ps at the slow one). Along the worst setup path of each end
# under 60 ps, a hold buffer goes if the hold slack through its output, less
# its own fast delay and those already taken off that path, keeps 10 ps.
# The hold repair below then mends whatever falls under its margin.
#
# The bound is 60 ps because flat timing reads paths from the centre region
# into the relays' regions up to about 42 ps worse than this flow: the
# partition views load the clock trunk more than the partitions' own clock
# inputs do, so the relays' clocks come later here. On the layout of
# e4cda63, u_merge.ready[2] to u_relay2 had +21.3 ps here and -20.2 ps in
# flat timing, behind three hold buffers with 61 ps of hold to spare. Paths
# from input ports keep their buffers, since flat timing reads their hold
# tighter than this flow, not their setup.
proc trim_hold_buffers {report_name keep} {
  set trim {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 60.0 -sort_by_slack] {
    set points [$path points]
    set start [get_full_name [[lindex $points 0] pin]]
    if {[llength [get_ports -quiet $start]] > 0} continue
    set taken 0.0
    foreach point $points {
      set pin [$point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {![string match hold* $name] || $name in $trim} continue
      set input [get_pins $name/A]
      set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
      set kept [expr {[get_property $pin slack_min] - $delay - $taken}]
      if {$kept >= $keep} {
        lappend trim $name
        set taken [expr {$taken + $delay}]
      }
    }
  }
  set trim_report [open [report_file holdfix $report_name] w]
  puts $trim_report "[llength $trim] hold buffers taken off setup paths under 60 ps: $trim"
  close $trim_report
  if {[llength $trim] > 0} {
    remove_buffers {*}$trim
  }
  puts "hold buffers trimmed: [llength $trim]"
}
trim_hold_buffers trimmed 10.0

# Setup of the port gates' enables. The port budgets count from the register
# nearest the mean clock arrival at every corner, which the lift above moves
# by a fraction of a picosecond; on the layout of a9a8598 sign-off then
# picked a reference register 0.8 ps later than on 18c805c, and its setup
# fell from +13.3 to +12.5 ps on axi_wready into the port gates, where this
# flow read +12.9 ps. Repair takes every path under 16 ps up to that margin
# before hold is mended.
repair_timing -setup -setup_margin 16
report_corner_summary holdfix_setup

# The repair also pads ends that meet the margin, which keeps hold through
# the routing that follows, but some padding lands on setup paths that flat
# timing reads tighter. On the layout of e4cda63 it put 768 buffers in for
# 24 ends that missed, three of them in front of u_relay3.main_word[9],
# whose hold then had 61.8 ps to spare, on a path from u_merge.ready[3] that
# flat timing missed by 20.4 ps. The trim above therefore runs again on the
# repaired layout, and a last repair mends only ends that it left under the
# margin.
unset_dont_use [get_lib_cells *HB*xp67*]
repair_timing -hold -hold_margin 5
trim_hold_buffers trimmed_after_repair 10.0
if {![info exists ::env(FLOW_HOOKS)] || ![file exists $::env(FLOW_HOOKS)/holdfix_repair.tcl]} {
  error "no hook holdfix_repair for the last hold repair"
}
run_hook holdfix_repair
set_dont_use [get_lib_cells *HB*xp67*]
detailed_placement
global_route -end_incremental

finish_layout holdfix
