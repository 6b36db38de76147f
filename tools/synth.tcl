# synthesis of either level, driven by the variables that the Makefile exports

set out_dir $env(SYNTH_OUT_DIR)
set_thread_count $env(THREADS)

# libraries, flops and clock buffers first, macros last
foreach lib $env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach pattern $env(SYNTH_DONT_USE) {
  set_dont_use $pattern
}

# registers stay as written, so the scan swap and the equivalence check find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hardened blocks stay instances, timed by their Liberty views. Their RTL is
# read for the port declarations only.
set blackbox_options {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackbox_options -blackbox $module
  }
}
read_rtl -top $env(DESIGN) {*}$blackbox_options {*}$env(SYNTH_SOURCES)
# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v
write_cell_counts -netlist $out_dir/synth.v -top $env(DESIGN) $out_dir/synth_counts.txt

# cell count summary, with the cells of the macro views counted apart
set macro_cells {}
foreach lib $env(SYNTH_MACRO_LIBS) {
  set file [open $lib]
  foreach {match name} [regexp -all -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)} [read $file]] {
    lappend macro_cells $name
  }
  close $file
}
set total 0
set std_area 0.0
array set count {buffers 0 ties 0 macros 0 flops 0 L 0 R 0 SL 0}
set counts [open $out_dir/synth_counts.txt]
foreach line [split [read $counts] \n] {
  if {[llength $line] != 3} continue
  lassign $line number area cell
  if {![string is integer $number] || $cell eq "cells"} continue
  if {$cell in $macro_cells} {
    incr count(macros) $number
    continue
  }
  incr total $number
  set std_area [expr {$std_area + $area}]
  if {[regexp {^(BUF|HB)} $cell]} {incr count(buffers) $number}
  if {[string match TIE* $cell]} {incr count(ties) $number}
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {incr count(flops) $number}
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {incr count($vt) $number}
}
close $counts

set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "standard cells      %6d" $total]
puts $summary [format "logic cells         %6d  (without buffers and ties)" [expr {$total - $count(buffers) - $count(ties)}]]
puts $summary [format "registers           %6d" $count(flops)]
puts $summary [format "macros              %6d" $count(macros)]
puts $summary [format "standard cell area  %9.1f um2" $std_area]
foreach vt {L R SL} {
  puts $summary [format "Vt %-3s              %6d  %5.1f%%" $vt $count($vt) [expr {$total ? 100.0 * $count($vt) / $total : 0}]]
}
close $summary
