# Cells and ports of a top layout with the nets and places of their pins,
# for counting the nets that cross the band (scripts/band_cuts)

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $env(BUILD_DIR)/$env(BAND_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_text {term_name net box} {
  global dbu
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [format "%s=%s@%.2f,%.2f" $term_name [$net getName] $x $y]
}

set out [open $env(BAND_NETS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getName] eq $env(TAP_CELL)} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [pin_text [[$iterm getMTerm] getName] $net [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  puts $out "I [$inst getName] [$master getName] | [join $inputs { }] | [join $outputs { }]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $out "P [$bterm getName] [$bterm getIoType] [pin_text port $net [$bterm getBBox]]"
}
close $out
