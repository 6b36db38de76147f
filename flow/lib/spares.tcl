# spare cells for metal-only changes

# One cluster, as kind, cell and count. The flop is the chains' own scan
# flop and has only QN, like every flop on a chain.
set spare_kinds {
  inv_small  INVx2_ASAP7_75t_R  1
  inv_large  INVx4_ASAP7_75t_R  1
  buf_small  BUFx2_ASAP7_75t_R  1
  buf_large  BUFx4_ASAP7_75t_R  1
  nand2      NAND2x1_ASAP7_75t_R 1
  nor2       NOR2x1_ASAP7_75t_R 1
  aoi22      AOI22x1_ASAP7_75t_R 1
  oai22      OAI22x1_ASAP7_75t_R 1
  xor2       XOR2x1_ASAP7_75t_R 1
  mux2       AO22x1_ASAP7_75t_R 1
  flop       SDFHx1_ASAP7_75t_R 2
  clock_gate ICGx1_ASAP7_75t_R  1
}

# Free stretches of the rows inside the given boxes (um, the core if none),
# outside every macro and its halo, as {x0 x1 y} in database units with y
# at the row's middle
proc spare_free_rows {regions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  if {[llength $regions] == 0} {
    set regions [list [box_microns [$block getCoreArea]]]
  }
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pieces {}
    foreach region $regions {
      lassign [lmap value $region {expr {round($value * $dbu)}}] rx0 ry0 rx1 ry1
      if {$y < $ry0 || $y > $ry1} continue
      lappend pieces [list [expr {max([$box xMin], $rx0)}] [expr {min([$box xMax], $rx1)}]]
    }
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {[$box yMax] <= $my0 || [$box yMin] >= $my1} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$x0 < $mx0} {
          lappend cut [list $x0 [expr {min($x1, $mx0)}]]
        }
        if {$x1 > $mx1} {
          lappend cut [list [expr {max($x0, $mx1)}] $x1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 - $x0 > 0} {
        lappend stretches [list $x0 $x1 $y]
      }
    }
  }
  return $stretches
}

# Points along the free rows, every step on every fourth row and the last,
# with the ends of each stretch
proc spare_samples {stretches step} {
  set rows [lsort -integer -unique [lmap stretch $stretches {lindex $stretch 2}]]
  set kept {}
  for {set index 0} {$index < [llength $rows]} {incr index 4} {
    dict set kept [lindex $rows $index] 1
  }
  dict set kept [lindex $rows end] 1
  set points {}
  foreach stretch $stretches {
    lassign $stretch x0 x1 y
    if {![dict exists $kept $y]} continue
    for {set x $x0} {$x < $x1} {incr x $step} {
      lappend points [list $x $y]
    }
    lappend points [list $x1 $y]
  }
  return $points
}

proc spare_distances {points clusters} {
  set distances {}
  foreach point $points {
    lassign $point x y
    set nearest ""
    foreach cluster $clusters {
      lassign $cluster cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  return $distances
}

# Spare clusters on a grid of pitch_x by pitch_y um over the core, for the
# rows inside the given boxes (um, the whole core if none). A grid
# point over a macro is dropped, and one near free rows moves onto them.
# Where some row point is still further than reach um from every cluster,
# a cluster goes at the furthest one, until none is. Each cluster holds
# its count of every kind, a TIELO that ties every input, and a free
# TIEHI. Every cell is dont_touch but the flops, whose clock pins go on
# clock_net, because the timing checks and sign-off fail an unclocked
# register, and which the clock stage must be free to move. The clock
# gate's clock pin is tied. The design's cells are held in place while the
# spares are legalized into free sites. Returns the cluster count.
proc insert_spares {pitch_x pitch_y reach clock_net report {regions {}}} {
  global spare_kinds
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set stretches [spare_free_rows $regions]
  set points [spare_samples $stretches [expr {2 * $dbu}]]
  if {[llength $points] == 0} {
    error "no free rows for spare cells"
  }

  # grid points, moved onto the nearest free row point
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set clusters {}
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
      set best ""
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      if {[lindex $best 0] <= min($step_x, $step_y) / 4} {
        lappend clusters [lrange $best 1 2]
      }
    }
  }

  # clusters added where the grid leaves rows out of reach
  set limit [expr {round($reach * $dbu)}]
  while {1} {
    set distances [spare_distances $points $clusters]
    set furthest 0
    set index -1
    for {set i 0} {$i < [llength $distances]} {incr i} {
      set distance [lindex $distances $i]
      if {$distance eq "" || $distance > $furthest} {
        set furthest [expr {$distance eq "" ? 1e12 : $distance}]
        set index $i
      }
    }
    if {$furthest <= $limit} break
    lappend clusters [lindex $points $index]
  }

  # Cells of a cluster stand in three rows from its point, and the
  # legalizer moves them into free sites next to it.
  set tielo [$db findMaster TIELOx1_ASAP7_75t_R]
  set tiehi [$db findMaster TIEHIx1_ASAP7_75t_R]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set out [open $report w]
  set count 0
  foreach cluster [lsort -integer -index 0 [lsort -integer -index 1 $clusters]] {
    lassign $cluster cx cy
    set name spare_$count
    set net [odb::dbNet_create $block ${name}_lo]
    set cells {}
    set low [odb::dbInst_create $block $tielo ${name}_tielo]
    [$low findITerm L] connect $net
    lappend cells $low
    lappend cells [odb::dbInst_create $block $tiehi ${name}_tiehi]
    foreach {kind master_name copies} $spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name for spare $kind"
      }
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block $master [expr {$copies > 1 ? "${name}_${kind}_$copy" : "${name}_$kind"}]]
        foreach iterm [$inst getITerms] {
          if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $net
          }
        }
        lappend cells $inst
      }
    }
    set x $cx
    set y [expr {$cy - $row_height / 2}]
    set width 0
    foreach inst $cells {
      set cell_width [[$inst getMaster] getWidth]
      if {$width + $cell_width > 5 * $dbu} {
        set x $cx
        set y [expr {$y + $row_height}]
        set width 0
      }
      $inst setLocation [expr {$x + $width}] $y
      $inst setPlacementStatus PLACED
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr width $cell_width
    }
    $net setDoNotTouch 1
    foreach inst $cells {
      puts $out [format "%-26s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] ${name}_lo]
    }
    incr count
  }

  # Only the spares move in legalization, so the design's placement stays
  # as it was.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set distances [spare_distances $points [lmap cluster $clusters {lrange $cluster 0 1}]]
  set furthest [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}]
  close $out
  puts [format "spares: %d clusters of %d cells, furthest sampled row point %.1f um from a cluster" \
    $count [llength $cells] $furthest]
  return $count
}

# Spare flops wait on the clock port's net through placement, so that the
# timing checks see them clocked, and leave it before the tree is built.
# As sinks of the tree they moved the partition's insertion delay by 13 ps
# and cost the top a quarter more hold buffers.
proc detach_spare_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      lappend pins $iterm
    }
  }
  return $pins
}

# Each spare flop then takes the leaf net of the nearest register whose
# clock comes from a buffer or inverter, not from a clock gate, so that a
# flop used by an ECO runs on the free clock. A cluster whose nearest such
# register lies further than reach (um) would hang a long branch on that
# leaf: at the top's west end, 179 um of wire gave 168 ps of clock slew at
# the spare flops and slowed every register on the leaf. Such a cluster gets
# a feed of its own instead, a chain of BUFx4f from beside that register to
# the cluster with one buffer every step (um) at most, so that the leaf net
# gains only a short stub and one buffer input. The chain's buffers are
# named clock_spare_N_K, after the cluster spare_N.
proc attach_spare_clocks {pins report {reach 40.0} {step 40.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [concat [inst_center $inst] $net]
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "no register leaf nets for the spare flops"
  }
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set limit [expr {$reach * $dbu}]
  set out [open $report w]
  set fed [dict create]
  set buffers 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    lassign [inst_center $inst] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $leaf_x $leaf_y]
      }
    }
    lassign $best distance net leaf_x leaf_y
    set um [expr {double($distance) / $dbu}]
    if {$distance <= $limit} {
      $iterm connect $net
      puts $out [format "%-24s %-32s %6.1f um to its nearest register" [$inst getName] [$net getName] $um]
      continue
    }
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
      error "spare flop [$inst getName] has no cluster name"
    }
    if {![dict exists $fed $cluster]} {
      # buffers evenly spaced on the line from the register to the cluster,
      # the first beside the register and the last beside the cluster
      set count [expr {int(ceil($um / $step)) + 1}]
      set input_net $net
      for {set k 0} {$k < $count} {incr k} {
        set fraction [expr {double($k) / ($count - 1)}]
        set name clock_${cluster}_$k
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output_net [odb::dbNet_create $block ${name}_clk]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        $buffer setLocation [expr {round($leaf_x + ($x - $leaf_x) * $fraction)}] \
          [expr {round($leaf_y + ($y - $leaf_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set input_net $output_net
        incr buffers
      }
      dict set fed $cluster [list $input_net $count]
    }
    lassign [dict get $fed $cluster] feed_net count
    $iterm connect $feed_net
    puts $out [format "%-24s %-32s %6.1f um to its nearest register on %s, fed by %d buffers" \
      [$inst getName] [$feed_net getName] $um [$net getName] $count]
  }
  close $out
  puts "spare flops: [llength $pins] hung on register leaf nets, [dict size $fed] clusters fed by $buffers buffers of their own"
}
