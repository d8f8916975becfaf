source flow/pcc_top/setup.tcl
set eco_build $::env(ECO_BUILD)
read_db $eco_build/eco_route.odb
design_settings
set ::clock_tree_built 1

# the last setup misses, by threshold swaps on the extraction of the routed
# ECO. the SDC is read on the extraction, since its port budgets count from
# the register nearest the mean clock arrival; the release's repair read it
# before and chose its reference on estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $eco_build/eco_route.spef
}
read_sdc constraints/pcc_top.func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $eco_build/eco_route.spef
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 134 [format "eco irq repair: routed, WNS %.1f ps, hold %.1f ps" $wns $hold]

# a swap keeps the cell's outline and pins, so no wire moves; one to a
# wider cell goes back
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set handle [open $eco_build/repair_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 135 "eco irq repair: $name is new, and would need routing"
  }
  set old [dict get $masters $name]
  if {[$inst getMaster] eq $old} continue
  if {[[$inst getMaster] getWidth] != [$old getWidth]} {
    $inst swapMaster $old
    continue
  }
  puts $handle [list $name [[$inst getMaster] getName]]
  incr swapped
}
close $handle
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 136 [format "eco irq repair: %d threshold swaps, WNS %.1f ps, hold %.1f ps" $swapped $wns $hold]
