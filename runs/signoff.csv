name,figure,value
ctt_chan,bench_cycles_per_completion,1.9794
ctt_chan,bench_idle_end_ns,6630.2
ctt_chan,bench_idle_start_ns,1630
ctt_chan,bench_one_parity_cycles_per_completion,2.0117
ctt_chan,bench_workload_end_ns,13677.4
ctt_chan,bench_workload_start_ns,1912.4
ctt_chan,cell_area_um2,6396.95
ctt_chan,core_area_um2,14493.5
ctt_chan,die_area_um2,15554.7
ctt_chan,excepted_endpoints,4
ctt_chan,exceptions,8
ctt_chan,hold_slack_ns,0.008691
ctt_chan,max_delays_ns,1
ctt_chan,period_ns,1.1765
ctt_chan,power_mw,27.8025
ctt_chan,setup_slack_ns,0.001006
ctt_chan,synth_cells,46814
ctt_chan,timed_endpoints,29824
ctt_chan,wire_length_um,276622
ctt_chan_1_1,bench_cycles_per_completion,1.9794
ctt_chan_1_1,bench_idle_end_ns,6630.2
ctt_chan_1_1,bench_idle_start_ns,1630
ctt_chan_1_1,bench_one_parity_cycles_per_completion,2.0117
ctt_chan_1_1,bench_workload_end_ns,13677.4
ctt_chan_1_1,bench_workload_start_ns,1912.4
ctt_chan_1_1,cell_area_um2,6454.68
ctt_chan_1_1,core_area_um2,14493.5
ctt_chan_1_1,die_area_um2,15554.7
ctt_chan_1_1,excepted_endpoints,4
ctt_chan_1_1,exceptions,8
ctt_chan_1_1,hold_slack_ns,0.008634
ctt_chan_1_1,max_delays_ns,1
ctt_chan_1_1,period_ns,1.1765
ctt_chan_1_1,power_mw,27.7461
ctt_chan_1_1,setup_slack_ns,0.001001
ctt_chan_1_1,synth_cells,46814
ctt_chan_1_1,timed_endpoints,29824
ctt_chan_1_1,wire_length_um,277360
ctt_chan_1_2,bench_cycles_per_completion,1.9794
ctt_chan_1_2,bench_idle_end_ns,6630.2
ctt_chan_1_2,bench_idle_start_ns,1630
ctt_chan_1_2,bench_one_parity_cycles_per_completion,2.0117
ctt_chan_1_2,bench_workload_end_ns,13677.4
ctt_chan_1_2,bench_workload_start_ns,1912.4
ctt_chan_1_2,cell_area_um2,6454.68
ctt_chan_1_2,core_area_um2,14493.5
ctt_chan_1_2,die_area_um2,15554.7
ctt_chan_1_2,excepted_endpoints,4
ctt_chan_1_2,exceptions,8
ctt_chan_1_2,hold_slack_ns,0.008634
ctt_chan_1_2,max_delays_ns,1
ctt_chan_1_2,period_ns,1.1765
ctt_chan_1_2,power_mw,27.7461
ctt_chan_1_2,setup_slack_ns,0.001001
ctt_chan_1_2,synth_cells,46814
ctt_chan_1_2,timed_endpoints,29824
ctt_chan_1_2,wire_length_um,277360
ctt_chan_1_3,bench_cycles_per_completion,1.9794
ctt_chan_1_3,bench_idle_end_ns,6630.2
ctt_chan_1_3,bench_idle_start_ns,1630
ctt_chan_1_3,bench_one_parity_cycles_per_completion,2.0117
ctt_chan_1_3,bench_workload_end_ns,13677.4
ctt_chan_1_3,bench_workload_start_ns,1912.4
ctt_chan_1_3,cell_area_um2,6479.72
ctt_chan_1_3,core_area_um2,14493.5
ctt_chan_1_3,die_area_um2,15554.7
ctt_chan_1_3,excepted_endpoints,4
ctt_chan_1_3,exceptions,8
ctt_chan_1_3,hold_slack_ns,0.008653
ctt_chan_1_3,max_delays_ns,1
ctt_chan_1_3,period_ns,1.1765
ctt_chan_1_3,power_mw,27.7538
ctt_chan_1_3,setup_slack_ns,0.000795
ctt_chan_1_3,synth_cells,47020
ctt_chan_1_3,timed_endpoints,29824
ctt_chan_1_3,wire_length_um,280843
ctt_top,bench_cycles_per_completion,1.9794
ctt_top,bench_idle_end_ns,6630.2
ctt_top,bench_idle_start_ns,1630
ctt_top,bench_one_parity_cycles_per_completion,2.0117
ctt_top,bench_workload_end_ns,13677.4
ctt_top,bench_workload_start_ns,1912.4
ctt_top,cell_area_um2,3261.66
ctt_top,core_area_um2,97912.7
ctt_top,die_area_um2,98987.2
ctt_top,excepted_endpoints,1516
ctt_top,exceptions,13
ctt_top,hold_slack_ns,0.008074
ctt_top,max_delays_ns,1.176
ctt_top,multicycles,3
ctt_top,period_ns,1.1765
ctt_top,power_mw,126.165
ctt_top,setup_slack_ns,0.039131
ctt_top,synth_cells,20428
ctt_top,timed_endpoints,17034
ctt_top,wire_length_um,196545
ctt_top_1_1,bench_cycles_per_completion,1.9794
ctt_top_1_1,bench_idle_end_ns,6630.2
ctt_top_1_1,bench_idle_start_ns,1630
ctt_top_1_1,bench_one_parity_cycles_per_completion,2.0117
ctt_top_1_1,bench_workload_end_ns,13677.4
ctt_top_1_1,bench_workload_start_ns,1912.4
ctt_top_1_1,cell_area_um2,3414.52
ctt_top_1_1,core_area_um2,97912.7
ctt_top_1_1,die_area_um2,98987.2
ctt_top_1_1,excepted_endpoints,1516
ctt_top_1_1,exceptions,13
ctt_top_1_1,hold_slack_ns,0.008098
ctt_top_1_1,max_delays_ns,1.176
ctt_top_1_1,multicycles,3
ctt_top_1_1,period_ns,1.1765
ctt_top_1_1,power_mw,125.994
ctt_top_1_1,setup_slack_ns,0.03318
ctt_top_1_1,synth_cells,20956
ctt_top_1_1,timed_endpoints,17290
ctt_top_1_1,wire_length_um,212660
ctt_top_1_2,bench_cycles_per_completion,1.9794
ctt_top_1_2,bench_idle_end_ns,6630.2
ctt_top_1_2,bench_idle_start_ns,1630
ctt_top_1_2,bench_one_parity_cycles_per_completion,2.0117
ctt_top_1_2,bench_workload_end_ns,13677.4
ctt_top_1_2,bench_workload_start_ns,1912.4
ctt_top_1_2,cell_area_um2,3414.52
ctt_top_1_2,core_area_um2,97912.7
ctt_top_1_2,die_area_um2,98987.2
ctt_top_1_2,excepted_endpoints,1516
ctt_top_1_2,exceptions,13
ctt_top_1_2,hold_slack_ns,0.008098
ctt_top_1_2,max_delays_ns,1.176
ctt_top_1_2,multicycles,3
ctt_top_1_2,period_ns,1.1765
ctt_top_1_2,power_mw,125.994
ctt_top_1_2,setup_slack_ns,0.03318
ctt_top_1_2,synth_cells,20956
ctt_top_1_2,timed_endpoints,17290
ctt_top_1_2,wire_length_um,212660
ctt_top_1_3,bench_cycles_per_completion,1.9794
ctt_top_1_3,bench_idle_end_ns,6630.2
ctt_top_1_3,bench_idle_start_ns,1630
ctt_top_1_3,bench_one_parity_cycles_per_completion,2.0117
ctt_top_1_3,bench_workload_end_ns,13677.4
ctt_top_1_3,bench_workload_start_ns,1912.4
ctt_top_1_3,cell_area_um2,3414.52
ctt_top_1_3,core_area_um2,97912.7
ctt_top_1_3,die_area_um2,98987.2
ctt_top_1_3,excepted_endpoints,1516
ctt_top_1_3,exceptions,13
ctt_top_1_3,hold_slack_ns,0.008098
ctt_top_1_3,max_delays_ns,1.176
ctt_top_1_3,multicycles,3
ctt_top_1_3,period_ns,1.1765
ctt_top_1_3,power_mw,126.025
ctt_top_1_3,setup_slack_ns,0.032959
ctt_top_1_3,synth_cells,20956
ctt_top_1_3,timed_endpoints,17290
ctt_top_1_3,wire_length_um,212660
