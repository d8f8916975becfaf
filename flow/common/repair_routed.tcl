# timing repair on the routed database, before fill. the level's script
# has read the routed database and its SDC; parasitics come from extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 80 [format "routed, before repair: WNS %.1f ps, hold %.1f ps" $wns $hold]

# cells and net pins as they stand, to prove that the repair moved no pin
set block [ord::get_db_block]
proc routed_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return [list $cells $pins]
}
lassign [routed_state $block] cells_before pins_before

# threshold swaps keep every cell's outline and pins, so no wire moves.
# a rerouting round (incremental global and detailed route) ripped up
# most of the block here and did not converge, and an incremental global
# route around the swaps alone left four nets open.
# swapping a master calls the global router, which must have started;
# it is never ended, since ending it rips up the swapped cells' nets
global_route -start_incremental
if {![info exists repair_options]} {
  set repair_options {}
}
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 {*}$repair_options

# the swap move can also pick a wider cell of the other flavor
# (BUFx2_L for BUFx3_L at the top), which overlaps its neighbour: those
# go back
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set old [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$inst getMaster] ne $old && [[$inst getMaster] getWidth] != [$old getWidth]} {
    $inst swapMaster $old
    incr reverted
  }
}
utl::info FLW 83 "repair: $reverted swaps to a wider cell taken back"

lassign [routed_state $block] cells_after pins_after
set touched [dict create]
dict for {name members} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
    dict set touched $name 1
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr changed
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  lassign [dict get $cells_after $name] new_master new_location new_orient
  if {$location ne $new_location || $orient ne $new_orient} {
    incr changed
  } elseif {$master ne $new_master} {
    dict incr swaps $master
  }
}
if {[dict size $touched] || $changed} {
  utl::error FLW 82 "repair changed [dict size $touched] nets and $changed cells, which need routing again"
}
set swapped 0
if {[info exists swaps]} {
  foreach {master count} $swaps {
    incr swapped $count
  }
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 81 [format "routed, after %d threshold swaps: WNS %.1f ps, hold %.1f ps" $swapped $wns $hold]

# extraction drops the router's patches from the database, so the swaps go
# out as a list that the final stage applies to the routed database
set handle [open $build/repair_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $cells_before $name] master
  if {[[$inst getMaster] getName] ne $master} {
    puts $handle [list $name [[$inst getMaster] getName]]
  }
}
close $handle
