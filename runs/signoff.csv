name,figure,value
msc_part,bench_cycles,22940
msc_part,bench_lookup_interval_cycles,1
msc_part,bench_lookup_latency_cycles,8
msc_part,bench_update_interval_cycles,17.22
msc_part,cell_area_um2,3353.63
msc_part,core_area_um2,5916.42
msc_part,die_area_um2,9421.77
msc_part,excepted_endpoints,0
msc_part,exceptions,2
msc_part,hold_slack_ns,0.009131
msc_part,period_ns,1.176
msc_part,power_mw,20.5205
msc_part,setup_slack_ns,0.068787
msc_part,synth_cells,15502
msc_part,timed_endpoints,23804
msc_part,wire_length_um,121672
msc_top,bench_cycles,22940
msc_top,bench_lookup_interval_cycles,1
msc_top,bench_lookup_latency_cycles,8
msc_top,bench_update_interval_cycles,17.22
msc_top,cell_area_um2,5072.27
msc_top,core_area_um2,70888.3
msc_top,die_area_um2,70888.3
msc_top,excepted_endpoints,360
msc_top,exceptions,10
msc_top,hold_slack_ns,0.011092
msc_top,max_delays_ns,11.176
msc_top,period_ns,1.176
msc_top,power_mw,94.799
msc_top,setup_slack_ns,0.049923
msc_top,synth_cells,24172
msc_top,timed_endpoints,31558
msc_top,wire_length_um,438656
