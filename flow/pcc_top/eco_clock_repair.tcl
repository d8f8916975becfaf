source flow/pcc_top/setup.tcl
set eco_build $::env(ECO_BUILD)
read_db $eco_build/eco_route.odb
design_settings
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# the routed ECO's extraction, with the SDC read on it
proc read_route_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::eco_build/eco_route.spef
  }
}
read_route_parasitics
read_sdc constraints/pcc_top.func.sdc
set_propagated_clock [all_clocks]
read_route_parasitics
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 160 [format "eco clock repair: routed, WNS %.1f ps, hold %.1f ps" $wns $hold]

# setup by threshold swaps, which keep outline and pins; a swap to a wider
# cell goes back
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 8 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [dict get $masters $name]
  if {[$inst getMaster] eq $old} continue
  if {[[$inst getMaster] getWidth] != [$old getWidth]} {
    $inst swapMaster $old
    continue
  }
  utl::info FLW 161 "eco clock repair: $name from [$old getName] to [[$inst getMaster] getName]"
  incr swapped
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 162 [format "eco clock repair: %d threshold swaps, WNS %.1f ps" $swapped $wns]

# hold under +8.5 ps at FF gets a delay cell ahead of the endpoint, where
# setup allows. the endpoints are read out before their setup is searched,
# since a later search frees the paths of an earlier one.
set target_ps 8.5
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $target_ps] {
  lappend candidates [list [get_full_name [$path pin]] [get_property $path slack]]
}
set short {}
foreach item $candidates {
  lassign $item pin slack
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack]
  if {$setup < 60} {
    utl::warn FLW 163 [format "eco clock repair: %s hold %.1f ps, setup only %.1f ps" $pin $slack $setup]
    continue
  }
  lappend short $item
}
source flow/pcc_top/eco_fill.tcl
set fillers [remove_fill]
set inserted 0
set fresh {}
foreach item $short {
  lassign $item pin slack
  set deficit [expr {$target_ps - $slack}]
  set cell [expr {$deficit <= 10 ? "HB1xp67_ASAP7_75t_R" : ($deficit <= 20 ? "HB2xp67_ASAP7_75t_R" : "HB3xp67_ASAP7_75t_R")}]
  incr inserted
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
    -buffer_name eco_clock_hold$inserted -net_name eco_clock_hold_net$inserted
  lappend fresh [$block findInst eco_clock_hold$inserted]
  utl::info FLW 164 [format "eco clock repair: %s before %s, hold %.1f ps" $cell $pin $slack]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fresh $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
restore_fill $fillers $fresh
global_connect

# the hold buffers' nets and the signal nets of the cells beside them are
# routed again
set rerouted [dict create]
foreach inst $fresh {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
set reach [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lsearch -exact $fresh $inst] >= 0} continue
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach other $fresh {
    set other_box [$other getBBox]
    if {[$box xMin] <= [$other_box xMax] + $reach && [$other_box xMin] <= [$box xMax] + $reach
        && [$box yMin] <= [$other_box yMax] + $reach && [$other_box yMin] <= [$box yMax] + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set rerouted [$net getName] $net
        }
      }
      break
    }
  }
}
set handle [open $::env(ECO_ACCESS_PINS)]
foreach pin [split [read $handle] \n] {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst ne "NULL" && [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] ne "NULL"} {
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    dict set rerouted [$net getName] $net
  }
}
close $handle
if {[info exists ::env(ECO_REROUTE_ALL)]} {
  utl::error FLW 165 "eco clock repair: a third attempt would route every net again, which this stage does not do"
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $eco_build/reports/eco_clock_repair_rerouted.txt w]
puts $handle [join [lsort [dict keys $rerouted]] \n]
close $handle
utl::info FLW 166 "eco clock repair: $inserted hold buffers, [dict size $rerouted] nets to route"
global_route -end_incremental
# signal nets with two or more pins and no wire: those destroyed above, and
# those of the swapped cells, whose wires the incremental global route takes
# off. on the first run the route was skipped with no hold buffer, and
# sign-off found 21 nets open (the 2 of the pin list and 19 of the swaps).
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}
set unrouted [unrouted_nets]
utl::info FLW 167 "eco clock repair: [llength $unrouted] nets without wires after the global route"
if {[llength $unrouted] > 0} {
  file delete $eco_build/reports/eco_clock_repair_drc.rpt
  detailed_route -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1 \
    -output_drc $eco_build/reports/eco_clock_repair_drc.rpt
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    utl::error FLW 168 "eco clock repair: [llength $unrouted] nets still without wires: [lrange $unrouted 0 9]"
  }
} else {
  file copy -force $eco_build/reports/eco_clock_drc.rpt $eco_build/reports/eco_clock_repair_drc.rpt
}
write_db $eco_build/eco_repair.odb
