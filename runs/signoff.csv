name,figure,value
msc_part,bench_cycles,17566
msc_part,bench_lookup_interval_cycles,1
msc_part,bench_lookup_latency_cycles,8
msc_part,bench_update_interval_cycles,11.81
msc_part,cell_area_um2,4567.64
msc_part,core_area_um2,5916.42
msc_part,die_area_um2,9421.77
msc_part,excepted_endpoints,0
msc_part,exceptions,2
msc_part,hold_slack_ns,0.012916
msc_part,period_ns,1.176
msc_part,power_mw,21.1179
msc_part,setup_slack_ns,0.06691
msc_part,synth_cells,24723
msc_part,timed_endpoints,27612
msc_part,wire_length_um,152139
msc_top,bench_cycles,17566
msc_top,bench_lookup_interval_cycles,1
msc_top,bench_lookup_latency_cycles,8
msc_top,bench_update_interval_cycles,11.81
msc_top,cell_area_um2,5180.54
msc_top,core_area_um2,70888.3
msc_top,die_area_um2,70888.3
msc_top,excepted_endpoints,360
msc_top,exceptions,10
msc_top,hold_slack_ns,0.012465
msc_top,max_delays_ns,11.176
msc_top,period_ns,1.176
msc_top,power_mw,97.7762
msc_top,setup_slack_ns,0.092482
msc_top,synth_cells,24849
msc_top,timed_endpoints,31598
msc_top,wire_length_um,451593
msc_top_eco,bench_cycles,23008
msc_top_eco,bench_lookup_interval_cycles,1
msc_top_eco,bench_lookup_latency_cycles,8
msc_top_eco,bench_update_interval_cycles,17.22
msc_top_eco,cell_area_um2,5075.2
msc_top_eco,core_area_um2,70888.3
msc_top_eco,die_area_um2,70888.3
msc_top_eco,excepted_endpoints,360
msc_top_eco,exceptions,10
msc_top_eco,hold_slack_ns,0.01361
msc_top_eco,max_delays_ns,11.176
msc_top_eco,period_ns,1.176
msc_top_eco,power_mw,95.0745
msc_top_eco,setup_slack_ns,0.078672
msc_top_eco,synth_cells,24849
msc_top_eco,timed_endpoints,31598
msc_top_eco,wire_length_um,432976
