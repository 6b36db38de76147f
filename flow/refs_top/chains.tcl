# refs_top scan chain definitions for hand-off, traced on the routed netlist

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $env(BUILD_DIR)/final.odb
set block [ord::get_db_block]

# The net that a scan input sees, followed back through the buffers and
# inverters that repair put on the chain, with the count of inversions. A
# link is whole when it reaches the element before it through an even count.
proc fed_by {net previous} {
  set inversions 0
  while {$net ne $previous} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inversions % 2 == 0}]
}

# Flops in each partition chain, from the partition's own chain definitions
# or, until those exist, from its stitch report
set part_dir [file dirname [lindex $env(MACRO_LEFS) 0]]
set part_lengths [dict create]
if {[file exists $part_dir/chains]} {
  set in [open $part_dir/chains]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} {
      dict set part_lengths $chain $length
    }
  }
} else {
  set in [open $part_dir/reports/place_chains.rpt]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
      dict set part_lengths $chain $length
    }
  }
}
close $in

# Chain order from the stitch report, checked link by link
set stitch [open $env(BUILD_DIR)/reports/place_chains.rpt]
set chains {}
while {[gets $stitch line] >= 0} {
  if {[regexp {^chain (\d+) length \d+ from (\S+) to (\S+)} $line -> chain in_port out_port]} {
    dict set chains $chain [list $in_port $out_port {}]
  } elseif {[regexp {^\s+(\S+)(.*)$} $line -> name rest]} {
    set entry [dict get $chains $chain]
    lset entry 2 end+1 [list [string map {\\ {}} $name] [string trim $rest]]
    dict set chains $chain $entry
  }
}
close $stitch

set out [open $env(BUILD_DIR)/chains w]
puts $out "# chain scan_in scan_out length; then the chain in shift order: top flops (SI in, QN out),"
puts $out "# lockup latches (D in, Q out), and the partition chain that the chain ends with."
puts $out "# Every flop has only QN, so the data is inverted at each flop."
set faults 0
dict for {chain entry} $chains {
  lassign $entry in_port out_port elements
  set top_flops 0
  set part_flops 0
  foreach element $elements {
    lassign $element name rest
    if {[regexp {^scan_in\[(\d+)\] scan_out\[\d+\] partition$} $rest -> part_chain]} {
      set part_flops [dict get $part_lengths $part_chain]
    } elseif {![string match *lockup* $rest]} {
      incr top_flops
    }
  }
  puts $out "chain $chain $in_port $out_port [expr {$top_flops + $part_flops}]"
  set previous [[$block findBTerm $in_port] getNet]
  foreach element $elements {
    lassign $element name rest
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "chain $chain: no instance $name"
      incr faults
      break
    }
    if {[regexp {^scan_in\[(\d+)\] scan_out\[(\d+)\] partition$} $rest -> part_chain]} {
      if {![fed_by [[$inst findITerm "scan_in\[$part_chain\]"] getNet] $previous]} {
        puts "chain $chain: $name scan_in\[$part_chain\] is not fed by the element before it"
        incr faults
      }
      puts $out "  $name chain $part_chain"
      set previous [[$inst findITerm "scan_out\[$part_chain\]"] getNet]
      continue
    }
    set lockup [string match *lockup* $rest]
    if {![fed_by [[$inst findITerm [expr {$lockup ? "D" : "SI"}]] getNet] $previous]} {
      puts "chain $chain: $name is not fed by the element before it"
      incr faults
    }
    puts $out "  $name"
    set previous [[$inst findITerm [expr {$lockup ? "Q" : "QN"}]] getNet]
  }
  if {![fed_by [[$block findBTerm $out_port] getNet] $previous]} {
    puts "chain $chain: $out_port is not fed by its last element"
    incr faults
  }
}
close $out
if {$faults > 0} {
  error "$faults broken links in the scan chains"
}
puts "chains: [dict size $chains] chains traced on the routed netlist"
