name,figure,value
bms-base,bench_evictions_per_kcycle,1000
bms-base,bench_refill_latency_cycles,5
bms-base,bench_refills_per_kcycle,1000
bms-base,cell_area_um2,4650.96
bms-base,core_area_um2,116327
bms-base,die_area_um2,117850
bms-base,excepted_endpoints,2668
bms-base,exceptions,8
bms-base,hold_slack_ns,0.009869
bms-base,max_delays_ns,11
bms-base,period_ns,1
bms-base,power_mw,28.1816
bms-base,setup_slack_ns,0.015408
bms-base,synth_cells,20888
bms-base,timed_endpoints,31862
bms-base,wire_length_um,311971
bms-eco,bench_evictions_per_kcycle,1000
bms-eco,bench_refill_latency_cycles,5
bms-eco,bench_refills_per_kcycle,1000
bms-eco,cell_area_um2,4651.02
bms-eco,core_area_um2,116327
bms-eco,die_area_um2,117850
bms-eco,eco_touched_pct,0.136805
bms-eco,excepted_endpoints,2668
bms-eco,exceptions,8
bms-eco,hold_slack_ns,0.006759
bms-eco,max_delays_ns,10.9615
bms-eco,period_ns,0.9615
bms-eco,power_mw,29.1818
bms-eco,setup_slack_ns,0.008358
bms-eco,synth_cells,20888
bms-eco,timed_endpoints,31862
bms-eco,wire_length_um,311969
