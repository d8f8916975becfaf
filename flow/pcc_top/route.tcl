source flow/pcc_top/setup.tcl
source flow/pcc_top/long_nets.tcl
read_db $build/cts.odb
design_settings
set ::clock_tree_built 1
read_sdc constraints/pcc_top.func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

# global route. the plain channels between the north and south
# partitions hold few cells, and the west pins' buses cross them on
# straight horizontal tracks; at 25% on every layer the west one
# overflowed along its whole length, so M4 and M6, which carry no pins
# there, keep 15%
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt

# repair on global-route parasitics, then legalize the changed cells
file delete $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
# routing raised slews by up to 5% and cost 11 ps of setup and 10 ps of
# hold on the cluster, so the repair here keeps those margins
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
# hold repair on global-route parasitics had not left its first pass
# after 20 minutes here, so it works on placement estimates. the
# incremental global route then crashed in legalization (GRT dirty-net
# callback), so the repaired placement is routed again from scratch.
estimate_parasitics -placement
# routing left 21 store write-data endpoints 10 ps short of hold at the
# fast corner after a 20 ps margin here; 35 ps ran out of buffers. on the
# 11.88 um floorplan a margin of 25 ps took 2,572 buffers into the spine
# (the worst hold was +11.4 ps, so 2,733 endpoints lay inside it), the next
# global route overflowed at the north edge and ended at -315 ps; with
# 15 ps it took 2 and ended at +1.4 ps with no overflow. the post-route
# ECO repairs hold on extraction
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_connect
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/global_route_congestion.rpt

# the placement estimates missed up to 57 ps of wire on spread clock leaves,
# so hold is repaired once more on the routed estimates, then routed again.
# the hold buffers above load their drivers after the first slew repair (an
# SDFHx1 output with one across the store SRAMs reached 390 ps once routed),
# so slew is repaired again first.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
# repair_design sizes a net on its Steiner tree; nets across the store
# SRAMs are laid around the crowded tracks over them at twice that length,
# which the global route's parasitics show (long_nets.tcl)
drive_long_nets 0.7 40
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect
file delete $build/reports/global_route_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/global_route_congestion.rpt

estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set overflow 0
if {[file exists $build/reports/global_route_congestion.rpt]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $build/reports/global_route_congestion.rpt]]]]
}
utl::info FLW 70 [format "global route: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d overflow markers" $wns $tns $hold $overflow]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $build/reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $build/reports/global_route_hold.rpt
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/global_route.png
write_db $build/global_route.odb

# experiments are judged here
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)] && $::env(STOP_AFTER_GLOBAL_ROUTE)} {
  exit
}

# detailed routing is an hour's work: never from an overflowing global
# route; a timing miss is routed anyway and left to sign-off
if {$overflow > 0} {
  utl::error FLW 71 "global route overflows"
}
if {$wns < -20 || $hold < -5} {
  utl::warn FLW 73 "global route misses timing: routed for a first full pass"
}

# detailed route
file delete $build/reports/route_drc.rpt
detailed_route -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1 \
  -output_drc $build/reports/route_drc.rpt
check_antennas -report_file $build/reports/route_antenna.rpt
write_db $build/route.odb
