name,figure,value
pwe,bench_cycles_per_sector,5.513
pwe,bench_engines,2
pwe,bench_hit_latency_cycles,5
pwe,cell_area_um2,12248
pwe,core_area_um2,44430.5
pwe,die_area_um2,45349.6
pwe,excepted_endpoints,3802
pwe,exceptions,8
pwe,hold_slack_ns,0.003695
pwe,keystream_cycles_x_engines,11.664
pwe,max_delays_ns,10.909
pwe,period_ns,0.909
pwe,power_mw,76.3633
pwe,setup_slack_ns,0.006529
pwe,synth_cells,74528
pwe,timed_endpoints,61234
pwe,wire_length_um,700842
