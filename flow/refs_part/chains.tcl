# refs_part scan chain definitions for hand-off, traced on the routed netlist

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $env(BUILD_DIR)/final.odb
set block [ord::get_db_block]

# The net that a scan input sees, followed back through the buffers that
# repair put on the chain.
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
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
    if {[source_net [[$inst findITerm SI] getNet]] ne $previous} {
      puts "chain $chain: $name is not fed by the flop before it"
      incr faults
    }
    puts $out "  $name"
    set previous [[$inst findITerm QN] getNet]
  }
  if {[source_net [[$block findBTerm $out_port] getNet]] ne $previous} {
    puts "chain $chain: $out_port is not fed by its last flop"
    incr faults
  }
}
close $out
if {$faults > 0} {
  error "$faults broken links in the scan chains"
}
puts "chains: [dict size $chains] chains traced on the routed netlist"
