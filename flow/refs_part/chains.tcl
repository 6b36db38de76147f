# refs_part scan chain definitions for hand-off, traced on the routed netlist

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $env(BUILD_DIR)/final.odb
set block [ord::get_db_block]

# The net that a scan input sees, followed back through the buffers and
# inverters that repair put on the chain. Repair may also take the value
# from an inverter of the design and invert it once more, so a link is
# whole when it reaches the flop before it through an even number of
# inversions. Returns the net and that number.
proc source_net {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      return [list $net $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc fed_by {net previous} {
  lassign [source_net $net] source inversions
  return [expr {$source eq $previous && $inversions % 2 == 0}]
}

# Chain order from the stitch report, checked link by link
set stitch [open $env(BUILD_DIR)/reports/place_chains.rpt]
set chains {}
while {[gets $stitch line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+) from (\S+) to (\S+)} $line -> chain length in_port out_port]} {
    dict set chains $chain [list $in_port $out_port {}]
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    set entry [dict get $chains $chain]
    lset entry 2 end+1 [string map {\\ {}} $name]
    dict set chains $chain $entry
  }
}
close $stitch

set out [open $env(BUILD_DIR)/chains w]
puts $out "# chain scan_in scan_out length; then one flop a line in shift order (SI in, QN out)"
puts $out "# Every flop has only QN, so the data is inverted at each flop."
set faults 0
dict for {chain entry} $chains {
  lassign $entry in_port out_port flops
  puts $out "chain $chain $in_port $out_port [llength $flops]"
  set previous [[$block findBTerm $in_port] getNet]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "chain $chain: no flop $name"
      incr faults
      break
    }
    if {![fed_by [[$inst findITerm SI] getNet] $previous]} {
      puts "chain $chain: $name is not fed by the flop before it"
      incr faults
    }
    puts $out "  $name"
    set previous [[$inst findITerm QN] getNet]
  }
  if {![fed_by [[$block findBTerm $out_port] getNet] $previous]} {
    puts "chain $chain: $out_port is not fed by its last flop"
    incr faults
  }
}
close $out

# balance, within 5% of the mean length
set lengths [lmap {chain entry} $chains {llength [lindex $entry 2]}]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
foreach length $lengths {
  if {abs($length - $mean) > 0.05 * $mean} {
    puts "chain lengths $lengths are not within 5% of their mean [format %.1f $mean]"
    incr faults
    break
  }
}
if {$faults > 0} {
  error "$faults faults in the scan chains"
}
puts "chains: [dict size $chains] chains traced on the routed netlist"
