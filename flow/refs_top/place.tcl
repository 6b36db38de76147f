# refs_top placement: global, repair and legalization around the fixed partitions

source [file join [file dirname [info script]] setup.tcl]

read_stage pdn
read_constraints
set_upper_layer_rc

# A buffer on every port. Those of the north ports come to rest in the north
# strip, right above their partition pins. Case analysis holds scan_en and
# test_mode in the flow's constraints, so buffer_ports leaves them out.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair would take some port buffers out again, and every port that
# switches needs one.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}

global_placement -timing_driven -density $env(PLACE_DENSITY)

# Scan chains follow the global placement, before repair adds buffers.
# Each of the 32 slices of the top's scan flops joins one partition chain
# through a lockup latch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_count 32
set part_chains 4
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# A synchronizer's two stages stay next to each other in the path, so that
# the first stage feeds only the second.
set first_stage [dict create]
set second_stage [dict create]
foreach inst [scan_flops] {
  if {[regexp {^(.*_sync)\.first(\$.*)?$} [$inst getName] -> prefix]} {
    dict set first_stage $prefix $inst
  }
}
set units {}
set paired {}
foreach inst [scan_flops] {
  if {[regexp {^(.*_sync)\.q(\$.*)?$} [$inst getName] -> prefix] && [dict exists $first_stage $prefix]} {
    dict set second_stage [[dict get $first_stage $prefix] getName] $inst
    lappend paired $inst
  }
}
foreach inst [scan_flops] {
  if {$inst in $paired} continue
  set members [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend members [dict get $second_stage [$inst getName]]
  }
  lassign [inst_center $inst] x y
  set domain [clock_port $inst]
  if {$domain ni {core_clk apb_clk}} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  lappend units [list $members $x $y $domain]
}

# One path from the west end along the band, cut into slices of equal length
set units [lsort -integer -index 1 $units]
set total 0
foreach unit $units {
  incr total [llength [lindex $unit 0]]
}
set slices {}
set slice {}
set count 0
foreach unit $units {
  lappend slice $unit
  incr count [llength [lindex $unit 0]]
  if {$count >= round(double([llength $slices] + 1) * $total / $slice_count)} {
    lappend slices $slice
    set slice {}
  }
}
if {[llength $slice] > 0} {
  lappend slices $slice
}
if {[llength $slices] != $slice_count} {
  error "cut [llength $slices] slices, not $slice_count"
}

# Inside a slice, APB flops come first and core flops last, each group in
# columns of 3 um that snake north and south, west to east.
proc slice_order {slice} {
  set column_width [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set order {}
  foreach domain {apb_clk core_clk} {
    set columns [dict create]
    foreach unit $slice {
      if {[lindex $unit 3] eq $domain} {
        dict lappend columns [expr {[lindex $unit 1] / $column_width}] $unit
      }
    }
    set north 1
    foreach key [lsort -integer [dict keys $columns]] {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {!$north} {
        set column [lreverse $column]
      }
      foreach unit $column {
        foreach inst [lindex $unit 0] {
          lappend order [list $inst $domain]
        }
      }
      set north [expr {!$north}]
    }
  }
  return $order
}

# A lockup latch, open while the clock of the flop before it is low, so
# that the next flop takes the shifted bit half a period later whichever
# tree clocks it. It stands next to the flop that it feeds, because its
# output has only half a period at speed, while its input has a whole one.
proc add_lockup {name flop input_net x y} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  set output_net [odb::dbNet_create $block ${name}_q]
  connect_term $latch CLK [term_net $flop CLK]
  connect_term $latch D $input_net
  connect_term $latch Q $output_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

set out [open [report_file place chains] w]
set lockups {}
for {set index 0} {$index < $slice_count} {incr index} {
  set part [lindex [partitions] [expr {$index / $part_chains}]]
  set part_chain [expr {$index % $part_chains}]
  set part_in [$part findITerm "scan_in\[$part_chain\]"]
  set part_out [$part findITerm "scan_out\[$part_chain\]"]
  set previous [$part_in getNet]
  if {$previous eq "NULL"} {
    error "[$part getName]/scan_in\[$part_chain\] is not connected"
  }
  $part_in disconnect

  set order [slice_order [lindex $slices $index]]
  puts $out "chain $index length [llength $order] from scan_in\[$index\] to scan_out\[$index\] through [$part getName] chain $part_chain"
  set last_flop ""
  set last_domain ""
  foreach item $order {
    lassign $item inst domain
    if {$last_domain ne "" && $domain ne $last_domain} {
      lassign [inst_center $inst] x y
      set latch [add_lockup scan_lockup_${index}_[string map {_clk {}} $last_domain] $last_flop $previous $x $y]
      lappend lockups $latch
      set previous [term_net $latch Q]
      puts $out "  [$latch getName] lockup $last_domain"
    }
    connect_term $inst SI $previous
    set previous [output_net $inst]
    puts $out "  [$inst getName] $domain"
    set last_flop $inst
    set last_domain $domain
  }
  set pin_box [$part_in getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$part getBBox] yMin] - 3 * $dbu}]
  set latch [add_lockup scan_lockup_$index $last_flop $previous $x $y]
  lappend lockups $latch
  $part_in connect [term_net $latch Q]
  puts $out "  [$latch getName] lockup $last_domain"
  puts $out "  [$part getName] scan_in\[$part_chain\] scan_out\[$part_chain\] partition"
}
close $out

# Repair may not take the latches out or resize them.
foreach latch $lockups {
  set_dont_touch [$latch getName]
}
puts "scan stitch: $total flops in $slice_count slices, [llength $lockups] lockup latches"

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect

check_placement -verbose -report_file_name [report_file place placement]
check_partitions [report_file place partitions]
check_supplies [report_file place supplies]
check_timing_setup [report_file place constraints]

report_timing_summary place
save_stage place {def verilog}
