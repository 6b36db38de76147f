# Static drop of the top grid, with each partition's current drawn at its supply pins

read_db $env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $env(IR_NET)]
if {$net eq "NULL"} {
  error "no net $env(IR_NET) in $env(IR_DB)"
}

# Sheet and cut resistances in ohms, from the kit's per-micron values at each
# layer's minimum width. The kit gives none for M8 and M9, which take M7's.
foreach {layer ohms} $env(IR_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# The failing case draws the straps of some layers narrower, as a higher
# sheet resistance. A layer left out would cut the stepped grid apart.
foreach {layer factor} $env(IR_THIN) {
  set thinned [$tech findLayer $layer]
  $thinned setResistance [expr {[$thinned getResistance] * $factor}]
  puts "straps of $layer drawn at 1/$factor of their width"
}

# One small sink on M6 for each node of a partition's supply pins, drawing
# the current that the partition's own analysis sends through that node.
# The partitions themselves draw nothing here.
read_lef -library $env(IR_SINK_LEF)
set sink_master [[ord::get_db] findMaster pin_sink]
set half_size 50
set sink_power {}
set sink_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "refs_part"} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not upright"
  }
  lassign [$inst getOrigin] origin_x origin_y
  set pins [open $env(IR_PINS)]
  while {[gets $pins line] >= 0} {
    lassign $line x y amps
    set sink [odb::dbInst_create $block $sink_master ir_sink_[incr sink_count]]
    $sink setOrigin [expr {$origin_x + round($x * 1000) - $half_size}] [expr {$origin_y + round($y * 1000) - $half_size}]
    $sink setPlacementStatus FIRM
    [$sink findITerm $env(IR_NET)] connect $net
    lappend sink_power $sink [expr {$amps * $env(IR_VOLTS)}]
  }
  close $pins
}
puts "sinks: $sink_count"

# top cells at the power that sign-off found for them
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]
set powers [open $env(IR_POWER)]
gets $powers header
set loaded 0
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {$cell eq "refs_part" || $total == 0.0} continue
  if {![dict exists $insts $name]} {
    error "power report names $name, which the layout does not hold"
  }
  psm::set_inst_power [dict get $insts $name] $scene $total
  incr loaded
}
close $powers
foreach {sink watts} $sink_power {
  psm::set_inst_power $sink $scene $watts
}
puts "top cells loaded: $loaded"

# The bumps are the only sources, so the net's own pins become plain wires.
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ir_bumps]
}
set bpin [odb::dbBPin_create $bterm]
# Each feed point becomes a square as wide as the strap it lies on.
set straps {}
foreach swire [$net getSWires] {
  foreach strap [$swire getWires] {
    if {![$strap isVia]} {
      lappend straps $strap
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set sources [open $env(IR_SOURCES)]
set source_count 0
while {[gets $sources line] >= 0} {
  lassign $line layer x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found ""
  foreach strap $straps {
    if {[[$strap getTechLayer] getName] eq $layer && [$strap xMin] <= $x && $x <= [$strap xMax] \
        && [$strap yMin] <= $y && $y <= [$strap yMax]} {
      set found $strap
      break
    }
  }
  if {$found eq ""} {
    error "feed point $line lies on no $layer strap of $env(IR_NET)"
  }
  set half [expr {([$found xMax] - [$found xMin]) / 2}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [$found xMin] [expr {$y - $half}] [$found xMax] [expr {$y + $half}]
  incr source_count
}
close $sources
$bpin setPlacementStatus FIRM
puts "feed points: $source_count"

analyze_power_grid -net $env(IR_NET) -voltage_file $env(IR_OUT)/$env(IR_NET).voltage.csv
