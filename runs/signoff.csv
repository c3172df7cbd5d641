name,figure,value
crb_part,bench_latency_cycles,9
crb_part,bench_row_cycles,288
crb_part,cell_area_um2,228016
crb_part,core_area_um2,734034
crb_part,die_area_um2,763536
crb_part,excepted_endpoints,4
crb_part,exceptions,6
crb_part,hold_slack_ns,0.001428
crb_part,max_delays_ns,2
crb_part,period_ns,7.142
crb_part,power_mw,2.93604
crb_part,setup_slack_ns,0.693129
crb_part,synth_cells,10763
crb_part,timed_endpoints,7515
crb_part,wire_length_um,711181
