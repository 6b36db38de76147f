# refs_top scan swap, before the grid and placement

source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [port_net scan_en]

# Every edge flop on core_clk or apb_clk becomes the scan flop of the same
# size, Vt and edge. The TAP keeps its state through scan, so the flops on
# tap_tck stay as they are, like the flops with an asynchronous clear.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} continue
  set domain [clock_port $inst]
  if {![regexp {^DFF(H|L)QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]
      || $domain ni {core_clk apb_clk}} {
    lappend kept [format "%-60s %-24s %s" [$inst getName] $master_name $domain]
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan master for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [term_net $inst $term]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      connect_term $scan_inst $term $net
    }
  }
  connect_term $scan_inst SE $enable_net
  incr swapped
}

set out [open [report_file scan flops] w]
puts $out "scan flops: $swapped"
puts $out "flops left without scan: [llength $kept]"
foreach line [lsort $kept] {
  puts $out "  $line"
}
close $out
puts "scan swap: $swapped flops swapped, [llength $kept] left without scan"

save_stage scan
