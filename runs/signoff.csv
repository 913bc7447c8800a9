name,figure,value
fhtx,bench_egress_samples_per_kcycle,958
fhtx,bench_latency_cycles,832
fhtx,cell_area_um2,7845.19
fhtx,core_area_um2,36049
fhtx,die_area_um2,36891.1
fhtx,excepted_endpoints,1099
fhtx,exceptions,19
fhtx,hold_slack_ns,-0.00027
fhtx,multicycles,10
fhtx,period_ns,1
fhtx,power_mw,82.6682
fhtx,setup_slack_ns,0.030688
fhtx,synth_cells,54653
fhtx,timed_endpoints,25055
fhtx,wire_length_um,301578
