name,figure,value
pwg,bench_context_cycles,1173
pwg,bench_snapshot_interval,35.86
pwg,bench_snapshot_interval_mixed,39.53
pwg,bench_workload_end_ns,21941.5
pwg,bench_workload_start_ns,4470.1
pwg,cell_area_um2,15413
pwg,core_area_um2,39892.6
pwg,die_area_um2,40956.4
pwg,excepted_endpoints,25314
pwg,exceptions,9
pwg,hold_slack_ns,0.009053
pwg,max_delays_ns,11.0172
pwg,period_ns,1.0172
pwg,power_mw,76.8506
pwg,setup_slack_ns,0.030469
pwg,synth_cells,114711
pwg,timed_endpoints,63915
pwg,wire_length_um,688926
