# Top timing in one mode at one corner, with the partitions as their timing
# view or flat, by partition pin and by path class, for scripts/check_views

set model $env(VIEWS_MODEL)
set mode $env(VIEWS_MODE)
set corner $env(VIEWS_CORNER)
set table_file $env(VIEWS_TABLE)
file mkdir [file dirname $table_file]
set table [open $table_file.part w]
set_thread_count $env(THREADS)

proc record {args} {
  puts $::table [join $args " "]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# libraries of this corner only, and the netlists
foreach lib $env(VIEWS_CELL_LIBS) {
  read_liberty $lib
}
if {$model eq "view"} {
  read_liberty $env(VIEWS_PART_LIB)
  read_verilog $env(VIEWS_TOP_NETLIST)
  link_design refs_top
} elseif {$model eq "flat"} {
  foreach lib $env(VIEWS_SRAM_LIBS) {
    read_liberty $lib
  }
  read_verilog $env(VIEWS_PART_NETLIST)
  read_verilog $env(VIEWS_TOP_NETLIST)
  link_design -hier refs_top
} else {
  error "VIEWS_MODEL is $model, not view or flat"
}
record model $model
record mode $mode
record corner $corner

set part_names [lsort [lmap part [get_cells * -filter "ref_name == refs_part"] { get_full_name $part }]]
if {[llength $part_names] != 8} {
  error "expected eight refs_part copies at the top, found [llength $part_names]"
}

# Parasitics, read again after the constraints, whose loads are timed
# wrongly until then
proc read_parasitics {} {
  read_spef $::env(VIEWS_TOP_SPEF)
  if {$::model eq "flat"} {
    foreach name $::part_names {
      read_spef -path $name $::env(VIEWS_PART_SPEF)
    }
  }
}
read_parasitics
set ::clock_tree_built 1
source [file join $env(VIEWS_CONSTRAINTS) $mode.sdc]
set_propagated_clock [all_clocks]
read_parasitics

# The SRAM views are typical only. The partition's constraints give them
# twice the derate, which its timing view carries, so flat timing sets it here.
if {$model eq "flat"} {
  set sram_cells [get_lib_cells [lmap name $env(VIEWS_SRAMS) { string cat */ $name }]]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# registers that the port budgets count from
set written [file rootname $table_file]_constraints.sdc
write_sdc $written
set sdc_file [open $written]
set sdc_text [read $sdc_file]
close $sdc_file
set references {}
foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  set pin_object [get_pins $pin]
  record reference $clock $pin [format %.2f [get_property $pin_object arrival_max_rise]] \
    [format %.2f [get_property $pin_object arrival_min_rise]]
}

# where a pin stands: a top port, a partition or the top's own logic
proc place_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[regexp {^(u_part\d+)/} [get_full_name $pin] -> instance] && $instance in $::part_names} {
    return partition
  }
  return top
}

proc outside_partitions {pins} {
  set found {}
  foreach pin $pins {
    if {[place_of $pin] eq "top"} {
      lappend found $pin
    }
  }
  return $found
}

# Slack with the port budgets' reference taken out: the input arrival at a
# starting port, the reference latency at an ending port and the
# reconvergence credit of either. The two models can pick different
# reference registers, since flat timing also counts the partitions'
# registers in the mean clock arrival.
# A maximum delay from a port keeps the input arrival too, reference latency
# and all, because -ignore_clock_latency drops only the launching clock's
# latency (the scan_in bound of the at-speed modes). Its output delay at an
# ending port has no reference latency.
proc free_slack {end limit} {
  set slack [$end slack]
  set sign [expr {$limit eq "max" ? 1 : -1}]
  set referenced 0
  if {[place_of [$end startpoint]] eq "port"} {
    set slack [expr {$slack + $sign * [[[$end path] start_path] arrival]}]
    set referenced 1
  }
  if {![$end is_path_delay] && [$end is_output_delay]} {
    set slack [expr {$slack - $sign * [$end target_clk_delay]}]
    set referenced 1
  }
  if {$referenced} {
    set slack [expr {$slack - $sign * [$end crpr]}]
  }
  return $slack
}

proc record_end {kind key end limit} {
  record $kind $key $limit [ps [$end slack]] [ps [free_slack $end $limit]] \
    [place_of [$end startpoint]] [place_of [$end endpoint]] [expr {[$end is_path_delay] ? 1 : 0}] \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]
}

# clock arrival at the output of the top's buffer that drives each
# partition's clock pin
foreach name $part_names {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/core_clk]]] {
    if {[get_property $pin direction] eq "output" && ![$pin is_hierarchical]} {
      record clock_driver $name [get_full_name $pin] [format %.2f [get_property $pin arrival_max_rise]] \
        [format %.2f [get_property $pin arrival_min_rise]]
    }
  }
}

# Whether a maximum or minimum delay ends where a check or a port stands.
# Otherwise case analysis stopped the path at a gate pin, as test_mode does
# at the partition's reset bypass, and nothing captures it there.
proc captured {end} {
  if {![$end is_path_delay]} {
    return 1
  }
  set pin [$end endpoint]
  if {[$pin is_top_level_port]} {
    return 1
  }
  set found 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    if {[regexp {setup|hold|recovery|removal} [[$edges next] role]]} {
      set found 1
    }
  }
  $edges finish
  return $found
}

# the worst captured path through each partition pin
foreach name $part_names {
  foreach pin [get_pins $name/*] {
    set pin_name [get_full_name $pin]
    if {$pin_name eq "$name/core_clk"} continue
    foreach limit {max min} {
      set worst ""
      foreach end [find_timing_paths -through $pin -path_delay $limit -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack] {
        if {[captured $end]} {
          set worst $end
          break
        }
      }
      if {$worst ne ""} {
        record_end pin $pin_name $worst $limit
      } else {
        record pin $pin_name $limit none
      }
    }
  }
}

# the worst path to each endpoint of the paths that meet no partition
set top_clock_pins [outside_partitions [all_registers -clock_pins]]
set top_data_pins [outside_partitions [all_registers -data_pins]]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set top_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend top_inputs $port
  }
}
set top_outputs [all_outputs]
record top_registers [llength $top_clock_pins]
foreach class {top_internal port_to_top top_to_port} from {top_clock_pins top_inputs top_clock_pins} \
  to {top_data_pins top_data_pins top_outputs} {
  foreach limit {max min} {
    set ends [find_timing_paths -from [set $from] -to [set $to] -path_delay $limit \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      record_end $class [get_full_name [$end endpoint]] $end $limit
    }
  }
}

record done 1
close $table
file rename -force $table_file.part $table_file
puts "top timing: $table_file"
