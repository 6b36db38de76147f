# refs_top floorplan: the strip, eight partitions in a row, rows and pins

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $env(BUILD_DIR)/synth.v
link_design $env(DESIGN)
read_constraints

# partition size from its abstract
set part_master [[ord::get_db] findMaster refs_part]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# Partition origins sit on a 0.432 um grid in x, a common multiple of the site
# and of the M5 and M7 track pitches, so that the partition pins line up with
# the top's tracks. In y they sit on the row grid.
set x_grid 0.432
set part_y [expr {ceil($env(SOUTH_BAND) / $row_height) * $row_height}]
set part_pitch [expr {ceil(($part_width + $env(CHANNEL)) / $x_grid - 1e-6) * $x_grid}]
set west_x [expr {ceil($env(WEST_END) / $x_grid - 1e-6) * $x_grid}]
set part_x {}
for {set index 0} {$index < 8} {incr index} {
  lappend part_x [expr {$west_x + $index * $part_pitch}]
}

# outline
set die_width [expr {[lindex $part_x 7] + $part_width + $env(EAST_END)}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {$part_y + $part_height + $env(NORTH_STRIP) + $env(NORTH_MARGIN)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" $part_width $part_height $die_width $die_height]

# The core stops two rows short of the south and north edges, so that no
# supply rail and its vias lie under the pins on those edges.
set edge_rows [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_rows $die_width [expr {$die_height - $edge_rows}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# partitions, west to east, all R0 so that every copy sees the same clock pin
# and north pins at the same offsets
foreach inst [partitions] x $part_x {
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows are cut back by half a channel beside the partitions, so the channels
# keep no rows and hold wires only.
tapcell -distance 20 -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x [expr {$env(CHANNEL) / 2.0}] -halo_width_y $env(MACRO_HALO)

# north pins, each right over its partition pin
set m5_pitch 0.048
set m5_offset 0.012
foreach inst [partitions] {
  regexp {u_part([0-7])} [$inst getName] -> index
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(tin|srch)_(.*)$} $name -> prefix rest]} continue
    set box [$iterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $prefix${index}_$rest -layer M5 -location [list $x $die_height] \
      -pin_size {0.024 0.5} -force_to_die_boundary
  }
}

# Clock and reset enter at the north middle, over the channel between u_part3
# and u_part4 that takes the clock down to the band on M7.
set channel_middle [expr {([lindex $part_x 3] + $part_width + [lindex $part_x 4]) / 2}]
set m7_pitch 0.064
set m7_offset 0.016
set clock_x [expr {$m7_offset + round(($channel_middle - $m7_offset) / $m7_pitch) * $m7_pitch}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x $die_height] -pin_size {0.032 0.5} \
  -force_to_die_boundary
set reset_x [expr {$m5_offset + round(($channel_middle + 1.0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name core_rst_n -layer M5 -location [list $reset_x $die_height] -pin_size {0.024 0.5} \
  -force_to_die_boundary

# AXI at the south middle, under the merge. The west end takes APB, TAP and scan.
set axi_begin [expr {$die_width / 2 - 100}]
set axi_end [expr {$die_width / 2 + 100}]
# The two readies feed the enables of every output word's clock gates, which
# spread over the whole region, so they enter at its middle. Left to the pin
# placer they came out at its west end, and on the mended RTL's layout the
# enables of the eastern gates, 250 um away, missed setup by up to 43 ps.
set ready_x [expr {$m5_offset + round(($die_width / 2 - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name axi_awready -layer M5 -location [list $ready_x 0] -pin_size {0.024 0.5} \
  -force_to_die_boundary
place_pin -pin_name axi_wready -layer M5 -location [list [expr {$ready_x + 20 * $m5_pitch}] 0] \
  -pin_size {0.024 0.5} -force_to_die_boundary
set_io_pin_constraint -region bottom:$axi_begin-$axi_end -pin_names [port_names {axi_*}]
set_io_pin_constraint -region left:* -pin_names [port_names {apb_* tap_* scan_* test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

check_partitions [report_file floorplan partitions]
save_stage floorplan
