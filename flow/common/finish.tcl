# fill every row with fillers of both flavors; decaps carry M1 that can
# break spacing to routed wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
if {![info exists drc_report]} {
  set drc_report $build/reports/route_drc.rpt
}
set drc 0
if {[file exists $drc_report]} {
  set drc [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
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
