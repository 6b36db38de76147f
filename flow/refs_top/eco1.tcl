# refs_top change 1 of release 1.3, netlist part: STATUS bit 2 mapped onto
# the top's spare cells of release 1.2, with no cell added, moved or resized

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco1_lib.tcl]
set eco_dir $env(ECO_DIR)
file mkdir $eco_dir
read_top_corner_libraries
read_db $env(ECO_START)/holdfix.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc inst_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc input_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# signal trees
# The nets that carry one signal through the repair buffers, hold buffers
# and inverters of the flow, each with its polarity against the net that the
# tree is asked for. An output port's tree is walked back to its logic first.
proc repeater_kind {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 1
  }
  if {[regexp {^INV} $master]} {
    return -1
  }
  return 0
}

proc signal_tree {net} {
  set polarity 1
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set kind [repeater_kind [$driver getInst]]
    if {$kind == 0} break
    set net [[[$driver getInst] findITerm A] getNet]
    set polarity [expr {$polarity * $kind}]
  }
  set tree [dict create [$net getName] $polarity]
  set queue [list $net $polarity]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net polarity]
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind == 0} continue
      set out [output_iterm $inst]
      if {$out eq "" || [$out getNet] eq "NULL"} continue
      set next [$out getNet]
      if {[dict exists $tree [$next getName]]} continue
      dict set tree [$next getName] [expr {$polarity * $kind}]
      lappend queue $next [expr {$polarity * $kind}]
    }
  }
  return $tree
}

proc tree_nets {tree polarity} {
  set nets {}
  dict for {name sign} $tree {
    if {$sign == $polarity} {
      lappend nets [[ord::get_db_block] findNet $name]
    }
  }
  return $nets
}

proc in_tree {net tree polarity} {
  return [expr {[dict exists $tree [$net getName]] && [dict get $tree [$net getName]] == $polarity}]
}

# pin of the tree nearest to a point
proc nearest_tree_pin {tree polarity point} {
  set best ""
  set best_distance 1e9
  foreach net [tree_nets $tree $polarity] {
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [string match spare_* [[$iterm getInst] getName]]} continue
      set d [distance [iterm_xy $iterm] $point]
      if {$d < $best_distance} {
        set best $iterm
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "empty signal tree"
  }
  return $best
}

proc port_tree {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port net $name"
  }
  return [signal_tree [$bterm getNet]]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# the one logic cell whose inputs are exactly the given signals
proc cell_of_signals {trees} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[repeater_kind $inst] != 0 || [string match spare_* [$inst getName]]} continue
    set inputs [input_nets $inst]
    if {[llength $inputs] != [llength $trees]} continue
    set matched 1
    foreach tree $trees {
      set hit 0
      foreach net $inputs {
        if {[in_tree $net $tree 1]} {
          set hit 1
        }
      }
      if {!$hit} {
        set matched 0
        break
      }
    }
    if {$matched} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells take exactly the given signals: [lmap inst $found {$inst getName}]"
  }
  return [lindex $found 0]
}

# spares
# A free spare has every input on its cluster's tie-low net (a flop's clock
# excepted) and no output net.
set used_spares {}
set spare_roles {}

proc spare_is_free {inst} {
  if {[lsearch -exact $::used_spares [$inst getName]] >= 0} {
    return 0
  }
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [$net getName] ne "spare_${cluster}_lo"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_lo")} {
      return 0
    }
  }
  return 1
}

proc on_apb_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [string match *apb_clk* [$net getName]]}]
}

proc take_spare {kinds point role {filter ""}} {
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_(.*)$} [$inst getName]  -> kind] || $kind ni $kinds} continue
    if {![spare_is_free $inst]} continue
    if {$filter ne "" && ![$filter $inst]} continue
    set d [distance [inst_xy $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no free spare of $kinds for $role"
  }
  # Spares are held from repair by dont_touch, which also stops any edit of
  # their pins. It is lifted for the edit and set again at the end.
  $best setDoNotTouch 0
  lappend ::used_spares [$best getName]
  lappend ::spare_roles [list [$best getName] [[$best getMaster] getName] $role]
  puts [format "spare %-20s %-22s %.1f um from (%.1f, %.1f) for %s" [$best getName] [[$best getMaster] getName] \
    $best_distance {*}$point $role]
  return $best
}

# connections
# A pin that leaves a routed net takes that net's route with it, so the
# route is drawn again whole. A pin that joins a routed net is a branch,
# drawn from the net's pin nearest to it and added to the held wiring.
set new_nets {}
set held_nets {}
set redrawn_nets {}
set branches {}

proc leave_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets [$net getName]
  }
  if {[$net getName] ni $::redrawn_nets} {
    lappend ::redrawn_nets [$net getName]
  }
  $iterm disconnect
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  lappend ::new_nets $name
  return $net
}

proc join_tree {iterm tree polarity} {
  set tap [nearest_tree_pin $tree $polarity [iterm_xy $iterm]]
  set net [$tap getNet]
  leave_net $iterm
  $iterm connect $net
  lappend ::branches [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$tap getInst] getName] [[$tap getMTerm] getName]]
  puts [format "tap %-14s at %s/%s for %s/%s, %.1f um" [$net getName] [[$tap getInst] getName] \
    [[$tap getMTerm] getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [distance [iterm_xy $tap] [iterm_xy $iterm]]]
}

proc join_net {iterm net} {
  if {[$net getName] ni [concat $::new_nets $::redrawn_nets] && [$net getWire] ne "NULL"} {
    join_tree $iterm [dict create [$net getName] 1] 1
  } else {
    leave_net $iterm
    $iterm connect $net
  }
}

# Walks a path of points from its start and gives a point every step um,
# short of the last 50 um.
proc path_points {path step} {
  set points {}
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + [distance $a $b]}]
  }
  for {set at $step} {$at < $length - 50.0} {set at [expr {$at + $step}]} {
    set left $at
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set d [distance $a $b]
      if {$left <= $d} {
        set f [expr {$d > 0 ? $left / $d : 0}]
        lappend points [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set left [expr {$left - $d}]
    }
  }
  return $points
}

# A chain of spare repeaters from a net, one at each point; the first may be
# an inverter. Gives the net at the far end.
proc repeaters {net points role {first {buf_large buf_small}}} {
  set kinds $first
  set count 0
  set base [$net getName]
  foreach point $points {
    set cell [take_spare $kinds $point "$role repeater [incr count]"]
    set out [new_net ${base}_$count]
    join_net [$cell findITerm A] $net
    leave_net [$cell findITerm Y]
    [$cell findITerm Y] connect $out
    set net $out
    set kinds {buf_large buf_small}
  }
  return $net
}

# signals of the APB unit
# The synchronized APB reset is the D input of the ready register, which
# takes 1 in every cycle out of reset. The write term joins psel, penable,
# pready and pwrite, and the STATUS decode is the input of bit 0's clear
# term besides pwdata[0], the write term and bit 0 itself.
set psel [port_tree apb_psel]
set penable [port_tree apb_penable]
set pwrite [port_tree apb_pwrite]
set pwdata0 [port_tree {apb_pwdata[0]}]
set pready [port_tree apb_pready]
set pslverr [port_tree apb_pslverr]
set status0 [find_inst {u_apb.status[0]$_SDFFE_PP0P_}]
set status1 [find_inst {u_apb.status[1]$_SDFFE_PP0P_}]
set ready_register [find_inst {u_apb.ready$_DFF_P_}]
set reset [signal_tree [[inst_pin $ready_register D] getNet]]

set write_cell [cell_of_signals [list $psel $penable $pwrite $pready]]
set write [signal_tree [[output_iterm $write_cell] getNet]]
set select_cell [cell_of_signals [list $psel $reset]]
set select [signal_tree [[output_iterm $select_cell] getNet]]

set status0_out [[inst_pin $status0 QN] getNet]
set clear_cells {}
foreach inst [$block getInsts] {
  set data 0
  set access 0
  set others {}
  foreach net [input_nets $inst] {
    if {[in_tree $net $pwdata0 1]} {
      set data 1
    } elseif {[in_tree $net $write 1]} {
      set access 1
    } elseif {$net ne $status0_out} {
      lappend others $net
    }
  }
  if {$data && $access && [llength $others] == 1} {
    lappend clear_cells $inst
    set status_hit [lindex $others 0]
  }
}
if {[llength $clear_cells] != 1} {
  error "[llength $clear_cells] cells take pwdata\[0\] and the write term: [lmap inst $clear_cells {$inst getName}]"
}
set hit [signal_tree $status_hit]
puts "write term [$write_cell getName], psel and reset [$select_cell getName],\
  STATUS decode [$status_hit getName] into [[lindex $clear_cells 0] getName]"

# STATUS bit 2 register
# A spare flop already on an apb_clk leaf near bits 0 and 1, so its clock
# stays as it is. The arrivals on that leaf are taken before the change.
set flop [take_spare {flop_0 flop_1} [centroid [list [inst_xy $status0] [inst_xy $status1]]] "STATUS bit 2" on_apb_clock]
set flop_xy [inst_xy $flop]
set leaf [[inst_pin $flop CLK] getNet]
read_spef -corner slow $env(ECO_START)/holdfix.spef
read_spef -corner fast $env(ECO_START)/holdfix.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# The leaf of bit 1, which the change does not touch, is taken as well, to
# tell a shift of the whole tree from one of the touched leaf.
set reference_leaf [[inst_pin $status1 CLK] getNet]
set leaves [lsort -unique [list [$leaf getName] [$reference_leaf getName]]]
report_leaf_arrivals [report_file eco1 leaf_arrivals_before] $leaves
set out [open $eco_dir/leaves.txt w]
puts $out [join $leaves \n]
close $out
set status_qn [new_net eco1_status_qn]
leave_net [inst_pin $flop QN]
[inst_pin $flop QN] connect $status_qn

proc gate_output {cell pin name} {
  set net [new_net $name]
  leave_net [$cell findITerm $pin]
  [$cell findITerm $pin] connect $net
  return $net
}

# set = psel & penable & pready & pslverr
set access_gate [take_spare nand2 [iterm_xy [nearest_tree_pin $penable 1 $flop_xy]] "psel and penable"]
join_tree [inst_pin $access_gate A] $psel 1
join_tree [inst_pin $access_gate B] $penable 1
set access_n [gate_output $access_gate Y eco1_access_n]

set error_gate [take_spare nand2 [iterm_xy [nearest_tree_pin $pslverr 1 $flop_xy]] "pready and pslverr"]
join_tree [inst_pin $error_gate A] $pready 1
join_tree [inst_pin $error_gate B] $pslverr 1
set error_n [gate_output $error_gate Y eco1_error_ready_n]

set set_gate [take_spare nor2 [inst_xy $error_gate] "set"]
join_net [inst_pin $set_gate A] $access_n
join_net [inst_pin $set_gate B] $error_n
set set_net [gate_output $set_gate Y eco1_set]

# keep = bit & ~(write & hit & pwdata[2])
set write_gate [take_spare mux2 $flop_xy "write to STATUS"]
join_tree [inst_pin $write_gate A1] $write 1
join_tree [inst_pin $write_gate A2] $hit 1
set write_status [gate_output $write_gate Y eco1_write_status]

set keep_gate [take_spare aoi22 $flop_xy "bit kept"]
join_net [inst_pin $keep_gate A1] $status_qn
join_net [inst_pin $keep_gate A2] $status_qn
join_net [inst_pin $keep_gate B1] $write_status
set keep [gate_output $keep_gate Y eco1_keep]

# next = reset & (set | keep)
set next_gate [take_spare mux2 [centroid [list [inst_xy $set_gate] $flop_xy $flop_xy]] "next state"]
join_tree [inst_pin $next_gate A1] $reset 1
join_net [inst_pin $next_gate A2] $set_net
join_tree [inst_pin $next_gate B1] $reset 1
join_net [inst_pin $next_gate B2] $keep
set next [gate_output $next_gate Y eco1_status_d]
join_net [inst_pin $flop D] $next

# apb_pwdata[2] had no net inside the block. It comes in through a spare
# buffer at the west end and repeaters down the column and along the band.
set pwdata2_bterm [$block findBTerm {apb_pwdata[2]}]
set pwdata2_port [$pwdata2_bterm getNet]
if {[llength [$pwdata2_port getITerms]] != 0} {
  error "apb_pwdata\[2\] already has loads"
}
set pin_box [$pwdata2_bterm getBBox]
set pin_xy [list [microns [$pin_box xMin]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set port_buffer [take_spare {buf_small buf_large} $pin_xy "apb_pwdata\[2\] port buffer"]
lappend new_nets [$pwdata2_port getName]
leave_net [inst_pin $port_buffer A]
[inst_pin $port_buffer A] connect $pwdata2_port
set pwdata2 [gate_output $port_buffer Y eco1_pwdata2]
set buffer_xy [inst_xy $port_buffer]
set keep_pin [iterm_xy [inst_pin $keep_gate B2]]
set band_y [lindex $flop_xy 1]
set pwdata2 [repeaters $pwdata2 [path_points [list $buffer_xy [list [lindex $buffer_xy 0] $band_y] \
  [list [lindex $keep_pin 0] $band_y] $keep_pin] 100.0] "apb_pwdata\[2\]"]
join_net [inst_pin $keep_gate B2] $pwdata2

# read term of apb_prdata[2] = reset & psel & ~pwrite & hit & bit
# Its register has held a constant D since release 1.0 and drives the port
# from QN through an inverter, so D takes the term in true polarity.
set read_register [find_inst {u_apb.apb_prdata[2]$_DFF_P_}]
set read_gate [take_spare nand2 $flop_xy "psel, reset and read"]
join_tree [inst_pin $read_gate A] $select 1
join_tree [inst_pin $read_gate B] $pwrite -1
set read_n [gate_output $read_gate Y eco1_read_n]

set bit_gate [take_spare nor2 $flop_xy "read of bit 2"]
join_net [inst_pin $bit_gate A] $read_n
join_net [inst_pin $bit_gate B] $status_qn
set read_status [gate_output $bit_gate Y eco1_read_status]

# OAI22 with its pins paired is a NAND2, so the term's gate stays beside
# the STATUS decode.
set term_gate [take_spare oai22 $flop_xy "read term"]
join_net [inst_pin $term_gate A1] $read_status
join_net [inst_pin $term_gate A2] $read_status
join_tree [inst_pin $term_gate B1] $hit 1
join_tree [inst_pin $term_gate B2] $hit 1
set term [gate_output $term_gate Y eco1_read_term]
set register_xy [inst_xy $read_register]
# The OAI22 is too weak for 100 um of wire (352 ps of slew at the first
# repeater on the layout of f795e02), so an inverter beside it drives the
# first stretch.
set term_points [path_points [list [inst_xy $term_gate] [list [lindex $register_xy 0] $band_y] $register_xy] 100.0]
set term [repeaters $term [linsert $term_points 0 [inst_xy $term_gate]] "read term" {inv_large inv_small}]
join_net [inst_pin $read_register D] $term

# scan chain
# The bit goes into the chain ahead of the nearest flop of its own leaf whose
# scan input net feeds that input only, and takes that flop's scan enable.
set next_flop ""
set next_distance 1e9
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
  set chain_net [[$inst findITerm SI] getNet]
  if {$chain_net eq "NULL" || [llength [$chain_net getITerms]] != 2} continue
  set d [distance [inst_xy $inst] $flop_xy]
  if {$d < $next_distance} {
    set next_flop $inst
    set next_distance $d
  }
}
if {$next_flop eq ""} {
  error "no chain link on [$leaf getName]"
}
set chain_net [[inst_pin $next_flop SI] getNet]
puts [format "chain: %s then STATUS bit 2 then %s (%.1f um)" [$chain_net getName] [$next_flop getName] $next_distance]
leave_net [inst_pin $next_flop SI]
join_net [inst_pin $flop SI] $chain_net
join_net [inst_pin $next_flop SI] $status_qn
set enable [[inst_pin $next_flop SE] getNet]
join_tree [inst_pin $flop SE] [dict create [$enable getName] 1] 1

# The stitch report of placement gives the chain order to the chain tracer,
# so the change's copy names the bit ahead of its next flop.
set in [open $env(ECO_START)/reports/place_chains.rpt]
set lines [split [string trimright [read $in] \n] \n]
close $in
set header ""
set placed 0
set out_lines {}
foreach line $lines {
  if {[regexp {^chain } $line]} {
    set header [llength $out_lines]
  } elseif {[regexp {^\s+(\S+) (\S+)$} $line -> name clock] && $name eq [$next_flop getName]} {
    lappend out_lines "  [$flop getName] $clock"
    regexp {^(chain \d+ length )(\d+)(.*)$} [lindex $out_lines $header] -> head length tail
    lset out_lines $header "$head[expr {$length + 1}]$tail"
    incr placed
  }
  lappend out_lines $line
}
if {$placed != 1} {
  error "[$next_flop getName] found $placed times in the stitch report"
}
file mkdir $eco_dir/reports
set out [open $eco_dir/reports/place_chains.rpt w]
puts $out [join $out_lines \n]
close $out

# Routed nets that lost a pin are drawn again whole.
foreach name $redrawn_nets {
  if {$name in $new_nets} continue
  set net [$block findNet $name]
  foreach branch $branches {
    if {[lindex $branch 0] eq $name} {
      error "$name is both tapped and redrawn"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach name $used_spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [lsort -unique $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# lists for the router, the chain and spare checks and the hand-off
set out [open $eco_dir/nets.txt w]
foreach name $new_nets {
  puts $out "new $name"
}
foreach name $redrawn_nets {
  if {$name ni $new_nets} {
    puts $out "redrawn $name"
  }
}
foreach branch $branches {
  puts $out "branch [join $branch]"
}
close $out

set out [open $eco_dir/used_spares.txt w]
puts $out "# spare cells used by change 1 of release 1.3 (written by flow/refs_top/eco1.tcl)"
foreach entry $spare_roles {
  puts $out [format "%-20s %-22s %s" {*}$entry]
}
close $out

puts "spares used [llength $used_spares], new nets [llength $new_nets],\
  redrawn nets [expr {[llength $redrawn_nets] - [llength [lmap name $redrawn_nets {if {$name in $new_nets} {set name} else continue}]]}],\
  branches [llength $branches]"
write_def $eco_dir/edit.def

