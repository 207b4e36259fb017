name,figure,value
sched_slice,bench_cycles,14507
sched_slice,cell_area_um2,3672.63
sched_slice,core_area_um2,14563.2
sched_slice,die_area_um2,14860.4
sched_slice,excepted_endpoints,0
sched_slice,exceptions,4
sched_slice,hold_slack_ns,0.010921
sched_slice,period_ns,1.3
sched_slice,power_mw,33.3513
sched_slice,setup_slack_ns,0.01259
sched_slice,synth_cells,22012
sched_slice,timed_endpoints,16566
sched_slice,wire_length_um,278469
sched_slice_800,bench_cycles,14507
sched_slice_800,cell_area_um2,3673.17
sched_slice_800,core_area_um2,14563.2
sched_slice_800,die_area_um2,14860.4
sched_slice_800,excepted_endpoints,0
sched_slice_800,exceptions,4
sched_slice_800,hold_slack_ns,0.011082
sched_slice_800,period_ns,1.25
sched_slice_800,power_mw,34.0887
sched_slice_800,setup_slack_ns,0.004669
sched_slice_800,synth_cells,22012
sched_slice_800,timed_endpoints,16566
sched_slice_800,wire_length_um,278502
sched_top,bench_group_rate,1
sched_top,bench_workload_end_ns,64920
sched_top,bench_workload_start_ns,45452
sched_top,cell_area_um2,3445.62
sched_top,core_area_um2,79890.7
sched_top,die_area_um2,80978.2
sched_top,excepted_endpoints,384
sched_top,exceptions,16
sched_top,hold_slack_ns,0.011144
sched_top,max_delays_ns,1.25
sched_top,period_ns,1.3
sched_top,power_mw,147.059
sched_top,setup_slack_ns,0.001237
sched_top,synth_cells,18099
sched_top,timed_endpoints,16808
sched_top,wire_length_um,328441
sched_top_800,bench_group_rate,1
sched_top_800,bench_workload_end_ns,63302
sched_top_800,bench_workload_start_ns,43597
sched_top_800,cell_area_um2,3446
sched_top_800,core_area_um2,79890.7
sched_top_800,die_area_um2,80978.2
sched_top_800,excepted_endpoints,384
sched_top_800,exceptions,16
sched_top_800,hold_slack_ns,0.010988
sched_top_800,max_delays_ns,1.25
sched_top_800,period_ns,1.25
sched_top_800,power_mw,150.38
sched_top_800,setup_slack_ns,0.01886
sched_top_800,synth_cells,18099
sched_top_800,timed_endpoints,16808
sched_top_800,wire_length_um,328450
