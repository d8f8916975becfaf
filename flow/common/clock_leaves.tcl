# level balancing leaves some leaf buffers of the gated trees next to their
# clock gate, up to 60 um from their registers, whose clock pins then reach
# 68 ps of slew once routed. such a buffer moves to the centre of its sinks,
# with its dummy loads; detailed placement legalizes it later.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clkload* [$sink getName]]} {
      lappend loads $sink
      continue
    }
    if {[string match clkbuf_* [$sink getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] == 0} continue
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$inst getBBox]
  set shift_x [expr {$centre_x - ([$box xMin] + [$box xMax]) / 2}]
  set shift_y [expr {$centre_y - ([$box yMin] + [$box yMax]) / 2}]
  if {[ord::dbu_to_microns [expr {abs($shift_x) + abs($shift_y)}]] < 15} continue
  foreach cell [concat [list $inst] $loads] {
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  incr moved
}
utl::info FLW 62 "clock: $moved leaf buffers moved to the centre of their sinks"
