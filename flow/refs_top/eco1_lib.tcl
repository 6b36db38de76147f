# procs shared by the stages of change 1 of release 1.3

proc read_top_corner_libraries {} {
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
}

# Clock arrival at every register on the given leaf nets, at both corners,
# early and late, as a table.
proc report_leaf_arrivals {path leaves} {
  set out [open $path w]
  puts $out [format "%-28s %-44s %9s %9s %9s %9s" leaf register slow_early slow_late fast_early fast_late]
  foreach leaf $leaves {
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      set row [list $leaf [get_full_name [get_cells -of_objects $pin]]]
      foreach corner {slow fast} {
        sta::redirect_string_begin
        report_arrival -scene $corner $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(apb_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
          error "no apb_clk arrival at [get_full_name $pin]: $text"
        }
        lappend row $early $late
      }
      puts $out [format "%-28s %-44s %9.2f %9.2f %9.2f %9.2f" {*}$row]
    }
  }
  close $out
}
