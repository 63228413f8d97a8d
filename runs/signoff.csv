name,figure,value
txeq,bench_cycles,10394
txeq,bench_latency_cycles,6
txeq,bench_samples_per_cycle,4
txeq,cell_area_um2,7367.23
txeq,core_area_um2,19924.9
txeq,die_area_um2,21163.2
txeq,excepted_endpoints,5278
txeq,exceptions,23
txeq,hold_slack_ns,0.014553
txeq,max_delays_ns,1
txeq,period_ns,1
txeq,power_mw,46.2702
txeq,setup_slack_ns,0.130507
txeq,synth_cells,46198
txeq,timed_endpoints,30373
txeq,wire_length_um,289770
txeq-eco1,bench_cycles,10394
txeq-eco1,bench_latency_cycles,6
txeq-eco1,bench_samples_per_cycle,4
txeq-eco1,cell_area_um2,7367.23
txeq-eco1,core_area_um2,19924.9
txeq-eco1,die_area_um2,21163.2
txeq-eco1,excepted_endpoints,5278
txeq-eco1,exceptions,23
txeq-eco1,hold_slack_ns,0.014553
txeq-eco1,max_delays_ns,1
txeq-eco1,period_ns,1
txeq-eco1,power_mw,46.2701
txeq-eco1,setup_slack_ns,0.13052
txeq-eco1,synth_cells,46202
txeq-eco1,timed_endpoints,30373
txeq-eco1,wire_length_um,289770
txeq-lp,bench_cycles,10394
txeq-lp,bench_latency_cycles,6
txeq-lp,bench_samples_per_cycle,4
txeq-lp,cell_area_um2,7176.9
txeq-lp,core_area_um2,19924.9
txeq-lp,die_area_um2,21163.2
txeq-lp,excepted_endpoints,5668
txeq-lp,exceptions,27
txeq-lp,hold_slack_ns,0.01308
txeq-lp,max_delays_ns,1
txeq-lp,period_ns,1
txeq-lp,power_mw,42.2156
txeq-lp,setup_slack_ns,0.118046
txeq-lp,synth_cells,46155
txeq-lp,timed_endpoints,30490
txeq-lp,wire_length_um,286735
txeq-std,bench_cycles,10394
txeq-std,bench_latency_cycles,6
txeq-std,bench_samples_per_cycle,4
txeq-std,cell_area_um2,7363.79
txeq-std,core_area_um2,19924.9
txeq-std,die_area_um2,21163.2
txeq-std,excepted_endpoints,5664
txeq-std,exceptions,27
txeq-std,hold_slack_ns,0.011681
txeq-std,max_delays_ns,1
txeq-std,period_ns,1
txeq-std,power_mw,46.2412
txeq-std,setup_slack_ns,0.133022
txeq-std,synth_cells,46169
txeq-std,timed_endpoints,30487
txeq-std,wire_length_um,291201
txeq1250,bench_cycles,10394
txeq1250,bench_latency_cycles,6
txeq1250,bench_samples_per_cycle,4
txeq1250,cell_area_um2,7327.79
txeq1250,core_area_um2,19924.9
txeq1250,die_area_um2,21163.2
txeq1250,excepted_endpoints,5664
txeq1250,exceptions,27
txeq1250,hold_slack_ns,0.014317
txeq1250,max_delays_ns,0.8
txeq1250,period_ns,0.8
txeq1250,power_mw,53.0114
txeq1250,setup_slack_ns,0.004534
txeq1250,synth_cells,46169
txeq1250,timed_endpoints,30487
txeq1250,wire_length_um,292363
