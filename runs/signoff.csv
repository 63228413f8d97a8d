name,figure,value
txeq,bench_cycles,10394
txeq,bench_latency_cycles,6
txeq,bench_samples_per_cycle,4
txeq,cell_area_um2,7280.74
txeq,core_area_um2,19924.9
txeq,die_area_um2,21163.2
txeq,excepted_endpoints,5250
txeq,exceptions,23
txeq,hold_slack_ns,0.00919
txeq,max_delays_ns,1
txeq,period_ns,1
txeq,power_mw,46.0434
txeq,setup_slack_ns,0.146146
txeq,synth_cells,46054
txeq,timed_endpoints,30361
txeq,wire_length_um,288948
