# scan insertion by database edits

proc connect_term {inst term_name net} {
  [$inst findITerm $term_name] connect $net
}

proc term_net {inst term_name} {
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

# Every edge flop becomes the scan flop of the same size, Vt and clock edge.
# SDFH and SDFL have QN only, like the DFFHQN and DFFLQN that synthesis
# maps to, so the stored value keeps its polarity. Flops with an
# asynchronous set or clear have no scan twin in the library and stay.
proc scan_swap {enable_port report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF(H|L)QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
      lappend flops [list $inst SDF${edge}x${size}_$suffix]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDF* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
  }

  foreach flop $flops {
    lassign $flop inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
      error "no scan master $scan_master_name"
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

  set out [open $report w]
  puts $out "scan flops: $swapped"
  puts $out "flops left without scan: [llength $kept]"
  foreach line $kept {
    puts $out "  $line"
  }
  close $out
  puts "scan swap: $swapped flops swapped, [llength $kept] left without scan"
  return $swapped
}

# Spare flops are left out: they join no chain.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a strip of the core. The left half runs up and the right half
# back down, in bands that snake left and right, so each chain starts and
# ends near the south edge where its scan pins are.
proc strip_order {flops band} {
  set points {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set left [lrange $points 0 [expr {$half - 1}]]
  set right [lrange $points $half end]

  set order {}
  foreach side [list $left $right] direction {up down} {
    set bands [dict create]
    foreach point $side {
      dict lappend bands [expr {[lindex $point 2] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend order [lindex $point 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set net [term_net $inst QN]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    connect_term $inst QN $net
  }
  return $net
}

# Remove a net that nothing reads, with the buffers and tie cells that
# only fed it.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# The chain output port leaves the constant that synthesis gave it and joins
# the last flop's output net.
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL"} {
    remove_dead_net $old_net
  }
}

# Stitch the scan flops into chains of equal length in placement order. The
# core is cut into one vertical strip per chain with equal flop counts.
proc scan_stitch {chain_count in_port out_port report} {
  set block [ord::get_db_block]
  set band [expr {[$block getDbUnitsPerMicron] * 5}]
  set flops {}
  foreach inst [scan_flops] {
    lappend flops [list $inst [lindex [inst_center $inst] 0]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }

  set out [open $report w]
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set strip {}
    foreach item [lrange $flops $first [expr {$first + $length - 1}]] {
      lappend strip [lindex $item 0]
    }
    incr first $length
    set order [strip_order $strip $band]

    set previous [port_net "$in_port\[$chain\]"]
    foreach inst $order {
      connect_term $inst SI $previous
      set previous [output_net $inst]
    }
    drive_port "$out_port\[$chain\]" $previous

    puts $out "chain $chain length [llength $order] from $in_port\[$chain\] to $out_port\[$chain\]"
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
  }
  close $out
  puts "scan stitch: $total flops in $chain_count chains"
}
