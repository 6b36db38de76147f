# Hand-off netlists, pin order and scan chains of one level, from its final database

set level $env(HANDOFF_LEVEL)
set out_dir $env(HANDOFF_OUT)
set_thread_count $env(THREADS)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(HANDOFF_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(CELL_LIBS) $env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# netlists
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_pg.v

# Pin order. A pin's edge is the die edge that its shape touches. North and
# south run west to east, west and east south to north.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict lappend supplies "$name [string tolower [$bterm getSigType]] $layer" \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign $die_box die_x0 die_y0 die_x1 die_y1
      if {[$box yMax] >= $die_y1} {
        set edge north
        set key $x
      } elseif {[$box yMin] <= $die_y0} {
        set edge south
        set key $x
      } elseif {[$box xMin] <= $die_x0} {
        set edge west
        set key $y
      } elseif {[$box xMax] >= $die_x1} {
        set edge east
        set key $y
      } else {
        error "pin $name at ([microns $x], [microns $y]) touches no die edge"
      }
      lappend pins [list $edge $key $name [string tolower [$bterm getIoType]] $layer $x $y]
    }
  }
}

set out [open $out_dir/${level}_pins.txt w]
puts $out "# $level pins in order along each edge, from the final layout (written by make handoff)"
puts $out "# Position is the centre of the pin shape in um from the lower left corner of the die."
puts $out "# North and south run west to east, west and east south to north."
puts $out "die [microns [lindex $die_box 2]] x [microns [lindex $die_box 3]] um"
puts $out ""
puts $out [format "%-6s %5s  %-28s %-9s %-5s %10s %10s" edge order pin direction layer x y]
set counts {}
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge key name direction layer x y
    incr order
    puts $out [format "%-6s %5d  %-28s %-9s %-5s %10s %10s" $edge $order $name $direction $layer [microns $x] [microns $y]]
  }
  lappend counts "$edge $order"
}
puts $out ""
puts $out "# Supply pins: each net's shapes on each layer, with the extent that they cover."
puts $out [format "%-6s %-7s %-5s %6s  %s" net use layer shapes "extent (x0 y0 x1 y1, um)"]
dict for {key boxes} $supplies {
  lassign $key name use layer
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  puts $out [format "%-6s %-7s %-5s %6d  %s %s %s %s" $name $use $layer [llength $boxes] \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
close $out
if {[dict size $supplies] == 0} {
  error "$level has no supply pins"
}
puts "pins: [join $counts {, }], supplies [dict keys $supplies]"

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates, with the number of inversions on the way
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {[string match *INV $kind]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan chains, in shift order as the chain definitions of the flow give them
proc read_chains {file} {
  set chains {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain in_port out_port length]} {
      dict set chains $chain [list $in_port $out_port $length {}]
    } elseif {[regexp {^  (\S+)( chain (\d+))?$} $line -> name - part_chain]} {
      set entry [dict get $chains $chain]
      lset entry 3 end+1 [list $name $part_chain]
      dict set chains $chain $entry
    } elseif {![regexp {^#} $line]} {
      error "$file: cannot read '$line'"
    }
  }
  close $in
  return $chains
}

set chains [read_chains $env(HANDOFF_CHAINS)]
set part_lengths {}
if {$env(HANDOFF_PART_CHAINS) ne ""} {
  dict for {chain entry} [read_chains $env(HANDOFF_PART_CHAINS)] {
    dict set part_lengths $chain [lindex $entry 2]
  }
}

set out [open $out_dir/${level}_chains.txt w]
puts $out "# $level scan chains in shift order, traced on the final layout (written by make handoff)"
puts $out "#"
puts $out "# Test setup"
puts $out "#   test_mode   1 throughout the test"
puts $out "#   scan_en     1 to shift, 0 for the capture pulses (launch on capture)"
if {$level eq "refs_top"} {
  puts $out "#   core_clk    10 ns period in shift, at-speed pulses of 0.943 ns in capture"
  puts $out "#   apb_clk     10 ns period in shift, in phase with core_clk, 5 ns in capture"
  puts $out "#   tap_tck     free running or stopped; the TAP is on no chain"
  puts $out "#   tap_trst_n  0, which holds the TAP in Test-Logic-Reset"
  puts $out "#   core_rst_n, apb_rst_n"
} else {
  puts $out "#   core_clk    10 ns period in shift, at-speed pulses of 0.943 ns in capture"
  puts $out "#   core_rst_n"
}
puts $out "#               1 in shift. In capture test_mode passes them straight through the"
puts $out "#               reset bypasses, so either value can be applied, held steady for a whole"
puts $out "#               shift period around each capture pulse."
puts $out "#"
puts $out "# The scan flops have only QN, so each flop inverts the shifted data. Lockup latches"
puts $out "# (transparent while their clock is low) and the buffers on the chains do not."
puts $out "# Each line gives the flop's position from scan_in, its name and cell, and the clock"
puts $out "# port that reaches it with its active edge, or for a latch the level at which it is open."
set faults 0
dict for {chain entry} $chains {
  lassign $entry in_port out_port length elements
  set flops 0
  set latches 0
  set lines {}
  foreach element $elements {
    lassign $element name part_chain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain: no instance $name"
    }
    set master [[$inst getMaster] getName]
    if {$part_chain ne ""} {
      if {![dict exists $part_lengths $part_chain]} {
        error "chain $chain: no length for partition chain $part_chain"
      }
      set part_length [dict get $part_lengths $part_chain]
      lassign [clock_source [$inst findITerm core_clk]] port inversions
      lappend lines [format "  %11s  %-44s %-22s %-9s %-4s partition chain of %d flops" \
        "[expr {$flops + 1}]-[expr {$flops + $part_length}]" "$name chain $part_chain" $master $port rise $part_length]
      incr flops $part_length
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] port inversions
    if {[string match DLL* $master]} {
      incr latches
      set level [expr {$inversions % 2 ? "high" : "low"}]
      lappend lines [format "  %11s  %-44s %-22s %-9s %-4s lockup latch after flop %d" \
        "" $name $master $port $level $flops]
    } elseif {[string match SDF* $master]} {
      incr flops
      set edge [expr {$inversions % 2 ? "fall" : "rise"}]
      lappend lines [format "  %11d  %-44s %-22s %-9s %s" $flops $name $master $port $edge]
    } else {
      error "chain $chain: $name is a $master, neither a scan flop nor a lockup latch"
    }
  }
  if {$flops != $length} {
    puts "chain $chain: $flops flops against the length $length in $env(HANDOFF_CHAINS)"
    incr faults
  }
  set inverted [expr {$flops % 2 ? "inverted" : "not inverted"}]
  puts $out ""
  puts $out "chain $chain  scan_in $in_port  scan_out $out_port  length $flops flops  lockup latches $latches  data at scan_out $inverted"
  puts $out [join $lines \n]
}
close $out
if {$faults > 0} {
  error "$faults chains whose flops do not add up to their length"
}
puts "chains: [dict size $chains]"

# Spare cells for metal-only changes, by cluster. The tie net is the one on
# the cell's tied inputs. A spare flop's clock pin is on the clock tree.
set out [open $env(HANDOFF_SPARES) w]
puts $out "# instance cell x_um y_um orientation tie_net clock_net"
set spares 0
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $spare_insts] {
  set inst [lindex $entry 1]
  set tie_net -
  set clock_net -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[string match spare_*_lo [$net getName]]} {
      set tie_net [$net getName]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net [$net getName]
    }
  }
  set box [$inst getBBox]
  puts $out [format "%-26s %-22s %9s %9s %-3s %-14s %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $tie_net $clock_net]
  incr spares
}
close $out
if {$spares == 0} {
  error "no spare cells in $env(HANDOFF_DB)"
}
puts "spares: $spares cells"
