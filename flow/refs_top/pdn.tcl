# refs_top power grid: M8 and M9 mesh from the bumps, M6 pins of the partitions

source [file join [file dirname [info script]] setup.tcl]

read_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps on a square pitch, centred on the die, VDD and VSS in a checkerboard.
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_width die_height
set pitch $env(BUMP_PITCH)
set columns [expr {int(floor($die_width / $pitch)) + 1}]
set rows [expr {int(floor($die_height / $pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# M9 straps run north to south and M8 straps east to west, in VDD and VSS
# pairs every 6.25 um, so that the 50 um bump pitch holds eight of them. At
# 2 um, the deck's widest, and 1.125 um apart, each net covers a third of
# both layers. A quarter-pitch offset puts three straps of each net under
# every 16 um bump, at 1.5625 and 4.6875 um on either side of its centre.
set strap_width 2.0
set strap_pitch 6.25
set m9_offset [expr {fmod($first_x + 1.5625, $strap_pitch)}]
set m8_offset [expr {fmod($first_y + 1.5625, $strap_pitch)}]

# M7 straps of 0.544 um every 10 um, so the supply steps down one via level
# at a time. A stack straight from M6 to M9 leaves M7 pads as wide as the M9
# strap, over the deck's 640 nm, and one cut pitch cannot suit V6 and V8
# both. M7 also carries the signal routes, so it keeps its 10 um pitch.
set m7_width 0.544
set m7_pitch 10.0
set m7_offset [expr {fmod($first_x + 2.5, $m7_pitch) + (1.6 - $m7_width) / 2}]

# top cells: rails, M5 and M6 straps as in the partition, then the mesh
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid top_grid -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top_grid -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# Cut pitches keep the vias apart by the deck's spacing: 45 nm on V6 and V7,
# where the generator alone leaves 34 nm, and 57 nm on V8.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 strap pins meet the M9 straps through M7 and M8
# straps of the same kind as the top's. The top grid leaves out M7 and M8
# over a partition, so the partition grid lays its own there.
# The top's M5 and M6 straps keep a halo clear of each partition, because
# the router otherwise finds a strap end closer to a partition edge than the
# end-of-line spacing allows.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells refs_part -orient {R0} \
  -halo {0.5 0.5 0.5 0.5}
# Over a partition the M7 straps come every 5 um, because the last node of
# a partition's M6 pin could otherwise lie 6.4 um from the nearest M7 strap
# of its net. The top's signals hardly use M7 there.
set part_m7_pitch 5.0
add_pdn_stripe -grid partition_grid -layer M7 -width $m7_width \
  -spacing [expr {$part_m7_pitch / 2 - $m7_width}] -pitch $part_m7_pitch -offset $m7_offset
add_pdn_stripe -grid partition_grid -layer M8 -width $strap_width \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $m8_offset
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition_grid -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Feed points for sign-off: on each bump, the straps of its own net that lie
# under its 16 um pad, at its centre and 5 um to either side along the strap.
set points [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([microns [$wire xMin]] + [microns [$wire xMax]]) / 2}] \
        [microns [$wire yMin]] [microns [$wire yMax]]]
    }
  }
  dict set straps_of $net_name $straps
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    foreach strap [dict get $straps_of $net_name] {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $x) > 8.0} continue
      foreach step {-5.0 0.0 5.0} {
        set point_y [expr {$y + $step}]
        if {$point_y < $strap_y0 + 0.1 || $point_y > $strap_y1 - 0.1} continue
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}
set out [open $env(BUILD_DIR)/power_sources.toml w]
puts $out "# Generated by flow/refs_top/pdn.tcl for a die of [format %.3f $die_width] x [format %.3f $die_height] um."
puts $out "# Bump feed points of refs_top for the drop analysis. Do not edit: rebuild with make DESIGN=refs_top power_sources."
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $out "$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
}
close $out
puts "bumps: $columns x $rows, feed points VDD [llength [dict get $points VDD]], VSS [llength [dict get $points VSS]]"

check_supplies [report_file pdn supplies]
save_stage pdn
