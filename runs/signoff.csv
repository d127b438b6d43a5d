name,figure,value
dpt-a,bench_build_cycles,582
dpt-a,bench_build_triangles,9
dpt-a,bench_clip_lanes,2
dpt-a,bench_cycles,5230
dpt-a,bench_loaded_cycles,4626
dpt-a,bench_loaded_steps,2313
dpt-a,bench_step_latency,9
dpt-a,build_cycles_per_triangle,64.6667
dpt-a,cell_area_um2,11675.8
dpt-a,core_area_um2,31323.4
dpt-a,die_area_um2,32915.8
dpt-a,excepted_endpoints,24
dpt-a,exceptions,8
dpt-a,hold_slack_ns,0.006013
dpt-a,max_delays_ns,4.4715
dpt-a,node_step_rate,1
dpt-a,period_ns,0.943
dpt-a,power_mw,91.3031
dpt-a,setup_slack_ns,0.038494
dpt-a,synth_cells,58622
dpt-a,timed_endpoints,60408
dpt-a,wire_length_um,528912
dpt-b,bench_build_cycles,582
dpt-b,bench_build_triangles,9
dpt-b,bench_clip_lanes,2
dpt-b,bench_cycles,5230
dpt-b,bench_loaded_cycles,4626
dpt-b,bench_loaded_steps,2313
dpt-b,bench_step_latency,9
dpt-b,build_cycles_per_triangle,64.6667
dpt-b,cell_area_um2,11859.8
dpt-b,core_area_um2,29295.3
dpt-b,die_area_um2,30824.7
dpt-b,excepted_endpoints,24
dpt-b,exceptions,8
dpt-b,hold_slack_ns,0.007756
dpt-b,max_delays_ns,4.4715
dpt-b,node_step_rate,1
dpt-b,period_ns,0.943
dpt-b,power_mw,91.7023
dpt-b,setup_slack_ns,0.033441
dpt-b,synth_cells,58622
dpt-b,timed_endpoints,60408
dpt-b,wire_length_um,535907
dpt-b1,bench_build_cycles,582
dpt-b1,bench_build_triangles,9
dpt-b1,bench_clip_lanes,2
dpt-b1,bench_cycles,5230
dpt-b1,bench_loaded_cycles,4626
dpt-b1,bench_loaded_steps,2313
dpt-b1,bench_step_latency,9
dpt-b1,build_cycles_per_triangle,64.6667
dpt-b1,cell_area_um2,11859.8
dpt-b1,core_area_um2,29295.3
dpt-b1,die_area_um2,30824.7
dpt-b1,excepted_endpoints,24
dpt-b1,exceptions,8
dpt-b1,hold_slack_ns,0.007731
dpt-b1,max_delays_ns,4.4715
dpt-b1,node_step_rate,1
dpt-b1,period_ns,0.943
dpt-b1,power_mw,91.7043
dpt-b1,setup_slack_ns,0.033441
dpt-b1,synth_cells,58525
dpt-b1,timed_endpoints,60410
dpt-b1,wire_length_um,536420
dpt-c,bench_build_cycles,582
dpt-c,bench_build_triangles,9
dpt-c,bench_clip_lanes,2
dpt-c,bench_cycles,5230
dpt-c,bench_loaded_cycles,4626
dpt-c,bench_loaded_steps,2313
dpt-c,bench_step_latency,9
dpt-c,build_cycles_per_triangle,64.6667
dpt-c,cell_area_um2,11150.8
dpt-c,cell_power_mw,27.7347
dpt-c,core_area_um2,29295.3
dpt-c,die_area_um2,30824.7
dpt-c,excepted_endpoints,24
dpt-c,exceptions,8
dpt-c,hold_slack_ns,0.001818
dpt-c,max_delays_ns,4.4715
dpt-c,node_step_rate,1
dpt-c,period_ns,0.943
dpt-c,power_mw,60.3614
dpt-c,setup_slack_ns,0.028344
dpt-c,synth_cells,57288
dpt-c,timed_endpoints,60590
dpt-c,wire_length_um,521486
dpt_1g2,bench_build_cycles,582
dpt_1g2,bench_build_triangles,9
dpt_1g2,bench_clip_lanes,2
dpt_1g2,bench_cycles,5230
dpt_1g2,bench_loaded_cycles,4626
dpt_1g2,bench_loaded_steps,2313
dpt_1g2,bench_step_latency,9
dpt_1g2,build_cycles_per_triangle,64.6667
dpt_1g2,cell_area_um2,11885.5
dpt_1g2,core_area_um2,29295.3
dpt_1g2,die_area_um2,30824.7
dpt_1g2,excepted_endpoints,24
dpt_1g2,exceptions,8
dpt_1g2,hold_slack_ns,0.010104
dpt_1g2,max_delays_ns,4.4165
dpt_1g2,node_step_rate,1
dpt_1g2,period_ns,0.833
dpt_1g2,power_mw,103.799
dpt_1g2,setup_slack_ns,0.030119
dpt_1g2,synth_cells,58766
dpt_1g2,timed_endpoints,60408
dpt_1g2,wire_length_um,534770
dpt_4l,bench_build_cycles,583
dpt_4l,bench_build_triangles,9
dpt_4l,bench_clip_lanes,4
dpt_4l,bench_cycles,2804
dpt_4l,bench_loaded_cycles,2382
dpt_4l,bench_loaded_steps,2382
dpt_4l,bench_step_latency,8
dpt_4l,build_cycles_per_triangle,64.7778
dpt_4l,cell_area_um2,12429.9
dpt_4l,cell_power_mw,33.2651
dpt_4l,core_area_um2,33150.5
dpt_4l,die_area_um2,34788.2
dpt_4l,die_aspect,1.60073
dpt_4l,excepted_endpoints,24
dpt_4l,exceptions,8
dpt_4l,hold_slack_ns,0.003052
dpt_4l,max_delays_ns,4.4715
dpt_4l,node_step_rate,1
dpt_4l,period_ns,0.943
dpt_4l,power_mw,74.6683
dpt_4l,setup_slack_ns,0.037839
dpt_4l,synth_cells,62710
dpt_4l,timed_endpoints,65284
dpt_4l,wire_length_um,587416
dpt_wide,bench_build_cycles,582
dpt_wide,bench_build_triangles,9
dpt_wide,bench_clip_lanes,2
dpt_wide,bench_cycles,5230
dpt_wide,bench_loaded_cycles,4626
dpt_wide,bench_loaded_steps,2313
dpt_wide,bench_step_latency,9
dpt_wide,build_cycles_per_triangle,64.6667
dpt_wide,cell_area_um2,11383.4
dpt_wide,cell_power_mw,27.9388
dpt_wide,core_area_um2,31296.3
dpt_wide,die_area_um2,32887.9
dpt_wide,excepted_endpoints,24
dpt_wide,exceptions,8
dpt_wide,hold_slack_ns,0.001644
dpt_wide,max_delays_ns,4.4715
dpt_wide,node_step_rate,1
dpt_wide,period_ns,0.943
dpt_wide,power_mw,60.5938
dpt_wide,setup_slack_ns,0.030243
dpt_wide,synth_cells,57288
dpt_wide,timed_endpoints,60590
dpt_wide,wire_length_um,538905
