name,figure,value
pwg,bench_context_cycles,1173
pwg,bench_snapshot_interval,35.86
pwg,bench_snapshot_interval_mixed,39.53
pwg,bench_workload_end_ns,21941.5
pwg,bench_workload_start_ns,4470.1
pwg,cell_area_um2,15382
pwg,core_area_um2,39892.6
pwg,die_area_um2,40956.4
pwg,excepted_endpoints,25314
pwg,exceptions,9
pwg,hold_slack_ns,0.002543
pwg,max_delays_ns,11.0172
pwg,period_ns,1.0172
pwg,power_mw,76.8758
pwg,setup_slack_ns,0.019432
pwg,synth_cells,114711
pwg,timed_endpoints,63915
pwg,wire_length_um,691403
