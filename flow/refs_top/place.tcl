# refs_top placement: global, repair and legalization around the fixed partitions

source [file join [file dirname [info script]] setup.tcl]

read_stage pdn
read_constraints
set_upper_layer_rc

# A buffer on every port. Those of the north ports come to rest in the north
# strip, right above their partition pins.
buffer_every_port BUFx4f_ASAP7_75t_L [report_file place port_buffers]

# The band's east-west wires crowd its horizontal layers. Routability-driven
# placement halves the band's global-route overflow. A lower or higher
# density, or padding, made it worse.
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY)

# The placer pulls a port buffer toward its loads, which for a scan port can
# be a millimetre from the pin, and the port net is kept as it is. Each port
# buffer goes back next to its pin, and repair buffers the net behind it.
set core [box_microns [[ord::get_db_block] getCoreArea]]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} continue
    lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {min(max(($x0 + $x1) / 2, [lindex $core 0] + 1.0), [lindex $core 2] - 2.0)}]
    set y [expr {min(max(($y0 + $y1) / 2, [lindex $core 1] + 0.5), [lindex $core 3] - 0.5)}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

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

# A slice of APB flops only would reach its partition's scan input from the
# APB domain, while the partition clocks that input from core_clk. Such a
# slice takes the westmost core flop of the next slice that can spare one, so
# that every chain enters its partition through a core-clock lockup latch.
proc core_units {slice} {
  return [lsearch -all -exact -index 3 $slice core_clk]
}
for {set index 0} {$index < $slice_count} {incr index} {
  if {[llength [core_units [lindex $slices $index]]] > 0} continue
  set donor_index [expr {$index + 1}]
  while {$donor_index < $slice_count && [llength [core_units [lindex $slices $donor_index]]] < 2} {
    incr donor_index
  }
  if {$donor_index >= $slice_count} {
    error "slice $index holds no core flop, and no later slice can spare one"
  }
  set donor [lindex $slices $donor_index]
  set taken [lindex [core_units $donor] 0]
  lset slices $index [concat [lindex $slices $index] [list [lindex $donor $taken]]]
  lset slices $donor_index [lreplace $donor $taken $taken]
  puts "scan stitch: slice $index takes [[lindex $donor $taken 0 0] getName] from slice $donor_index"
}

# Inside a slice, APB flops come first and core flops after them, the core
# flops grouped by the clock region that will clock them, with the region of
# the partition that the slice joins last. Each group runs in columns of 3 um
# that snake north and south, west to east.
set clock_x [partition_clock_x]
proc slice_order {slice last_region} {
  global clock_x
  set column_width [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups [dict create]
  foreach unit $slice {
    set domain [lindex $unit 3]
    set region [expr {$domain eq "core_clk" ? [clock_region [lindex $unit 0 0] $clock_x] : "apb"}]
    dict lappend groups $region $unit
  }
  set keys [lsort [dict keys $groups]]
  set keys [concat [lsearch -all -inline $keys apb] [lsearch -all -inline -not -exact $keys apb]]
  if {$last_region in $keys} {
    set keys [concat [lsearch -all -inline -not -exact $keys $last_region] $last_region]
  }
  set order {}
  foreach key $keys {
    set columns [dict create]
    foreach unit [dict get $groups $key] {
      dict lappend columns [expr {[lindex $unit 1] / $column_width}] $unit
    }
    set north 1
    foreach column_key [lsort -integer [dict keys $columns]] {
      set column [lsort -integer -index 2 [dict get $columns $column_key]]
      if {!$north} {
        set column [lreverse $column]
      }
      foreach unit $column {
        foreach inst [lindex $unit 0] {
          lappend order [list $inst [lindex $unit 3] $key]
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
# It takes the ungated clock of that flop's domain, since the clock gates are
# open in shift, and a gated net would stretch its gate's tree to the latch.
proc add_lockup {name domain input_net x y} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  set output_net [odb::dbNet_create $block ${name}_q]
  connect_term $latch CLK [port_net $domain]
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

  # A lockup latch goes wherever the path changes domain or clock region.
  set order [slice_order [lindex $slices $index] [expr {$index / $part_chains}]]
  puts $out "chain $index length [llength $order] from scan_in\[$index\] to scan_out\[$index\] through [$part getName] chain $part_chain"
  set last_domain ""
  set last_group ""
  set crossing 0
  foreach item $order {
    lassign $item inst domain group
    if {$last_group ne "" && $group ne $last_group} {
      lassign [inst_center $inst] x y
      set latch [add_lockup scan_lockup_${index}_$crossing $last_domain $previous $x $y]
      incr crossing
      lappend lockups $latch
      set previous [term_net $latch Q]
      puts $out "  [$latch getName] lockup $last_domain"
    }
    connect_term $inst SI $previous
    set previous [output_net $inst]
    puts $out "  [$inst getName] $domain"
    set last_domain $domain
    set last_group $group
  }
  set pin_box [$part_in getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$part getBBox] yMin] - 3 * $dbu}]
  set latch [add_lockup scan_lockup_$index $last_domain $previous $x $y]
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

# Spare clusters go into free sites of the placed design, after the slices
# are cut so that no chain takes their flops, and after repair so that the
# design's placement stays as it was without them. They cover the band and
# the west end. A line every 38 um along the middle of the 25 um band
# leaves no band row more than 32 um from it.
source $flow_lib/spares.tcl
set core [box_microns [$block getCoreArea]]
lassign [box_microns [[lindex [partitions] 0] getBBox]] part_west part_south - part_north
set spare_regions [list [list [lindex $core 0] [lindex $core 1] [lindex $core 2] $part_south] \
  [list [lindex $core 0] [lindex $core 1] $part_west $part_north]]
insert_spares 38 25 36 [port_net core_clk] [report_file place spares] $spare_regions
global_connect

check_placement -verbose -report_file_name [report_file place placement]
check_partitions [report_file place partitions]
check_supplies [report_file place supplies]
check_timing_setup [report_file place constraints]

report_timing_summary place
save_stage place {def verilog}
