# Flat timing of the chip in one mode at one corner: the top's netlist with
# every partition copy linked from the partition's own netlist and parasitics

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out [file join $env(FLAT_REPORT_DIR) ${mode}_$corner]
file mkdir $out
set summary [open $out/summary.txt w]
proc record {key value} {
  puts $::summary "$key $value"
  flush $::summary
}
record mode $mode
record corner $corner

# libraries of this corner only
foreach lib [concat $env(FLAT_CELL_LIBS) $env(FLAT_SRAM_LIBS)] {
  read_liberty $lib
}

# netlists, linked with the module hierarchy kept so that each copy can take
# its own parasitics
read_verilog $env(FLAT_PART_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design -hier refs_top
set parts [get_cells * -filter "ref_name == refs_part"]
set part_names [lsort [lmap part $parts { get_full_name $part }]]
if {[llength $part_names] != 8} {
  error "expected eight refs_part copies at the top, found [llength $part_names]: $part_names"
}
record partitions [join $part_names ,]

# parasitics, the top's and then the partition's for each copy
read_spef $env(FLAT_TOP_SPEF)
foreach name $part_names {
  read_spef -path $name $env(FLAT_PART_SPEF)
}
record top_wires $env(FLAT_TOP_WIRES)

# Constraints of the mode. The port budgets count from the mean clock
# arrival, which needs the tree marked as built before the SDC is read.
set ::clock_tree_built 1
source [file join $env(FLAT_CONSTRAINTS) $mode.sdc]
set_propagated_clock [all_clocks]

# The loads that the SDC sets are timed wrongly until the parasitics are
# read again.
read_spef $env(FLAT_TOP_SPEF)
foreach name $part_names {
  read_spef -path $name $env(FLAT_PART_SPEF)
}

# The SRAM views are typical only. The partition's constraints give them
# twice the derate, and the top's constraints never see them, so the same
# derate is set here.
set sram_cells [get_lib_cells [lmap name $env(FLAT_SRAMS) { string cat */ $name }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# parasitics that the files left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
record unannotated_drivers $unannotated
record partially_annotated_drivers $partial

# A driver without parasitics counts only where its net has loads
set loaded {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string map {[ \\[ ] \\]} [string trim $line]]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "unannotated driver [string trim $line] not found"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
  if {[llength $loads]} {
    lappend loaded [string trim $line]
  }
}
record unannotated_loaded [llength $loaded]
record unannotated_loaded_drivers [join [lrange $loaded 0 9] ,]
set file [open $out/annotation.rpt w]
puts $file $annotation
close $file

# whole-chip slack
foreach side {max min} name {setup hold} {
  record ${name}_wns_ps [format %.1f [sta::worst_slack -$side]]
  record ${name}_tns_ps [format %.1f [sta::total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    -fields {slew cap fanout} > $out/$name.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/limits.rpt

# Core clock arrival at every rising-edge register and SRAM clock pin. Each
# is taken midway between the early and late arrival, so the derates drop out.
# Spare flops (spare_N_flop_K at either level) have their data tied and no
# timing paths, and those of far clusters run on feeds of their own, so they
# are counted apart: the skew figure covers the design's registers, and the
# spares' arrival is reported beside it.
set arrival {}
set spare_arrival {}
set level {}
set clocked_cells {}
proc add_clock_pin {pin} {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "$name has no core_clk arrival"
  }
  if {[regexp {^(u_part\d+/)?spare_\d+_} $name]} {
    dict set ::spare_arrival $name [expr {($late + $early) / 2.0}]
    return
  }
  dict set ::arrival $name [expr {($late + $early) / 2.0}]
  lappend ::clocked_cells [$pin instance]
  dict set ::level $name [expr {[regexp {^u_part\d+/} $name] ? "partition" : "top"}]
}
set registers [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
foreach pin $registers {
  add_clock_pin $pin
}
set falling [llength [all_registers -fall_clock core_clk -edge_triggered -clock_pins]]
set sram_count 0
foreach inst [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      add_clock_pin $pin
      incr sram_count
    }
  }
}
record core_registers [llength $registers]
record spare_flops [dict size $spare_arrival]
if {[dict size $spare_arrival]} {
  set ranked [lsort -real -stride 2 -index 1 $spare_arrival]
  record spare_earliest_ps [format %.1f [lindex $ranked 1]]
  record spare_latest_ps [format %.1f [lindex $ranked end]]
  record spare_latest_pin [lindex $ranked end-1]
}
record core_falling_registers $falling
record sram_clock_pins $sram_count

proc spread {names} {
  set ranked [lsort -real -stride 2 -index 1 [concat {*}[lmap name $names { list $name [dict get $::arrival $name] }]]]
  return [list [lindex $ranked 0] [lindex $ranked 1] [lindex $ranked end-1] [lindex $ranked end]]
}
set file [open $out/skew.rpt w]
puts $file "core_clk arrival, midway between early and late, in ps"
foreach group {all top partition} {
  set names [dict keys $arrival]
  if {$group ne "all"} {
    set names [dict keys [dict filter $level value $group]]
  }
  if {![llength $names]} continue
  lassign [spread $names] early_pin early_time late_pin late_time
  set skew [expr {$late_time - $early_time}]
  record skew_${group}_ps [format %.1f $skew]
  set mean [expr {[tcl::mathop::+ {*}[lmap name $names { dict get $arrival $name }]] / [llength $names]}]
  record mean_${group}_ps [format %.1f $mean]
  record skew_${group}_pins "$early_pin $late_pin"
  puts $file [format "%-10s %6d pins  earliest %7.1f %s" $group [llength $names] $early_time $early_pin]
  puts $file [format "%-10s %6s       latest   %7.1f %s" "" "" $late_time $late_pin]
  puts $file [format "%-10s %6s       skew     %7.1f" "" "" $skew]
  puts $file [format "%-10s %6s       mean     %7.1f" "" "" $mean]
}
foreach name $part_names {
  set names [lsearch -all -inline -glob [dict keys $arrival] $name/*]
  lassign [spread $names] early_pin early_time late_pin late_time
  puts $file [format "%-10s %6d pins  earliest %7.1f  latest %7.1f  skew %6.1f" $name [llength $names] \
    $early_time $late_time [expr {$late_time - $early_time}]]
}
close $file

# Paths across a partition boundary: through any pin of a partition copy
set boundary [get_pins [lmap name $part_names { string cat $name /* }]]
foreach side {max min} name {setup hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 200000 \
    -endpoint_path_count 1 -sort_by_slack]
  record crossing_${name}_endpoints [llength $ends]
  if {[llength $ends]} {
    set worst [lindex $ends 0]
    record crossing_${name}_wns_ps [format %.1f [expr {[$worst slack] * 1e12}]]
    record crossing_${name}_worst "[get_full_name [$worst startpoint]]->[get_full_name [$worst endpoint]]"
  }
  set tns 0.0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  record crossing_${name}_tns_ps [format %.1f $tns]
  report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -digits 1 > $out/crossing_$name.rpt
}

# Launch against capture on the crossing paths between core registers and
# SRAMs, with the worst path to each endpoint
set clock_pin_of {}
dict for {name time} $arrival {
  dict set clock_pin_of [file dirname $name] $name
}
foreach side {max min} name {setup hold} {
  set ends [find_timing_paths -from $clocked_cells -through $boundary -to $clocked_cells -path_delay $side \
    -group_path_count 200000 -endpoint_path_count 1]
  set pairs 0
  set gap 0.0
  set gap_path ""
  foreach end $ends {
    set launch [get_full_name [[$end startpoint] instance]]
    set capture [get_full_name [[$end endpoint] instance]]
    if {![dict exists $clock_pin_of $launch] || ![dict exists $clock_pin_of $capture]} continue
    incr pairs
    set launch [dict get $clock_pin_of $launch]
    set capture [dict get $clock_pin_of $capture]
    set difference [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
    if {abs($difference) > abs($gap)} {
      set gap $difference
      set gap_path "$launch->$capture"
    }
  }
  record crossing_${name}_register_pairs $pairs
  record crossing_${name}_skew_ps [format %.1f $gap]
  record crossing_${name}_skew_path $gap_path
}

record done 1
close $summary
