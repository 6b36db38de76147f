# Hand-off constraints of one level and mode, as one file that sources nothing

set level $env(HANDOFF_LEVEL)
set mode $env(HANDOFF_MODE)
set constraints [file normalize $env(HANDOFF_CONSTRAINTS)]
set_thread_count $env(THREADS)

# All three corners at once, so that the budget reference is the register
# nearest the mean clock arrival at every corner, as the sign-off procedures
# pick it when several corners are loaded.
set corners {slow typ fast}
set process {slow SS typ TT fast FF}
define_corners {*}$corners
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(HANDOFF_MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $env(CELL_LIBS) {
    read_liberty -corner $corner [string map [list _SS_ _[dict get $process $corner]_] $lib]
  }
  foreach lib $env(HANDOFF_MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}
read_db $env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $env(HANDOFF_SPEF)
}

namespace eval handoff {
  variable constraints $::constraints
  variable records {}
  variable sources {}
  variable emitted {}
  variable references {}
}

proc handoff::source_lines {file} {
  variable sources
  if {![dict exists $sources $file]} {
    set in [open $file]
    dict set sources $file [split [read $in] \n]
    close $in
  }
  return [dict get $sources $file]
}

# The comment lines that head the paragraph of a command: back over the
# paragraph's other lines, then up through the comment block above them.
# Returns the paragraph's first line with the block, so that a block is
# written once.
proc handoff::paragraph_comment {file line} {
  set lines [source_lines $file]
  set index [expr {$line - 1}]
  while {$index > 0} {
    set above [string trim [lindex $lines [expr {$index - 1}]]]
    if {$above eq "" || [string index $above 0] eq "#"} {
      break
    }
    incr index -1
  }
  set start $index
  set block {}
  while {$index > 0} {
    set above [string trim [lindex $lines [expr {$index - 1}]]]
    if {[string index $above 0] ne "#"} {
      break
    }
    set block [linsert $block 0 $above]
    incr index -1
  }
  return [list $file:$start $block]
}

# Words of a command as written, with continuation lines already joined
proc handoff::words {text} {
  set words {}
  set current ""
  foreach token [regexp -all -inline {\S+} [regsub -all {\\\s+} $text " "]] {
    if {$current eq ""} {
      set current $token
    } else {
      append current " " $token
    }
    if {[info complete $current]} {
      lappend words $current
      set current ""
    }
  }
  if {$current ne ""} {
    error "cannot split the command '$text'"
  }
  return $words
}

proc handoff::object_type {value} {
  if {[llength $value] == 0} {
    return ""
  }
  set types [lsort -unique [lmap item $value {
    expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] ? $type : "value"}
  }]]
  if {[llength $types] != 1} {
    error "a list of mixed objects and values: $types"
  }
  return [lindex $types 0]
}

# Whole buses are written as name[*]
proc handoff::port_patterns {names} {
  set buses {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base members} $buses {
    if {[llength $members] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$members
    }
  }
  return [lsort -dictionary $patterns]
}

proc handoff::render_value {value} {
  set type [object_type $value]
  switch $type {
    "" {
      return "{}"
    }
    value {
      if {[llength $value] == 1 && [regexp {^[-\w.:/]+$} $value]} {
        return $value
      }
      return "{$value}"
    }
    Port {
      set query get_ports
      set names [port_patterns [lmap item $value {get_full_name $item}]]
    }
    Pin {
      set query get_pins
      set names [lsort -unique -dictionary [lmap item $value {get_full_name $item}]]
    }
    Clock {
      set query get_clocks
      set names [lsort -unique -dictionary [lmap item $value {get_name $item}]]
    }
    LibertyCell {
      set query get_lib_cells
      set names [lsort -unique -dictionary [lmap item $value {get_full_name $item}]]
    }
    Instance {
      set query get_cells
      set names [lsort -unique -dictionary [lmap item $value {get_full_name $item}]]
    }
    Net {
      set query get_nets
      set names [lsort -unique -dictionary [lmap item $value {get_full_name $item}]]
    }
    default {
      error "no query for objects of type $type"
    }
  }
  return "\[$query {[join $names { }]}\]"
}

# A word is kept as written when it needs no variable: a literal, a braced
# or quoted string, or a query of the design. Anything else is evaluated in
# the constraint file's scope and written as its value.
proc handoff::render_word {word level} {
  if {[string range $word 0 2] eq "\{*\}"} {
    set value [uplevel $level [list subst [string range $word 3 end]]]
    return [join [lmap item $value {render_value $item}] " "]
  }
  if {[string index $word 0] eq "\{" || ![regexp {[$\[]} $word]} {
    return $word
  }
  if {[string index $word 0] eq "\[" && [string first "\$" $word] < 0} {
    return $word
  }
  return [render_value [uplevel $level [list subst $word]]]
}

proc handoff::record {command args} {
  variable constraints
  variable records
  variable emitted
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || ![string match $constraints/* [dict get $frame file]]} {
    return
  }
  set file [dict get $frame file]
  set line [dict get $frame line]
  set words [words [dict get $frame cmd]]
  if {[lindex $words 0] ne $command} {
    error "$file:$line: expected $command, found '[lindex $words 0]'"
  }
  set text [join [concat $command [lmap word [lrange $words 1 end] {render_word $word #0}]] " "]
  lassign [paragraph_comment $file $line] paragraph block
  set comment {}
  if {$paragraph ni $emitted} {
    lappend emitted $paragraph
    set comment $block
  }
  lappend records [list $file $line $command $comment $text]
}

# SDC commands run as usual and are recorded as they are called from the
# constraint files, with their arguments resolved
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
  set_max_time_borrow set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
  set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group set_units unset_case_analysis unset_timing_derate
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::original_$command
  proc ::$command {args} [format {
    handoff::record %1$s {*}$args
    tailcall ::handoff::original_%1$s {*}$args
  } $command]
}

set ::clock_tree_built 1
set sdc_file $constraints/$mode.sdc
source $sdc_file

# Every command line of the constraint files must have been recorded once.
set recorded [lsort -unique [lmap record $handoff::records {format %s:%s [lindex $record 0] [lindex $record 1]}]]
foreach file [dict keys $handoff::sources] {
  set number 0
  foreach text [handoff::source_lines $file] {
    incr number
    if {[regexp {^\s*([a-z_]+)\M} $text -> word] && $word in $sdc_commands && "$file:$number" ni $recorded} {
      error "$file:$number: '$word' was not recorded"
    }
  }
}

# The budget reference of each clock: the register clock pin that the
# constraints named, with its arrival and the mean arrival at each corner
proc handoff::pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc handoff::reference_comment {clock pin} {
  set means {}
  set arrivals {}
  set worst 0.0
  foreach corner $::corners {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [pin_arrival $pin $corner]
    lappend means [format %.1f $mean]
    lappend arrivals [format %.1f $arrival]
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  return [list \
    "# Budget reference of $clock: the clock pin of [get_full_name [get_cells -of_objects $pin]], whose" \
    "# arrival is nearest the mean arrival over the rising-edge registers of $clock at all three" \
    "# corners, on the final layout with extracted wires. Mean [join $means { / }] ps, this pin" \
    "# [join $arrivals { / }] ps (slow / typical / fast). Sign-off picks its pin at each corner alone," \
    "# so its reference can differ from this one by about the [format %.1f $worst] ps between them."]
}

set out [open $env(HANDOFF_SDC) w]
puts $out "# $level constraints in the $mode mode, for timing the routed netlist on its own"
puts $out "# Written by make handoff from [file tail $constraints]/$mode.sdc and the files that it"
puts $out "# reads, with every variable and budget reference resolved on the final layout."
puts $out "# Times are in ps and capacitances in fF, the units of the kit's libraries."
puts $out ""
puts $out "current_design $level"
# The propagation goes after the paragraph that creates the last clock.
set last_clock [lindex [lsearch -all -index 2 -regexp $handoff::records {^create_(generated_)?clock$}] end]
set propagation_due 0
set index 0
foreach record $handoff::records {
  lassign $record file line command comment text
  if {[llength $comment] > 0} {
    if {$propagation_due} {
      puts $out ""
      puts $out "# The layout has its clock trees, so every clock is propagated."
      puts $out "set_propagated_clock \[all_clocks\]"
      set propagation_due 0
    }
    puts $out ""
    puts $out [join $comment \n]
  }
  if {[regexp -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> clock pin_name]} {
    if {![dict exists $handoff::references $clock]} {
      dict set handoff::references $clock $pin_name
      puts $out [join [handoff::reference_comment $clock [get_pins $pin_name]] \n]
    } elseif {[dict get $handoff::references $clock] ne $pin_name} {
      error "two references for $clock: [dict get $handoff::references $clock] and $pin_name"
    }
  }
  puts $out $text
  if {$index == $last_clock} {
    set propagation_due 1
  }
  incr index
}
if {$propagation_due} {
  error "the clocks are created in the last paragraph of the constraints"
}
close $out

# The constraints as the tool holds them, for comparison with a session that
# reads the file above
write_sdc -digits 4 $env(HANDOFF_SDC_HELD)
puts "handoff sdc $level $mode: [llength $handoff::records] commands, references [dict keys $handoff::references]"
