# refs_top change 1 of release 1.3, last part: the change's wiring spliced
# into the edited DEF, then the checks, final files and timing of the layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco1_lib.tcl]
set eco_dir $env(ECO_DIR)

# DEF nets by name: the lines of each entry in the NETS section
proc def_nets {path} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set entries [dict create]
  set inside 0
  set name ""
  foreach line $lines {
    if {[regexp {^NETS } $line]} {
      set inside 1
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {!$inside} continue
    if {[regexp {^\s*- (\S+) } $line -> found]} {
      set name $found
    }
    dict lappend entries $name $line
  }
  return $entries
}

# the wiring of an entry, from + ROUTED to its end, without the closing ;
proc def_wiring {entry} {
  set wiring {}
  set inside 0
  foreach line $entry {
    if {[regexp {^(\s*)\+ ROUTED (.*)$} $line -> indent rest]} {
      set inside 1
    }
    if {$inside} {
      lappend wiring $line
    }
  }
  if {[llength $wiring] > 0} {
    lset wiring end [regsub {\s*;\s*$} [lindex $wiring end] ""]
  }
  return $wiring
}

set routes [def_nets $eco_dir/route.def]
set spliced [dict create]
set in [open $eco_dir/nets.txt]
while {[gets $in line] >= 0} {
  lassign [split $line] kind name
  if {$kind in {new redrawn}} {
    if {![dict exists $routes $name]} {
      error "$name is not in the route"
    }
    dict set spliced $name [def_wiring [dict get $routes $name]]
  }
}
close $in
set in [open $eco_dir/branches.txt]
while {[gets $in line] >= 0} {
  lassign [split $line] branch name
  set wiring [def_wiring [dict get $routes $branch]]
  if {[llength $wiring] == 0} {
    error "branch $branch of $name has no wiring"
  }
  lset wiring 0 [regsub {\+ ROUTED } [lindex $wiring 0] "NEW "]
  dict lappend spliced $name {*}$wiring
}
close $in

set in [open $eco_dir/edit.def]
set out [open $eco_dir/eco1.def w]
set inside 0
set name ""
set done {}
foreach line [split [string trimright [read $in] \n] \n] {
  if {[regexp {^NETS } $line]} {
    set inside 1
  } elseif {[regexp {^END NETS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*- (\S+) } $line -> found]} {
    set name $found
  }
  if {$inside && [dict exists $spliced $name] && [regexp {^(.*?)\s*;\s*$} $line -> body]} {
    set wiring [dict get $spliced $name]
    if {[llength $wiring] == 0} {
      puts $out $line
    } else {
      puts $out $body
      foreach added [lrange $wiring 0 end-1] {
        puts $out $added
      }
      puts $out "[lindex $wiring end] ;"
    }
    lappend done $name
    continue
  }
  puts $out $line
}
close $in
close $out
set missing [lmap name [dict keys $spliced] {if {$name in $done} continue; set name}]
if {[llength $missing] > 0} {
  error "not spliced: $missing"
}
puts "spliced the wiring of [llength $done] nets"

# the changed layout
read_top_corner_libraries
read_def $eco_dir/eco1.def
set block [ord::get_db_block]

detailed_route -check_only -output_drc [report_file eco1 drc]
set in [open [report_file eco1 drc]]
set router_violations [regexp -all -line {^violation type} [read $in]]
close $in
if {$router_violations > 0} {
  error "$router_violations router violations in the changed layout, see [report_file eco1 drc]"
}
set antenna_faults [check_antennas -report_file [report_file eco1 antennas]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults in the changed layout, see [report_file eco1 antennas]"
}
check_placement -verbose -report_file_name [report_file eco1 placement]
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults in the changed layout"
}

write_def $eco_dir/final.def
write_verilog -remove_cells [list $env(TAP_CELL) FILLER* DECAP*] $eco_dir/final.v
write_db $eco_dir/final.odb

# timing on the wires as drawn
extract_wires $eco_dir/final.def $eco_dir/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_summary eco1
set in [open [report_file eco1 limits]]
set limit_faults [regexp -all -line {VIOLATED} [read $in]]
close $in
if {$limit_faults > 0} {
  error "$limit_faults slew, capacitance or fanout limits missed, see [report_file eco1 limits]"
}

# the change's own paths
set change_pins {}
foreach name [lsort [split [exec awk {!/^#/ {print $1}} $eco_dir/used_spares.txt] \n]] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    lappend change_pins $pin
  }
}
set report [open [report_file eco1 change_paths] w]
foreach corner {slow fast} {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -corner $corner -through [get_pins -of_objects [get_cells [lsort -unique \
      [lmap pin $change_pins {get_full_name [get_cells -of_objects $pin]}]]]] -group_path_count 20 \
      -endpoint_path_count 1 -format end -digits 1
    puts $report "$corner $side\n[sta::redirect_string_end]"
  }
}
close $report

# arrivals on the touched clock leaves, after
set in [open $eco_dir/leaves.txt]
set leaves [split [string trim [read $in]] \n]
close $in
report_leaf_arrivals [report_file eco1 leaf_arrivals_after] $leaves
