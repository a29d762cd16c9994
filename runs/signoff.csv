name,figure,value
pwe,bench_cycles_per_sector,5.513
pwe,bench_engines,2
pwe,bench_hit_latency_cycles,5
pwe,cell_area_um2,14018.2
pwe,core_area_um2,44430.5
pwe,die_area_um2,45349.6
pwe,excepted_endpoints,5360
pwe,exceptions,8
pwe,hold_slack_ns,0.00408
pwe,keystream_cycles_x_engines,11.404
pwe,max_delays_ns,10.909
pwe,period_ns,0.909
pwe,power_mw,95.8312
pwe,setup_slack_ns,0.005504
pwe,synth_cells,92189
pwe,timed_endpoints,60253
pwe,wire_length_um,804352
