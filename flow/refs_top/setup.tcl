# refs_top layout settings and shared helpers

set flow_lib [file normalize [file join [file dirname [info script]] ../lib]]
source $flow_lib/flow.tcl
source $flow_lib/checks.tcl
source $flow_lib/scan.tcl
set_thread_count $env(THREADS)

set site_width 0.054
set row_height 0.27

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_part([0-7])$} [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 8} {
    error "expected eight partitions u_part0 to u_part7, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
  }
  return $names
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partitions are fixed, upright, inside the core, in order from west to east,
# and apart by channels of under 10 um.
proc check_partitions {report} {
  set core [box_microns [[ord::get_db_block] getCoreArea]]
  set faults {}
  set out [open $report w]
  set last_east {}
  foreach inst [partitions] {
    set box [box_microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    puts $out [format "%-8s %-3s %9.3f %8.3f %9.3f %8.3f" [$inst getName] [$inst getOrient] {*}$box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] is [$inst getOrient], not R0"
    }
    if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
      lappend faults "[$inst getName] leaves the core"
    }
    if {$last_east ne ""} {
      set channel [expr {$x0 - $last_east}]
      puts $out [format "channel %.3f um" $channel]
      if {$channel <= 0 || $channel >= 10} {
        lappend faults "[$inst getName] has a channel of $channel um to its west"
      }
    }
    set last_east $x1
  }
  foreach fault $faults {
    puts $out "fault: $fault"
  }
  close $out
  if {[llength $faults] > 0} {
    error "partition faults: [join $faults {, }]"
  }
}

# The clock port that reaches a register, traced back through buffers,
# inverters and clock gates. Empty when the clock comes from elsewhere.
proc clock_port {inst {term_name CLK}} {
  set net [term_net $inst $term_name]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [term_net $driver CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [term_net $driver A]
    } else {
      return ""
    }
  }
  return ""
}

# Both corners from the clock tree on, each with the partition view of its
# own corner. The fast view carries the fast clock-to-output, which hold at
# the partition pins depends on.
proc read_top_corner_stage {stage} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(CELL_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_slow.lib _fast.lib} $lib]
  }
  read_db $::env(BUILD_DIR)/$stage.odb
}

# x of each partition's clock pin, west to east, in microns
proc partition_clock_x {} {
  set found {}
  foreach inst [partitions] {
    set box [[$inst findITerm core_clk] getBBox]
    lappend found [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  }
  return $found
}

# The core_clk region of a register or clock gate. The merge and the APB unit
# fill the middle of the band and share the centre region. The core port
# reset synchroniser joins them: it drives the AXI valids and ready to the
# port, so its clock must arrive with the merge's port registers, within 5%
# of the period of their mean. Other cells take the region of the nearest
# partition. The scan stitch and the clock tree both follow this rule.
proc clock_region {inst clock_x} {
  if {[regexp {^u_(merge|apb|core_port_reset_sync)\.} [$inst getName]]} {
    return centre
  }
  set x [microns [lindex [inst_center $inst] 0]]
  set region 0
  for {set part 1} {$part < [llength $clock_x]} {incr part} {
    if {abs($x - [lindex $clock_x $part]) < abs($x - [lindex $clock_x $region])} {
      set region $part
    }
  }
  return $region
}

# Detailed route of the changed nets, fill, checks and the final files of a
# repair stage on the routed database
proc finish_layout {stage} {
  detailed_route -output_drc [report_file $stage drc] -verbose 1
  detailed_route -check_only -output_drc [report_file $stage drc_final]
  set in [open [report_file $stage drc_final]]
  set router_violations [regexp -all -line {^violation type} [read $in]]
  close $in
  if {$router_violations > 0} {
    error "$router_violations router violations left, see [report_file $stage drc_final]"
  }
  set antenna_faults [check_antennas -report_file [report_file $stage antennas]]
  if {$antenna_faults > 0} {
    error "$antenna_faults antenna faults after the ECO route, see [report_file $stage antennas]"
  }

  # fill and checks
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose -report_file_name [report_file $stage placement]
  check_partitions [report_file $stage partitions]
  check_supplies [report_file $stage supplies]
  set wiring_faults [check_wiring]
  if {$wiring_faults > 0} {
    error "$wiring_faults wiring faults after fill"
  }

  # Final files are written before any extraction, which drops the router's
  # patches from the database.
  write_def $::env(BUILD_DIR)/final.def
  write_verilog -remove_cells [list $::env(TAP_CELL) FILLER* DECAP*] $::env(BUILD_DIR)/final.v
  write_db $::env(BUILD_DIR)/final.odb

  # timing on the wires as drawn now
  extract_wires $::env(BUILD_DIR)/final.def $::env(BUILD_DIR)/final.spef
  report_corner_summary $stage
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -include_internal_latency -digits 1 > [report_file $stage hierarchy_$corner]
  }

  # Hold buffers against the standard cells without taps and fillers. Repair
  # names the buffers that it adds for hold after the reason.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::env(TAP_CELL)} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set summary [open [report_file $stage summary] a]
  puts $summary [format "hold buffers %d, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
  close $summary

  file copy -force $::env(BUILD_DIR)/final.odb $::env(BUILD_DIR)/$stage.odb
  file copy -force $::env(BUILD_DIR)/final.spef $::env(BUILD_DIR)/$stage.spef
}

# Clock tree building blocks of the clock stage and of the ECO round's
# balance on extracted wires. They use the globals block and dbu.
proc clock_buffer {name master input_net x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A pin moves to another net. The scan latches are dont_touch, which would
# refuse the move.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
}

# Insertion delay inside the partition from its view of the given corner,
# the middle of its earliest and latest register at the given clock slew
proc view_insertion {corner slew} {
  set file [open [string map [list _slow.lib _$corner.lib] [lindex $::env(MACRO_LIBS) 0]]]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    # The slews come from the table's own template, whose number differs
    # between the corners' views.
    set at [string first $type $text $start]
    if {$start < 0 || $at < 0 ||
        ![regexp -start $at {cell_rise\(([^\)]*)\)\s*\{\s*values\("([^"]*)"\)} $text -> template row] ||
        ![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
      error "no $type table at core_clk in the $corner view"
    }
    set slews [split $index ,]
    set delays [split $row ,]
    if {[llength $slews] != [llength $delays]} {
      error "the $type table of the $corner view has [llength $delays] values for [llength $slews] slews"
    }
    set value [lindex $delays end]
    for {set point 1} {$point < [llength $slews]} {incr point} {
      set s0 [lindex $slews [expr {$point - 1}]]
      set s1 [lindex $slews $point]
      if {$slew <= $s1} {
        set d0 [lindex $delays [expr {$point - 1}]]
        set d1 [lindex $delays $point]
        set value [expr {$d0 + ($d1 - $d0) * (max($slew, $s0) - $s0) / ($s1 - $s0)}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Latency of the registers inside a partition at both corners: pin arrival
# and the view's insertion delay
proc partition_latency {part} {
  set pin [get_pins u_part$part/core_clk]
  return [list [expr {[get_property $pin arrival_max_rise] + [view_insertion slow [get_property $pin slew_max_rise]]}] \
               [expr {[get_property $pin arrival_min_rise] + [view_insertion fast [get_property $pin slew_min_rise]]}]]
}

# A delay buffer goes in front of the given input pin, beside its cell.
proc add_delay {name iterm} {
  global block dbu
  lassign [inst_center [$iterm getInst]] x y
  set input_net [$iterm getNet]
  set net [clock_buffer $name BUFx4f_ASAP7_75t_L $input_net [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]]
  move_pin $iterm $net
  return [[$block findInst $name] findITerm A]
}

# Extraction of the routed top from its DEF in OpenROAD's extractor, with
# the kit's cut resistances (the platform's wire file gives them in kilohms,
# the technology LEF none), and both corners read from it. The layout tool's
# own extraction read the long wires of the top lighter: on the layout of
# 4441ec5 the flow timed the path from u_part7/cs_data[0] into u_relay7 at
# +26.1 ps, and sign-off at +2.0 ps; with this extraction the flow reads
# +1.7 ps there and the same +4.9 ps of FF hold as sign-off. Every stage
# that ends the layout writes its wires so, and the patch and the hold fix,
# which read them, repair what sign-off will see. The routing stage keeps
# the layout tool's extraction for the ECO round: read from this one, each
# delay buffer of the partition balance dropped the wires of the net that
# it cut, and the balance swung for eight rounds without settling.
proc extract_wires {def spef} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file {read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)
set file [open $env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file
set found 0
foreach {-> layer kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  incr found
}
if {$found < 6} {
  error "only $found cut resistances in the platform's setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
puts "extracted: $env(EXTRACT_SPEF)"}
  close $file
  file delete -force $spef
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set log [file rootname $spef]_extract.log
  if {[catch {exec openroad -exit -no_splash -threads $::env(THREADS) $script > $log 2>@1} message]} {
    error "extraction of $def stopped, see $log: $message"
  }
  if {![file exists $spef]} {
    error "extraction of $def wrote no $spef, see $log"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
