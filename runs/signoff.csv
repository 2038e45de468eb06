name,figure,value
ctt_chan,bench_cycles_per_completion,1.9794
ctt_chan,bench_idle_end_ns,6630.2
ctt_chan,bench_idle_start_ns,1630
ctt_chan,bench_one_parity_cycles_per_completion,2.0117
ctt_chan,bench_workload_end_ns,13677.4
ctt_chan,bench_workload_start_ns,1912.4
ctt_chan,cell_area_um2,6356.88
ctt_chan,core_area_um2,14493.5
ctt_chan,die_area_um2,15554.7
ctt_chan,excepted_endpoints,4
ctt_chan,exceptions,8
ctt_chan,hold_slack_ns,-0.005063
ctt_chan,max_delays_ns,1
ctt_chan,period_ns,1.1765
ctt_chan,power_mw,27.722
ctt_chan,setup_slack_ns,-0.021698
ctt_chan,synth_cells,46894
ctt_chan,timed_endpoints,29772
ctt_chan,wire_length_um,276494
