# refs_top views for chip integration from the final layout: one corner's timing model, and the abstract

source [file join [file dirname [info script]] setup.tcl]

set corner $env(VIEW_CORNER)

# Only this corner's cell libraries and partition view are loaded, because
# with several corners in one session the fast view gets the slow
# clock-to-output.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(VIEW_PART_LEF)] {
  read_lef $lef
}
foreach lib [concat $env(CELL_LIBS) $env(VIEW_PART_LIB)] {
  read_liberty $lib
}
read_db $env(VIEW_DB)
read_spef $env(VIEW_SPEF)

# The chip drives the ports with its own cells, so the view leaves out the
# SDC's driving cell, which would otherwise be counted into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]

# As in the partition's views, scan enable is left free so that the model
# carries the scan arcs beside the functional ones. Test mode stays at 0.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name refs_top_$corner -cell_name refs_top $env(VIEW_LIB)
puts "timing view $corner: $env(VIEW_LIB)"

report_checks -path_delay max -group_path_count 3 -format end > [report_file views ${corner}_setup]
report_checks -path_delay min -group_path_count 3 -format end > [report_file views ${corner}_hold]
report_clock_latency > [report_file views ${corner}_latency]

# abstract, from the slow session
if {$env(VIEW_LEF) ne ""} {
  # The bumps land on the M9 straps, which the grid leaves as special wires
  # only. They become supply pins of the abstract beside the grid's pin
  # shapes at the die edges, or the chip would see M9 as blocked everywhere.
  # The database is not written again, so the layout keeps its own pins.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "$net_name has no M9 straps"
    }
    $bpin setPlacementStatus FIRM
    puts "abstract: $straps M9 straps of $net_name as pins"
  }
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
  puts "abstract: $env(VIEW_LEF)"
}
