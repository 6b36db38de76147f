# refs_top change 1 of release 1.3, routing part, in a scratch session from
# the edited DEF. Every net that the change leaves alone is made special with
# its wiring as special wires, so the router can neither move nor reroute it,
# and only the change's wiring is drawn: new nets and nets that lost a pin
# whole, and each new pin on a held net as a branch from the nearest pin that
# the net already reaches. The branches are spliced onto the held wiring
# afterwards.

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set eco_dir $env(ECO_DIR)
read_def $eco_dir/edit.def
set block [ord::get_db_block]

# nets of the change
set routed {}
set branch_pins [dict create]
set in [open $eco_dir/nets.txt]
while {[gets $in line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    new -
    redrawn {
      lappend routed [lindex $fields 1]
    }
    branch {
      lassign $fields -> net inst pin tap_inst tap_pin
      dict lappend branch_pins [list $net $tap_inst $tap_pin] [list $inst $pin]
    }
    default {
      error "unread line in nets.txt: $line"
    }
  }
}
close $in

# A branch is a net of its own here, from the tap pin to the new pins.
set count 0
set branch_of [dict create]
set tap_of [dict create]
dict for {key pins} $branch_pins {
  lassign $key net_name tap_inst tap_pin
  if {[dict exists $branch_of $net_name]} {
    error "$net_name is tapped at two pins"
  }
  set branch [odb::dbNet_create $block eco1_branch_[incr count]]
  dict set branch_of $net_name $branch
  foreach pin [concat [list [list $tap_inst $tap_pin]] [lsort -unique $pins]] {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      error "[join $pin /] is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $branch
  }
  dict set tap_of [$branch getName] [list $net_name [[$block findInst $tap_inst] findITerm $tap_pin]]
  lappend routed [$branch getName]
}

# held wiring
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets $held with $shapes shapes, routed nets [llength $routed]"

# The change stays on M2 to M4, so the masks above are left as they are.
set_routing_layers -signal M2-M4

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A tap pin is given up for the next nearest pin of the same net when the
# held wiring shuts it in, or when the branch from it breaks a rule against a
# held net.
proc next_tap {branch_name} {
  lassign [dict get $::tap_of $branch_name] net_name tap
  lappend ::failed_taps [iterm_name $tap]
  set net [[ord::get_db_block] findNet $net_name]
  set branch [[ord::get_db_block] findNet $branch_name]
  set box [$tap getBBox]
  set best ""
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [iterm_name $iterm] in $::failed_taps} continue
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    set other [$iterm getBBox]
    set d [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$d < $best_distance} {
      set best $iterm
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no other pin on $net_name to tap"
  }
  $tap disconnect
  $tap connect $net
  $best disconnect
  $best connect $branch
  dict set ::tap_of $branch_name [list $net_name $best]
  puts "tap of $net_name moved from [iterm_name $tap] to [iterm_name $best]"
}

# Violations that the router reports between a branch and its own held net,
# where the tap pin meets that net's wiring, are one net in the real layout
# and are left out. Gives the others as lists of the nets involved.
proc real_violations {report} {
  set in [open $report]
  set text [read $in]
  close $in
  set own [dict create]
  dict for {branch_name entry} $::tap_of {
    dict set own $branch_name [lindex $entry 0]
  }
  set found {}

  foreach block [lrange [split [regsub -all {violation type:} $text \x01] \x01] 1 end] {
    set nets [regexp -all -inline {net:(\S+)} $block]
    set nets [lsort -unique [lmap {-> name} $nets {set name}]]
    set fake 0
    dict for {branch_name net_name} $own {
      set rest [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $nets $branch_name] $net_name]
      if {[llength $rest] == 0} {
        set fake 1
      }
    }
    if {!$fake} {
      lappend found $nets
    }
  }
  return $found
}

set failed_taps {}
for {set attempt 1} {1} {incr attempt} {
  if {$attempt > 8} {
    error "the change's wiring does not close after [expr {$attempt - 1}] attempts"
  }
  foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -allow_congestion
  utl::teeStringBegin
  set stopped [catch {detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$stopped} {
    if {![regexp {No access point for (\S+) } $log -> pin]} {
      error $message
    }
    set moved 0
    dict for {branch_name entry} $tap_of {
      if {[iterm_name [lindex $entry 1]] eq $pin} {
        next_tap $branch_name
        set moved 1
      }
    }
    if {!$moved} {
      error "a new pin has no access: $message"
    }
    continue
  }
  set violations [real_violations $eco_dir/route_drc.rpt]
  puts "attempt $attempt: [llength $violations] violations besides the tap pins"
  if {[llength $violations] == 0} break
  set moved {}
  foreach nets $violations {
    set branch_names [lsearch -all -inline $nets eco1_branch_*]
    if {[llength $branch_names] == 0} {
      error "a violation without a branch, between $nets"
    }
    foreach branch_name $branch_names {
      if {$branch_name ni $moved} {
        next_tap $branch_name
        lappend moved $branch_name
      }
    }
  }
}

set out [open $eco_dir/branches.txt w]
dict for {branch_name entry} $tap_of {
  puts $out "$branch_name [lindex $entry 0] [iterm_name [lindex $entry 1]]"
}
close $out
write_def $eco_dir/route.def
