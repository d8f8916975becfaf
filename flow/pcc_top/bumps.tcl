# source points for the IR check: one M9 point on every crossing of a bump's
# own M8 and M9 straps that lies wholly under its pad, written as a [power]
# table. The points sit on the M8-M9 via arrays because the solver drops a
# source that covers none of its nodes.
set bump_pitch 50.0
set pad_size 16.0
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_x1 / 2}]
set centre_y [expr {$die_y1 / 2}]
set half_pad [expr {$pad_size / 2}]

# M8 and M9 strap shapes of each net
set straps [dict create]
foreach name {VDD VSS} {
  dict set straps $name [dict create M8 {} M9 {}]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      dict with straps $name {
        lappend $layer [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

set points [dict create VDD {} VSS {}]
set bumps 0
set column_first [expr {-int(floor(($centre_x - $half_pad) / $bump_pitch))}]
set row_first [expr {-int(floor(($centre_y - $half_pad) / $bump_pitch))}]
for {set column $column_first} {$centre_x + $column * $bump_pitch + $half_pad <= $die_x1} {incr column} {
  for {set row $row_first} {$centre_y + $row * $bump_pitch + $half_pad <= $die_y1} {incr row} {
    set x [expr {$centre_x + $column * $bump_pitch}]
    set y [expr {$centre_y + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    incr bumps
    foreach vertical [dict get $straps $net M9] {
      lassign $vertical x0 y0 x1 y1
      if {$x0 < $x - $half_pad || $x1 > $x + $half_pad} continue
      set strap_x [expr {($x0 + $x1) / 2}]
      foreach horizontal [dict get $straps $net M8] {
        lassign $horizontal left bottom right top
        if {$bottom < $y - $half_pad || $top > $y + $half_pad} continue
        set strap_y [expr {($bottom + $top) / 2}]
        if {$strap_y < $y0 || $strap_y > $y1 || $strap_x < $left || $strap_x > $right} continue
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
      }
    }
  }
}

set handle [open $build/power_sources.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $handle
utl::info FLW 60 "bumps: $bumps on a ${bump_pitch} um checkerboard, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS source points"
