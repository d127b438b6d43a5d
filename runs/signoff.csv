name,figure,value
dpt-a,bench_build_cycles,582
dpt-a,bench_build_triangles,9
dpt-a,bench_clip_lanes,2
dpt-a,bench_cycles,5230
dpt-a,bench_loaded_cycles,4626
dpt-a,bench_loaded_steps,2313
dpt-a,bench_step_latency,9
dpt-a,build_cycles_per_triangle,64.6667
dpt-a,cell_area_um2,11151.2
dpt-a,core_area_um2,31323.4
dpt-a,die_area_um2,32915.8
dpt-a,excepted_endpoints,24
dpt-a,exceptions,8
dpt-a,hold_slack_ns,0.004533
dpt-a,max_delays_ns,4.4715
dpt-a,node_step_rate,1
dpt-a,period_ns,0.943
dpt-a,power_mw,90.4708
dpt-a,setup_slack_ns,0.030654
dpt-a,synth_cells,58622
dpt-a,timed_endpoints,60408
dpt-a,wire_length_um,518144
