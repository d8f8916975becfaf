name,figure,value
pcc_cluster,bench_cycles,55573
pcc_cluster,bench_fma_units,2
pcc_cluster,bench_host_accesses_per_cycle,1
pcc_cluster,bench_host_read_accesses_per_cycle,1
pcc_cluster,bench_host_read_accesses_per_cycle_input,1
pcc_cluster,bench_host_read_accesses_per_cycle_ucode,1
pcc_cluster,bench_power_from_ns,18226
pcc_cluster,bench_power_to_ns,64439
pcc_cluster,bench_reload_cycles,544
pcc_cluster,bench_score_cycles,39.28
pcc_cluster,cell_area_um2,3764.99
pcc_cluster,core_area_um2,15418.9
pcc_cluster,die_area_um2,15663.4
pcc_cluster,excepted_endpoints,0
pcc_cluster,exceptions,1
pcc_cluster,hold_slack_ns,0.014454
pcc_cluster,period_ns,1.25
pcc_cluster,power_mw,26.1144
pcc_cluster,setup_slack_ns,0.029223
pcc_cluster,synth_cells,25881
pcc_cluster,timed_endpoints,13635
pcc_cluster,wire_length_um,250966
pcc_top,bench_cycles,55573
pcc_top,bench_fma_units,2
pcc_top,bench_host_accesses_per_cycle,1
pcc_top,bench_host_read_accesses_per_cycle,1
pcc_top,bench_host_read_accesses_per_cycle_input,1
pcc_top,bench_host_read_accesses_per_cycle_ucode,1
pcc_top,bench_power_from_ns,18226
pcc_top,bench_power_to_ns,64439
pcc_top,bench_reload_cycles,544
pcc_top,bench_score_cycles,39.28
pcc_top,cell_area_um2,2988.32
pcc_top,core_area_um2,89320.1
pcc_top,die_area_um2,89924.8
pcc_top,excepted_endpoints,4295
pcc_top,exceptions,16
pcc_top,hold_slack_ns,0.005355
pcc_top,max_delays_ns,15.25
pcc_top,period_ns,1.25
pcc_top,power_mw,118.27
pcc_top,score_cycles_per_fma_pair,39.28
pcc_top,setup_slack_ns,0.005216
pcc_top,synth_cells,11219
pcc_top,timed_endpoints,17903
pcc_top,wire_length_um,322444
pcc_top_eco_clock,bench_cycles,54650
pcc_top_eco_clock,bench_fma_units,2
pcc_top_eco_clock,bench_host_accesses_per_cycle,1
pcc_top_eco_clock,bench_power_from_ns,16591
pcc_top_eco_clock,bench_power_to_ns,62806
pcc_top_eco_clock,bench_reload_cycles,544
pcc_top_eco_clock,bench_score_cycles,39.28
pcc_top_eco_clock,cell_area_um2,2883.09
pcc_top_eco_clock,core_area_um2,89515.1
pcc_top_eco_clock,die_area_um2,90120.3
pcc_top_eco_clock,excepted_endpoints,890
pcc_top_eco_clock,exceptions,16
pcc_top_eco_clock,hold_slack_ns,0.010832
pcc_top_eco_clock,max_delays_ns,5.25
pcc_top_eco_clock,period_ns,1.25
pcc_top_eco_clock,power_mw,118.513
pcc_top_eco_clock,score_cycles_per_fma_pair,39.28
pcc_top_eco_clock,setup_slack_ns,0.00325
pcc_top_eco_clock,synth_cells,10296
pcc_top_eco_clock,timed_endpoints,12996
pcc_top_eco_clock,wire_length_um,322595
pcc_top_eco_irq,bench_cycles,54650
pcc_top_eco_irq,bench_fma_units,2
pcc_top_eco_irq,bench_host_accesses_per_cycle,1
pcc_top_eco_irq,bench_power_from_ns,16591
pcc_top_eco_irq,bench_power_to_ns,62806
pcc_top_eco_irq,bench_reload_cycles,544
pcc_top_eco_irq,bench_score_cycles,39.28
pcc_top_eco_irq,cell_area_um2,2882.58
pcc_top_eco_irq,core_area_um2,89515.1
pcc_top_eco_irq,die_area_um2,90120.3
pcc_top_eco_irq,excepted_endpoints,890
pcc_top_eco_irq,exceptions,16
pcc_top_eco_irq,hold_slack_ns,0.005642
pcc_top_eco_irq,max_delays_ns,5.25
pcc_top_eco_irq,period_ns,1.25
pcc_top_eco_irq,power_mw,118.535
pcc_top_eco_irq,score_cycles_per_fma_pair,39.28
pcc_top_eco_irq,setup_slack_ns,0.005192
pcc_top_eco_irq,synth_cells,10296
pcc_top_eco_irq,timed_endpoints,12996
pcc_top_eco_irq,wire_length_um,322241
