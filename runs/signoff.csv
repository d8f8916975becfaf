name,figure,value
pcc_cluster,bench_cycles,58717
pcc_cluster,bench_fma_units,2
pcc_cluster,bench_power_from_ns,21675
pcc_cluster,bench_power_to_ns,73397
pcc_cluster,bench_reload_cycles,671
pcc_cluster,bench_score_cycles,39.28
pcc_cluster,cell_area_um2,3813.28
pcc_cluster,core_area_um2,15418.9
pcc_cluster,die_area_um2,15663.4
pcc_cluster,excepted_endpoints,0
pcc_cluster,exceptions,2
pcc_cluster,hold_slack_ns,0.003701
pcc_cluster,period_ns,1.25
pcc_cluster,power_mw,25.0282
pcc_cluster,setup_slack_ns,0.010125
pcc_cluster,synth_cells,26082
pcc_cluster,timed_endpoints,10980
pcc_cluster,wire_length_um,250169
pcc_top,bench_cycles,58717
pcc_top,bench_fma_units,2
pcc_top,bench_power_from_ns,21675
pcc_top,bench_power_to_ns,73397
pcc_top,bench_reload_cycles,671
pcc_top,bench_score_cycles,39.28
pcc_top,cell_area_um2,2640.53
pcc_top,core_area_um2,89515.1
pcc_top,die_area_um2,90120.3
pcc_top,excepted_endpoints,866
pcc_top,exceptions,16
pcc_top,hold_slack_ns,-0.00578
pcc_top,max_delays_ns,5.25
pcc_top,period_ns,1.25
pcc_top,power_mw,113.679
pcc_top,score_cycles_per_fma_pair,39.28
pcc_top,setup_slack_ns,0.007035
pcc_top,synth_cells,9829
pcc_top,timed_endpoints,12408
pcc_top,wire_length_um,319463
