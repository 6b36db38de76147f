# refs_top clock trees: a balanced core_clk trunk in the band to the eight
# partition clock pins, the top's registers on regional trees that hang off
# the trunk matched to the partitions' insertion delay, then repair in every
# mode at both corners

source [file join [file dirname [info script]] setup.tcl]

read_top_corner_stage place
read_constraints
set_upper_layer_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]

# Spare flops join the register trees only once they are built.
source $flow_lib/spares.tcl
set spare_clocks [detach_spare_clocks]



# Trunk geometry from the partition clock pins, each at the middle of its
# partition's south edge. The trunk runs along the top rows of the band.
set part_clock_pins {}
set pin_x {}
foreach inst [partitions] {
  set iterm [$inst findITerm core_clk]
  if {[$iterm getNet] ne $port_net} {
    error "[$inst getName]/core_clk is not on the core_clk port net"
  }
  $iterm disconnect
  lappend part_clock_pins $iterm
  set box [$iterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set part_south [expr {double([[[lindex [partitions] 0] getBBox] yMin]) / $dbu}]
set trunk_y [expr {$part_south - 4.0}]
set region_y [expr {$part_south - 6.0}]
set step [expr {([lindex $pin_x 1] - [lindex $pin_x 0]) / 2.0}]
proc middle {a b} {
  global pin_x
  return [expr {([lindex $pin_x $a] + [lindex $pin_x $b]) / 2.0}]
}

# A run of the trunk from x0 to x1, with a buffer every half partition pitch
# (89 um), so each buffer drives one equal length of wire.
proc trunk_run {name input_net x0 x1} {
  global step trunk_y
  set count [expr {max(1, round(abs($x1 - $x0) / $step))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set net [clock_buffer ${name}_$index BUFx12f_ASAP7_75t_L $net $x $trunk_y]
  }
  return $net
}

# The clock comes down the channel between u_part3 and u_part4 on M7 to the
# centre buffer. From there the trunk splits at the middle, the quarter and
# the eighth points. Under each partition pin a leaf buffer drives the pin,
# and a region buffer beside it drives the top's registers of that stretch.
# The centre buffer is left open while the register trees are built, so the
# tree builder does not buffer the trunk again.
set centre_x [middle 3 4]
set centre_net [clock_buffer clock_centre BUFx12f_ASAP7_75t_L NULL $centre_x $trunk_y]
set trunk_net [clock_buffer clock_trunk BUFx12f_ASAP7_75t_L $centre_net $centre_x $trunk_y]
set region_nets {}
foreach {side quarter eighths} [list west [middle 1 2] [list [middle 0 1] [middle 2 3]] \
                                     east [middle 5 6] [list [middle 4 5] [middle 6 7]]] {
  set quarter_net [trunk_run clock_trunk_$side $trunk_net $centre_x $quarter]
  foreach eighth $eighths {
    set eighth_net [trunk_run clock_trunk_[expr {int($eighth)}] $quarter_net $quarter $eighth]
    for {set part 0} {$part < 8} {incr part} {
      if {abs([lindex $pin_x $part] - $eighth) < $step * 1.5} {
        set leaf_net [trunk_run clock_leaf_$part $eighth_net $eighth [lindex $pin_x $part]]
        [lindex $part_clock_pins $part] connect $leaf_net
        dict set region_nets $part [trunk_run clock_region_$part $eighth_net $eighth [lindex $pin_x $part]]
      }
    }
  }
}

# The merge and the APB unit fill the middle of the band and hold most of the
# top's registers. Their region hangs off the centre through stages of the
# trunk's kind that run to the middle of those registers. Their deep tree
# then ends near the partitions' own, and only a short delay is left to add.
set clock_x [partition_clock_x]
set centre_sum 0.0
set centre_count 0
foreach iterm [$port_net getITerms] {
  if {[clock_region [$iterm getInst] $clock_x] eq "centre"} {
    set centre_sum [expr {$centre_sum + [microns [lindex [inst_center [$iterm getInst]] 0]]}]
    incr centre_count
  }
}
set centre_region_x [expr {$centre_sum / $centre_count}]
set feed_net [trunk_run clock_centre_feed $trunk_net $centre_x $centre_region_x]
dict set region_nets centre [clock_buffer clock_region_centre_1 BUFx12f_ASAP7_75t_L $feed_net $centre_region_x $region_y]

# Every core_clk sink of the top joins its region, clock gates as a whole.
set moved [dict create]
foreach iterm [$port_net getITerms] {
  set region [clock_region [$iterm getInst] $clock_x]
  move_pin $iterm [dict get $region_nets $region]
  dict incr moved $region
}
detailed_placement

# Each region buffer's output becomes the source of a clock of its own while
# the trees are built, so that every region gets a balanced tree with its
# clock gates in it. These clocks go again before timing.
set regions [dict keys $region_nets]
set period [get_property [get_clocks core_clk] period]
foreach region $regions {
  create_clock -name core_region_$region -period $period [get_pins clock_region_${region}*/Y]
}

# Register trees. Clock wires are priced on M5, whose resistance is about a
# third of the platform's clock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 -apply_ndr none -clone_clock_gates
[[$block findInst clock_centre] findITerm A] connect $port_net
foreach region $regions {
  delete_clock [get_clocks core_region_$region]
}
attach_spare_clocks $spare_clocks [report_file clock spare_clocks]
detailed_placement


# Register clock pins of each region, found by tracing each register's clock
# back to its region buffer. Spare flops have no timing paths, and those on
# feeds of their own come late, so they stay out of the balance.
set region_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [term_net $inst CLK]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^clock_region_(centre|[0-7])_?} [$driver getName] -> region]} break
    set net [term_net $driver [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  if {$driver ne "" && [info exists region]} {
    dict lappend region_pins $region [get_pins [$inst getName]/CLK]
  }
  unset -nocomplain region
}

# Mean latency of a set of register clock pins: late at the slow corner and
# early at the fast one
proc mean_arrival {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}



# Balance, a buffer at a time. Buffers and wires scale differently between
# the corners, so the sum of the slow and the fast gap is brought within half
# a buffer. First the centre region against the mean of the partitions, by
# delay in front of the centre region or of every partition, then each
# partition's region against its partition.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_upper_layer_rc
set balance [open [report_file clock balance] w]
set limit 14.0
set region_inputs [dict create]
foreach region $regions {
  dict set region_inputs $region [[$block findInst clock_region_${region}_1] findITerm A]
}
set leaf_inputs {}
for {set part 0} {$part < 8} {incr part} {
  lappend leaf_inputs [[$block findInst clock_leaf_${part}_1] findITerm A]
}
set added 0

foreach region [concat centre [lsearch -all -inline -not $regions centre]] {
  # A region with no registers but spares (u_part7's) has nothing to balance.
  if {![dict exists $region_pins $region]} {
    puts $balance "region $region has no registers to balance"
    continue
  }
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    if {$region eq "centre"} {
      set target {0.0 0.0}
      for {set part 0} {$part < 8} {incr part} {
        lassign [partition_latency $part] slow fast
        set target [list [expr {[lindex $target 0] + $slow / 8.0}] [expr {[lindex $target 1] + $fast / 8.0}]]
      }
    } else {
      set target [partition_latency $region]
    }
    set registers [mean_arrival [dict get $region_pins $region]]
    set slow_gap [expr {[lindex $target 0] - [lindex $registers 0]}]
    set fast_gap [expr {[lindex $target 1] - [lindex $registers 1]}]
    set gap [expr {$slow_gap + $fast_gap}]
    puts $balance [format "region %-6s registers %6.1f / %6.1f ps (%5d), partitions %6.1f / %6.1f ps, gap %6.1f / %6.1f ps" \
      $region {*}$registers [llength [dict get $region_pins $region]] {*}$target $slow_gap $fast_gap]
    flush $balance
    if {abs($gap) < $limit} break
    if {$gap > 0} {
      dict set region_inputs $region [add_delay clock_delay_$added [dict get $region_inputs $region]]
      incr added
    } elseif {$region eq "centre"} {
      for {set part 0} {$part < 8} {incr part} {
        lset leaf_inputs $part [add_delay clock_delay_$added [lindex $leaf_inputs $part]]
        incr added
      }
    } else {
      lset leaf_inputs $region [add_delay clock_delay_$added [lindex $leaf_inputs $region]]
      incr added
    }
    detailed_placement
  }
  if {abs($gap) >= $limit} {
    error "region $region still [format %.1f $gap] ps off its partitions, see [report_file clock balance]"
  }
}
puts $balance "slow / fast: late latency at the slow corner, early at the fast one"
close $balance

# Repair may resize the trunk but must not take it apart.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

report_corner_summary clock_tree
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 > [report_file clock_tree hierarchy_$corner]
}

# Repair at both corners, in all four modes at once. The partition's hold
# inside is 4 to 6 ps worse in flat timing than alone, so we keep 10 ps.
# Hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which the
# flow otherwise bars with the other xp sizes. They give more delay for their
# area than BUFx2, and with BUFx2 alone the top's hold buffers went over 10%
# of its cell area once spare cells changed the partition's views.
repair_design
repair_timing -setup -setup_margin 10


unset_dont_use [get_lib_cells *HB*xp67*]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells *HB*xp67*]
detailed_placement
global_connect
estimate_parasitics -placement

check_placement -verbose -report_file_name [report_file clock placement]
check_supplies [report_file clock supplies]
report_corner_summary clock
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 > [report_file clock hierarchy_$corner]
}
save_stage clock {def}
