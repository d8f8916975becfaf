file mkdir $build/reports
set stage [expr {[info exists stage] ? $stage : "place"}]

# setup at the slow corner, where it is worst
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/${stage}_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
  > $build/reports/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_drv.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
utl::info FLW 20 [format "%s: WNS %.1f ps, TNS %.1f ps (setup, slow corner)" $stage $wns $tns]
report_design_area

# utilization of the core by cells and macros, as the sign-off reads it
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
utl::info FLW 21 [format "%s: utilization %.1f%%" $stage $utilization]

set handle [open $build/reports/${stage}_summary.txt w]
puts $handle [format "wns_ps %.1f\ntns_ps %.1f\nutilization_pct %.1f" $wns $tns $utilization]
close $handle

# layout picture without the supply grid, which hides the cells
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/${stage}.png
