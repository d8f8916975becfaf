# SRAM pin edges and the open core in front of them

# the side of the instance on which its signal pins lie
proc sram_pin_edge {inst} {
  set box [$inst getBBox]
  set xmin 1e12
  set xmax -1e12
  set ymin 1e12
  set ymax -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set xmin [expr {min($xmin, [$pin xMin])}]
    set xmax [expr {max($xmax, [$pin xMax])}]
    set ymin [expr {min($ymin, [$pin yMin])}]
    set ymax [expr {max($ymax, [$pin yMax])}]
  }
  set distances [dict create \
    west [expr {$xmin - [$box xMin]}] east [expr {[$box xMax] - $xmax}] \
    south [expr {$ymin - [$box yMin]}] north [expr {[$box yMax] - $ymax}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# each SRAM needs open core of at least the clearance in front of its pin
# edge for hold buffers: inside the core and clear of every other macro.
# returns one message per failing SRAM.
proc sram_check_access {clearance_um} {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $clearance_um]
  set core [$block getCoreArea]
  set failures {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set edge [sram_pin_edge $inst]
    switch $edge {
      west  { set band [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]] }
      south { set band [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]] }
      north { set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]] }
    }
    lassign $band x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend failures "[$inst getName]: pins face the $edge edge of the core"
      continue
    }
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} continue
      set obox [$other getBBox]
      if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
        lappend failures "[$inst getName]: [$other getName] lies within ${clearance_um} um of its $edge pin edge"
      }
    }
  }
  return $failures
}
