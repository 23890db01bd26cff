name,figure,value
tynset,bench_echo_pass_cycles,256
tynset,bench_idle_end_ns,132416
tynset,bench_idle_start_ns,19666
tynset,bench_workload_end_ns,324099
tynset,bench_workload_start_ns,42004.1
tynset,cell_area_um2,804920
tynset,core_area_um2,2.52085e+06
tynset,die_area_um2,5.41958e+06
tynset,excepted_endpoints,1752
tynset,exceptions,16
tynset,hold_slack_ns,0.114176
tynset,max_delays_ns,7.272
tynset,period_ns,7.272
tynset,power_mw,66.9492
tynset,setup_slack_ns,1.0099
tynset,standard_cell_power_mw,31.8103
tynset,synth_cells,37042
tynset,timed_endpoints,88124
tynset,wire_length_um,2.37322e+06
