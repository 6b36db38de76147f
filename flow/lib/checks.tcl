# checks that stop the flow

# Every object query of the constraints must match something. The queries
# are wrapped while the file is read, and the empty ones are collected.
proc read_checked_sdc {sdc} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$status} {
    error $message
  }
  if {[llength $::unmatched_queries] > 0} {
    foreach query $::unmatched_queries {
      puts "constraint matches nothing: $query"
    }
    error "[llength $::unmatched_queries] constraint queries match nothing in $sdc"
  }
}

proc box_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A macro is legal when it is placed inside the core in R0 or MY, clear of
# every other macro by twice the halo, and has a free pin channel in front of
# its pin edge (west in R0, east in MY) inside the core.
proc check_macros {report} {
  set block [ord::get_db_block]
  set core [box_microns [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set halo $::env(MACRO_HALO)
  set channel $::env(PIN_CHANNEL)
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [box_microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set orientation [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$orientation ni {R0 MY}} {
      lappend faults "$name is $orientation, not R0 or MY"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend faults "$name leaves the core"
    }
    if {$orientation eq "MY"} {
      set front [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    } else {
      set front [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    }
    if {[lindex $front 0] < $core_x0 || [lindex $front 2] > $core_x1} {
      lappend faults "$name faces its pins away from the logic"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
      set grown [list [expr {$ox0 - 2 * $halo}] [expr {$oy0 - 2 * $halo}] [expr {$ox1 + 2 * $halo}] [expr {$oy1 + 2 * $halo}]]
      if {[boxes_overlap $box $grown]} {
        lappend faults "$name is within two halos of [$other getName]"
      }
      if {[boxes_overlap $front [list $ox0 $oy0 $ox1 $oy1]]} {
        lappend faults "$name has [$other getName] in its pin channel"
      }
    }
  }

  set out [open $report w]
  foreach inst $macros {
    puts $out [format "%-40s %-18s %-3s %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_microns [$inst getBBox]]]
  }
  foreach fault $faults {
    puts $out "fault: $fault"
  }
  close $out
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "macro fault: $fault"
    }
    error "[llength $faults] macro faults, see $report"
  }
}

# Every instance has its supply pins on VDD and VSS, and both nets form one
# connected grid that reaches the cell rails and the SRAM pins.
proc check_supplies {report} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach fault [macro_supply_faults $inst] {
        lappend faults $fault
      }
    }
  }
  # The grid check warns about parts cut off from the grid and writes them to
  # its error file, which is written only when there are faults.
  foreach net {VDD VSS} {
    set error_file [file rootname $report]_$net.rpt
    file delete $error_file
    if {[catch {check_power_grid -net $net -error_file $error_file} message]} {
      lappend faults "$net grid: $message"
    } elseif {[file exists $error_file] && [file size $error_file] > 0} {
      lappend faults "$net grid has parts cut off, see $error_file"
    }
  }
  set out [open $report w]
  puts $out "supply faults: [llength $faults]"
  foreach fault $faults {
    puts $out $fault
  }
  close $out
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "supply fault: $fault"
    }
    error "[llength $faults] supply faults, see $report"
  }
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the
# flow. Missing input delays are reported but do not stop it, because the
# asynchronous reset input carries none.
proc check_timing_setup {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks -no_output_delay > $report
  set in [open $report]
  set text [read $in]
  close $in
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings > 0} {
    puts $text
    error "$warnings kinds of timing setup faults, see $report"
  }
  check_setup -verbose -no_input_delay > [file rootname $report]_inputs.rpt
}

proc via_bottom_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# A macro's supply pins are reached when the grid drops at least one via onto
# the layer of those pins inside the macro, for each supply net.
proc macro_supply_faults {inst} {
  set block [ord::get_db_block]
  set bbox [$inst getBBox]
  set faults {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set vias 0
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] && [via_bottom_layer $box] in $pin_layers
              && [$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax]
              && [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax]} {
            incr vias
          }
        }
      }
    }
    if {$vias == 0} {
      lappend faults "[$inst getName]/[$mterm getName] gets no via from the grid"
    }
  }
  return $faults
}
