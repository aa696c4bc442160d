name,figure,value
minium_dbe,bench_barrier_peak_entries,61
minium_dbe,bench_cpl_per_kflit,1284
minium_dbe,bench_desc_per_kcycle,1000
minium_dbe,bench_flit_latency_cycles,11
minium_dbe,bench_join_latency_cycles,17
minium_dbe,bench_nack_per_kcycle,1000
minium_dbe,bench_rack_per_kflit,1000
minium_dbe,cell_area_um2,14575.5
minium_dbe,core_area_um2,48087.8
minium_dbe,die_area_um2,50115.2
minium_dbe,excepted_endpoints,412
minium_dbe,exceptions,16
minium_dbe,hold_slack_ns,0.008512
minium_dbe,max_delays_ns,0.8
minium_dbe,period_ns,1
minium_dbe,power_mw,125.586
minium_dbe,setup_slack_ns,0.04635
minium_dbe,synth_cells,75366
minium_dbe,timed_endpoints,83536
minium_dbe,wire_length_um,703333
