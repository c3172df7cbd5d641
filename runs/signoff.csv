name,figure,value
crb_part,bench_latency_cycles,9
crb_part,bench_row_cycles,288
crb_part,cell_area_um2,236427
crb_part,core_area_um2,734034
crb_part,die_area_um2,763536
crb_part,excepted_endpoints,0
crb_part,exceptions,4
crb_part,hold_slack_ns,0.032988
crb_part,period_ns,7.142
crb_part,power_mw,2.96835
crb_part,setup_slack_ns,0.118043
crb_part,synth_cells,10715
crb_part,timed_endpoints,7510
crb_part,wire_length_um,723176
crb_top,bench_latency_cycles,9
crb_top,bench_row_cycles,288
crb_top,cell_area_um2,175179
crb_top,core_area_um2,3.79149e+06
crb_top,die_area_um2,3.82311e+06
crb_top,excepted_endpoints,22
crb_top,exceptions,7
crb_top,hold_slack_ns,0.055578
crb_top,max_delays_ns,5
crb_top,period_ns,7.142
crb_top,power_mw,26.6459
crb_top,setup_slack_ns,0.273159
crb_top,synth_cells,4435
crb_top,timed_endpoints,10432
crb_top,wire_length_um,1.22286e+06
crb_top_eco,bench_latency_cycles,9
crb_top_eco,bench_row_cycles,288
crb_top_eco,cell_area_um2,169091
crb_top_eco,core_area_um2,3.79149e+06
crb_top_eco,die_area_um2,3.82311e+06
crb_top_eco,excepted_endpoints,24
crb_top_eco,exceptions,6
crb_top_eco,hold_slack_ns,0.020072
crb_top_eco,max_delays_ns,5
crb_top_eco,period_ns,7.142
crb_top_eco,power_mw,26.2399
crb_top_eco,setup_slack_ns,0.054203
crb_top_eco,synth_cells,4313
crb_top_eco,timed_endpoints,10396
crb_top_eco,wire_length_um,1.20995e+06
