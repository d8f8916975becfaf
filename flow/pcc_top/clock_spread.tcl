proc clock_driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]]} {
    return NULL
  }
  return $inst
}

proc clock_distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# leaf buffers with their parent and the parent's driver; unless fed_only
# is 0, only those whose parent hangs on another tree buffer
proc clock_leaf_buffers {block {fed_only 1}} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue

    # leaves of the clusters' clock pins stay as balanced
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set leaf 0
      }
    }
    if {!$leaf} continue
    set parent [clock_driver_of [[$inst findITerm A] getNet]]
    if {$parent eq "NULL"} continue
    set grandparent [clock_driver_of [[$parent findITerm A] getNet]]
    if {$fed_only && $grandparent eq "NULL"} continue
    lappend leaves [list $inst $parent $grandparent]
  }
  return $leaves
}

set block [ord::get_db_block]
set leaves [clock_leaf_buffers $block]
source flow/common/clock_leaves.tcl

# once the leaf buffers stand at their sinks, a sink far from its own joins
# the nearest leaf of the same level in the same tree, when that one stands
# right beside it. the tree builder's clusters mix a few remote registers
# with local ones, and the wire to the far side then reached 140 ps of slew
# and 100 ps of lateness. a leaf right under a gate's first buffer only
# trades sinks with that buffer's other leaves, so that no register changes
# gate: one such leaf had two of its six registers across the store SRAMs
# and reached 66 ps of slew at TT.
set all_leaves [clock_leaf_buffers $block 0]
set rehomed 0
foreach entry $all_leaves {
  lassign $entry inst parent grandparent
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clkload* [$sink getName]]} continue
    set distance [clock_distance $inst $sink]
    if {$distance < 25} continue
    set best NULL
    set best_distance [expr {$distance / 3.0}]
    foreach other $all_leaves {
      lassign $other other_inst other_parent other_grandparent
      if {$other_inst eq $inst || $other_grandparent ne $grandparent} continue
      if {$grandparent eq "NULL" && $other_parent ne $parent} continue
      set other_distance [clock_distance $other_inst $sink]
      if {$other_distance < min($best_distance, 20)} {
        set best $other_inst
        set best_distance $other_distance
      }
    }
    if {$best eq "NULL"} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    utl::info FLW 64 [format "clock: %s moves from %s (%.1f um) to %s (%.1f um)" \
      [$sink getName] [$inst getName] $distance [$best getName] $best_distance]
    incr rehomed
  }
}
utl::info FLW 65 "clock: $rehomed registers moved to a nearer leaf"
source flow/common/clock_leaves.tcl

# the first buffer after a clock gate moves to the centre of its leaves.
# one of the store's gated trees had it beside the gate and two of eight
# leaves 55 um off, which it reached 45 ps late with a slow edge.
set parents [dict create]
foreach entry [clock_leaf_buffers $block 0] {
  lassign $entry inst parent grandparent
  if {$grandparent eq "NULL"} {
    dict lappend parents $parent $inst
  }
}
set centred 0
dict for {parent children} $parents {
  set xs {}
  set ys {}
  foreach child $children {
    lassign [$child getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set loads {}
  set net [[$parent findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clkload* [$sink getName]]} {
      lappend loads $sink
    } elseif {[lsearch -exact $children $sink] < 0} {
      set xs {}
      break
    }
  }
  if {[llength $xs] == 0} continue
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$parent getLocation] x0 y0
  set shift_x [expr {$centre_x - $x0}]
  set shift_y [expr {$centre_y - $y0}]
  if {[ord::dbu_to_microns [expr {abs($shift_x) + abs($shift_y)}]] < 15} continue
  foreach cell [concat [list $parent] $loads] {
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  incr centred
}
utl::info FLW 68 "clock: $centred first buffers after a clock gate moved to the centre of their leaves"

# a leaf buffer that moved far from its parent is fed from the level above
# through a repeater half way, so that it keeps its number of stages and
# its input wire is split in two
set db [ord::get_db]
set repeater_master [$db findMaster BUFx12_ASAP7_75t_R]
set fed 0
foreach entry $leaves {
  lassign $entry inst parent grandparent
  if {[clock_distance $inst $parent] < 40} continue
  lassign [$grandparent getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  set name clkfeed_$fed
  set repeater [odb::dbInst_create $block $repeater_master $name]
  $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $repeater setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block clknet_feed_$fed]
  $feed_net setSigType CLOCK
  set input [$inst findITerm A]
  $input disconnect
  $input connect $feed_net
  [$repeater findITerm A] connect [[$grandparent findITerm Y] getNet]
  [$repeater findITerm Y] connect $feed_net
  utl::info FLW 66 [format "clock: %s fed from %s through %s (%.1f um from its parent)" \
    [$inst getName] [$grandparent getName] $name [clock_distance $inst $parent]]
  incr fed
}
global_connect
utl::info FLW 67 "clock: $fed leaf buffers fed through a repeater"
