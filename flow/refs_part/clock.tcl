# refs_part clock tree, then timing and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]

read_corner_stage place
read_constraints
set block [ord::get_db_block]

# The tree builder would put the eight SRAMs on a macro tree of their own,
# clocked well before the registers, and hold repair would then pay for the
# gap on every SRAM input. We take their clock pins off the net for the
# build and hang them on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "core_clk"} {
      error "[$inst getName]/clk is not on core_clk"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# Spare flops join the tree only once it is built.
source $flow_lib/spares.tcl
set spare_clocks [detach_spare_clocks]

# Clock wires go on M5, whose resistance is about a third of the platform's
# default clock estimate.
set_wire_rc -clock -layer M5

# The clock pin is at the middle of the south edge, and the registers fill
# 168 x 145 um around the macros. A BUFx12 root drives the trunk north, and
# 30 ps bounds the skew so the port budgets keep their share.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 -max_slew 40 -apply_ndr none

# Leaf nets of the register tree: clock nets that reach register clock pins
proc leaf_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0} {
      lappend drivers [list $driver $net]
    }
  }
  return $drivers
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the net
# that feeds the nearest leaf buffer, so it sits at the depth of the
# registers around it without a long wire on a leaf net.
set leaves [leaf_drivers]
if {[llength $leaves] == 0} {
  error "the clock tree has no leaf nets"
}
set dbu [$block getDbUnitsPerMicron]
set hung [open [report_file clock sram_clocks] w]
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver net
    lassign [inst_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  lassign $best distance leaf_buffer
  set feed [[$leaf_buffer findITerm A] getNet]
  set name "[$inst getName]_clkbuf"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [string map {. _} $name]]
  set net [odb::dbNet_create $block "[string map {. _} $name]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # in front of the pin, in the channel, clear of the macro halo
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + 3 * $dbu}]
  } else {
    set x [expr {[$box xMin] - 3 * $dbu - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts $hung [format "%-16s %-28s fed from %-28s at the leaf %s" [$inst getName] [$buffer getName] \
    [$feed getName] [$leaf_buffer getName]]
}
close $hung
attach_spare_clocks $spare_clocks [report_file clock spare_clocks]

# The tree's root stands in its middle, 90 um from the clock pin. The top's
# timing view can show that wire only as a load on the pin, which timed the
# top's clock buffer 2.5 ps slower than flat timing did. A buffer right at
# the pin leaves the pin one cell input.
set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_buffer [insert_buffer -net core_clk -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}] 1.0] \
  -buffer_name clock_pin_buffer -net_name clock_pin_net]
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the
# tree in place. The platform's wire values come back with them.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corner_summary clock_tree

# Repair at both corners, in all modes at once. The routed wires took about
# 10 ps of hold, and the block loses 4 to 6 ps more in flat timing at the top,
# so we keep 15 ps in hand here and the ECO keeps 6 ps on extracted wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_connect
estimate_parasitics -placement

check_placement -verbose -report_file_name [report_file clock placement]
check_supplies [report_file clock supplies]
report_corner_summary clock
save_stage clock {def}
