name,figure,value
awg_channel,bench_samples_per_cycle,1
awg_channel,bench_workload_end_ns,4225.9
awg_channel,bench_workload_start_ns,2157.1
awg_channel,cell_area_um2,2941
awg_channel,core_area_um2,8777.2
awg_channel,die_area_um2,8985.4
awg_channel,excepted_endpoints,16
awg_channel,exceptions,2
awg_channel,hold_slack_ns,0.008031
awg_channel,period_ns,0.6896
awg_channel,power_mw,26.038
awg_channel,setup_slack_ns,0.014902
awg_channel,synth_cells,13669
awg_channel,timed_endpoints,24386
awg_channel,wire_length_um,1.2651e+05
awg_channel-eco,bench_samples_per_cycle,1
awg_channel-eco,bench_workload_end_ns,4225.9
awg_channel-eco,bench_workload_start_ns,2157.1
awg_channel-eco,cell_area_um2,2942.24
awg_channel-eco,core_area_um2,8777.16
awg_channel-eco,die_area_um2,8985.36
awg_channel-eco,excepted_endpoints,16
awg_channel-eco,exceptions,2
awg_channel-eco,hold_slack_ns,0.008987
awg_channel-eco,period_ns,0.6896
awg_channel-eco,power_mw,25.9727
awg_channel-eco,setup_slack_ns,0.022706
awg_channel-eco,synth_cells,13669
awg_channel-eco,timed_endpoints,24386
awg_channel-eco,wire_length_um,125825
tegmine_awg,bench_samples_per_cycle,1
tegmine_awg,bench_workload_end_ns,4225.9
tegmine_awg,bench_workload_start_ns,2157.1
tegmine_awg,cell_area_um2,1490.7
tegmine_awg,core_area_um2,62532
tegmine_awg,die_area_um2,62668
tegmine_awg,excepted_endpoints,1305
tegmine_awg,exceptions,18
tegmine_awg,hold_slack_ns,0.008021
tegmine_awg,max_delays_ns,2.6896
tegmine_awg,period_ns,0.6896
tegmine_awg,power_mw,163.03
tegmine_awg,setup_slack_ns,0.052255
tegmine_awg,synth_cells,5367
tegmine_awg,timed_endpoints,12185
tegmine_awg,wire_length_um,1.3683e+05
tegmine_awg-eco,bench_samples_per_cycle,1
tegmine_awg-eco,bench_workload_end_ns,4225.9
tegmine_awg-eco,bench_workload_start_ns,2157.1
tegmine_awg-eco,cell_area_um2,1506.3
tegmine_awg-eco,core_area_um2,62532.1
tegmine_awg-eco,die_area_um2,62668.3
tegmine_awg-eco,excepted_endpoints,1303
tegmine_awg-eco,exceptions,18
tegmine_awg-eco,hold_slack_ns,0.01627
tegmine_awg-eco,max_delays_ns,2.6896
tegmine_awg-eco,period_ns,0.6896
tegmine_awg-eco,power_mw,162.83
tegmine_awg-eco,setup_slack_ns,0.046519
tegmine_awg-eco,synth_cells,5262
tegmine_awg-eco,timed_endpoints,12178
tegmine_awg-eco,wire_length_um,137845
