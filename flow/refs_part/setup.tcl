# refs_part layout settings and shared helpers

set flow_lib [file normalize [file join [file dirname [info script]] ../lib]]
source $flow_lib/flow.tcl
source $flow_lib/checks.tcl
source $flow_lib/scan.tcl
set_thread_count $env(THREADS)

# Outline limits. The north row needs 166 um for two banks, two 11 um gaps,
# two tile buffers and 44 um of input logic between them. The strip leaves
# 145 um of height, and a bank over a line buffer with halos needs 136.
set min_width 166.0
set max_height 145.0
set min_height 136.0
set core_margin 1.08
set tap_area 150.0

# Macros are found by the wrapper instance that holds them, whatever the
# wrapper calls the macro inside.
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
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
