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
# slew over the limit on a net that the ECO gave new loads: its driver
# takes the low-threshold flavour of its own master, which keeps outline
# and pins. the estimates that the ECO repaired on missed the new branch
# of such a start net (u_apb_regs.reg_addr[3] read 251.6 ps against 250).
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}
set flavoured 0
foreach name [slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  set master [[$inst getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_R$} $master _L]]
  if {![string match *_R $master] || $faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
    utl::warn FLW 137 "eco irq repair: no faster flavour for slew driver $name ($master)"
    continue
  }
  $inst swapMaster $faster
  incr flavoured
  utl::info FLW 138 "eco irq repair: slew driver $name from $master to [$faster getName]"
}
set remaining [llength [slew_drivers]]
utl::info FLW 139 "eco irq repair: $flavoured slew drivers swapped, $remaining drivers still over the slew limit"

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
