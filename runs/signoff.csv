name,figure,value
pwe,bench_cycles_per_sector,5.512
pwe,bench_engines,2
pwe,bench_hit_latency_cycles,5
pwe,cell_area_um2,12371.8
pwe,core_area_um2,44430.5
pwe,die_area_um2,45349.6
pwe,excepted_endpoints,4914
pwe,exceptions,8
pwe,hold_slack_ns,0.001942
pwe,keystream_cycles_x_engines,11.024
pwe,max_delays_ns,10.909
pwe,period_ns,0.909
pwe,power_mw,90.5189
pwe,setup_slack_ns,-0.197361
pwe,synth_cells,79782
pwe,timed_endpoints,52951
pwe,wire_length_um,804606
