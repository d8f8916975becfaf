# source points for the IR check: M9 points on the straps of each bump's
# net under its pad footprint, written as a [power] table.
set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_x1 / 2}]
set centre_y [expr {$die_y1 / 2}]
set half_pad [expr {$pad_size / 2}]

# M9 strap shapes of each net
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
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
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      if {$x1 < $x - $half_pad || $x0 > $x + $half_pad} continue
      set strap_x [expr {($x0 + $x1) / 2}]
      for {set point_y [expr {$y - $half_pad}]} {$point_y <= $y + $half_pad} {set point_y [expr {$point_y + $point_step}]} {
        if {$point_y < $y0 || $point_y > $y1} continue
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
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
