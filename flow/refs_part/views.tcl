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
# some of them, so the view must carry their arcs. Test mode stays at 0 in
# the main model, because with it free the raw reset would reach the ready
# outputs in every mode. The reset arcs of test mode are added below, under a
# condition on test_mode.
unset_case_analysis [get_ports {scan_en bist_mode}]

set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $env(VIEW_PARASITICS)

write_timing_model -library_name refs_part_$corner -cell_name refs_part $env(VIEW_LIB)

# Reset arcs. The top bounds the raw reset by a maximum delay that ignores
# clock latency, so the reset pin takes its checks from models with ideal
# clocks, which count only the reset's own delay and the recovery time. With
# test_mode high the raw reset also passes the bypass to every register and to
# the ready outputs, so those arcs come from a second model and hold only
# while test_mode is high.
unset_propagated_clock [all_clocks]
set reset_libs {}
foreach value {0 1} condition {!test_mode test_mode} {
  set_case_analysis $value [get_ports test_mode]
  set reset_lib [file rootname $env(VIEW_LIB)]_reset$value.lib
  write_timing_model -library_name refs_part_$corner -cell_name refs_part $reset_lib
  lappend reset_libs $reset_lib $condition
}
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# first and last index of the Liberty group that starts with head
proc group_range {text head {from 0}} {
  set start [string first $head $text $from]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "unbalanced Liberty group $head"
}

# timing groups of a pin, or those of them related to one pin
proc timing_groups {pin_text {related ""}} {
  set groups {}
  set from 0
  while {[llength [set range [group_range $pin_text "timing()" $from]]]} {
    lassign $range start end
    set group [string range $pin_text $start $end]
    if {$related eq "" || [string first "related_pin : \"$related\"" $group] >= 0} {
      lappend groups $group
    }
    set from [expr {$end + 1}]
  }
  return $groups
}

set view_text [read_text $env(VIEW_LIB)]
lassign [group_range $view_text {pin("core_rst_n")}] reset_start reset_end
set reset_pin [string range $view_text $reset_start $reset_end]
foreach group [timing_groups $reset_pin] {
  set reset_pin [string map [list "      $group\n" ""] $reset_pin]
}
set additions {}
set templates ""
foreach {reset_lib condition} $reset_libs {
  set reset_text [read_text $reset_lib]
  set prefix [file rootname [file tail $reset_lib]]
  set from 0
  while {[llength [set range [group_range $reset_text {pin("} $from]]]} {
    lassign $range start end
    set pin_text [string range $reset_text $start $end]
    regexp {pin\("([^"]+)"\)} $pin_text -> pin
    set groups [expr {$pin eq "core_rst_n" ? [timing_groups $pin_text] : [timing_groups $pin_text core_rst_n]}]
    foreach group $groups {
      foreach template [lsort -unique [regexp -all -inline {template_\d+} $group]] {
        if {[string first ${prefix}_$template $templates] < 0} {
          lassign [group_range $reset_text "lu_table_template($template)"] template_start template_end
          append templates "  [string map [list $template ${prefix}_$template] \
            [string range $reset_text $template_start $template_end]]\n"
        }
        set group [regsub -all "\\m$template\\M" $group ${prefix}_$template]
      }
      set group [string map [list "timing() \{" "timing() \{\n        when : \"$condition\";"] $group]
      dict lappend additions $pin $group
    }
    set from [expr {$end + 1}]
  }
  file delete $reset_lib
}
if {![dict exists $additions core_rst_n]} {
  error "the reset models have no arcs at core_rst_n"
}

# The reset pin gets its new arcs in place of the old ones, every other pin
# its test-mode reset arcs beside the arcs it has.
set view_text [string replace $view_text $reset_start $reset_end $reset_pin]
dict for {pin groups} $additions {
  lassign [group_range $view_text "pin(\"$pin\")"] start end
  set line_end [string last "\n" $view_text $end]
  set view_text [string replace $view_text $line_end $line_end "\n      [join $groups "\n      "]\n"]
}
if {![regexp -indices {\n  cell ?\(} $view_text cell_head]} {
  error "no cell group in $env(VIEW_LIB)"
}
set cell_start [expr {[lindex $cell_head 0] + 1}]
set view_text [string range $view_text 0 $cell_start-1]$templates[string range $view_text $cell_start end]
set file [open $env(VIEW_LIB) w]
puts -nonewline $file $view_text
close $file
puts "timing view $corner: $env(VIEW_LIB)"

report_checks -path_delay max -group_path_count 3 -format end > [report_file views ${corner}_setup]
report_checks -path_delay min -group_path_count 3 -format end > [report_file views ${corner}_hold]
report_clock_latency > [report_file views ${corner}_latency]

# abstract, from the slow session
if {$env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
  puts "abstract: $env(VIEW_LEF)"
}
