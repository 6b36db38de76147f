# refs_part views for the top from the routed layout: one corner's timing model, and the abstract

source [file join [file dirname [info script]] setup.tcl]

set corner $env(VIEW_CORNER)

# Only this corner's cell libraries are loaded, because with several corners
# in one session the fast view gets the slow clock-to-output.
read_libraries
read_db $env(BUILD_DIR)/final.odb

# The top drives the partition pins with its own cells, so the view leaves out
# the SDC's driving cell, which would otherwise be counted into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
set written_sdc [report_file views ${corner}_constraints]
write_sdc $written_sdc
set sdc_file [open $written_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[string first set_driving_cell $sdc_text] >= 0} {
  error "the constraints of the $corner view still set a driving cell, see $written_sdc"
}

# The top times four modes, and scan enable and the BIST select switch in
# some of them, so the view must carry their arcs. Test mode stays at 0,
# because with it free the raw reset reaches the ready outputs.
unset_case_analysis [get_ports {scan_en bist_mode}]

set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name refs_part_$corner -cell_name refs_part $env(VIEW_LIB)
puts "timing view $corner: $env(VIEW_LIB)"

report_checks -path_delay max -group_path_count 3 -format end > [report_file views ${corner}_setup]
report_checks -path_delay min -group_path_count 3 -format end > [report_file views ${corner}_hold]
report_clock_latency > [report_file views ${corner}_latency]

# abstract, from the slow session
if {$env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
  puts "abstract: $env(VIEW_LEF)"
}
