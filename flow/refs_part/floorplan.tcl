# refs_part floorplan: outline, rows, macros, taps and pins

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $env(BUILD_DIR)/synth.v
link_design $env(DESIGN)
read_constraints

# measured cell area, with flops counted as the scan flops they become
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF(H|L)QN(x[1-3]_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge rest]} {
    set master [$db findMaster SDF$edge$rest]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core for the planned utilization on the final layout, with the growth from
# clock tree, timing and hold repair counted in. The width holds the north
# macro row, and the height is bounded by the strip above and below.
set final_area [expr {$cell_area * (1 + $env(GROWTH_PERCENT) / 100.0) + $tap_area + $macro_area}]
set core_area [expr {$final_area / ($env(CORE_UTILIZATION) / 100.0)}]
set core_width $min_width
set core_height [expr {$core_area / $core_width}]
if {$core_height > $max_height} {
  set core_height $max_height
  set core_width [expr {$core_area / $core_height}]
}
if {$core_height < $min_height} {
  set core_height $min_height
}
puts [format "outline from the measured area: core %.2f x %.2f um" $core_width $core_height]

# The outline is fixed once it has been set from a measured area, so that the
# top's floorplan and bump list do not move with every change of the RTL.
if {[info exists env(CORE_WIDTH)] && $env(CORE_WIDTH) ne ""} {
  set core_width $env(CORE_WIDTH)
  set core_height $env(CORE_HEIGHT)
}
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# core edges in microns
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Snap to the site and row grid from the core corner, then step whole rows
# away from the edge until the M4 pins sit on tracks. Rows step by 270 nm and
# M4 tracks by 48 nm, so a place that serves both recurs every 2.16 um.
# Between tracks, the router finds no access to the pins.
proc place_on_grid {inst x y orientation step} {
  global west south site_width row_height dbu
  set x [expr {$west + floor(($x - $west) / $site_width + 1e-6) * $site_width}]
  set y [expr {$south + floor(($y - $south) / $row_height + 1e-6) * $row_height}]
  set rows 0
  while {[macro_track_shift [$inst getMaster] [expr {round($y * $dbu)}]] != 0} {
    if {[incr rows] > 8} {
      error "no row puts the pins of [$inst getName] on tracks"
    }
    set y [expr {$y + $step * $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Every macro stands at an edge with its pins toward the logic. Pins are on
# the west edge in R0, so macros on the west side are mirrored (MY).
set gap 11.0
set bank0 [find_macro u_bank0]
set bank1 [find_macro u_bank1]
set tile0 [find_macro u_tile0]
set tile1 [find_macro u_tile1]
set lineq [find_macro u_lineq]
set lines [find_macro u_lines]
set code0 [find_macro u_code0]
set code1 [find_macro u_code1]

# search banks, west and east edges at the north
lassign [macro_size $bank0] bank_width bank_height
place_on_grid $bank0 $west [expr {$north - $bank_height}] MY -1
place_on_grid $bank1 [expr {$east - $bank_width}] [expr {$north - $bank_height}] R0 -1

# tile buffers, north edge, in from the banks
lassign [macro_size $tile0] tile_width tile_height
place_on_grid $tile0 [expr {$west + $bank_width + $gap}] [expr {$north - $tile_height}] MY -1
place_on_grid $tile1 [expr {$east - $bank_width - $gap - $tile_width}] [expr {$north - $tile_height}] R0 -1

# line buffers, west and east edges at the south, under the banks
lassign [macro_size $lineq] lineq_width lineq_height
lassign [macro_size $lines] lines_width lines_height
place_on_grid $lineq $west $south MY 1
place_on_grid $lines [expr {$east - $lines_width}] $south R0 1

# coded-residual buffers, south edge, in from the line buffers
lassign [macro_size $code0] code_width code_height
place_on_grid $code0 [expr {$west + $lineq_width + $gap}] $south MY 1
place_on_grid $code1 [expr {$east - $lines_width - $gap - $code_width}] $south R0 1

foreach inst [list $bank0 $bank1 $tile0 $tile1 $lineq $lines $code0 $code1] {
  $inst setPlacementStatus FIRM
}

# taps, with rows cut back by the macro halo
tapcell -distance 20 -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO)

# Pins. The north edge takes the tile input and search ports over the logic
# between the tile buffers. The south edge takes the rest between the coded
# buffers, with the clock fixed at its middle for the top's balanced trunk.
set die_middle [expr {$die_width / 2}]
set north_begin [expr {$west + $bank_width + $gap + $tile_width + 1.0}]
set north_end [expr {$east - $bank_width - $gap - $tile_width - 1.0}]
set south_begin [expr {$west + $lineq_width + $gap + $code_width + 1.0}]
set south_end [expr {$east - $lines_width - $gap - $code_width - 1.0}]

place_pin -pin_name core_clk -layer M5 -location [list $die_middle 0] -force_to_die_boundary
set_io_pin_constraint -region top:$north_begin-$north_end -pin_names [port_names {tin_* srch_*}]
set_io_pin_constraint -region bottom:$south_begin-$south_end \
  -pin_names [port_names {cs_* cfg_* bist_* scan_* test_mode core_rst_n}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

check_macros [report_file floorplan macros]
save_stage floorplan
