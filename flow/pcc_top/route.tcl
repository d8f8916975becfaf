source flow/pcc_top/setup.tcl
read_db $build/cts.odb
design_settings
set ::clock_tree_built 1
read_sdc constraints/pcc_top.func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt

# repair on global-route parasitics, then legalize the changed cells
file delete $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/global_route_congestion.rpt
check_placement
global_connect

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

# detailed routing is an hour's work: only from a clean global route with
# timing close to met
if {$overflow > 0 || $wns < -20 || $hold < -5} {
  utl::error FLW 71 "global route not ready for detailed routing"
}

# detailed route
file delete $build/reports/route_drc.rpt
detailed_route -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1 \
  -output_drc $build/reports/route_drc.rpt
check_antennas -report_file $build/reports/route_antenna.rpt
write_db $build/route.odb

# fill every row; decaps carry M1 that can break spacing to routed wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement
global_connect

# the database and the DEF go out before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set drc 0
if {[file exists $build/reports/route_drc.rpt]} {
  set drc [llength [regexp -all -inline {violation type} [read [open $build/reports/route_drc.rpt]]]]
}
utl::info FLW 72 [format "route: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d DRC markers" $wns $tns $hold $drc]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $build/reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_drv.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_design_area
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
