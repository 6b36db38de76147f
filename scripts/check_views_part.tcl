# Arcs of the partition at one corner, measured on its routed layout or on its
# timing view, so that scripts/check_views can compare the two

set side $env(VIEWS_SIDE)
set corner $env(VIEWS_CORNER)
set table_file $env(VIEWS_TABLE)
file mkdir [file dirname $table_file]
set table [open $table_file.part w]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc record {args} {
  puts $::table [join $args " "]
}

if {$side eq "layout"} {
  # the layout with the constraints of the view session
  source [file join [file dirname [info script]] .. flow refs_part setup.tcl]
  read_libraries
  read_db $env(VIEWS_PART_DB)
  set ::timing_view 1
  set ::clock_tree_built 1
  read_constraints $env(SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en bist_mode}]
  set_case_analysis $env(VIEWS_TEST_MODE) [get_ports test_mode]
  read_spef $env(VIEWS_PART_SPEF)

  # the register that the port budgets count from
  set written [file rootname $table_file]_constraints.sdc
  write_sdc $written
  set sdc_file [open $written]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text -> reference]} {
    error "no reference pin in the port delays of $written"
  }
  set pin [get_pins $reference]
  record reference $reference [format %.2f [get_property $pin arrival_max_rise]] \
    [format %.2f [get_property $pin arrival_min_rise]]

  # Wrapper for the view, with every port of the partition on a port of its own
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
      if {![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $bit} {
        dict set widths $base [list $direction $bit]
      }
    } else {
      dict set widths [$bterm getName] [list $direction -1]
    }
  }
  set names [lsort [dict keys $widths]]
  set wrapper [open $env(VIEWS_WRAPPER) w]
  puts $wrapper "// written by scripts/check_views_part.tcl from the routed partition"
  puts $wrapper "module refs_part_view ([join $names {, }]);"
  foreach name $names {
    lassign [dict get $widths $name] direction msb
    if {$msb < 0} {
      puts $wrapper "  $direction $name;"
    } else {
      puts $wrapper "  $direction \[$msb:0\] $name;"
    }
  }
  puts $wrapper "  refs_part u_part ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
} elseif {$side eq "view"} {
  # The view in a wrapper, with the derates, load and clock of the top's
  # constraints. The arcs do not depend on the period, so any will do.
  set_thread_count $env(THREADS)
  read_liberty $env(VIEWS_LIB)
  read_verilog $env(VIEWS_WRAPPER)
  link_design refs_part_view
  create_clock -name core_clk -period 943 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_load 5 [all_outputs]
  set data_inputs [lsearch -all -inline -not [get_ports -filter "direction == input"] [get_ports core_clk]]
  set_input_delay 0 -clock core_clk $data_inputs
  set_output_delay 0 -clock core_clk [all_outputs]
  set_case_analysis $env(VIEWS_TEST_MODE) [get_ports test_mode]
} else {
  error "VIEWS_SIDE is $side, not layout or view"
}
record side $side
record corner $corner
record test_mode $env(VIEWS_TEST_MODE)

# clock to output, from the clock edge at the clock port
foreach port [all_outputs] {
  foreach limit {max min} {
    foreach edge {rise fall} {
      set arrival [get_property $port arrival_${limit}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        record clock_to_output [get_full_name $port] $edge $limit [format %.2f $arrival]
      }
    }
  }
}

# clock arrival at the register that launches the latest path to each output
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    foreach pin [get_pins -of_objects [[$end startpoint] instance]] {
      if {[get_property $pin is_register_clock]} {
        record launch_latency [get_full_name [$end endpoint]] [format %.2f [get_property $pin arrival_max_rise]] \
          [get_full_name $pin]
      }
    }
  }
}

# Checks at the registers, as arcs from the input port: for setup the data
# delay less the capture clock latency plus the setup time, for hold the
# capture clock latency plus the hold time less the data delay. Paths to an
# output give the combinational delay.
set clock_ports [get_ports core_clk]
foreach port [get_ports -filter "direction == input"] {
  if {$port in $clock_ports} continue
  set name [get_full_name $port]
  foreach limit {max min} check {setup hold} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $limit -group_path_count 200 -endpoint_path_count 1]
      set worst ""
      set worst_end ""
      set outputs {}
      foreach end $ends {
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set endpoint [get_full_name [$end endpoint]]
        if {[[$end endpoint] is_top_level_port]} {
          set known [expr {[dict exists $outputs $endpoint] ? [dict get $outputs $endpoint] : ""}]
          if {$known eq "" || ($limit eq "max" && $data > $known) || ($limit eq "min" && $data < $known)} {
            dict set outputs $endpoint $data
          }
          continue
        }
        if {![$end is_check]} continue
        if {$check eq "setup"} {
          set arc [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set arc [expr {[$end target_clk_delay] + [$end margin] - $data}]
        }
        if {$worst eq "" || $arc > $worst} {
          set worst $arc
          set worst_end [get_full_name [$end endpoint]]
        }
      }
      if {$worst ne ""} {
        record $check $name $edge [ps $worst] $worst_end
      }
      dict for {output data} $outputs {
        record combinational $name $edge $limit [ps $data] $output
      }
    }
  }
}

record done 1
close $table
file rename -force $table_file.part $table_file
puts "arcs: $table_file"
